set platform_dir $::env(PLATFORM_DIR)
set flow_results $::env(FLOW_RESULTS)
set threshold_flavors {R L SL}

proc read_kit_lefs {} {
  global platform_dir threshold_flavors
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor $threshold_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
}

# corner is SS, TT or FF
proc read_kit_libs {corner} {
  global platform_dir threshold_flavors
  foreach flavor $threshold_flavors {
    foreach library [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${flavor}VT_${corner}_nldm_2*.lib*] {
      read_liberty $library
    }
  }
}

# cells that repair, the trees and the fill add after the grid is built get their supplies here
proc save_stage {name} {
  global flow_results
  global_connect
  write_db $flow_results/$name.odb
  write_def $flow_results/$name.def
  write_verilog $flow_results/$name.v
}
