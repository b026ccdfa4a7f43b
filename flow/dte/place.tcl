source $::env(FLOW_DIR)/dte/setup.tcl

# the partitions' TSV lanes, strobes, trim codes and command buses run straight up to ports right above their pins,
# where no cell can stand; a buffer or repair cell on them would sit in the strip below, skew the lanes and take the
# trim codes twice across the partition (25 ps short in run 17), so these nets are left as wires, with the
# partitions' own buffers at their pins
set block [ord::get_db_block]
set_dont_touch [get_nets -of_objects [get_ports {ch*_rd_dq* ch*_rd_trim* ch*_wr_dq* ch*_wr_clk* ch*_ca*}]]

# a buffer at every port, so that no port meets logic directly
# the scan inputs and scan_clk are held by case analysis in the functional constraints, and buffer_ports leaves
# them out
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port [get_ports {scan_in* scan_clk}] {
  insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects $port]
}

# repair may move or remove a port buffer on a tight path, so the buffers and the port nets are kept as they are;
# the clock ports are left free for their trees
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in {core_clk ring_clk scan_clk} || [$net isDoNotTouch]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $port_buffer} {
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
