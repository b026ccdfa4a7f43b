set block [ord::get_db_block]

# sinks ({iterm x y} each) in parts of near equal count, halved across the longer side of their box
proc gate_clusters {sinks parts} {
  if {$parts == 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set low [expr {$parts / 2}]
  set cut [expr {round([llength $sinks] * double($low) / $parts)}]
  concat [gate_clusters [lrange $sorted 0 $cut-1] $low] \
    [gate_clusters [lrange $sorted $cut end] [expr {$parts - $low}]]
}

proc gate_cluster_center {sinks} {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
}

# the cell's middle at the point, left to the legalizer
proc gate_place {inst point} {
  lassign $point x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# register clock pins
set register_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_pins [sta::sta_to_db_pin $pin] 1
}

if {$clone_gate_cell ne ""} {
  set copy_master [[ord::get_db] findMaster $clone_gate_cell]
  if {$copy_master eq "NULL"} {
    error "clock gate copies: no cell $clone_gate_cell"
  }
}

set gate_count 0
set copy_count 0
foreach cell [get_cells -hierarchical -filter "is_clock_gate == 1" *] {
  set gate [sta::sta_to_db_inst $cell]
  set name [$gate getName]
  set inputs {}
  set output NULL
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  incr gate_count

  # register clock pins only; any other load stays on the gate itself
  set sinks {}
  set others 0
  foreach iterm [[$output getNet] getITerms] {
    if {[dict exists $register_pins $iterm]} {
      lassign [$iterm getAvgXY] -> x y
      lappend sinks [list $iterm $x $y]
    } elseif {$iterm ne $output} {
      incr others
    }
  }
  if {![llength $sinks]} {
    continue
  }
  if {$clone_gate_cell ne ""} {
    $gate swapMaster $copy_master
  }
  set clusters [gate_clusters $sinks [expr {([llength $sinks] + $clone_gate_size - 1) / $clone_gate_size}]]

  # the gate keeps the cluster nearest to it
  lassign [$gate getLocation] gate_x gate_y
  set nearest 0
  set best Inf
  set index 0
  foreach cluster $clusters {
    lassign [gate_cluster_center $cluster] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }
  gate_place $gate [gate_cluster_center [lindex $clusters $nearest]]

  set label [string map {\\ {} [ _ ] {} . _ / _} $name]
  set number 0
  foreach cluster [lreplace $clusters $nearest $nearest] {
    incr number
    set copy [odb::dbInst_create $block [$gate getMaster] ${name}_clone$number]
    if {$copy eq "NULL"} {
      error "clock gate copies: ${name}_clone$number is taken"
    }
    foreach iterm $inputs {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
    set net [odb::dbNet_create $block ${label}_clone${number}_gclk]
    $net setSigType CLOCK
    [$copy findITerm [[$output getMTerm] getName]] connect $net
    foreach sink $cluster {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    gate_place $copy [gate_cluster_center $cluster]
    $net setDoNotTouch 1
    incr copy_count
  }

  # the tree builder would even out a branch with a buffer under its gate, a buffer's delay between the gate's
  # clock pin and its registers, so a gate that clocks registers alone keeps its output net as it is
  if {!$others} {
    [$output getNet] setDoNotTouch 1
  }
}
detailed_placement
puts "clock gate copies: $copy_count beside $gate_count gates, at most $clone_gate_size registers a gate"
