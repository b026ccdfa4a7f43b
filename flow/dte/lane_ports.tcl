# ports of write lane l of channel c, the command bus with lane 0
proc lane_ports {channel lane} {
  set ports {}
  for {set bit [expr {18 * $lane}]} {$bit < 18 * $lane + 18} {incr bit} {
    lappend ports "ch${channel}_wr_dq\[$bit\]"
  }
  if {$lane == 0} {
    for {set bit 0} {$bit < 25} {incr bit} {
      lappend ports "ch${channel}_ca\[$bit\]"
    }
  }
  return $ports
}
