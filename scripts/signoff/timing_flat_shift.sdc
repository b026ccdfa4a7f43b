# the partition's own settings in the shift mode, set again under each copy's instance name for a flat run across
# the levels, ahead of the block's constraints; its exceptions on its ports are left to the block's own on the
# ports that feed them. The session lists the copies in partitions, and this file must follow the partition's shift
# constraints

# the strobe and ring clocks held low at the cells behind each copy's pins, which cuts the consensus arcs of the
# partition's clock muxes as its own constraints do at its ports; the copies of scan_clk that the block's constraints
# start at those pins for the partition views stop there too, since flat every partition register runs on scan_clk
# from the copy's scan clock pin. The core clock pin carries scan_clk in this mode as well, so both inputs of the
# partition's core clock mux are timed
foreach partition $partitions {
  foreach name {ring_clk rd_dqs[0] rd_dqs[1] rd_dqs[2] rd_dqs[3]} {
    set_case_analysis 0 [get_pins -of_objects [get_nets $partition/$name] -filter "direction == input"]
  }
}
