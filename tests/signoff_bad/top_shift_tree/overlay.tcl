# 150 ps more on the scan clock wire into u_channel1, as an open via behind its scan clock gate would add
set driver [get_pins g_partition_scan_gate[1].u_gate.u_icg/GCLK]
set loads [get_pins -of_objects [get_nets u_channel1/scan_clk] -filter "direction == input"]
if {![llength $loads]} {
  error "bad input: nothing behind u_channel1/scan_clk"
}
foreach load $loads {
  set_assigned_delay -net -from $driver -to $load 150
}
