import sys

# deliberate test bug: the write lanes' launch flops take the falling core edge, half a cycle off their clock
source, target = sys.argv[1:3]
text = open(source).read()
pattern = "begin : g_lane\n    always_ff @(posedge clk)"
if pattern not in text:
    sys.exit(f"{source}: the launch flops were not found")
open(target, "w").write(text.replace(pattern, "begin : g_lane\n    always_ff @(negedge clk)"))
