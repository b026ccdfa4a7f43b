# write lanes under their ports
# each lane's launch flops stand in the port rows above its partition, in the order of their ports, and each drives
# its port through a delay cell and a driver in the two top rows, so that every bit of a lane has the same cells
# and about the same short wires; the forwarded clocks get their stages with the clock tree
source $::env(FLOW_DIR)/dte/lane_ports.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc place_at {inst x y} {
  global dbu
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# the flop behind a port, and the buffers and inverters between them
proc lane_chain {net} {
  set cells {}
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      return [list $driver $cells]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || ![regexp {^(BUF|INV)x} [[$driver getMaster] getName]]} {
      break
    }
    lappend cells $driver
    set net [$input getNet]
  }
  error "write lanes: no launch flop behind [$net getName]"
}

# port rows, top row first
set strip_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dte_channel"} {
    set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
  }
}
set rows {}
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] >= $strip_bottom} {
    lappend rows [list [lindex [$row getOrigin] 1] $row]
  }
}
set rows [lmap entry [lsort -integer -decreasing -index 0 $rows] {lindex $entry 1}]
if {[llength $rows] < 3 + $lane_flop_rows} {
  error "write lanes: [llength $rows] port rows, [expr {3 + $lane_flop_rows}] needed"
}

# sites taken in those rows, the taps first
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [$box yMin] >= $strip_bottom} {
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# a cell at the free site nearest x in one of the rows, searched outwards
proc take_site {cell x rows} {
  global taken
  set width [[$cell getMaster] getWidth]
  for {set step 0} {$step < 96} {incr step} {
    set shift [expr {$step % 2 ? ($step + 1) / 2 : -$step / 2}]
    foreach row $rows {
      lassign [$row getOrigin] row_x row_y
      set site [[$row getSite] getWidth]
      set low [expr {$row_x + $site * (round(($x - $width / 2.0 - $row_x) / double($site)) + $shift)}]
      set high [expr {$low + $width}]
      if {$low < $row_x || $high > $row_x + $site * [$row getSiteCount]} {
        continue
      }
      set free 1
      if {[dict exists $taken $row_y]} {
        foreach span [dict get $taken $row_y] {
          if {$low < [lindex $span 1] && $high > [lindex $span 0]} {
            set free 0
            break
          }
        }
      }
      if {$free} {
        $cell setOrient [$row getOrient]
        $cell setLocation $low $row_y
        $cell setPlacementStatus FIRM
        dict lappend taken $row_y [list $low $high]
        return
      }
    }
  }
  error "write lanes: no free site for [$cell getName] near [expr {$x / double([[ord::get_db_block] getDbUnitsPerMicron])}] um"
}

set driver_row [lindex $rows 0]
set delay_row [lindex $rows 1]
set flop_rows [lrange $rows 2 [expr {1 + $lane_flop_rows}]]
set drivers 0
set flops 0
for {set channel 0} {$channel < 4} {incr channel} {
  for {set lane 0} {$lane < 4} {incr lane} {
    set order {}
    foreach name [lane_ports $channel $lane] {
      set port [$block findBTerm $name]
      set box [$port getBBox]
      lappend order [list $name [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    set index 0
    foreach entry [lsort -integer -index 1 $order] {
      lassign $entry name port_x
      set port [$block findBTerm $name]
      set port_net [$port getNet]
      lassign [lane_chain $port_net] flop chain

      # one driver of the flop's polarity in place of the chain that synthesis left
      set inversions [llength [lsearch -all -regexp [lmap cell $chain {[$cell getMaster] getName}] {^INV}]]
      set driver_master [expr {$inversions % 2 ? $lane_driver : $lane_buffer}]
      set flop_net [[$flop findITerm QN] getNet]
      set readers {}
      foreach iterm [$flop_net getITerms] {
        if {![$iterm isOutputSignal] && [$iterm getInst] ni $chain} {
          lappend readers $iterm
        }
      }
      if {[llength $readers]} {
        error "write lanes: the launch flop [$flop getName] of $name drives other logic"
      }
      foreach cell $chain {
        foreach iterm [$cell getITerms] {
          set net [$iterm getNet]
          $iterm disconnect
          if {$net ne "NULL" && $net ne $port_net && $net ne $flop_net && [llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
          }
        }
        odb::dbInst_destroy $cell
      }
      set label [string map {[ _ ] {}} $name]
      set delay_net [odb::dbNet_create $block ${label}_delayed]
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster $lane_delay_cell] ${label}_delay]
      [$delay findITerm A] connect $flop_net
      [$delay findITerm Y] connect $delay_net
      set driver [odb::dbInst_create $block [[ord::get_db] findMaster $driver_master] ${label}_driver]
      [$driver findITerm A] connect $delay_net
      [$driver findITerm Y] connect $port_net
      take_site $driver $port_x [list $driver_row]
      take_site $delay $port_x [list $delay_row]
      foreach cell [list $delay $driver] {
        $cell setDoNotTouch 1
      }
      foreach net [list $port_net $delay_net] {
        $net setDoNotTouch 1
      }
      incr drivers

      # the flops in the rows below, one row after the other, in the order of the ports
      regsub {_75t_(R|L|SL)$} [[$flop getMaster] getName] $lane_flavor fast
      $flop swapMaster [[ord::get_db] findMaster $fast]
      set row_index [expr {$index % [llength $flop_rows]}]
      take_site $flop $port_x [concat [lrange $flop_rows $row_index end] [lrange $flop_rows 0 [expr {$row_index - 1}]]]
      incr flops
      incr index
    }
  }
}
puts "write lanes: $flops launch flops, delay cells and drivers under their ports"
