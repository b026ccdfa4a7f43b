proc route_violations {drc_report} {
  set source [open $drc_report]
  set count [regexp -all -line {^\s*violation type} [read $source]]
  close $source
  return $count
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

  for {set retry 0} {$violations && $retry < 2} {incr retry} {
    set source [open $drc_report]
    set names [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} [read $source]] {set name}]]
    close $source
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
