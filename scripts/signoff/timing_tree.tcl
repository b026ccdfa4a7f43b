set report [open $out/tree.tsv w]
# the core clock in the functional mode, the scan clock in the shift mode, where it reaches every register through
# the core clock's tree and each partition's scan clock pin
set clock_pin [expr {$mode eq "shift" ? "scan_clk" : "core_clk"}]
set clock [get_clocks $clock_pin]

# partition clock pins, taken at the cell inputs right behind the pin
if {$level eq "dte"} {
  foreach partition $partitions {
    set loads [get_pins -of_objects [get_nets $partition/$clock_pin] -filter "direction == input"]
    if {![llength $loads]} {
      error "clock tree: nothing behind $partition/$clock_pin"
    }
    set late [tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin arrival_max_rise }]]
    if {$late < -1e9 || $late > 1e9} {
      error "clock tree: no rising edge of [get_name $clock] at $partition/$clock_pin"
    }
    row $report pin $partition $late [get_full_name [lindex $loads 0]]
  }
} else {
  set loads [get_pins -of_objects [get_nets -of_objects [get_ports $clock_pin]] -filter "direction == input"]
  set late [tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin arrival_max_rise }]]
  row $report pin dte_channel $late [get_full_name [lindex $loads 0]]
}

# macro masters from the LEF, since Liberty marks the SRAMs as memories only
set macros {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend macros [$master getName]
    }
  }
}

proc sink_group {pin} {
  global level
  if {$level eq "dte_channel"} {
    return dte_channel
  }
  if {[regexp {^(u_channel\d)/} [get_full_name $pin] -> partition]} {
    return $partition
  }
  return top
}

proc reaches {clock pin} {
  expr {[get_name $clock] in [lmap reaching [get_property $pin clocks] { get_name $reaching }]}
}

# register clock pins, late and early arrival of the rising edge
# all_registers also lists registers that core_clk reaches only through a mux input held by case analysis (flat, the
# partitions' strobe and ring registers), with their own clock's arrivals, so the pin's clocks decide
set falling [lmap pin [all_registers -edge_triggered -clock_pins -fall_clock $clock] {
  if {![reaches $clock $pin]} continue
  set pin
}]
if {[llength $falling]} {
  error "clock tree: [llength $falling] registers take [get_name $clock]'s falling edge, first [get_full_name [lindex $falling 0]]"
}
foreach pin [all_registers -edge_triggered -clock_pins -rise_clock $clock] {
  set cell [get_property $pin instance]
  if {[get_property $cell is_clock_gate] || [get_property $cell ref_name] in $macros || ![reaches $clock $pin]} continue
  row $report sink [sink_group $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
    [get_full_name $pin]
}

# clock gates, which all_registers leaves out, as one group of both levels
# a gate is a sink where it passes core_clk on; one whose output the mode holds (the top's scan gates, shut by
# scan_mode) clocks nothing in this mode, and is listed apart with its arrivals
# in the shift mode scan_en holds every gate open, so none gates the scan clock and all are listed apart
foreach cell [get_cells -quiet -hierarchical -filter "is_clock_gate == 1" *] {
  set passes 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[reaches $clock $output] && $mode ne "shift"} {
      set passes 1
    }
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input && is_clock == 1"] {
    if {![reaches $clock $pin]} continue
    row $report [expr {$passes ? "sink" : "held"}] gates [get_property $pin arrival_max_rise] \
      [get_property $pin arrival_min_rise] [get_full_name $pin]
  }
}

# every SRAM clock pin, the write clock too, which clocks no output and so is no register clock pin
foreach master $macros {
  foreach cell [get_cells -hierarchical -filter "ref_name == $master" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        row $report sink sram [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
          [get_full_name $pin]
      }
    }
  }
}

row $report end
close $report
