# the top's scan gates opened, as a stuck-at-1 test enable would open them in the functional mode: each then passes
# core_clk to a partition's scan clock pin or the ring's clock mux, and is a sink of the tree
set gates [get_cells {g_partition_scan_gate*u_icg u_ring_scan_gate*u_icg}]
if {[llength $gates] != 5} {
  error "bad input: [llength $gates] scan gates found, not 5"
}
unset_case_analysis [get_pins -of_objects $gates -filter "direction == output"]
set_case_analysis 1 [get_pins -of_objects $gates -filter "name == SE"]
