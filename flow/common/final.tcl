source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/settings.tcl

read_db $::env(STAGE_INPUT)

# the hand-off copy of the routed database, with nothing changed
set final $::env(FINAL_DIR)
file mkdir $final
write_db $final/$design.odb
write_def $final/$design.def
write_verilog $final/$design.v
write_verilog -include_pwr_gnd $final/${design}_pg.v
