# scan clock
create_clock -name scan_clk -period 5000 [get_ports scan_clk]

# margins
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# shift mode: every clock mux selects scan_clk and every scan mux its scan input
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# with scan_mode at 1 the functional clocks have no effect at the clock muxes, but the muxes' synthesized
# form keeps a consensus term whose arcs would pass them on as data; they are held low to cut those arcs
set_case_analysis 0 [get_ports {core_clk rd_dqs* ring_clk}]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# every port against the scan clock
set scan [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$scan -max 2500 $inputs
set_input_delay {*}$scan -min 0 $inputs
# tile_out_ready comes from the walker's registers at the top, which lead this level's by about 35 ps at FF in this
# mode, through compare logic, the join and the strip's buffers, some 50 ps after this level's mean arrival; at 0 the
# repair padded it for flops that do not take their data inputs here, and slowed the tile handshake
set_input_delay {*}$scan -min 30 [get_ports tile_out_ready]
set_output_delay {*}$scan -max 2500 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]

# scan_en = 1 makes every scan flop take its scan input, so no data input is captured in this mode; the
# Liberty functions of the kit's scan flops show it (make check-scan-mux); paths from ports keep their hold check
set scan_data [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == D"]
set_false_path -hold -from [concat [all_registers] [get_cells -quiet -filter "ref_name == dte_channel"]] -to $scan_data
