# 150 ps more on the scan clock wire into u_channel1, as an open via there would add
# the wire's driver is the last delay cell behind the scan clock gate, the one added last, or the gate itself
set driver [get_pins g_partition_scan_gate[1].u_gate.u_icg/GCLK]
set last -1
foreach pin [get_pins -quiet u_channel1_scan_clk_delay*_cell/Y] {
  if {[regexp {_delay([0-9]+)_cell/Y$} [get_full_name $pin] -> stage] && $stage > $last} {
    set last $stage
    set driver $pin
  }
}
set loads [get_pins -of_objects [get_nets u_channel1/scan_clk] -filter "direction == input"]
if {![llength $loads]} {
  error "bad input: nothing behind u_channel1/scan_clk"
}
foreach load $loads {
  set_assigned_delay -net -from $driver -to $load 150
}
