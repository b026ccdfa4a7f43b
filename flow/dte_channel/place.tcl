source $::env(FLOW_DIR)/dte_channel/setup.tcl

estimate_parasitics -placement
repair_design

# the write lanes are timed against forwarded clocks that have no tree yet, so timing repair leaves them out
set write_lanes [get_ports {wr_dq* ca*}]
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
