kind = "block"
kit = "asap7"
cells = 34000

[timing]
max_delay_ns = 0.8889

[[timing.clock]]
name = ["scan_clk"]
modes = ["func", "shift"]
period_ns = 5.0

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
modes = ["func", "shift"]
period_ns = 0.8889

[[timing.clock]]
name = ["*"]
modes = ["func", "shift"]
uncertainty_ns = [0.010, 0.025]

[[timing.port]]
name = ["ch*_rd_dq*"]
modes = ["func"]
input_ns = [0.200, 0.6889]
against = "pin"

[[timing.port]]
name = ["ch*_wr_dq*", "ch*_ca*"]
modes = ["func"]
output_ns = [0.060, -0.060]
against = "pin"

[[timing.port]]
name = ["host*", "ch*_rd_trim*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["ring*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 3.0

[[goal]]
figure = "bench_cycles_per_tile"
max = 16.0

[[goal]]
figure = "bench_read_latency_cycles"
max = 9

[[goal]]
figure = "die_area_um2"
max = 64700
