# a level's clock insertion from its clock port to its registers, on the routed layout's extracted wires at SS,
# written as Tcl for the level above, whose clock tree aims at it: the functional mode from core_clk to the core
# registers, the shift mode from scan_clk to every register; clock gates are not counted
# the caller sets insertion_mode to func or shift
source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/settings.tcl
source $::env(FLOW_DIR)/common/extract.tcl

if {$insertion_mode ni {func shift}} {
  error "insertion: mode $insertion_mode is neither func nor shift"
}
foreach flavor $threshold_flavors {
  foreach {family release} $library_releases {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${flavor}VT_SS_nldm_$release
  }
}
read_db $::env(STAGE_INPUT)
if {![[ord::get_db_block] designIsRouted]} {
  error "insertion: $::env(STAGE_INPUT) is not routed"
}
set ::clock_tree_built 1
if {$insertion_mode eq "func"} {
  read_sdc $::env(SDC)
  delete_clock [get_clocks scan_clk]
  set clock core_clk
} else {
  read_sdc $::env(SHIFT_SDC)
  set clock scan_clk
}
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
extract_wires $flow_results/5_2_route_insertion_$insertion_mode.spef

set origin [get_property [get_ports $clock] arrival_max_rise]
set late {}
foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
  if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} {
    continue
  }
  lappend late [expr {[get_property $pin arrival_max_rise] - $origin}]
}
if {[llength $late] < 1000} {
  error "insertion: only [llength $late] registers on $clock in the $insertion_mode mode"
}
set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
set low [tcl::mathfunc::min {*}$late]
set high [tcl::mathfunc::max {*}$late]

file mkdir $flow_results/reports
set out [open $flow_results/reports/5_2_route_insertion_$insertion_mode.tcl w]
puts $out "# written by flow/common/insertion.tcl from $::env(STAGE_INPUT): late insertion at SS, 5% derate, ps"
puts $out "# from the $clock port to the [llength $late] registers that it clocks in the $insertion_mode mode: mean, earliest, latest"
puts $out [format "set %s_insertion_%s {%.1f %.1f %.1f}" $design $insertion_mode $mean $low $high]
close $out
puts [format "insertion %s: %s to %d registers, mean %.1f ps, %.1f to %.1f ps" $insertion_mode $clock [llength $late] \
  $mean $low $high]
