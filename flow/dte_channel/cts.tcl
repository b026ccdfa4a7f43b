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
set lane_count 4

# follows a port back through buffers and inverters to the flop that launches it
proc launch_flop {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

proc place_at {inst x y} {
  global dbu
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# launch flops of each write lane, with the command bus in lane 0
set launch_flops {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set ports {}
  for {set bit [expr {18 * $lane}]} {$bit < 18 * $lane + 18} {incr bit} {
    lappend ports "wr_dq\[$bit\]"
  }
  if {$lane == 0} {
    for {set bit 0} {$bit < 25} {incr bit} {
      lappend ports "ca\[$bit\]"
    }
  }
  set flops {}
  foreach port $ports {
    set flop [launch_flop [[$block findBTerm $port] getNet]]
    if {$flop eq "NULL"} {
      error "no launch flop found behind $port"
    }
    lappend flops $flop
  }
  dict set launch_flops $lane [lsort -unique $flops]
  dict set lane_ports $lane $ports
}

# lane cells in the fastest flavor
# a lane's window through the partition's views widens with its whole delay from core_clk, so its flops, drivers
# and forwarded clock stages are all taken at SLVT, the stages matching the flop's clock-to-output and driver
dict for {lane flops} $launch_flops {
  foreach flop $flops {
    regsub {_75t_(R|L|SL)$} [[$flop getMaster] getName] $lane_flavor fast
    $flop swapMaster [[ord::get_db] findMaster $fast]
  }
}

# launch flops under their pins
# the drivers take the core's top row at their pins and the flops the four rows below in the order of the pins,
# which gives every bit of a lane about the same short wires
set row_height 0.27
set driver_row [expr {[[$block getCoreArea] yMax] / double($dbu) - $row_height}]
dict for {lane ports} $lane_ports {
  set order {}
  foreach name $ports {
    lappend order [list $name [expr {[[[$block findBTerm $name] getBBox] xMin] / double($dbu)}]]
  }
  set index 0
  foreach entry [lsort -real -index 1 $order] {
    lassign $entry name port_x
    set flop [launch_flop [[$block findBTerm $name] getNet]]
    set width [expr {[[$flop getMaster] getWidth] / double($dbu)}]
    place_at $flop [expr {$port_x - $width / 2}] [expr {$driver_row - (1 + $index % 4) * $row_height}]
    incr index
  }
}

# one inverter between each launch flop and its pin
# placement left a mix of inverters and buffer chains there, which spread a lane's bits by tens of picoseconds
set driver_master [[ord::get_db] findMaster $lane_driver]
dict for {lane ports} $lane_ports {
  foreach name $ports {
    set port [$block findBTerm $name]
    set old_net [$port getNet]
    set flop [launch_flop $old_net]
    set port_net [odb::dbNet_create $block ${name}_pin]
    $port disconnect
    $port connect $port_net
    set driver [odb::dbInst_create $block $driver_master [string map {[ _ ] {}} ${name}_driver]]
    set flop_net [[$flop findITerm QN] getNet]
    [$driver findITerm A] connect $flop_net
    [$driver findITerm Y] connect $port_net
    lassign [$flop getLocation] flop_x flop_y

    # the old chain is taken out as far as nothing else reads it
    set net $old_net
    while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set inst [[lindex [$net getITerms] 0] getInst]
      if {![regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} {
        break
      }
      set next [[$inst findITerm A] getNet]
      foreach iterm [$inst getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set net $next
    }

    # other readers of the flop, the scan chain among them, move behind a buffer to keep its load that of its pin
    # timing repair would take the buffer out again as redundant, so it is kept untouched
    set readers {}
    foreach iterm [$flop_net getITerms] {
      if {![$iterm isOutputSignal] && [$iterm getInst] ne $driver} {
        lappend readers $iterm
      }
    }
    if {[llength $readers]} {
      set tap_net [odb::dbNet_create $block [string map {[ _ ] {}} ${name}_tap]]
      set tap [odb::dbInst_create $block [[ord::get_db] findMaster $lane_tap] [string map {[ _ ] {}} ${name}_tap_buffer]]
      [$tap findITerm A] connect $flop_net
      [$tap findITerm Y] connect $tap_net
      foreach iterm $readers {
        $iterm disconnect
        $iterm connect $tap_net
      }
      place_at $tap [expr {$flop_x / double($dbu)}] [expr {$flop_y / double($dbu)}]
      set_dont_touch [get_cells [$tap getName]]
    }
    place_at $driver [expr {[[$port getBBox] xMin] / double($dbu)}] $driver_row
    set_dont_touch [get_cells [$driver getName]]
  }
}

# forwarded clocks off the root
# synthesis shares one inverter among the four ports, so it is taken out here and each lane gets its own after the tree
set forward_cells {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set net [[$block findBTerm "wr_clk\[$lane\]"] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
      break
    }
    lappend forward_cells $driver
    set net [[$driver findITerm A] getNet]
  }
}
foreach inst [lsort -unique $forward_cells] {
  puts "forwarded clock cell removed: [$inst getName] ([[$inst getMaster] getName])"
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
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

# the root buffer goes beside the core clock mux, which is too weak for the trunk
set mux_net [[$core_mux findITerm Y] getNet]
foreach iterm [$mux_net getITerms] {
  if {![$iterm isOutputSignal]} {
    set root_buffer [$iterm getInst]
  }
}
lassign [$core_mux getLocation] mux_x mux_y
place_at $root_buffer [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu) + 0.27}]

# lane trunk off the root buffer
# the lanes lie a full tree depth from the root at the north edge, so a trunk takes the root straight to their
# leaves, with its last buffer 70% of the way up, where the wires before and after it are about equally long
# the trunk starts with two buffers beside the root, because flops clocked any earlier would change the lane
# outputs less than the hold uncertainty after the mean scan clock arrival in the shift mode
set lane_top [expr {[[$block getDieArea] yMax] / double($dbu) - 3.0}]
set root_y [expr {$mux_y / double($dbu)}]
set trunk_net [[$root_buffer findITerm Y] getNet]
set stage 0
foreach trunk_y [list [expr {$root_y + 0.54}] [expr {$root_y + 0.81}] [expr {0.3 * $root_y + 0.7 * $lane_top}]] {
  set trunk_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $lane_leaf_buffer] wr_clk_trunk_buffer$stage]
  set output [odb::dbNet_create $block wr_clk_trunk$stage]
  $output setSigType CLOCK
  [$trunk_buffer findITerm A] connect $trunk_net
  [$trunk_buffer findITerm Y] connect $output
  place_at $trunk_buffer [expr {$mux_x / double($dbu)}] $trunk_y
  set_dont_touch [get_cells [$trunk_buffer getName]]
  set trunk_net $output
  incr stage
}

# forwarded clocks on the launch flops' own leaf
# a new leaf buffer on the trunk takes all of the lane's flops, and the lane's forwarded clock leaves from it,
# so clock and data part after one common leaf net
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set flops [dict get $launch_flops $lane]
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set sum_x [expr {$sum_x + $x / double($dbu)}]
    set sum_y [expr {$sum_y + $y / double($dbu)}]
  }
  set center_x [expr {$sum_x / [llength $flops]}]
  set center_y [expr {$sum_y / [llength $flops]}]

  set leaf_net [odb::dbNet_create $block wr_clk_leaf$lane]
  $leaf_net setSigType CLOCK
  set leaf_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $lane_leaf_buffer] wr_clk_leaf_buffer$lane]
  [$leaf_buffer findITerm A] connect $trunk_net
  [$leaf_buffer findITerm Y] connect $leaf_net
  place_at $leaf_buffer $center_x [expr {$center_y - 1.0}]
  foreach flop $flops {
    set pin [$flop findITerm CLK]
    $pin disconnect
    $pin connect $leaf_net
  }

  # the stages after the leaf stand in for the flop's clock-to-output, so the lane sits in its window
  set port [$block findBTerm "wr_clk\[$lane\]"]
  set port_x [expr {[[$port getBBox] xMin] / double($dbu)}]
  set input $leaf_net
  set stage 0
  foreach cell $forward_stages {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] wr_clk_stage${lane}_$stage]
    if {$stage == [llength $forward_stages] - 1} {
      set output [$port getNet]
    } else {
      set output [odb::dbNet_create $block wr_clk_net${lane}_$stage]
      $output setSigType CLOCK
    }
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    place_at $inst $port_x [expr {$stage == [llength $forward_stages] - 1 ? $driver_row : $driver_row - $row_height}]
    set_dont_touch [get_cells [$inst getName]]
    set input $output
    incr stage
  }
  set_dont_touch [get_cells [$leaf_buffer getName]]
  puts "write lane $lane: [llength $flops] launch flops and forwarded clock on [$leaf_buffer getName]"
}
detailed_placement

# budgets against the mean clock arrival become exact once the tree stands
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
delete_clock [get_clocks scan_clk]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the stronger clock gates load the scan enable tree more than the cells it was buffered for; scan_en is freed
# from its case analysis, or the repair takes its tree for a constant and leaves it
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $design_slew_margin
estimate_parasitics -placement

# the write lanes are balanced by the forwarded clock's stages, not by repair
set write_lanes [get_ports {wr_dq* ca*}]
set_false_path -to $write_lanes
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent
unset_path_exceptions -to $write_lanes
read_sdc $::env(SDC)
delete_clock [get_clocks scan_clk]
set_propagated_clock [all_clocks]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 4_cts
puts [format "clock tree: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
