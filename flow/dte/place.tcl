source $::env(FLOW_DIR)/dte/setup.tcl

# port cells of the read lanes, strobes and trim codes
# each port stands right above its partition pin, and its cell in the port rows between them, on the port's
# track, so that every bit of a lane has the same cell and the same wires; repair leaves cells and nets alone
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_cell_master [[ord::get_db] findMaster $port_buffer]
set trim_cell_master [[ord::get_db] findMaster $trim_port_cell]
set strip_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dte_channel"} {
    set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
  }
}
set port_rows {}
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] >= $strip_bottom} {
    lappend port_rows [list [lindex [$row getOrigin] 1] $row]
  }
}
set port_rows [lmap entry [lsort -integer -index 0 $port_rows] {lindex $entry 1}]

# the taps in those rows, and each cell as it is placed, take their sites
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMin] >= $strip_bottom} {
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
proc site_free {taken y low high} {
  if {![dict exists $taken $y]} {
    return 1
  }
  foreach span [dict get $taken $y] {
    if {$low < [lindex $span 1] && $high > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

set port_cells 0
set shifted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^ch[0-3]_(rd_dq|rd_dqs|rd_trim)\[} $name -> bus]} {
    continue
  }
  set stages 1
  set outer [$bterm getNet]
  set pin NULL
  foreach iterm [$outer getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "dte_channel"} {
      set pin $iterm
    }
  }
  if {$pin eq "NULL"} {
    error "port cells: $name reaches no partition pin"
  }

  # a chain of cells from the partition pin to the port, or from the port to the pin
  set label [string map {[ {} ] {}} $name]
  set inner [odb::dbNet_create $block ${label}_pin]
  $pin disconnect
  $pin connect $inner
  set nets [list $inner]
  for {set stage 1} {$stage < $stages} {incr stage} {
    lappend nets [odb::dbNet_create $block ${label}_port_stage$stage]
  }
  lappend nets $outer
  if {[$bterm getIoType] eq "INPUT"} {
    set nets [lreverse $nets]
  }
  set master [expr {$bus eq "rd_trim" ? $trim_cell_master : $port_cell_master}]
  set cell_width [$master getWidth]
  set cells {}
  for {set stage 0} {$stage < $stages} {incr stage} {
    set cell [odb::dbInst_create $block $master ${label}_port_cell[expr {$stage ? $stage : ""}]]
    [$cell findITerm A] connect [lindex $nets $stage]
    [$cell findITerm Y] connect [lindex $nets [expr {$stage + 1}]]
    lappend cells $cell
  }

  # each cell in the lowest free row right under the port, on the site grid; beside a tap or an end cap, the
  # nearest free site
  set box [$bterm getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach cell $cells {
    set placed 0
    foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
      foreach row $port_rows {
        lassign [$row getOrigin] row_x row_y
        set site [[$row getSite] getWidth]
        set low [expr {$row_x + $site * (round(($centre - $cell_width / 2.0 - $row_x) / double($site)) + $shift)}]
        set high [expr {$low + $cell_width}]
        if {$low >= $row_x && $high <= $row_x + $site * [$row getSiteCount] && [site_free $taken $row_y $low $high]} {
          $cell setOrient [$row getOrient]
          $cell setLocation $low $row_y
          $cell setPlacementStatus FIRM
          dict lappend taken $row_y [list $low $high]
          set placed 1
          if {$shift != 0} {
            incr shifted
          }
          break
        }
      }
      if {$placed} {
        break
      }
    }
    if {!$placed} {
      error "port cells: no free site under $name"
    }
    $cell setDoNotTouch 1
    incr port_cells
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
}
# the blockage kept global placement out of the port rows; the cells there are fixed now
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] yMin] >= $strip_bottom} {
    odb::dbBlockage_destroy $blockage
  }
}
puts "port cells: $port_cells in [llength $port_rows] rows above the partitions, $shifted beside their ports"

# a buffer at every port, so that no port meets logic directly
# the scan inputs and scan_clk are held by case analysis in the functional constraints, and buffer_ports leaves
# them out
buffer_ports -inputs -outputs -buffer_cell $port_buffer
insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects [get_ports scan_clk]]
unset_dont_use $scan_port_cell
foreach port [get_ports scan_in*] {
  insert_buffer -buffer_cell $scan_port_cell -net [get_nets -of_objects $port]
}
set_dont_use $dont_use_cells

# repair may move or remove a port buffer on a tight path, so the buffers and the port nets are kept as they are;
# the clock ports are left free for their trees
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in {core_clk ring_clk scan_clk} || [$net isDoNotTouch]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] in [list $port_buffer $scan_port_cell]} {
      [$iterm getInst] setDoNotTouch 1
      $net setDoNotTouch 1
    }
  }
}
estimate_parasitics -placement
repair_design

foreach name {VDD VSS} {
  if {[[$block findNet $name] isDoNotTouch]} {
    error "place: the supply net $name is kept from changes, and global connection would skip it"
  }
}

# the write lanes are timed against forwarded clocks that have no tree yet, so timing repair leaves them out
set write_lanes [get_ports {ch*_wr_dq* ch*_ca*}]
set_false_path -to $write_lanes
repair_timing -setup -setup_margin $setup_margin

# taking the false path back also drops the lanes' multicycles, so the constraints are read again as in the setup
unset_path_exceptions -to $write_lanes
read_sdc $::env(SDC)
delete_clock [get_clocks scan_clk]

detailed_placement
check_placement -verbose

save_stage 3_place

source $::env(FLOW_DIR)/common/timing_report.tcl
