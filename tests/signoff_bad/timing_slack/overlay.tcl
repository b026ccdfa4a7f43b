# a core reset flop whose clock-to-output takes a whole core period, as a damaged cell would
foreach cell [get_cells -filter "is_sequential == 1" *u_core_reset.quiesce*] {
  if {[regexp {u_core_reset\.quiesce\$} [get_full_name $cell]]} {
    set flop $cell
  }
}
set clock_pin [get_pins -of_objects $flop -filter "is_register_clock == 1"]
foreach output [get_pins -of_objects $flop -filter "direction == output"] {
  set_assigned_delay -cell -from $clock_pin -to $output 900
}
