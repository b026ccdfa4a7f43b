source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/setup.tcl

# constraint and layout checks that stop the flow in continuous integration
set failures {}

set unmatched [regexp -all -line {not found|does nothing} $sdc_messages]
if {$unmatched > 0} {
  lappend failures "$unmatched constraints match nothing"
}

# scan inputs wait for chain stitching, and the ports of forwarded clocks are timed as clocks
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
with_output_to_variable endpoints { check_setup -unconstrained_endpoints -verbose }
set open_endpoints {}
foreach line [split $endpoints "\n"] {
  set pin [string trim $line]
  if {$pin eq "" || [regexp {^(Warning|\[)} $pin] || [string match "*/SI" $pin] || $pin in $clock_ports} {
    continue
  }
  # an endpoint under a max delay alone is listed, though it is timed
  set endpoint [get_pins -quiet $pin]
  if {$endpoint eq ""} {
    set endpoint [get_ports -quiet $pin]
  }
  if {$endpoint ne "" && [llength [find_timing_paths -to $endpoint -path_delay max]] > 0} {
    continue
  }
  lappend open_endpoints $pin
}
if {[llength $open_endpoints] > 0} {
  lappend failures "[llength $open_endpoints] unconstrained endpoints: [join [lrange $open_endpoints 0 9] { }]"
}

set block [ord::get_db_block]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

# macros must be fixed, inside the die, on the placement grid and apart
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  set origin [$inst getLocation]
  if {[lindex $origin 0] % $site_width != 0 || [lindex $origin 1] % $row_height != 0} {
    lappend failures "macro $name is off the placement grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other getName] > $name && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

foreach failure $failures {
  puts "check failed: $failure"
}
if {[llength $failures] > 0} {
  error "[llength $failures] checks failed"
}
puts "checks passed: constraints, endpoints, supply pins and [llength $macros] macros"
