source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/settings.tcl

set start [clock milliseconds]
set corner FF
if {[info exists ::env(HOP_CORNER)] && $::env(HOP_CORNER) ne ""} {
  set corner [string toupper $::env(HOP_CORNER)]
}
if {$corner ni {SS FF}} {
  error "scan hops: corner $corner, where SS or FF was expected"
}
if {![info exists ::env(HOP_TSV)] || $::env(HOP_TSV) eq ""} {
  error "scan hops: HOP_TSV names no output file"
}

# one corner a session
foreach flavor $threshold_flavors {
  foreach {family release} $library_releases {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${flavor}VT_${corner}_nldm_$release
  }
}
if {$design eq "dte"} {
  read_liberty $::env(SRAM_LIB)
  read_liberty $::env(VIEW_DIR)/dte_channel_[string tolower $corner].lib
}
read_db $::env(STAGE_INPUT)

# parasitics ahead of the constraints, as sign-off reads them, since the scan ports' input delays count from the
# register whose clock arrives nearest the mean when the constraints are read
source $platform_dir/setRC.tcl
if {[info exists ::env(HOP_SPEF)] && $::env(HOP_SPEF) ne ""} {
  if {![file readable $::env(HOP_SPEF)]} {
    error "scan hops: no parasitics file $::env(HOP_SPEF)"
  }
  read_spef $::env(HOP_SPEF)
  set parasitics "extracted ([file tail $::env(HOP_SPEF)])"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# shift mode as its hold repair loads it, exceptions included, so that the slack is the one the repair saw
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
if {[info exists shift_hold_free_enables] && $shift_hold_free_enables} {
  unset_case_analysis [get_ports {scan_mode scan_en}]
  set_false_path -hold -from [get_ports {scan_mode scan_en}]
}
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
if {$parasitics eq "placement estimate"} {
  estimate_parasitics -placement
}

set_false_path -hold -to [all_outputs]
if {!$shift_hold_off_chain} {
  set_false_path -hold -to [get_pins -of_objects [get_cells -filter "ref_name =~ DFF* || ref_name =~ SDFH*"] -filter "name == D"]
  set_false_path -hold -from [get_ports {core_rst_n por_rst_n ring_rst_n}]
}
set macros [get_cells -quiet -filter "ref_name == dte_channel || ref_name == fakeregfile_128x64"]
if {[llength $macros]} {
  set_false_path -hold -to [get_pins -of_objects $macros -filter "direction == input"]
}


set timed [clock milliseconds]
sta::worst_slack -min
puts [format "scan hops: timing updated in %.1f s" [expr {([clock milliseconds] - $timed) / 1000.0}]]

# capture pins
set block [ord::get_db_block]
set captures {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    lappend captures [$inst findITerm SI]
  } elseif {[string match scan_lockup_* [$inst getName]]} {
    lappend captures [$inst findITerm D]
  } elseif {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[string match scan_in* [[$iterm getMTerm] getName]]} {
        lappend captures $iterm
      }
    }
  }
}
if {![llength $captures]} {
  error "scan hops: no scan flop, lockup latch or partition scan input in [$block getName]"
}

proc net_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc sta_pin {term} {
  if {[string match *dbBTerm $term]} {
    return [get_ports [$term getName]]
  }
  return [sta::find_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"]
}

# first clock gate and first other driver above a clock pin, and the number of gates passed
proc clock_source {inst} {
  global clock_sources
  set net [[$inst findITerm CLK] getNet]
  set key [$net getName]
  if {[dict exists $clock_sources $key]} {
    return [dict get $clock_sources $key]
  }
  set gate ""
  set gates 0
  set driver [net_driver $net]
  while {[string match *dbITerm $driver] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    if {$gate eq ""} {
      set gate [[$driver getInst] getName]
    }
    incr gates
    set driver [net_driver [[[$driver getInst] findITerm CLK] getNet]]
  }
  if {$driver eq "NULL"} {
    set leaf ""
  } elseif {[string match *dbBTerm $driver]} {
    set leaf [$driver getName]
  } else {
    set leaf [[$driver getInst] getName]
  }
  dict set clock_sources $key [list $gate $leaf $gates]
  return [list $gate $leaf $gates]
}
set clock_sources [dict create]

proc hop_class {launch capture} {
  if {[string match *dbBTerm $launch] || [[[$launch getInst] getMaster] isBlock] || [[[$capture getInst] getMaster] isBlock]} {
    return port
  }
  set from [$launch getInst]
  set to [$capture getInst]
  if {[string match scan_lockup_* [$from getName]] || [string match scan_lockup_* [$to getName]]} {
    return lockup
  }
  lassign [clock_source $from] from_gate from_leaf from_gates
  lassign [clock_source $to] to_gate to_leaf to_gates
  if {$from_gate ne "" && $from_gate eq $to_gate} {
    return cluster
  }
  if {$from_leaf ne "" && $from_leaf eq $to_leaf && $from_gates <= 1 && $to_gates <= 1} {
    return leaf
  }
  return across
}

proc arrival {pin edge inverted} {
  if {$inverted} {
    set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
  }
  return [get_property $pin arrival_min_$edge]
}

# each capture pin is traced back through delay cells, buffers and inverters to the pin that launches into it
# repair leaves inverter pairs on some chains where a scan net also feeds logic, so the edge is followed through them
set rows {}
set skipped [dict create]
set unchecked 0
foreach capture $captures {
  set hold_cells 0
  set buffers 0
  set first_hold NULL
  set inverted 0
  set driver [net_driver [$capture getNet]]
  while {[string match *dbITerm $driver]} {
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match HB* $cell]} {
      incr hold_cells
      set first_hold [$inst findITerm A]
      set hold_inverted $inverted
    } elseif {[string match BUF* $cell]} {
      incr buffers
    } elseif {[string match INV* $cell]} {
      incr buffers
      set inverted [expr {!$inverted}]
    } else {
      break
    }
    set driver [net_driver [[$inst findITerm A] getNet]]
  }
  if {$driver eq "NULL"} {
    dict incr skipped "no driver"
    continue
  }
  if {[string match *dbITerm $driver]} {
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {!([string match SDFH* $cell] || [string match scan_lockup_* [$inst getName]] || [[$inst getMaster] isBlock])} {
      dict incr skipped "driven by $cell"
      continue
    }
  } elseif {![string match scan_in* [$driver getName]]} {
    dict incr skipped "driven by port [$driver getName]"
    continue
  }

  set capture_pin [sta_pin $capture]
  set launch_pin [sta_pin $driver]
  set rise [get_property $capture_pin slack_min_rise]
  set fall [get_property $capture_pin slack_min_fall]
  set edge [expr {$fall < $rise ? "fall" : "rise"}]
  set slack [expr {min($rise, $fall)}]
  # an endpoint without a hold check reads as a huge slack, as the partitions' scan inputs do, since their views
  # hold no check there
  if {$slack > 1e6} {
    set slack none
    incr unchecked
  } else {
    set slack [format %.2f $slack]
  }

  set at_capture [arrival $capture_pin $edge 0]
  set at_launch [arrival $launch_pin $edge $inverted]
  if {$first_hold eq "NULL"} {
    set to_hold [expr {$at_capture - $at_launch}]
    set through_hold 0.0
  } else {
    set at_hold [arrival [sta_pin $first_hold] $edge $hold_inverted]
    set to_hold [expr {$at_hold - $at_launch}]
    set through_hold [expr {$at_capture - $at_hold}]
  }
  lappend rows [join [list [get_full_name $capture_pin] [get_full_name $launch_pin] [hop_class $driver $capture] \
    $slack $hold_cells $buffers [format %.2f $to_hold] [format %.2f $through_hold]] "\t"]
}

set out [open $::env(HOP_TSV) w]
puts $out "# scan hops of $design, [file tail $::env(STAGE_INPUT)], shift mode at $corner, wires from $parasitics, delays in ps"
puts $out "# hold slack is the worst of rise and fall at the capture pin, and the delays are early arrivals of that edge"
puts $out "# slack less hold_to_capture estimates the slack without the delay cells. It also takes away the wires and any"
puts $out "# buffers after the first delay cell, and keeps the launching pin's load and the capture pin's slew as the cells"
puts $out "# set them, so it reads low by those wires' delay, and far too low where buffers follow the delay cells"
puts $out "# buffers counts the buffers and inverters between the launching pin and the capture pin"
puts $out [join {capture launch class slack hold_cells buffers launch_to_hold hold_to_capture} "\t"]
foreach row $rows {
  puts $out $row
}
close $out

dict for {reason count} $skipped {
  puts "scan hops: $count capture pins skipped, $reason"
}
puts [format "scan hops: %d hops of %s at %s, %s, %d without a hold check, in %.1f s" [llength $rows] $design $corner \
  $parasitics $unchecked [expr {([clock milliseconds] - $start) / 1000.0}]]
