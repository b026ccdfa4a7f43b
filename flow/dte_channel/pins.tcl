source $::env(FLOW_DIR)/common/pins.tcl

set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set die_width [expr {[$die dx] / double($micron)}]

# north edge, one window a lane, west to east
# each lane's read and write pins lie side by side, so its strobe tree, capture fifo and write flops stay together
set lane_width [expr {$die_width / 4.0}]
for {set lane 0} {$lane < 4} {incr lane} {
  set low [expr {18 * $lane}]
  set high [expr {$low + 17}]
  set read_pins [concat [bus_bits rd_dq $low $high] "rd_dqs\[$lane\]"]
  # the slot after the write data is kept for the block's forwarded clock port, which the top drives
  set write_pins [concat [bus_bits wr_dq $low $high] {{}}]
  set trim_pins [bus_bits rd_trim [expr {5 * $lane}] [expr {5 * $lane + 4}]]
  set lane_pins [concat $read_pins $write_pins $trim_pins]
  if {$lane == 0} {
    set lane_pins [concat $lane_pins [bus_bits ca 0 24]]
  }
  set window_start [expr {$lane * $lane_width}]
  spread_pins $lane_pins top $window_start [expr {$window_start + $lane_width}] $north_pin_layer
}

# south edge, west to east: ring input, scan input, host path, clock and resets, walker path, scan output, ring output
set ring_in_pins {ring_si ring_capture ring_shift ring_update ring_clk ring_rst_n}
set scan_in_pins [concat {scan_clk scan_mode scan_en} [bus_bits scan_in 0 7]]
set host_pins [concat {req_host_valid req_host_ready req_host_write} [bus_bits req_host_addr 0 22] req_host_served \
  {wdata_valid wdata_ready} [bus_bits wdata_data 0 63] \
  {rsp_valid rsp_ready rsp_ack} [bus_bits rsp_data 0 63] [bus_bits rsp_status 0 1]]
set core_pins {core_clk core_rst_n por_rst_n}
set walker_pins [concat {req_walk_valid req_walk_ready req_walk_write} [bus_bits req_walk_addr 0 22] req_walk_written \
  {tile_exit tile_idle tile_out_valid tile_out_ready tile_out_poison} [bus_bits tile_out_data 0 63] \
  {tile_in_valid tile_in_ready tile_in_poison} [bus_bits tile_in_data 0 63]]
set scan_out_pins [bus_bits scan_out 0 7]

set south_pins [concat $ring_in_pins $scan_in_pins $host_pins $core_pins $walker_pins $scan_out_pins ring_so]
spread_pins $south_pins bottom 0 $die_width $south_pin_layer
