source $::env(FLOW_DIR)/dte_channel/setup.tcl

# a buffer at every port, so that no port meets logic directly
# the scan inputs are held by case analysis in the functional constraints, and buffer_ports leaves them out
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port [get_ports scan_in*] {
  insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects $port]
}
estimate_parasitics -placement

# the clock tree stage finds each chain by its output buffer, which stands in series with the port buffer and
# which the repair would otherwise take out as redundant (two chains lost in run 37)
set scan_out_buffers [get_cells scan_out_buffer_*]
set_dont_touch $scan_out_buffers
repair_design

repair_timing -setup -setup_margin $setup_margin
unset_dont_touch $scan_out_buffers

detailed_placement
check_placement -verbose

save_stage 3_place

source $::env(FLOW_DIR)/common/timing_report.tcl
