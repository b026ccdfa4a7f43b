# 450 ps more on the wire from one lane 3 Gray pointer bit to its first synchronizer stage
set data_pin [get_pins -of_objects [get_cells -filter "is_sequential == 1" {*g_lane[3].u_lane.u_pointer_sync.stage1[2]*}] -filter "name == D"]
set driver [get_pins -of_objects [get_nets -of_objects $data_pin] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $data_pin 450
