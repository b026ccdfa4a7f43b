source $::env(FLOW_DIR)/dte_channel/setup.tcl

estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose

save_stage 3_place

source $::env(FLOW_DIR)/common/timing_report.tcl
