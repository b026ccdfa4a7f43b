# the partition's own settings in the shift mode, set again under each copy's instance name for a flat run across
# the levels, ahead of the block's constraints; its exceptions on its ports are left to the block's own on the
# ports that feed them. The session lists the copies in partitions, and this file must follow the partition's shift
# constraints

# functional clocks held low at the cells behind each copy's pins, as the partition's own constraints hold its ports.
# With scan_mode at 1 the core clock mux passes only its scan input, but the consensus arc of its synthesized form
# would clock every core register from the core_clk pin, where the block's constraints start a stand-in clock for
# the views. That clock and the copies of scan_clk at the strobe and ring pins stop here, so every partition
# register runs on scan_clk from the copy's scan_clk pin
foreach partition $partitions {
  foreach name {core_clk ring_clk rd_dqs[0] rd_dqs[1] rd_dqs[2] rd_dqs[3]} {
    set_case_analysis 0 [get_pins -of_objects [get_nets $partition/$name] -filter "direction == input"]
  }
}

# the top's ring clock mux has the same consensus arc, through which the input delay of ring_clk reaches the top's
# ring registers' clock pins as a scan_clk arrival and moves the mean that the port budgets count from
set_case_analysis 0 [get_ports ring_clk]

# scan_en at 1 makes every scan flop take its scan input, so no data input is captured in this mode (make
# check-scan-mux), and flat each copy's scan data inputs take that exception from every start point. The partition's
# and the block's sign-off keep the paths from ports for their port budgets; flat, the timer starts an input at the
# early arrival of the register nearest the mean and credits no clock path that it shares with the capturing flop
foreach partition $partitions {
  set scan_data [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" $partition/*] -filter "name == D"]
  if {![llength $scan_data]} {
    error "flat shift constraints: no scan flop in $partition"
  }
  set_false_path -hold -to $scan_data
}
