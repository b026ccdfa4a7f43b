set period 888.9

# core clock
create_clock -name core_clk -period $period [get_ports core_clk]

# read strobes
for {set lane 0} {$lane < 4} {incr lane} {
  create_clock -name rd_dqs$lane -period $period [get_ports "rd_dqs\[$lane\]"]
}

# ring and scan clocks
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name scan_clk -period 5000 [get_ports scan_clk]

# margins
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# functional mode: the clock muxes pass the functional clocks and the scan muxes their data inputs
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
# the scan clock is idle in this mode; holding it stops it at the clock muxes, whose synthesized form
# keeps a consensus term that the timer would otherwise pass it through
set_case_analysis 0 [get_ports scan_clk]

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

# read lanes
for {set lane 0} {$lane < 4} {incr lane} {
  set_input_delay -clock rd_dqs$lane -max 698.9 [lane_bits rd_dq $lane]
  set_input_delay -clock rd_dqs$lane -min 190 [lane_bits rd_dq $lane]
}

# south interface and trim codes
set core [at_mean_arrival core_clk]
set south {req_* wdata_* rsp_* tile_*}
set_input_delay {*}$core -max 355.6 [get_ports -filter "direction == input" $south]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" $south]
set_output_delay {*}$core -max 355.6 [get_ports -filter "direction == output" $south]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" $south]
set_output_delay {*}$core -max 380 [get_ports rd_trim*]
set_output_delay {*}$core -min 0 [get_ports rd_trim*]

# write lanes and command bus into the top's launch flops, which the top's lane branches clock later than this
# level's mean arrival, so the data must hold that much longer
set_output_delay {*}$core -max 355.6 [get_ports {wr_dq* ca*}]
set_output_delay {*}$core -min -40 [get_ports {wr_dq* ca*}]

# tile_out_ready comes back in the same cycle from the walker's AND of all four partitions' tile_out_valid, through
# compare logic and the strip's buffers, so it changes well after the edge; a hold buffer at this pin would only
# lengthen the handshake between the partitions
set_input_delay {*}$core -min 60 [get_ports tile_out_ready]

# the handshake's round trip takes one cycle across both levels, so its two pins carry their shares of it rather
# than the south interface's 40% each: tile_out_valid leaves within 354 ps of the clock and tile_out_ready may come
# 600 ps after it, which leaves the top some 250 ps for its join and the strip
set_output_delay {*}$core -max 510 [get_ports tile_out_valid]
set_input_delay {*}$core -max 600 [get_ports tile_out_ready]

# register ring
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 6000 [get_ports {ring_rst_n ring_si ring_capture ring_shift ring_update}]
set_input_delay {*}$ring -min 0 [get_ports {ring_rst_n ring_si ring_capture ring_shift ring_update}]
set_output_delay {*}$ring -max 6000 [get_ports ring_so]
set_output_delay {*}$ring -min 0 [get_ports ring_so]

# scan inputs
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 2500 [get_ports scan_in*]
set_input_delay {*}$scan -min 0 [get_ports scan_in*]
# scan_en = 0 holds every scan mux on its data input, so a scan input has no effect in this mode and is held
set_case_analysis 0 [get_ports scan_in*]

# scan outputs show the last flop of each chain, which no scan_clk edge captures in this mode
set_max_delay -ignore_clock_latency 533.3 -to [get_ports scan_out*]

# core and power-on resets are asserted asynchronously and released through synchronizers
set_max_delay -ignore_clock_latency 533.3 -from [get_ports {core_rst_n por_rst_n}]
# no hold check on an asynchronous assertion
set_false_path -hold -from [get_ports {core_rst_n por_rst_n}]

# strobe to core: lane FIFO words are read only after the synchronized Gray pointer shows them
set strobes [get_clocks {rd_dqs0 rd_dqs1 rd_dqs2 rd_dqs3}]
set_max_delay -ignore_clock_latency $period -from $strobes -to [get_clocks core_clk]
# no hold check on the strobe crossing
set_false_path -hold -from $strobes -to [get_clocks core_clk]

# a tighter bound on each Gray pointer bus keeps its bit-to-bit skew under 400 ps
set_max_delay -ignore_clock_latency 400 -from [get_cells *write_gray*] -to [get_pins *u_pointer_sync.stage1*/D]

# core to strobe: the lane pointers' asynchronous clear, released only while the strobes are idle
set_max_delay -ignore_clock_latency $period -from [get_clocks core_clk] -to $strobes
# no hold check on the pointer clear
set_false_path -hold -from [get_clocks core_clk] -to $strobes

# ring to core: update registers, read by the core only after the synchronized update toggle
set_max_delay -ignore_clock_latency $period -from [get_clocks ring_clk] -to [get_clocks core_clk]
# no hold check on the ring update crossing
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
