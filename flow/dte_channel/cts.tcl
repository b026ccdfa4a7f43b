source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/dte_channel/settings.tcl

# both corners, so that hold is repaired where it is tightest
define_corners {*}$cts_corners
foreach corner $cts_corners {
  foreach flavor $threshold_flavors {
    foreach {family release} $library_releases {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${flavor}VT_${corner}_nldm_$release
    }
  }
}
read_db $::env(STAGE_INPUT)
read_sdc $::env(SDC)
delete_clock [get_clocks scan_clk]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc place_at {inst x y} {
  global dbu
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# core clock mux at its pin
# the mux otherwise sits amid its loads and the tree buffers the whole way from the south edge to it
set core_pin [$block findBTerm core_clk]
foreach iterm [[$core_pin getNet] getITerms] {
  set core_mux [$iterm getInst]
}
place_at $core_mux [expr {[[$core_pin getBBox] xMin] / double($dbu)}] 1.0

# the mux select's shared inverter stays with the other muxes in the north, so the core mux gets its own copy
foreach iterm [$core_mux getITerms] {
  set net [$iterm getNet]
  if {![$iterm isInputSignal] || $net eq "NULL"} {
    continue
  }
  foreach source [$net getITerms] {
    set driver [$source getInst]
    if {[$source isOutputSignal] && [string match INV* [[$driver getMaster] getName]]} {
      set copy [odb::dbInst_create $block [$driver getMaster] core_mux_select_inverter]
      [$copy findITerm A] connect [[$driver findITerm A] getNet]
      set select [odb::dbNet_create $block core_mux_select]
      [$copy findITerm Y] connect $select
      $iterm disconnect
      $iterm connect $select
      place_at $copy [expr {[[$core_pin getBBox] xMin] / double($dbu)}] 1.5
    }
  }
}
detailed_placement

# clock gates
# the gated branches arrive last, so the gates are taken to a stronger and faster cell before the tree is balanced
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gate_count 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gate_count
  }
}
puts "clock gates: $gate_count taken to $clock_gate_cell"

# copies of the clock gates at their registers
if {$clone_gates} {
  source $::env(FLOW_DIR)/common/clone_gates.tcl
}

# tree
set_wire_rc -clock -layer $clock_wire_layer
source $::env(TOOL_OPTIONS)
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_size $clock_cluster_size \
  -apply_ndr none {*}[tool_clock_tree_options $clock_max_skew $clock_max_slew]
file mkdir $flow_results/reports
report_cts -out_file $flow_results/reports/4_cts_tree.txt

# one buffer at each clock pin
# the tree builder strings buffers from a clock pin to its mux, and the scan clock has none, so each pin
# gets one strong buffer in their place, which also stands as the port's buffer
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
foreach port [get_ports {core_clk rd_dqs* ring_clk scan_clk}] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  set buffers {}
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach inst $buffers {
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
  }
  set name [string map {[ _ ] {}} [get_full_name $port]]
  set buffered [odb::dbNet_create $block ${name}_buffered]
  $buffered setSigType CLOCK
  set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_pin_buffer] ${name}_pin_buffer]
  [$pin_buffer findITerm A] connect $net
  [$pin_buffer findITerm Y] connect $buffered
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  set pin_box [$bterm getBBox]
  set pin_y [expr {[$pin_box yMin] / double($dbu)}]
  place_at $pin_buffer [expr {[$pin_box xMin] / double($dbu)}] [expr {min(max($pin_y, 1.5), $die_top - 2.5)}]
  puts "clock pin [get_full_name $port]: [llength $buffers] buffers replaced by [$pin_buffer getName]"
}

# the root buffer goes beside the core clock mux, which is too weak for the whole tree
set mux_net [[$core_mux findITerm Y] getNet]
foreach iterm [$mux_net getITerms] {
  if {![$iterm isOutputSignal]} {
    set root_buffer [$iterm getInst]
  }
}
lassign [$core_mux getLocation] mux_x mux_y
place_at $root_buffer [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu) + 0.27}]

detailed_placement

# scan chains again, in the order of the tree
# the chains were stitched before the gate copies and the tree, so their hops crossed clusters and leaves at random
source $::env(FLOW_DIR)/common/scan_order.tcl
detailed_placement

# budgets against the mean clock arrival become exact once the tree stands
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
delete_clock [get_clocks scan_clk]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the stronger clock gates load the scan enable tree more than the cells it was buffered for; scan_en and
# scan_mode are freed from their case analysis, or the repair takes their trees for constants and leaves them
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $design_slew_margin
estimate_parasitics -placement

repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent

detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 4_1_cts
puts [format "clock tree: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
