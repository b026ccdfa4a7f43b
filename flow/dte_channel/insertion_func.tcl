# the partition's clock insertion in the func mode, for the top's clock tree (flow/common/insertion.tcl)
set insertion_mode func
source $::env(FLOW_DIR)/common/insertion.tcl
