source $::env(FLOW_DIR)/dte/setup.tcl
source $::env(FLOW_DIR)/dte/lanes.tcl

global_placement -timing_driven -routability_driven -density $place_density

save_stage 3_1_global_place
