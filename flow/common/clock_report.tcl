source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/settings.tcl

set corner $::env(VIEW_CORNER)
set stage [file rootname [file tail $::env(STAGE_INPUT)]]

# one corner a session, because a generated clock's latency mixes the corners that are loaded
foreach flavor $threshold_flavors {
  foreach {family release} $library_releases {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${flavor}VT_${corner}_nldm_$release
  }
}
if {$::env(FLOW_LEVEL) eq "dte"} {
  read_liberty $::env(SRAM_LIB)
  read_liberty $::env(VIEW_DIR)/dte_channel_[string tolower $corner].lib
}
read_db $::env(STAGE_INPUT)

set ::clock_tree_built 1
read_sdc $::env(SDC)
delete_clock [get_clocks scan_clk]
set_propagated_clock [all_clocks]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {[[ord::get_db_block] designIsRouted]} {
  set spef $flow_results/${stage}_[string tolower $corner].spef
  source $::env(FLOW_DIR)/common/extract.tcl
  extract_wires $spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics placement
}

file mkdir $flow_results/reports
set report [open $flow_results/reports/${stage}_clocks_[string tolower $corner].txt w]
puts $report "$stage at $corner, clocks propagated, wires from $parasitics, 5% derate"
puts $report ""

# late arrival of the rising edge at each flop, counted from the clock's own pin
proc flop_arrivals {clock root} {
  set origin [get_property [get_ports $root] arrival_max_rise]
  set late {}
  set early {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} {
      continue
    }
    lappend late [expr {[get_property $pin arrival_max_rise] - $origin}]
    lappend early [expr {[get_property $pin arrival_min_rise] - $origin}]
  }
  set count [llength $late]
  set mean [expr {[tcl::mathop::+ {*}$late] / $count}]
  list $count [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] $mean [tcl::mathfunc::min {*}$early]
}

puts $report "insertion from the clock pin to the flops, late"
puts $report [format "%-10s %6s %8s %8s %8s %8s %10s" clock flops min max mean spread early-late]
if {$::env(FLOW_LEVEL) eq "dte"} {
  set clocks {core_clk core_clk ring_clk ring_clk}
} else {
  set clocks {core_clk core_clk rd_dqs0 rd_dqs[0] rd_dqs1 rd_dqs[1] rd_dqs2 rd_dqs[2] rd_dqs3 rd_dqs[3] ring_clk ring_clk}
}
foreach {clock root} $clocks {
  lassign [flop_arrivals $clock $root] count low high mean early
  puts $report [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f %10.1f" $clock $count $low $high $mean \
    [expr {$high - $low}] [expr {$high - $early}]]
  puts [format "clock tree %s: %s %d flops, insertion %.1f to %.1f ps, mean %.1f, spread %.1f ps" \
    $corner $clock $count $low $high $mean [expr {$high - $low}]]
}
puts $report ""

# write lanes against the falling edge of their forwarded clock at the pins, which only the top has
# setup slack s gives data (late) minus clock (early) as 25 - s, and hold slack h gives data (early) minus clock (late) as h - 40
if {$::env(FLOW_LEVEL) eq "dte"} {
  puts $report "write lanes, data against the forwarded clock's falling edge at the pins"
  puts $report [format "%-6s %8s %8s %8s %14s" lane ports setup hold "offset ps"]
  for {set channel 0} {$channel < 4} {incr channel} {
    for {set lane 0} {$lane < 4} {incr lane} {
      set bits {}
      for {set bit [expr {18 * $lane}]} {$bit < 18 * $lane + 18} {incr bit} {
        lappend bits "ch${channel}_wr_dq\[$bit\]"
      }
      if {$lane == 0} {
        lappend bits ch${channel}_ca*
      }
      set ports [get_ports $bits]
      set setup [get_property [lindex [find_timing_paths -to $ports -path_delay max] 0] slack]
      set hold [get_property [lindex [find_timing_paths -to $ports -path_delay min] 0] slack]
      set latest [expr {25 - $setup}]
      set earliest [expr {$hold - 40}]
      puts $report [format "%-6s %8d %8.1f %8.1f %+6.1f..%+6.1f" $channel.$lane [llength $ports] $setup $hold $earliest $latest]
      puts [format "clock tree %s: write lane %d.%d from %+.1f to %+.1f ps of its clock, setup slack %.1f ps, hold slack %.1f ps" \
        $corner $channel $lane $earliest $latest $setup $hold]
    }
  }
  puts $report ""
}

puts $report [format "setup WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $report [format "hold WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $report
puts [format "clock tree %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]

report_checks -path_delay max -group_path_count 5 -format end >> $flow_results/reports/${stage}_clocks_[string tolower $corner].txt
report_checks -path_delay min -group_path_count 5 -format end >> $flow_results/reports/${stage}_clocks_[string tolower $corner].txt
