source $::env(FLOW_DIR)/dte_channel/setup.tcl

# a buffer at every port, so that no port meets logic directly
# the scan inputs are held by case analysis in the functional constraints, and buffer_ports leaves them out
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port [get_ports scan_in*] {
  insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects $port]
}
estimate_parasitics -placement
repair_design

repair_timing -setup -setup_margin $setup_margin

detailed_placement
check_placement -verbose

save_stage 3_place

source $::env(FLOW_DIR)/common/timing_report.tcl
