import sys

# deliberate test bug: the block's write lane launch flops take the falling core edge, half a cycle off their clock
source, target = sys.argv[1:3]
text = open(source).read()
pattern = "always_ff @(posedge clk) begin\n    wr_dq <= partition_dq;"
if text.count(pattern) != 1:
    sys.exit(f"{source}: the launch flops were not found")
open(target, "w").write(text.replace(pattern, "always_ff @(negedge clk) begin\n    wr_dq <= partition_dq;"))
