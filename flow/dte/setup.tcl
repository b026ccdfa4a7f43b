source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/dte/settings.tcl

set stage_input $::env(STAGE_INPUT)
if {[file extension $stage_input] eq ".v"} {
  read_kit_lefs
  read_lef $::env(SRAM_LEF)
  read_lef $::env(VIEW_DIR)/dte_channel.lef
  read_kit_libs SS
  read_liberty $::env(SRAM_LIB)
  read_liberty $::env(VIEW_DIR)/dte_channel_ss.lib
  read_verilog $stage_input
  link_design $design
} else {
  read_kit_libs SS
  read_liberty $::env(SRAM_LIB)
  read_liberty $::env(VIEW_DIR)/dte_channel_ss.lib
  read_db $stage_input
}

# unmatched objects are kept for the checks
with_output_to_variable sdc_messages { read_sdc $::env(SDC) }
puts -nonewline $sdc_messages

# the clock muxes are built with a consensus term that lets scan_clk through in the functional mode
# so it is removed here, as in synthesis, and the shift mode is timed at sign-off
delete_clock [get_clocks scan_clk]

# until the tree stands, the core clock mux drives every sink of the core clock unbuffered, so ideal clocks take
# the tree's slew aim instead of that net's
set_clock_transition $clock_max_slew [all_clocks]

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
if {[[ord::get_db_block] getTrackGrids] ne {}} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
}
