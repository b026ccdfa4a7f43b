source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/dte/settings.tcl

# both corners, so that hold is repaired where it is tightest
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
read_sdc $::env(SDC)
delete_clock [get_clocks scan_clk]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

source $::env(FLOW_DIR)/dte/lane_ports.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc place_at {inst x y} {
  global dbu
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# SRAM clock pins off the tree
# the tree builder would put them on one macro tree with the scan clock gates, far ahead of the flops
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach name {rclk wclk} {
    set iterm [$inst findITerm $name]
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}

# write lanes off the tree
# each lane's launch flops and forwarded clock get a leaf of their own on a branch that is built after the tree,
# so the inverter that synthesis shares among the forwarded clock ports is taken out
set lane_flops {}
for {set channel 0} {$channel < 4} {incr channel} {
  for {set lane 0} {$lane < 4} {incr lane} {
    set flops {}
    foreach name [lane_ports $channel $lane] {
      set driver [net_driver [[$block findBTerm $name] getNet]]
      set delay [net_driver [[$driver findITerm A] getNet]]

      # repair may have buffered the flop's output for the scan chain, so the delay cell is taken back to the flop
      set flop [net_driver [[$delay findITerm A] getNet]]
      while {$flop ne "NULL" && [string match BUF* [[$flop getMaster] getName]]} {
        set flop [net_driver [[$flop findITerm A] getNet]]
      }
      if {$flop eq "NULL" || [$flop findITerm CLK] eq "NULL"} {
        error "clock tree: no launch flop behind $name"
      }
      set delay_input [$delay findITerm A]
      if {[$delay_input getNet] ne [[$flop findITerm QN] getNet]} {
        $delay_input disconnect
        $delay_input connect [[$flop findITerm QN] getNet]
      }
      [$flop findITerm CLK] disconnect
      lappend flops $flop

      # the scan chain reads the flop behind a buffer, which keeps the flop's load that of its driver
      set flop_net [[$flop findITerm QN] getNet]
      set readers {}
      foreach iterm [$flop_net getITerms] {
        if {![$iterm isOutputSignal] && [$iterm getInst] ne $delay} {
          lappend readers $iterm
        }
      }
      if {[llength $readers]} {
        set label [string map {[ _ ] {}} $name]
        set tap_net [odb::dbNet_create $block ${label}_tap]
        set tap [odb::dbInst_create $block [[ord::get_db] findMaster $lane_tap] ${label}_tap_buffer]
        [$tap findITerm A] connect $flop_net
        [$tap findITerm Y] connect $tap_net
        foreach iterm $readers {
          $iterm disconnect
          $iterm connect $tap_net
        }
        lassign [$flop getLocation] x y
        place_at $tap [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
        set_dont_touch [get_cells [$tap getName]]
      }
    }
    dict set lane_flops $channel $lane $flops
  }
}
set forward_cells {}
for {set channel 0} {$channel < 4} {incr channel} {
  for {set lane 0} {$lane < 4} {incr lane} {
    set net [[$block findBTerm "ch${channel}_wr_clk\[$lane\]"] getNet]
    while {$net ne "NULL"} {
      set driver [net_driver $net]
      if {$driver eq "NULL" || [$driver findITerm A] eq "NULL" || ![regexp {^(BUF|INV)x} [[$driver getMaster] getName]]} {
        break
      }
      lappend forward_cells $driver
      if {[string match INV* [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
}
foreach inst [lsort -unique $forward_cells] {
  puts "forwarded clock cell removed: [$inst getName] ([[$inst getMaster] getName])"
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
}

# the strobes run from their ports through their port cells to the partition pins right below them, with no tree
delete_clock [get_clocks ch*_rd_dqs*]

# the top's clock root at the middle of its registers, where their tree starts
set top_root [$block findInst core_clock_top_root]
set sink_x 0
set sink_y 0
set sinks 0
foreach iterm [[[$top_root findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [[$iterm getInst] getLocation] x y
    set sink_x [expr {$sink_x + $x}]
    set sink_y [expr {$sink_y + $y}]
    incr sinks
  }
}
$top_root setLocation [expr {$sink_x / $sinks}] [expr {$sink_y / $sinks}]

# the core clock mux at the middle of the scan clock gates and the top's root, so that the tree's branches to them
# part as late as they can
set clock_mux [net_driver [[$top_root findITerm A] getNet]]
set sink_x 0
set sink_y 0
set sinks 0
foreach iterm [[[$clock_mux findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] -> x y
    set sink_x [expr {$sink_x + $x}]
    set sink_y [expr {$sink_y + $y}]
    incr sinks
  }
}
$clock_mux setLocation [expr {$sink_x / $sinks}] [expr {$sink_y / $sinks}]

# scan_clk's way to the mux cut by clock buffers along it
# in the shift mode the top's constraints time each partition from the core_clk port's edge along its own branch,
# so scan_clk should reach the mux not far behind core_clk; with slew repeaters alone it came some 160 ps later,
# with these buffers, which the later slew repair sizes like any other, about 100 ps
set scan_port_cell [[lindex [[[$block findBTerm scan_clk] getNet] getITerms] 0] getInst]
set scan_net [[$scan_port_cell findITerm Y] getNet]
set mux_pins {}
foreach iterm [$scan_net getITerms] {
  if {[$iterm isInputSignal]} {
    if {[$iterm getInst] ne $clock_mux} {
      error "clock tree: scan_clk reaches [[$iterm getInst] getName] beside the core clock mux"
    }
    lappend mux_pins $iterm
  }
}
lassign [$scan_port_cell getLocation] from_x from_y
lassign [$clock_mux getLocation] to_x to_y
set length [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / double($dbu)}]
set stages [expr {max(1, int(ceil($length / $scan_trunk_spacing)) - 1)}]
set trunk_master [[ord::get_db] findMaster $scan_trunk_buffer]
set driver_net $scan_net
for {set stage 0} {$stage < $stages} {incr stage} {
  set buffer [odb::dbInst_create $block $trunk_master scan_clock_trunk_buffer$stage]
  set net [odb::dbNet_create $block scan_clock_trunk$stage]
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $net
  set share [expr {($stage + 1.0) / ($stages + 1)}]
  $buffer setLocation [expr {round($from_x + $share * ($to_x - $from_x))}] [expr {round($from_y + $share * ($to_y - $from_y))}]
  $buffer setPlacementStatus PLACED
  set driver_net $net
}
foreach iterm $mux_pins {
  $iterm disconnect
  $iterm connect $driver_net
}
puts [format "clock tree: scan_clk to the core clock mux through %d buffers over %.0f um" $stages $length]

# the partitions' root below the middle of their clock pins
set partition_root [$block findInst core_clock_partition_root]
set sink_x 0
set sink_y Inf
set sinks 0
foreach iterm [[[$partition_root findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] -> x y
    set sink_x [expr {$sink_x + $x}]
    set sink_y [expr {min($sink_y, $y)}]
    incr sinks
  }
}
$partition_root setLocation [expr {$sink_x / $sinks}] [expr {round($sink_y - ($partition_halo + 2.0) * $dbu)}]

# scan clock gates strong enough for a partition's scan clock pin
foreach iterm [[[$clock_mux findITerm Y] getNet] getITerms] {
  set gate [$iterm getInst]
  if {[string match *g_partition_scan_gate* [$gate getName]] && [string match ICG* [[$gate getMaster] getName]]} {
    $gate swapMaster [[ord::get_db] findMaster $scan_gate_cell]
  }
}
detailed_placement

# tree
set_wire_rc -clock -layer $clock_wire_layer
source $::env(TOOL_OPTIONS)
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_size $clock_cluster_size \
  -apply_ndr none {*}[tool_clock_tree_macro_options] {*}[tool_clock_tree_options $clock_max_skew $clock_max_slew]
file mkdir $flow_results/reports
report_cts -out_file $flow_results/reports/4_cts_tree.txt
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clock pins back on the register tree
# each SRAM gets a leaf buffer of its own beside its pins, fed by the parent of the nearest leaf, so that it
# sits at the level of the flops and adds no load to their leaves
# the register tree is walked from the top's root, since the timer also counts the ring's registers under core_clk
# once the ring's scan clock gate hangs on the core tree
set leaf_drivers {}
set top_flop_pins {}
set nets [list [[$top_root findITerm Y] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master]} {
      lappend nets [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^(SDFH|DFF)} $master]} {
      set driver [net_driver $net]
      if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
        dict set leaf_drivers [$driver getName] 1
      }
      lappend top_flop_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set srams {}
foreach iterm $sram_clock_pins {
  dict lappend srams [[$iterm getInst] getName] $iterm
}
dict for {name iterms} $srams {
  set sram [$block findInst $name]
  lassign [[lindex $iterms 0] getAvgXY] -> pin_x pin_y
  set nearest NULL
  set best Inf
  foreach leaf [dict keys $leaf_drivers] {
    set driver [$block findInst $leaf]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $driver
    }
  }
  set parent [[$nearest findITerm A] getNet]
  set label [string map {\\ {} [ _ ] {} . _} $name]
  set clock_net [odb::dbNet_create $block ${label}_clock]
  $clock_net setSigType CLOCK
  set buffer [odb::dbInst_create $block $sram_buffer_master ${label}_clock_buffer]
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $clock_net
  foreach iterm $iterms {
    $iterm connect $clock_net
  }

  # beside the pin edge, just outside the macro's keep-out
  set box [$sram getBBox]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] / double($dbu) - $sram_halo - 0.5}]
  } else {
    set x [expr {[$box xMax] / double($dbu) + $sram_halo}]
  }
  place_at $buffer $x [expr {$pin_y / double($dbu)}]
  puts [format "SRAM clock: %s on %s from %s, beside %s" $name [$clock_net getName] [$parent getName] [$nearest getName]]
}

# the balance below reads the clock nets on global routes: the placement's estimate takes a net along its Steiner
# tree, where the router takes the top root's net around the SRAMs and the partitions' branch over them, and it read
# the top's registers 23 ps early and two partitions' pins 13 to 16 ps late against the sign-off's extraction (run 39)
set_global_routing_layer_adjustment M6 $m6_adjustment
proc clock_estimate {} {
  global_route
  estimate_parasitics -global_routing
}

# the routed partition's insertion from its clock pins in both modes, mean, earliest and latest
set partition_insertion_files {}
foreach mode {func shift} {
  set path [file dirname $::env(VIEW_DIR)]/flow/reports/5_2_route_insertion_$mode.tcl
  if {![file isfile $path]} {
    error "clock tree: no partition insertion $path"
  }
  source $path
}
lassign $dte_channel_insertion_func partition_insertion partition_insertion_early partition_insertion_late
set partition_scan_extra [expr {[lindex $dte_channel_insertion_shift 0] - $partition_insertion}]
puts [format "clock tree: partition insertion %.1f ps from core_clk, %.1f ps more from scan_clk in the shift mode" \
  $partition_insertion $partition_scan_extra]

# the partitions' clock pins within a few picoseconds of each other
# a handshake runs from one partition through the walker into another in one cycle, so the tree's skew between
# partitions counts in full there; a pin that the tree left early gets delay cells in front of it, and a round
# that leaves the pins no closer is taken back, since a cell can overshoot its gap
proc pin_spread {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}
}
set_propagated_clock [all_clocks]
clock_estimate
set delay_cell [[ord::get_db] findMaster $partition_pin_delay_cell]
for {set round 0} {$round < 4} {incr round} {
  set pins [get_pins u_channel*/core_clk]
  set latest [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
  set spread [pin_spread $pins]
  set added {}
  foreach pin $pins {
    set gap [expr {$latest - [get_property $pin arrival_max_rise]}]
    if {$gap <= $partition_pin_tolerance} {
      continue
    }
    set iterm [[$block findInst [get_full_name [get_property $pin instance]]] findITerm core_clk]
    set label [string map {/ _} [get_full_name $pin]]_delay$round
    set net [odb::dbNet_create $block $label]
    $net setSigType CLOCK
    set cell [odb::dbInst_create $block $delay_cell ${label}_cell]
    [$cell findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$cell findITerm Y] connect $net
    lassign [$iterm getAvgXY] -> x y
    $cell setLocation $x [expr {$y - round(($partition_halo + 0.3) * $dbu)}]
    $cell setPlacementStatus PLACED
    puts [format "partition clock pin: %s %.1f ps early, delay cell %s" [get_full_name $pin] $gap [$cell getName]]
    lappend added $cell
  }
  if {![llength $added]} {
    break
  }
  detailed_placement
  clock_estimate
  set after [pin_spread [get_pins u_channel*/core_clk]]
  puts [format "partition clock pins: spread %.1f ps, %.1f ps before" $after $spread]
  if {$after >= $spread} {
    foreach cell $added {
      set source [[$cell findITerm A] getNet]
      set net [[$cell findITerm Y] getNet]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm getInst] eq $cell ? [continue] : $iterm}}]
      foreach iterm [$cell getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $cell
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $source
      }
      odb::dbNet_destroy $net
    }
    puts "partition clock pins: the round's [llength $added] delay cells taken back"
    detailed_placement
    clock_estimate
    break
  }
}

# the gates of the partitions' scan clock pins one tree level earlier, which takes the gate's own delay off the
# partitions' shift-mode arrival and so off the delay that their branch needs
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dte_channel"} {
    continue
  }
  set gate [net_driver [[$inst findITerm scan_clk] getNet]]
  set clock_pin [$gate findITerm CLK]
  set leaf [net_driver [$clock_pin getNet]]
  if {$leaf ne "NULL" && [string match BUF* [[$leaf getMaster] getName]]} {
    set parent [[$leaf findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $parent
    puts [format "scan clock gate: %s from %s, ahead of %s" [$gate getName] [$parent getName] [$leaf getName]]
  }
}

# the partitions' scan clock pins within a few picoseconds of each other
# in the shift mode each partition's registers follow its own scan clock gate, and the gates sit at different
# depths of the tree, so an early pin gets a chain of delay cells between its gate and the pin: first as many
# whole cells as fit in its gap to the latest pin, then one more, or a slower flavor of the last, for the rest
# the gates are opened here by case analysis only to read their arrivals in this session
set gate_outputs [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" g_partition_scan_gate*] -filter "direction == output"]
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" g_partition_scan_gate*] -filter "name == SE"]
unset_case_analysis $gate_outputs
set_case_analysis 1 $gate_enables

proc scan_pin_gaps {} {
  set_propagated_clock [all_clocks]
  clock_estimate
  set pins [get_pins u_channel*/scan_clk]
  set latest [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
  set gaps {}
  foreach pin $pins {
    dict set gaps [get_full_name [get_property $pin instance]] [expr {$latest - [get_property $pin arrival_max_rise]}]
  }
  return $gaps
}

proc add_scan_pin_cell {partition stage} {
  global block delay_cell dbu partition_halo
  set iterm [[$block findInst $partition] findITerm scan_clk]
  lassign [$iterm getAvgXY] -> x y
  set label ${partition}_scan_clk_delay$stage
  set net [odb::dbNet_create $block $label]
  $net setSigType CLOCK
  set cell [odb::dbInst_create $block $delay_cell ${label}_cell]
  [$cell findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$cell findITerm Y] connect $net
  $cell setLocation $x [expr {$y - round(($partition_halo + 0.3 + 0.27 * $stage) * $dbu)}]
  $cell setPlacementStatus PLACED
  return $cell
}

set scan_pin_cells {}
dict for {partition gap} [scan_pin_gaps] {
  set count [expr {int(floor($gap / $partition_scan_pin_step))}]
  for {set stage 0} {$stage < $count} {incr stage} {
    dict lappend scan_pin_cells $partition [add_scan_pin_cell $partition $stage]
  }
  puts [format "partition scan clock pin: %s %.1f ps early, %d delay cells" $partition $gap $count]
}
detailed_placement
dict for {partition gap} [scan_pin_gaps] {
  set cells [expr {[dict exists $scan_pin_cells $partition] ? [dict get $scan_pin_cells $partition] : {}}]
  if {$gap >= 0.75 * $partition_scan_pin_step} {
    add_scan_pin_cell $partition [llength $cells]
    set change "one more cell"
  } elseif {$gap >= $partition_pin_tolerance / 2.0 && [llength $cells]} {
    set flavor [expr {$gap >= $partition_pin_tolerance ? "_75t_R" : "_75t_L"}]
    set cell [lindex $cells end]
    regsub {_75t_(R|L|SL)$} [[$cell getMaster] getName] $flavor slower
    $cell swapMaster [[ord::get_db] findMaster $slower]
    set change "last cell taken to $slower"
  } else {
    set change "kept"
  }
  puts [format "partition scan clock pin: %s %.1f ps early after the whole cells, %s" $partition $gap $change]
}
detailed_placement
dict for {partition gap} [scan_pin_gaps] {
  puts [format "partition scan clock pin: %s %.1f ps early" $partition $gap]
}
unset_case_analysis $gate_enables
set_case_analysis 0 $gate_outputs

proc mean_late_arrival {pins} {
  set values [lmap pin $pins {get_property $pin arrival_max_rise}]
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# the partitions' clock pins as late as the shift mode asks
# in the shift mode a partition's registers follow its scan clock pin, behind the top's mux and scan clock gate,
# and run further inside than from its core clock pin, while the functional balance sets the top's registers by
# the core clock pins; delay stages shared by all four pins go ahead of the partitions' root until the
# partitions' registers lag the top's in the shift mode by about the aim
# the gates are opened here by case analysis only to read their arrivals in this session
set gate_outputs [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" g_partition_scan_gate*] -filter "direction == output"]
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" g_partition_scan_gate*] -filter "name == SE"]
set chain_master [[ord::get_db] findMaster $partition_pin_delay_cell]
set stage 0
while {1} {
  unset_case_analysis $gate_outputs
  set_case_analysis 1 $gate_enables
  set_propagated_clock [all_clocks]
  clock_estimate
  set scan_pins [mean_late_arrival [get_pins u_channel*/scan_clk]]
  set core_pins [mean_late_arrival [get_pins u_channel*/core_clk]]
  unset_case_analysis $gate_enables
  set_case_analysis 0 $gate_outputs
  set lag [expr {$scan_pins - $core_pins + $partition_scan_extra - $top_lag}]
  puts [format "partition root: scan clock pins %.1f ps, core clock pins %.1f ps, shift-mode lag about %.1f ps" \
    $scan_pins $core_pins $lag]
  if {$lag - $shift_partition_lag < $partition_chain_step / 2.0 || $stage >= $partition_chain_stages} {
    break
  }
  set root_input [$partition_root findITerm A]
  set net [odb::dbNet_create $block core_clock_partition_delay$stage]
  $net setSigType CLOCK
  set delay [odb::dbInst_create $block $chain_master core_clock_partition_delay_buffer$stage]
  [$delay findITerm A] connect [$root_input getNet]
  $root_input disconnect
  $root_input connect $net
  [$delay findITerm Y] connect $net
  lassign [$partition_root getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  detailed_placement
  incr stage
}

# scan clock across the levels
# the ring's scan gate, shut in the functional mode, starts on the top root's output, so that the top's balance
# below sees its load; it takes its place on the top's tree once the balance stands
set ring_gate NULL
foreach inst [$block getInsts] {
  if {[string match *u_ring_scan_gate* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    set ring_gate $inst
  }
}
if {$ring_gate eq "NULL"} {
  error "clock tree: no ring scan gate"
}
set ring_clock [$ring_gate findITerm CLK]
$ring_clock disconnect
$ring_clock connect [[$top_root findITerm Y] getNet]

# the top's registers and the net ahead of its root, where the lane branches and the delay buffers go
set top_flops [get_pins $top_flop_pins]
set top_source [[$top_root findITerm A] getNet]

# write lane branches
# each partition's lanes take a branch of their own from the top's tree: a buffer in the strip below the partition,
# a wire north over it, a buffer in the port rows and a leaf for each lane, which clocks the lane's flops and drives
# its forwarded clock's stages, so data and clock part only after that leaf
set branch_master [[ord::get_db] findMaster $lane_branch_buffer]
set leaf_master [[ord::get_db] findMaster $lane_leaf_buffer]
set strip_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dte_channel"} {
    set strip_top [expr {max($strip_top, [[$inst getBBox] yMax])}]
  }
}
set port_rows_bottom [expr {$strip_top / double($dbu) + $partition_halo}]
set die_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set lane_flop_pins {}

# one root buffer for the four branches, ahead of the top's delay buffers, since the branches' own insertion is
# some 40 ps more than the top's root buffer
set lane_root [odb::dbInst_create $block $branch_master lane_root]
set lane_root_net [odb::dbNet_create $block lane_root_clock]
$lane_root_net setSigType CLOCK
[$lane_root findITerm A] connect $top_source
[$lane_root findITerm Y] connect $lane_root_net
# it stands one M7 strap pitch west of the top's root, since the two strongest clock buffers of the top on one
# spot, beside an SRAM, drew the rails there 2.6% below VDD at SS in the sign-off (run 37)
lassign [$top_root getLocation] x y
$lane_root setLocation [expr {max([[$block getCoreArea] xMin], $x - round($lane_root_offset * $dbu))}] $y
$lane_root setPlacementStatus PLACED
set_dont_touch [get_cells lane_root]
for {set channel 0} {$channel < 4} {incr channel} {
  set partition [[$block findInst u_channel$channel] getBBox]
  set centre [expr {([$partition xMin] + [$partition xMax]) / 2.0 / $dbu}]
  set south [odb::dbInst_create $block $branch_master lane_branch${channel}_south]
  set north [odb::dbInst_create $block $branch_master lane_branch${channel}_north]
  set south_net [odb::dbNet_create $block lane_branch${channel}_wire]
  set north_net [odb::dbNet_create $block lane_branch${channel}_leaves]
  foreach net [list $south_net $north_net] {
    $net setSigType CLOCK
  }
  [$south findITerm A] connect $lane_root_net
  [$south findITerm Y] connect $south_net
  [$north findITerm A] connect $south_net
  [$north findITerm Y] connect $north_net
  place_at $south $centre [expr {[$partition yMin] / double($dbu) - $partition_halo - 1.0}]
  place_at $north $centre [expr {$port_rows_bottom + 0.27}]
  set_dont_touch [get_cells [list [$south getName] [$north getName]]]

  for {set lane 0} {$lane < 4} {incr lane} {
    set flops [dict get $lane_flops $channel $lane]
    set sum_x 0.0
    set low_y Inf
    foreach flop $flops {
      lassign [$flop getLocation] x y
      set sum_x [expr {$sum_x + $x / double($dbu)}]
      set low_y [expr {min($low_y, $y / double($dbu))}]
    }
    set leaf_net [odb::dbNet_create $block lane_leaf${channel}_$lane]
    $leaf_net setSigType CLOCK
    set leaf [odb::dbInst_create $block $leaf_master lane_leaf_buffer${channel}_$lane]
    [$leaf findITerm A] connect $north_net
    [$leaf findITerm Y] connect $leaf_net
    place_at $leaf [expr {$sum_x / [llength $flops]}] [expr {$low_y - 0.27}]
    foreach flop $flops {
      [$flop findITerm CLK] connect $leaf_net
      dict lappend lane_flop_pins $channel [$flop getName]/CLK
    }

    # the stages after the leaf stand in for the flop's clock-to-output, so the lane sits in its window
    set port [$block findBTerm "ch${channel}_wr_clk\[$lane\]"]
    set port_x [expr {([[$port getBBox] xMin] + [[$port getBBox] xMax]) / 2.0 / $dbu}]
    set input $leaf_net
    set stage 0
    set cells [concat $forward_stages $lane_delay_cell $lane_driver]
    foreach cell $cells {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] lane_forward${channel}_${lane}_$stage]
      if {$stage == [llength $cells] - 1} {
        set output [$port getNet]
        place_at $inst $port_x [expr {$die_top - 0.27}]
      } else {
        set output [odb::dbNet_create $block lane_forward${channel}_${lane}_clock$stage]
        $output setSigType CLOCK
        if {$stage == [llength $cells] - 2} {
          place_at $inst $port_x [expr {$die_top - 0.54}]
        } else {
          place_at $inst $port_x [expr {$low_y - 0.27}]
        }
      }
      [$inst findITerm A] connect $input
      [$inst findITerm Y] connect $output
      set_dont_touch [get_cells [$inst getName]]
      set input $output
      incr stage
    }
    set_dont_touch [get_cells [$leaf getName]]
    foreach flop $flops {
      [[$flop findITerm QN] getNet] setDoNotTouch 1
      $flop setDoNotTouch 1
    }
    puts "write lane $channel.$lane: [llength $flops] launch flops and forwarded clock on [$leaf getName]"
  }
}
detailed_placement
clock_estimate

# the top's registers as late as the partitions' on average
# a partition adds more insertion than the top's own tree, so buffers go ahead of the root until the means meet,
# the last ones smaller, within half the smaller one's delay; this comes after the ring's scan gate and the lane
# branches, whose loads on the root's output and input had left the top's registers 12 ps late in the estimate
# and 28 ps behind the partitions' flat (run 35)
set_propagated_clock [all_clocks]
clock_estimate
set partition_target [expr {[mean_late_arrival [get_pins u_channel*/core_clk]] + $partition_insertion + $top_lag}]
set delay_master [[ord::get_db] findMaster $clock_root_buffer]
for {set stage 0} {$stage < $clock_balance_stages} {incr stage} {
  set top_mean [mean_late_arrival $top_flops]
  set step [expr {$partition_target - $top_mean}]
  puts [format "clock balance: top flops %.1f ps, partition flops about %.1f ps" $top_mean $partition_target]
  if {$step < $partition_scan_pin_step / 2.0} {
    break
  }
  set master [expr {$step > 1.5 * $clock_balance_step ? $delay_master : $delay_cell}]
  set root_input [$top_root findITerm A]
  set net [odb::dbNet_create $block core_clock_top_delay$stage]
  $net setSigType CLOCK
  set delay [odb::dbInst_create $block $master core_clock_top_delay_buffer$stage]
  [$delay findITerm A] connect [$root_input getNet]
  $root_input disconnect
  $root_input connect $net
  [$delay findITerm Y] connect $net
  lassign [$top_root getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  detailed_placement
  clock_estimate
}

# the ring's scan gate on the net of the top's tree that brings the top's ring registers level with its core
# registers in the shift mode, on average: the gate, the ring's clock mux and the ring's own tree take some 100 ps
# longer than the top's tree below its root, so the gate's place is read from the shift mode's arrivals
# the shift mode is set up here by case analysis and a scan_clk of the constraints' period only to read its arrivals
proc shift_arrivals {pins_list} {
  global ring_gate
  create_clock -name scan_clk -period 5000 [get_ports scan_clk]
  unset_case_analysis [get_ports scan_clk]
  unset_case_analysis [get_pins [$ring_gate getName]/GCLK]
  set_case_analysis 1 [get_ports {scan_mode scan_en}]
  set_case_analysis 0 [get_ports {core_clk ring_clk}]
  set_propagated_clock [all_clocks]
  clock_estimate
  set means [lmap pins $pins_list {mean_late_arrival $pins}]
  unset_case_analysis [get_ports {core_clk ring_clk}]
  set_case_analysis 0 [get_ports {scan_mode scan_en scan_clk}]
  set_case_analysis 0 [get_pins [$ring_gate getName]/GCLK]
  delete_clock [get_clocks scan_clk]
  set_propagated_clock [all_clocks]
  return $means
}
proc driver_output {net} {
  set driver [net_driver $net]
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins [$driver getName]/[[$iterm getMTerm] getName]]
    }
  }
}
set ring_flops {}
foreach pin [all_registers -rise_clock [get_clocks ring_clk] -edge_triggered -clock_pins] {
  set inst [get_property $pin instance]
  if {![string match ICG* [get_property $inst ref_name]] && [get_property $inst ref_name] ne "dte_channel"} {
    lappend ring_flops $pin
  }
}
if {![llength $ring_flops]} {
  error "clock tree: no ring registers on ring_clk"
}
# the nets from the top root's output up to the core clock mux
set tap_nets {}
set net [[$top_root findITerm Y] getNet]
while {1} {
  lappend tap_nets $net
  set driver [net_driver $net]
  if {$driver eq "NULL" || $driver eq $clock_mux || ![string match BUF* [[$driver getMaster] getName]]} {
    break
  }
  set net [[$driver findITerm A] getNet]
}
set tap [[$ring_gate findITerm CLK] getNet]
set measured [shift_arrivals [concat [list $top_flops $ring_flops [driver_output $tap]] \
  [lmap net $tap_nets {driver_output $net}]]]
set arrivals [lassign $measured top_mean ring_mean tap_arrival]
set ring_aim [expr {$top_mean + $ring_lag}]
puts [format "ring scan gate: on %s, shift mode: top registers %.1f ps, ring registers %.1f ps, aim %.1f ps" \
  [$tap getName] $top_mean $ring_mean $ring_aim]
# the prediction leaves out the gate's own wire and input edge, which change with the net, so the three nets
# predicted best are each tried, and the gate stays on the one measured best
set ranked {}
foreach net $tap_nets arrival $arrivals {
  set predicted [expr {$ring_mean + $arrival - $tap_arrival}]
  puts [format "ring scan gate: on %s the ring registers about %.1f ps" [$net getName] $predicted]
  lappend ranked [list [expr {abs($predicted - $ring_aim)}] $net]
}
set best $tap
set best_error [expr {abs($ring_mean - $ring_aim)}]
set ring_clock [$ring_gate findITerm CLK]
foreach entry [lrange [lsort -real -index 0 $ranked] 0 2] {
  set net [lindex $entry 1]
  if {$net eq $tap} {
    continue
  }
  $ring_clock disconnect
  $ring_clock connect $net
  lassign [shift_arrivals [list $top_flops $ring_flops]] top_mean ring_mean
  set error [expr {abs($ring_mean - $top_mean - $ring_lag)}]
  puts [format "ring scan gate: on %s, shift mode: top registers %.1f ps, ring registers %.1f ps" [$net getName] \
    $top_mean $ring_mean]
  if {$error < $best_error} {
    set best $net
    set best_error $error
  }
}
$ring_clock disconnect
$ring_clock connect $best
puts [format "ring scan gate: kept on %s, %.1f ps from the aim" [$best getName] $best_error]
set_propagated_clock [all_clocks]
clock_estimate

# each branch as late as the top's registers on average, by delay buffers ahead of its south buffer
set_propagated_clock [all_clocks]
clock_estimate
set top_mean [mean_late_arrival $top_flops]
puts [format "lane branches hung ahead of the top's delay buffers: top flops %.1f ps" $top_mean]
for {set channel 0} {$channel < 4} {incr channel} {
  set south [$block findInst lane_branch${channel}_south]
  set pins [get_pins [dict get $lane_flop_pins $channel]]
  for {set stage 0} {$stage < $clock_balance_stages} {incr stage} {
    set lane_mean [mean_late_arrival $pins]
    puts [format "lane branch %d: launch flops %.1f ps, top flops %.1f ps, aim %.1f ps" $channel $lane_mean $top_mean \
      [expr {$top_mean + $lane_lag}]]
    set step [expr {$top_mean + $lane_lag - $lane_mean}]
    if {$step < $partition_scan_pin_step / 2.0} {
      break
    }
    set master [expr {$step > 1.5 * $clock_balance_step ? $delay_master : $delay_cell}]
    $south setDoNotTouch 0
    set input [$south findITerm A]
    set net [odb::dbNet_create $block lane_branch${channel}_delay$stage]
    $net setSigType CLOCK
    set delay [odb::dbInst_create $block $master lane_branch${channel}_delay_buffer$stage]
    [$delay findITerm A] connect [$input getNet]
    $input disconnect
    $input connect $net
    [$delay findITerm Y] connect $net
    lassign [$south getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set_dont_touch [get_cells [list [$delay getName] [$south getName]]]
    detailed_placement
    clock_estimate
  }
}

detailed_placement
estimate_parasitics -placement

# scan chains again, in the order of the tree
# the chains were stitched before the tree, so their hops crossed its leaves at random
source $::env(FLOW_DIR)/common/scan_order.tcl
detailed_placement
estimate_parasitics -placement

# budgets against the mean clock arrival become exact once the tree stands
set ::clock_tree_built 1
read_sdc $::env(SDC)
delete_clock [get_clocks scan_clk]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# scan_clk runs from the west edge to the clock muxes at the core clock pin, and the other scan ports to every
# scan flop and partition, as plain nets that the constraints hold constant; freed from case analysis, they are
# repaired for slew, since an unbuffered scan_clk put some 3 ns into the shift-mode clock and the scan inputs
# reached the far partitions with 800 ps edges
unset_case_analysis [get_ports {scan_clk scan_en scan_mode scan_in*}]
set_dont_use $hold_cells
repair_design -slew_margin $design_slew_margin -max_wire_length $scan_wire_length
estimate_parasitics -placement

# the partitions' views come from the routed partition with its clock tree, so their arcs hold the
# partition's own insertion and its clock pins are timed as propagated like any other
# the write lanes are set by their launch cells and forwarded clock stages, which repair must leave alone
set write_lanes [get_ports {ch*_wr_dq* ch*_ca*}]
set_false_path -to $write_lanes
repair_timing -setup -setup_margin $cts_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent
unset_path_exceptions -to $write_lanes
read_sdc $::env(SDC)
delete_clock [get_clocks scan_clk]
set_propagated_clock [all_clocks]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage 4_1_cts
set_false_path -to $write_lanes
set setup [sta::worst_slack -max]
set setup_total [sta::total_negative_slack -max]
puts [format "clock tree: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps, write lanes left out" \
  $setup $setup_total [sta::worst_slack -min] [sta::total_negative_slack -min]]

# insertion from the core_clk pin, port driver included
# late arrivals are those of SS and early ones those of FF, the extremes of the two corners loaded
proc insertion {pins property} {
  set origin [get_property [get_ports core_clk] $property]
  set values [lmap pin $pins {expr {[get_property $pin $property] - $origin}}]
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc report_insertion {stage} {
  global flow_results partition_insertion top_flop_pins
  unset_clock_latency [get_pins u_channel*/core_clk]
  set flops [get_pins $top_flop_pins]
  set groups [list "partition pins" [get_pins u_channel*/core_clk] "top flops" $flops \
    "SRAM pins" [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64" *] -filter "name == rclk || name == wclk"]]
  set report [open $flow_results/reports/${stage}_insertion.txt w]
  puts $report [format "%-16s %6s %8s %8s %8s %8s %8s %8s" group pins "SS min" "SS max" "SS mean" "FF min" "FF max" "FF mean"]
  foreach {name pins} $groups {
    lassign [insertion $pins arrival_max_rise] low high mean
    lassign [insertion $pins arrival_min_rise] early_low early_high early_mean
    puts $report [format "%-16s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $name [llength $pins] $low $high $mean \
      $early_low $early_high $early_mean]
    puts [format "clock tree SS: %s, %d pins, insertion %.1f to %.1f ps, mean %.1f" $name [llength $pins] $low $high $mean]
    dict set late $name [list $low $high $mean]
  }
  puts $report "SS columns are late arrivals, FF columns early ones (derated by 0.95)"
  set partition_mean [expr {[lindex [dict get $late "partition pins"] 2] + $partition_insertion}]
  puts $report [format "partition flops at SS, pin plus %.1f ps: mean %.1f ps" $partition_insertion $partition_mean]
  close $report
  puts [format "clock tree SS: partition flops at about %.1f ps" $partition_mean]
}
report_insertion 4_cts
