# scan clock
# scan_clk reaches every core-domain register of both levels through the top's core clock mux and tree, the
# partitions' through their scan clock pins
create_clock -name scan_clk -period 5000 [get_ports scan_clk]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the transpose buffer macros have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# shift mode: every clock mux selects scan_clk and every scan mux its scan input
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
# core_clk is held low in this mode, here at the core clock mux's inputs that it reaches through its buffers, since
# the port also stands in for scan_clk at the partitions' core clock pins; ring_clk and the strobes are not held,
# since scan_clk also starts at the partition pins behind them
set core_mux_inputs {}
set nets [get_nets core_clk]
while {[llength $nets]} {
  set next {}
  foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set kind [get_property $cell ref_name]
    if {[regexp {^(BUF|HB)} $kind]} {
      lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    } elseif {$kind ne "dte_channel"} {
      lappend core_mux_inputs $pin
    }
  }
  set nets $next
}
if {![llength $core_mux_inputs]} {
  error "shift constraints: core_clk reaches no clock mux"
}
set_case_analysis 0 $core_mux_inputs

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# scan_clk at the core_clk port and the partitions' strobe and ring pins
# a view clocks a partition's registers from its core_clk, rd_dqs and ring_clk pins, while in this mode they run on
# scan_clk from its scan_clk pin, so those pins stand in for it. The core_clk port is a further source of scan_clk,
# held at the core clock mux's inputs, so that it reaches only the partitions' core clock pins, along their own
# branch; the block's trees bring scan_clk to the partitions' scan clock pins and core_clk to their core clock pins
# at about the same time. The strobe and ring pins start at the clock's edge. The flat timing across the levels
# counts the real paths in full
create_clock -name scan_clk -period 5000 [concat [get_ports {scan_clk core_clk}] [get_pins {u_channel*/rd_dqs* u_channel*/ring_clk}]]

# margins
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# every port against the scan clock, the forwarded write clocks too
set scan [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$scan -max 2000 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 2000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]

# the clock muxes and the scan clock gates are the loads of scan_mode behind the port and its buffers and delay
# cells; in this mode they pass scan_clk, while the functional clock ports reach their other inputs as data, so their
# clock gating checks are not real
set clock_muxes {}
set nets [get_nets scan_mode]
while {[llength $nets]} {
  set next {}
  foreach pin [get_pins -of_objects $nets -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
      lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    } else {
      lappend clock_muxes $cell
    }
  }
  set nets $next
}
set_disable_inferred_clock_gating $clock_muxes

# scan_en = 1 makes every scan flop take its scan input, so no data input is captured in this mode; the
# Liberty functions of the kit's scan flops show it (make check-scan-mux); paths from ports keep their hold check
set scan_data [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == D"]
set_false_path -hold -from [concat [all_registers] [get_cells -quiet -filter "ref_name == dte_channel"]] -to $scan_data
