# scan clock
create_clock -name scan_clk -period 5000 [get_ports scan_clk]

# idle functional clocks at the partitions
# the partition views are written in the functional mode, so their clock pins need a clock here too; it is created
# on the partition pins, not on the ports, to keep it out of the top's clock muxes, whose synthesized form would pass it
set period 888.9
create_clock -name core_clk -period $period [get_pins u_channel*/core_clk]
create_clock -name rd_dqs -period $period [get_pins u_channel*/rd_dqs*]
create_clock -name ring_clk -period 10000 [get_pins u_channel*/ring_clk]

# margins
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the transpose buffer macros have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# shift mode: every clock mux selects scan_clk and every scan mux its scan input
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# every port against the scan clock, the forwarded write clocks too
set scan [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$scan -max 2000 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 2000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]

# top to partition and back: inside a partition every register runs on scan_clk in this mode, so no transfer between
# scan_clk and an idle clock is real; the paths keep the functional mode's one-period bound, without a hold check
set idle [get_clocks {core_clk rd_dqs ring_clk}]
set_max_delay -ignore_clock_latency $period -from [get_clocks scan_clk] -to $idle
set_max_delay -ignore_clock_latency $period -from $idle -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_clk] -to $idle
set_false_path -hold -from $idle -to [get_clocks scan_clk]
