include = ["signoff/dte.limits.toml", "signoff/dte.coverage.toml"]
design = "designs/dte.json"

[files]
synth = "build/dte/synth/dte.v"
def = "build/dte/final/dte.def"
gds = "build/dte/final/dte.gds"

[[mode]]
name = "func"
sdc = ["constraints/dte_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dte_shift.sdc"]

# macros
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["views/fakeregfile_128x64/fakeregfile_128x64.sv"]

[[macro]]
name = "dte_channel"
lef = "build/dte_channel/views/dte_channel.lef"
gds = "build/dte_channel/final/dte_channel.gds"
lib = { slow = "build/dte_channel/views/dte_channel_ss.lib", typical = "build/dte_channel/views/dte_channel_tt.lib", fast = "build/dte_channel/views/dte_channel_ff.lib" }

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_top_ring.request*"]
reason = "status request, from the core clock into the ring clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_top_ring.acknowledge*"]
reason = "status acknowledge, from the ring clock back into the core clock"

[[crossing]]
scheme = "qualified"
from = ["u_top_ring.snapshot*"]
reason = "walker and table status snapshot, held while its request is in flight and taken into the holding register after the synchronized request"

[[crossing]]
scheme = "other"
from = ["por_rst_n", "core_rst_n", "ring_rst_n"]
to = ["u_channel*"]
reason = "each partition releases the resets through synchronizers of its own, which the partition's sign-off checks as a reset crossing"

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
