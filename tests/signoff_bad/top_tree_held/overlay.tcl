# the top's scan gates opened, as if scan_mode were free in the functional mode: each then passes core_clk to a
# partition's scan clock pin or the ring's clock mux, and is a sink of the tree
set gates [get_cells {g_partition_scan_gate*u_icg u_ring_scan_gate*u_icg}]
if {[llength $gates] != 5} {
  error "bad input: [llength $gates] scan gates found, not 5"
}
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_pins -of_objects $gates -filter "direction == output"]
