source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/dte_channel/settings.tcl

# both corners, as for the clock tree
define_corners {*}$cts_corners
foreach corner $cts_corners {
  foreach flavor $threshold_flavors {
    foreach {family release} $library_releases {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${flavor}VT_${corner}_nldm_$release
    }
  }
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

# global routing
global_route -verbose -congestion_report_file $flow_results/reports/5_1_congestion.rpt
estimate_parasitics -global_routing
puts [format "global route: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]

# slew on the routed estimate, the scan enable and scan mode trees included, then hold
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $design_slew_margin
repair_timing -hold -hold_margin $route_hold_margin
read_sdc $::env(SDC)
delete_clock [get_clocks scan_clk]
set_propagated_clock [all_clocks]

# setup on the routed estimate, without the delay cells; the routes took some 40 ps from the paths behind
# tile_out_ready against the tree stage's estimate, which the handshake's budget no longer leaves (run 37)
set_dont_use $hold_cells
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use $hold_cells
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

set report $flow_results/reports/5_1_global_route_timing.txt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 1 -format end >> $report
save_stage 5_1_global_route
puts [format "global route repaired: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]

# detailed routing
set drc_report $flow_results/reports/5_2_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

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
read_sdc $::env(SDC)
delete_clock [get_clocks scan_clk]
set_propagated_clock [all_clocks]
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

set source [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $source]]
close $source
extract_wires $spef
puts [format "detailed route: %d violations, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $violations \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
