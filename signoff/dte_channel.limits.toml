kind = "block"
kit = "asap7"
cells = 44000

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

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[[goal]]
figure = "die_area_um2"
max = 9171
