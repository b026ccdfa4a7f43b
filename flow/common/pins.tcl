# spread ports evenly along a stretch of one die edge, in list order, each on its own track
# an empty name keeps its slot free
proc spread_pins {ports side from to layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set die [$block getDieArea]
  set micron [$block getDbUnitsPerMicron]
  if {$side in {top bottom}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set count [llength $ports]
  set step [expr {($to - $from) / double($count)}]
  set last -1
  for {set index 0} {$index < $count} {incr index} {
    set target [expr {round(($from + ($index + 0.5) * $step) * $micron)}]
    set best [lsearch -sorted -integer -bisect $tracks $target]
    if {$best <= $last} {
      set best [expr {$last + 1}]
    }
    set last $best
    if {[lindex $ports $index] eq ""} {
      continue
    }
    set position [expr {[lindex $tracks $best] / double($micron)}]
    switch $side {
      top    { set location [list $position [expr {[$die yMax] / double($micron)}]] }
      bottom { set location [list $position [expr {[$die yMin] / double($micron)}]] }
      left   { set location [list [expr {[$die xMin] / double($micron)}] $position] }
      right  { set location [list [expr {[$die xMax] / double($micron)}] $position] }
    }
    place_pin -pin_name [lindex $ports $index] -layer $layer_name -location $location -force_to_die_boundary
  }
}

# bus bits in ascending order
proc bus_bits {name from to} {
  set bits {}
  for {set bit $from} {$bit <= $to} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
