# the partition's clock insertion in the shift mode, for the top's clock tree (flow/common/insertion.tcl)
set insertion_mode shift
source $::env(FLOW_DIR)/common/insertion.tcl
