# 100 ps more on the wire from channel 1's port driver to one lane 1 write bit at the block's pin
set port [get_ports {ch1_wr_dq[20]}]
set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
if {[llength $driver] != 1} {
  error "bad input: [llength $driver] drivers of ch1_wr_dq\[20\], not 1"
}
set_assigned_delay -net -from $driver -to $port 100
