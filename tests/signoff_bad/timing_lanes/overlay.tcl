# 40 ps more on the clock wire of one lane 2 capture flop
set clock_pin [get_pins -of_objects [get_cells -filter "is_sequential == 1" {*g_lane[2].u_lane.entry[3][7]*}] -filter "is_register_clock == 1"]
set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $clock_pin 40
