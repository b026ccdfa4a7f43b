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
# a 0 at the port would also reach the partitions' core clock pins and drop the copies of scan_clk there; ring_clk
# and the strobes are not held, since scan_clk also starts at the partition pins behind them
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

# scan_clk at the partitions' clock, strobe and ring pins
# a view clocks a partition's registers from those pins, while in this mode they run on scan_clk from the
# partition's scan clock pin, so those pins stand in for it. The strobe and ring pins are further sources of
# scan_clk, from the clock's edge
create_clock -name scan_clk -period 5000 [concat [get_ports scan_clk] [get_pins {u_channel*/rd_dqs* u_channel*/ring_clk}]]
set channels [get_cells -filter "ref_name =~ dte_channel*" u_channel*]
if {[llength $channels] != 4} {
  error "shift constraints: [llength $channels] partitions, not 4"
}
foreach channel $channels {
  set name [get_full_name $channel]
  # a copy of scan_clk at each core clock pin, as late as scan_clk reaches the same partition's scan clock pin, so
  # that the view's core_clk arcs fall short of the real path only by the partition's longer scan path inside,
  # which the flat timing across the levels counts in full; no path joins scan_clk to the pin, so the timer warns
  # and takes the source latency given here
  create_generated_clock -name scan_clk_$name -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_pins $name/core_clk]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks scan_clk]
    set scan_pin [get_pins $name/scan_clk]
    set late [get_property $scan_pin arrival_max_rise]
    set early [get_property $scan_pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || $late > 1e6 || $early < -1e6} {
      error "shift constraints: no rising scan_clk at $name/scan_clk"
    }
    set_clock_latency -source -late $late [get_clocks scan_clk_$name]
    set_clock_latency -source -early $early [get_clocks scan_clk_$name]
  }
}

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
