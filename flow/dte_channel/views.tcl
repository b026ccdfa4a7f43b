source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/dte_channel/settings.tcl

set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views

# one corner a session, or every view takes the slow clock-to-output
read_kit_libs $corner
read_db $::env(STAGE_INPUT)

# the top times its own drivers, so the model must not count the port's driving cell into its arcs
set source [open $::env(SDC)]
set text [string map {"\\\n" " "} [read $source]]
close $source
set view_sdc $views/${design}_views.sdc
set output [open $view_sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $output $line
  }
}
close $output
read_sdc $view_sdc

source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${design}_[string tolower $corner] $views/${design}_[string tolower $corner].lib
write_abstract_lef -bloat_occupied_layers $views/$design.lef
