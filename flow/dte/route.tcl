source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/dte/settings.tcl

# both corners, as for the clock tree
define_corners {*}$cts_corners
foreach corner $cts_corners {
  foreach flavor $threshold_flavors {
    foreach {family release} $library_releases {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${flavor}VT_${corner}_nldm_$release
    }
  }
  read_liberty -corner $corner $::env(SRAM_LIB)
  read_liberty -corner $corner $::env(VIEW_DIR)/dte_channel_[string tolower $corner].lib
}
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
delete_clock [get_clocks scan_clk]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
file mkdir $flow_results/reports

# the partitions' views come from the routed partition with its clock tree, so their arcs hold the
# partition's own insertion and its clock pins are timed as propagated like any other

# setup with the slow figures, hold with the fast ones
proc report_slack {label} {
  set setup [sta::worst_slack -max]
  set setup_total [sta::total_negative_slack -max]
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps, write lanes left out" $label \
    $setup $setup_total [sta::worst_slack -min] [sta::total_negative_slack -min]]
}

# the write lanes are set by their launch cells and forwarded clock stages, which repair must leave alone
set write_lanes [get_ports {ch*_wr_dq* ch*_ca*}]
set_false_path -to $write_lanes

# global routing
# only M6 crosses the SRAM stack from east to west, and the detailed router runs out of it there before the
# global router does, so global routing sees less of it
set_global_routing_layer_adjustment M6 $m6_adjustment
global_route -verbose -congestion_report_file $flow_results/reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_slack "global route"

# setup and hold on the routed estimate
# the delay cells serve hold repair only: setup repair had taken them as its cheapest buffers, 590 of them on
# setup paths in one layout
# the wires of signals that cross the strip, such as tile_exit to every partition, come out longer than placement
# estimated them
global_route -start_incremental
set_dont_use $hold_cells
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

set report $flow_results/reports/5_1_global_route_timing.txt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 1 -format end >> $report
report_worst_slack -min >> $report
report_checks -path_delay min -group_path_count 1 -format end >> $report
save_stage 5_1_global_route
report_slack "global route repaired"

# detailed routing
source $::env(FLOW_DIR)/common/detail_route.tcl
set drc_report $flow_results/reports/5_2_route_drc.rpt
set violations [route_clean $drc_report $route_calls]
set block [ord::get_db_block]
if {$violations} {
  write_def $flow_results/5_2_route_failed.def
  error "detailed route: $violations violations left, see $drc_report"
}

# hold on extracted wires, as an ECO round on the routed layout
# cells that the repair adds, resizes or moves lose their wires and are routed again
source $::env(FLOW_DIR)/common/extract.tcl
set spef $flow_results/5_2_route.spef
extract_wires $spef
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $drc_report -verbose 1
puts "route repair: $changed cells added, resized or moved"

filler_placement $fill_cells
check_placement -verbose
save_stage 5_2_route

set violations [route_violations $drc_report]
extract_wires $spef
puts "detailed route: $violations violations"
report_slack "detailed route"
