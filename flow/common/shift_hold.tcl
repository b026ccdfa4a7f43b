source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/$::env(FLOW_LEVEL)/settings.tcl

# both corners, as for the clock tree
define_corners {*}$cts_corners
foreach corner $cts_corners {
  foreach flavor $threshold_flavors {
    foreach {family release} $library_releases {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${flavor}VT_${corner}_nldm_$release
    }
  }
  if {$design eq "dte"} {
    read_liberty -corner $corner $::env(SRAM_LIB)
    read_liberty -corner $corner $::env(VIEW_DIR)/dte_channel_[string tolower $corner].lib
  }
}
read_db $::env(STAGE_INPUT)

# the functional stages never see the shift mode, whose scan chains and scan ports need hold of their own
# the margin covers the change from placement estimates to routed wires
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)

# the timer passes no rising edge through the kit's clock gate while its enable or test enable is held at 1, so
# where a level's scan clock runs through such gates, scan_mode and scan_en are freed for the repair; both are
# static in this mode, so their own paths need no hold
if {[info exists shift_hold_free_enables] && $shift_hold_free_enables} {
  unset_case_analysis [get_ports {scan_mode scan_en}]
  set_false_path -hold -from [get_ports {scan_mode scan_en}]
}
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
unset_dont_use $hold_cells
estimate_parasitics -placement

# hold is repaired only inside the chains, at scan inputs and lockup latches, and where a level allows it, at the
# data inputs of flops (synchronizers, and scan flops fed from ports) and at the resets; buffers on ports and macro
# pins would lengthen functional paths whose bounds are tighter
set_false_path -hold -to [all_outputs]
if {!$shift_hold_off_chain} {
  set_false_path -hold -to [get_pins -of_objects [get_cells -filter "ref_name =~ DFF* || ref_name =~ SDFH*"] -filter "name == D"]
  set_false_path -hold -from [get_ports {core_rst_n por_rst_n ring_rst_n}]
}
set macros [get_cells -quiet -filter "ref_name == dte_channel || ref_name == fakeregfile_128x64"]
if {[llength $macros]} {
  set_false_path -hold -to [get_pins -of_objects $macros -filter "direction == input"]
}

puts [format "shift mode before repair: hold WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]

# the chains' own hops, with the margin that covers the routed wires against this estimate
repair_timing -hold -hold_margin $shift_hold_margin
puts [format "shift mode, chains repaired: hold WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]

# then the paths from the ports and the partitions alone; the exceptions come last, since taking one out again
# would take the others from the registers with it
set_false_path -hold -from [all_registers]

# a scan flop's data input is not captured in this mode, and sign-off holds it only to its own bar, so it takes the
# chains' margin; with the port margin a hold cell of 131 ps went onto the partition's tile_out_ready, which the top
# then read as the handshake's setup time (run 37)
repair_timing -hold -hold_margin $shift_hold_margin

# the rest, the scan inputs among them, with the margin that the flat timing across the levels needs
set_false_path -hold -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == D"]
repair_timing -hold -hold_margin $shift_hold_port_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "shift mode, ports repaired: setup WNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]

save_stage 4_cts
