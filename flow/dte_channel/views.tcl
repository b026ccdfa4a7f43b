source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/dte_channel/settings.tcl

set corner $::env(VIEW_CORNER)
set suffix [string tolower $corner]
set views $::env(VIEW_DIR)
file mkdir $views

# one corner a session, or every view takes the slow clock-to-output
# the libraries are named here because the kit holds a second SIMPLE_RVT_FF set (250407) beside the one sign-off reads
foreach flavor $threshold_flavors {
  foreach {family release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${flavor}VT_${corner}_nldm_$release
  }
}
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1

# the top times its own drivers, so the model must not count the port's driving cell into its arcs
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

# the views are written from the routed partition, with its clock tree and the open timer's extraction of its wires,
# the sign-off's own; the router's extraction gave 11% more capacitance and views up to 7 ps slow
read_spef $views/${design}_$suffix.spef

write_timing_model -library_name ${design}_$suffix $views/${design}_$suffix.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
