include = ["signoff/dte_channel.limits.toml", "signoff/dte_channel.coverage.toml"]
design = "designs/dte_channel.json"

[files]
synth = "build/dte_channel/synth/dte_channel.v"
def = "build/dte_channel/final/dte_channel.def"
gds = "build/dte_channel/final/dte_channel.gds"

[[mode]]
name = "func"
sdc = ["constraints/dte_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dte_channel_shift.sdc"]

# port budgets, derived from the block's in the constraints chapter
[[timing.port]]
name = ["rd_dq*"]
modes = ["func"]
input_ns = [0.190, 0.6989]
against = "pin"

[[timing.port]]
name = ["wr_dq*", "ca*"]
modes = ["func"]
output_ns = [-0.040, 0.3556]

[[timing.port]]
name = ["rd_trim*"]
modes = ["func"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["tile_out_ready"]
modes = ["func"]
input_ns = [0.060, 0.600]

[[timing.port]]
name = ["tile_out_valid"]
modes = ["func"]
output_ns = [0.0, 0.510]

[[timing.port]]
name = ["req_*", "wdata_*", "rsp_*", "tile_*"]
modes = ["func"]
input_ns = [0.0, 0.3556]
output_ns = [0.0, 0.3556]

[[timing.port]]
name = ["ring*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["scan*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["tile_out_ready"]
modes = ["shift"]
input_ns = [0.030, 2.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["*u_lane.write_gray*"]
reason = "Gray write pointer of each read lane, from its strobe into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.update_toggle*"]
reason = "ring update toggle, into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request*"]
reason = "status request, from the core clock into the ring clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.acknowledge*"]
reason = "status acknowledge, from the ring clock back into the core clock"

[[crossing]]
scheme = "qualified"
from = ["*u_lane.entry*"]
reason = "lane FIFO words, read only once the synchronized Gray pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_ring.update[*"]
reason = "ring update registers, copied into the core only after the synchronized update toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring.snapshot*"]
reason = "status snapshot, held while its request is in flight and taken into the holding register after the synchronized request"

[[crossing]]
scheme = "other"
from = ["u_core_reset.clear*"]
reason = "the lane pointers are cleared asynchronously by the core-side traffic reset and released only while the strobes are idle"

[[crossing]]
scheme = "reset"
from = ["por_rst_n", "core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "resets are asserted asynchronously and released through a synchronizer in each clock domain"

[[crossing]]
scheme = "other"
from = ["por_rst_n", "core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode holds every synchronized reset released, so the raw resets reach only the synchronizer flops while scan_clk shifts"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock root to another; transparent while their clock is low"
