# 150 ps more on the clock wire of one core flop, as an open via in the tree would add
foreach cell [get_cells -filter "is_sequential == 1" *u_core_reset.quiesce*] {
  if {[regexp {u_core_reset\.quiesce\$} [get_full_name $cell]]} {
    set flop $cell
  }
}
set clock_pin [get_pins -of_objects $flop -filter "is_register_clock == 1"]
set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $clock_pin 150
