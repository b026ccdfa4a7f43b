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

# the write lanes are set by their launch cells and forwarded clock stages, which repair must leave alone
set write_lanes [get_ports {ch*_wr_dq* ch*_ca*}]
set_false_path -to $write_lanes

source $::env(FLOW_DIR)/common/extract.tcl
source $::env(FLOW_DIR)/common/detail_route.tcl

proc report_slack {label} {
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps, write lanes left out" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
}

# each step is judged on the sign-off's extraction of its routed DEF
proc extract_layout {} {
  global flow_results cts_corners
  write_def $flow_results/5_3_eco_wires.def
  read_def_extraction $flow_results/5_3_eco_wires.def $flow_results/5_3_eco.spef $cts_corners
}

# the last misses of the routed layout, slew among them, repaired on its extracted wires
# only cells that the repair adds, resizes or moves lose their wires and are routed again
extract_layout
report_slack "before the ECO"

# nets on the tile handshake's paths, from each partition through the walker's join into every partition
proc handshake_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach path_end [find_timing_paths -from [get_pins u_channel*/tile_out_valid] -to [get_pins u_channel*/tile_out_ready] \
    -group_path_count 64 -endpoint_path_count 16] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
      if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
        dict set nets [$net getName] 1
      }
    }
  }
  if {![dict size $nets]} {
    error "ECO: no tile handshake path found"
  }
  get_nets [dict keys $nets]
}

# the repair reads extracted wires, and the nets that it adds or changes have none until they are routed and
# extracted again, so it takes them too fast; a new round repairs what the last one missed on real wires
proc destroy_changed_wires {before} {
  set block [ord::get_db_block]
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
  return $changed
}

proc placement_of {block} {
  set placement {}
  foreach inst [$block getInsts] {
    dict set placement [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $placement
}

# port cells are kept from repair, and keep that after the swap
proc swap_kept {inst master} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $kept
}

# scan input port cells
# flat across the levels the scan inputs' shift-mode hold into the partitions' first scan flops missed by 3.5 ps at
# FF with the placement's delay cell; the slower one goes in here, where only those cells and their nets change
set block [ord::get_db_block]
set eco_cell [[ord::get_db] findMaster $scan_port_eco_cell]
remove_fillers
set before [placement_of $block]
set swapped 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $scan_port_cell} {
      swap_kept $inst $eco_cell
      incr swapped
    }
  }
}
if {$swapped != [llength [get_ports scan_in*]]} {
  error "ECO: $swapped scan input port cells swapped, not [llength [get_ports scan_in*]]"
}

global_route -start_incremental
detailed_placement
set moved [destroy_changed_wires $before]
global_route -end_incremental
set violations [route_clean $flow_results/reports/5_3_eco_drc.rpt $route_calls]
if {$violations} {
  write_def $flow_results/5_3_eco_failed.def
  error "ECO: $violations routing violations left after the scan port cells"
}
extract_layout
report_slack "scan port cells, $moved cells changed"

# pins over their slew limit, by driver: a hold cell comes out where its loads keep the hold margin without its
# delay, and another driver takes the next drive of its kind. A round of repair for a few pins rebuffered some 1,400
# nets and lost 99 ps of setup (run 37), and the two hold cells over the limit there had 90 ps of hold in hand.
proc slew_drivers {} {
  set block [ord::get_db_block]
  with_output_to_variable report {report_check_types -max_slew -violators}
  set drivers {}
  foreach line [split $report "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      error "ECO: the slew report names $name, which is no pin"
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  if {[sta::max_slew_violation_count] && ![dict size $drivers]} {
    error "ECO: [sta::max_slew_violation_count] pins over their slew limit, and none read from the report"
  }
  return [dict keys $drivers]
}

proc next_drive {master} {
  if {![regexp {^(.*)x([0-9]+)(f?)(_ASAP7_75t_[A-Z]+)$} $master -> kind drive fast suffix]} {
    return ""
  }
  for {set larger [expr {$drive + 1}]} {$larger <= 24} {incr larger} {
    foreach name [list ${kind}x$larger$fast$suffix ${kind}x$larger$suffix] {
      if {[[ord::get_db] findMaster $name] ne "NULL" && [llength [get_lib_cells -quiet */$name]]} {
        return $name
      }
    }
  }
  return ""
}

set slew_removed 0
set slew_resized 0
set slew_kept 0
set drivers [slew_drivers]
if {[llength $drivers]} {
  remove_fillers
  set before [placement_of $block]
  global_route -start_incremental
  set changed_nets {}
  foreach name $drivers {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
      incr slew_kept
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match HB* $master]} {
      set input [sta::find_pin $name/A]
      set output [sta::find_pin $name/Y]
      set through [expr {min([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise], \
        [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
      set hold [expr {min([get_property $output slack_min_rise], [get_property $output slack_min_fall])}]
      if {$hold - $through < $eco_hold_margin} {
        incr slew_kept
        continue
      }
      set source [[$inst findITerm A] getNet]
      set load_net [[$inst findITerm Y] getNet]
      set loads {}
      foreach iterm [$load_net getITerms] {
        if {[$iterm getInst] ne $inst} {
          lappend loads $iterm
        }
      }
      foreach iterm [$inst getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $inst
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $source
      }
      if {[llength [$load_net getITerms]] == 0 && [llength [$load_net getBTerms]] == 0} {
        odb::dbNet_destroy $load_net
      }
      lappend changed_nets $source
      incr slew_removed
    } else {
      set larger [next_drive $master]
      if {$larger eq "" || ![replace_cell [sta::find_instance $name] $larger]} {
        incr slew_kept
        continue
      }
      incr slew_resized
    }
  }
  foreach net [lsort -unique $changed_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_placement
  incr moved [destroy_changed_wires $before]
  global_route -end_incremental
  set violations [route_clean $flow_results/reports/5_3_eco_drc.rpt $route_calls]
  if {$violations} {
    write_def $flow_results/5_3_eco_failed.def
    error "ECO: $violations routing violations left after the slew drivers"
  }
  extract_layout
  report_slack "slew drivers, $slew_removed hold cells out, $slew_resized cells larger, $slew_kept kept"
}

# each round's layout is kept, and the stage goes on from the best, since a round can lose what the last one won
# (-7.8 to -62.4 ps once, on buffers whose new wires came out long)
set block [ord::get_db_block]
source $::env(REPAIR_OPTIONS)
tool_repair_effort $eco_area_per_period
set changed $moved
set rounds [open $flow_results/5_3_eco_rounds.tsv w]
puts $rounds "round\tsetup_wns_ps\thold_wns_ps\tslew_and_load_violations\tchanged\tdatabase"
write_db $flow_results/5_3_eco_round0.odb
puts $rounds [format "0\t%.1f\t%.1f\t%d\t%d\t%s" [sta::worst_slack -max] [sta::worst_slack -min] \
  [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] $changed $flow_results/5_3_eco_round0.odb]
# rounds only while the layout misses its aim, in slack or in slew and load
# a layout whose slack met the aim went to sign-off with two pins 14 ps over their slew limit (run 30)
proc layout_met {} {
  global eco_round_target
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  puts "ECO: $slews pins over their slew limit, $loads over their load limit"
  expr {[sta::worst_slack -max] >= $eco_round_target && [sta::worst_slack -min] >= 0 && $slews == 0 && $loads == 0}
}
set round 1
if {[layout_met]} {
  set round [expr {$eco_rounds + 1}]
}
for {} {$round <= $eco_rounds} {incr round} {
  set before [placement_of $block]
  global_route -start_incremental
  set_dont_use $hold_cells
  repair_timing -setup -setup_margin $eco_setup_margin

  # slew and load on the extracted wires, then setup again for what that cost; the scan ports' nets, which the
  # functional constraints hold constant, are freed for it as in the clock tree stage, so that their repeaters are
  # kept and repaired like any other. The tile handshake's nets are kept out: on those that setup repair has just
  # buffered and left unrouted, the wire length limit cut long wires again, 21 ps on the leg from u_channel0 to the
  # walker's join
  set handshake [handshake_nets]
  set_dont_touch $handshake
  unset_case_analysis [get_ports {scan_clk scan_en scan_mode scan_in*}]
  repair_design -slew_margin $design_slew_margin -max_wire_length $scan_wire_length
  unset_dont_touch $handshake
  read_sdc $::env(SDC)
  delete_clock [get_clocks scan_clk]
  set_propagated_clock [all_clocks]
  set_false_path -to $write_lanes

  repair_timing -setup -setup_margin $eco_setup_margin
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  set round_changed [destroy_changed_wires $before]
  global_route -end_incremental
  set drc_report $flow_results/reports/5_3_eco_drc.rpt
  set violations [route_clean $drc_report $route_calls]
  if {$violations} {
    write_def $flow_results/5_3_eco_failed.def
    error "ECO: $violations routing violations left, see $drc_report"
  }
  incr changed $round_changed

  extract_layout
  report_slack "ECO round $round, $round_changed cells added, resized or moved"
  write_db $flow_results/5_3_eco_round$round.odb
  puts $rounds [format "%d\t%.1f\t%.1f\t%d\t%d\t%s" $round [sta::worst_slack -max] [sta::worst_slack -min] \
    [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] $changed \
    $flow_results/5_3_eco_round$round.odb]
  if {[layout_met]} {
    break
  }
}
close $rounds
