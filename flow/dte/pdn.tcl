add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6 in the strip, M7 over everything with the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing -pitch $strap_m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing -pitch $strap_m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -spacing $strap_m7_spacing -pitch $strap_m7_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays between M6 and M7 stand closer than the kit's cut spacing allows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# partitions: their M6 supply pins join the M7 straps that cross them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells dte_channel -halo $partition_halo
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# srams: their own M5 straps over the M4 rails, joined to the strip's M6 straps
# the grid keeps no halo, so the rails of the rows next to an sram still reach the strip's M5 straps
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo 0
add_pdn_stripe -grid srams -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing -pitch 2.16 -offset 1.08
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# port rows: the M5 straps stay only where no TSV lane runs
# each lane runs on M5 straight down from its port to its cell and on to the partition pin below, so a strap or via
# within a spacing of that track is taken out; the straps left feed the rails from the M6 pair
set lane_clearance [expr {round(0.05 * $micron)}]
set rows_bottom [expr {round(($core_margin_y + $core_height - $port_rows * $row_height) * $micron)}]
set lane_tracks {}
foreach bterm [$block getBTerms] {
  if {[regexp {^ch[0-3]_(rd_dq|rd_dqs|rd_trim|wr_dq|wr_clk|ca)\[} [$bterm getName]]} {
    set box [$bterm getBBox]
    lappend lane_tracks [list [expr {[$box xMin] - $lane_clearance}] [expr {[$box xMax] + $lane_clearance}]]
  }
}
set kept 0
set moved 0
set removed 0
foreach net_name {VDD VSS} {
  set crossing 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6" && [$box yMin] >= $rows_bottom} {
        set crossing 1
      }
    }
  }
  if {!$crossing} {
    error "power grid: no $net_name strap on M6 runs along the port rows"
  }
}

# a strap beside a lane moves along the rows to the nearest place clear of every lane's track and of the other
# straps, with its vias to the rails and to the M6 pair, and is taken out only where no such place lies near;
# taken out alone they had left the rows' west end 27 um from the nearest VDD strap, at 2.3% of drop (run 30)
set strap_spacing [expr {round($strap_m5_spacing * $micron)}]
set search [expr {round($port_row_strap_search * $micron)}]
# steps of 0.144 um keep the vias' M3 and M5 shapes on their tracks (pitches of 0.036 and 0.048 um)
set step [expr {round(0.144 * $micron)}]

proc lane_free {low high} {
  global lane_tracks
  foreach track $lane_tracks {
    if {$low < [lindex $track 1] && $high > [lindex $track 0]} {
      return 0
    }
  }
  return 1
}

proc strap_free {low high} {
  global strap_spans strap_spacing
  foreach span $strap_spans {
    if {$low < [lindex $span 1] + $strap_spacing && $high > [lindex $span 0] - $strap_spacing} {
      return 0
    }
  }
  return 1
}

set blocked {}
set strap_spans {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box yMin] < $rows_bottom - $lane_clearance || [[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      if {[lane_free [$box xMin] [$box xMax]]} {
        lappend strap_spans [list [$box xMin] [$box xMax]]
        incr kept
      } else {
        lappend blocked [list [$box xMin] $swire $box]
      }
    }
  }
}

foreach entry [lsort -integer -index 0 $blocked] {
  lassign $entry -> swire box
  set low [$box xMin]
  set high [$box xMax]

  # the vias on this strap between the rails and the M6 pair, with the M3 and M4 patches of their stacks
  set vias {}
  set patches {}
  foreach other [$swire getWires] {
    if {$other eq $box || [$other yMin] < $rows_bottom - $lane_clearance} {
      continue
    }
    if {[$other xMin] >= $high || [$other xMax] <= $low} {
      continue
    }
    if {[$other isVia]} {
      set via [$other getTechVia]
      if {$via eq "NULL"} {
        set via [$other getBlockVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      if {"M3" in $layers || "M4" in $layers || "M5" in $layers} {
        lappend vias [list $other $via {*}[$other getViaXY] [$other getWireShapeType]]
      }
    } elseif {[[$other getTechLayer] getName] in {M3 M4}} {
      lappend patches $other
    }
  }

  set shift ""
  for {set offset 0} {$offset <= $search} {incr offset $step} {
    foreach candidate [list $offset [expr {-$offset}]] {
      if {$shift eq "" && [lane_free [expr {$low + $candidate}] [expr {$high + $candidate}]] &&
          [strap_free [expr {$low + $candidate}] [expr {$high + $candidate}]]} {
        set shift $candidate
      }
    }
    if {$shift ne ""} {
      break
    }
  }

  if {$shift ne ""} {
    odb::dbSBox_create $swire [$box getTechLayer] [expr {$low + $shift}] [$box yMin] [expr {$high + $shift}] [$box yMax] \
      [$box getWireShapeType]
    foreach entry $vias {
      lassign $entry via_box via x y type
      odb::dbSBox_destroy $via_box
      odb::dbSBox_create $swire $via [expr {$x + $shift}] $y $type
    }
    foreach patch $patches {
      odb::dbSBox_create $swire [$patch getTechLayer] [expr {[$patch xMin] + $shift}] [$patch yMin] \
        [expr {[$patch xMax] + $shift}] [$patch yMax] [$patch getWireShapeType]
      odb::dbSBox_destroy $patch
    }
    lappend strap_spans [list [expr {$low + $shift}] [expr {$high + $shift}]]
    incr moved
  } else {
    foreach entry $vias {
      odb::dbSBox_destroy [lindex $entry 0]
    }
    foreach patch $patches {
      odb::dbSBox_destroy $patch
    }
    incr removed
  }
  odb::dbSBox_destroy $box
}
puts "power grid: $kept M5 straps kept in the port rows, $moved moved clear of the lanes, $removed taken out"
