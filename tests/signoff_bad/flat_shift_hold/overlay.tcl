# the buffer behind u_channel1's scan clock pin set to 300 ps, as a damaged cell would take, so that every register of
# that copy takes scan_clk late; that moves the block's mean scan clock arrival into the copy, so the ports' budgets
# count from one of its late registers, and hold fails at the block's outputs (expected.txt)
foreach load [get_pins -of_objects [get_nets u_channel1/scan_clk] -filter "direction == input"] {
  set output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
  set_assigned_delay -cell -from $load -to $output 300
}
