proc route_violations {drc_report} {
  set source [open $drc_report]
  set count [regexp -all -line {^\s*violation type} [read $source]]
  close $source
  return $count
}

# nets on the pins of the instances that a violation names, within margin um of its box
proc neighbour_nets {text margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set names {}
  foreach {match sources x0 y0 x1 y1} [regexp -all -inline \
    {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    set low_x [expr {round(($x0 - $margin) * $dbu)}]
    set low_y [expr {round(($y0 - $margin) * $dbu)}]
    set high_x [expr {round(($x1 + $margin) * $dbu)}]
    set high_y [expr {round(($y1 + $margin) * $dbu)}]
    foreach {match name} [regexp -all -inline {inst:(\S+)} $sources] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if {$inst eq "NULL"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        set box [$iterm getBBox]
        if {[$box xMax] >= $low_x && [$box xMin] <= $high_x && [$box yMax] >= $low_y && [$box yMin] <= $high_y} {
          lappend names [$net getName]
        }
      }
    }
  }
  return $names
}

# each further call picks up where the last one stopped, for as long as the count falls; violations that further
# calls leave in place are routed again from scratch, since their nets lose their wires
proc route_clean {drc_report calls} {
  set block [ord::get_db_block]
  detailed_route -output_drc $drc_report -verbose 1
  set violations [route_violations $drc_report]
  for {set call 1} {$violations && $call < $calls} {incr call} {
    detailed_route -output_drc $drc_report -verbose 1
    set left [route_violations $drc_report]
    puts "detailed route call [expr {$call + 1}]: $left violations"
    if {$left >= $violations} {
      set violations $left
      break
    }
    set violations $left
  }

  for {set retry 0} {$violations && $retry < 3} {incr retry} {
    set source [open $drc_report]
    set text [read $source]
    close $source
    set names [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} $text] {set name}]]
    # from the second retry on, a knot at an instance's pins also frees the nets of that instance's pins close by,
    # so that the router may take the pins in another order (an SRAM pin hemmed in by its neighbours and a strap)
    if {$retry > 0} {
      set names [lsort -unique [concat $names [neighbour_nets $text 1.0]]]
    }
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $drc_report -verbose 1
    set violations [route_violations $drc_report]
    puts "detailed route after rerouting [llength $names] nets: $violations violations"
  }
  return $violations
}
