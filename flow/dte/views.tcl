source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/dte/settings.tcl

set corner $::env(VIEW_CORNER)
set suffix [string tolower $corner]
set views $::env(BLOCK_VIEW_DIR)
file mkdir $views

# one corner a session, or every view takes the slow clock-to-output
# the transpose buffers have a typical view only, read at every corner
foreach flavor $threshold_flavors {
  foreach {family release} $library_releases {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${flavor}VT_${corner}_nldm_$release
  }
}
read_liberty $::env(SRAM_LIB)
read_liberty $::env(VIEW_DIR)/dte_channel_$suffix.lib
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1

# constraints without the port drivers
# the integrating level times its own drivers, so the model must not count the driving cell into its arcs
set source [open $::env(SDC)]
set text [string map {"\\\n" " "} [read $source]]
close $source
set view_sdc $views/${design}_${suffix}_views.sdc
set output [open $view_sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $output $line
  }
}
close $output
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# the open timer's extraction of the routed top, the sign-off's own; the partitions are timed by their own views,
# which hold their internal wires
read_spef $views/${design}_$suffix.spef

write_timing_model -library_name ${design}_$suffix $views/${design}_$suffix.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
