set period 888.9

# core clock
create_clock -name core_clk -period $period [get_ports core_clk]

# read strobes
for {set channel 0} {$channel < 4} {incr channel} {
  for {set lane 0} {$lane < 4} {incr lane} {
    create_clock -name ch${channel}_rd_dqs$lane -period $period [get_ports "ch${channel}_rd_dqs\[$lane\]"]
  }
}

# forwarded write clocks
for {set channel 0} {$channel < 4} {incr channel} {
  for {set lane 0} {$lane < 4} {incr lane} {
    create_generated_clock -name ch${channel}_wr_clk$lane -source [get_ports core_clk] -divide_by 1 -invert [get_ports "ch${channel}_wr_clk\[$lane\]"]
  }
}

# ring and scan clocks
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name scan_clk -period 5000 [get_ports scan_clk]

# margins
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the transpose buffer macros have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# functional mode: the clock muxes pass the functional clocks and the scan muxes their data inputs
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# the scan clock is idle in this mode; holding it stops it at the clock muxes, whose synthesized form
# keeps a consensus term that the timer would otherwise pass it through
set_case_analysis 0 [get_ports scan_clk]
# the gates that pass the core clock to the partitions' scan clock pins and to the ring's clock mux are shut by
# scan_mode in this mode, which the timer does not carry through a clock gate, so their outputs are held too
# synthesis reads this file before the gates are cells
set scan_gates [get_cells -quiet {g_partition_scan_gate*u_icg u_ring_scan_gate*u_icg}]
if {[llength $scan_gates]} {
  set_case_analysis 0 [get_pins -of_objects $scan_gates -filter "direction == output"]
}

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

proc lane_bits {bus lane} {
  set bits {}
  for {set bit [expr {18 * $lane}]} {$bit < 18 * $lane + 18} {incr bit} {
    lappend bits "$bus\[$bit\]"
  }
  return [get_ports $bits]
}

# read lanes, data valid from 200 ps before to 200 ps after the strobe edge at the pin
for {set channel 0} {$channel < 4} {incr channel} {
  for {set lane 0} {$lane < 4} {incr lane} {
    set_input_delay -clock ch${channel}_rd_dqs$lane -max 688.9 [lane_bits ch${channel}_rd_dq $lane]
    set_input_delay -clock ch${channel}_rd_dqs$lane -min 200 [lane_bits ch${channel}_rd_dq $lane]
  }
}

# write lanes and command bus, within 60 ps of the forwarded clock's falling edge
for {set channel 0} {$channel < 4} {incr channel} {
  for {set lane 0} {$lane < 4} {incr lane} {
    set_output_delay -clock ch${channel}_wr_clk$lane -clock_fall -max -60 [lane_bits ch${channel}_wr_dq $lane]
    set_output_delay -clock ch${channel}_wr_clk$lane -clock_fall -min 60 [lane_bits ch${channel}_wr_dq $lane]
  }
  set_output_delay -clock ch${channel}_wr_clk0 -clock_fall -max -60 [get_ports ch${channel}_ca*]
  set_output_delay -clock ch${channel}_wr_clk0 -clock_fall -min 60 [get_ports ch${channel}_ca*]
}

# write data leaves on the same core edge that makes the forwarded clock fall, so both checks use that one edge
set_multicycle_path -setup 0 -to [get_ports {ch*_wr_dq* ch*_ca*}]
set_multicycle_path -hold -1 -to [get_ports {ch*_wr_dq* ch*_ca*}]

# host channels and trim codes
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 355 [get_ports -filter "direction == input" host*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" host*]
set_output_delay {*}$core -max 355 [get_ports -filter "direction == output" {host* ch*_rd_trim*}]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" {host* ch*_rd_trim*}]

# register ring
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 4000 [get_ports {ring_rst_n ring_si ring_capture ring_shift ring_update}]
set_input_delay {*}$ring -min 0 [get_ports {ring_rst_n ring_si ring_capture ring_shift ring_update}]
set_output_delay {*}$ring -max 4000 [get_ports ring_so]
set_output_delay {*}$ring -min 0 [get_ports ring_so]

# scan inputs
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 2000 [get_ports scan_in*]
set_input_delay {*}$scan -min 0 [get_ports scan_in*]
# scan_en = 0 holds every scan mux on its data input, so a scan input has no effect in this mode and is held
set_case_analysis 0 [get_ports scan_in*]

# scan outputs show the last flop of each chain, which no scan_clk edge captures in this mode
set_max_delay -ignore_clock_latency $period -to [get_ports scan_out*]

# core and power-on resets are asserted asynchronously and released through synchronizers
set_max_delay -ignore_clock_latency $period -from [get_ports {core_rst_n por_rst_n}]
# no hold check on an asynchronous assertion
set_false_path -hold -from [get_ports {core_rst_n por_rst_n}]

# ring to core: the walker and table status request's acknowledge
set_max_delay -ignore_clock_latency $period -from [get_clocks ring_clk] -to [get_clocks core_clk]
# no hold check on the acknowledge crossing
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# core to ring: status snapshot and request, sampled only after the synchronized request
set_max_delay -ignore_clock_latency $period -from [get_clocks core_clk] -to [get_clocks ring_clk]
# no hold check on the status crossing
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# scan inputs: scan_en = 0 makes every scan flop take its data input, so no scan input is captured in this mode;
# the Liberty functions of the kit's scan flops show it (make check-scan-mux), and the shift mode checks these hops
# on the same trees; the flops exist from the scan swap on
set scan_inputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDFH*"] -filter "name == SI"]
if {[llength $scan_inputs]} {
  # no hold check into a scan input in this mode
  set_false_path -hold -from [all_registers] -to $scan_inputs
}

# scan chain hops between clock roots: each lockup latch drives the first scan input of the next root, which
# scan_en = 0 holds off in this mode; the latches exist from scan stitching on
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
  # one core period from each lockup latch
  set_max_delay -ignore_clock_latency $period -from $lockups
  # no hold check from a lockup latch in this mode
  set_false_path -hold -from $lockups
}
