module dte_lane_launch (
  input  logic        clk,
  input  logic [71:0] partition_dq,
  input  logic [24:0] partition_ca,
  output logic [71:0] wr_dq,
  output logic [24:0] ca,
  output logic [3:0]  wr_clk
);

  import dte_pkg::*;

  // launch flops, with no reset: the partition parks the command bus at a no-op in reset, and this stage
  // follows it one cycle later
  always_ff @(posedge clk) begin
    wr_dq <= partition_dq;
    ca <= partition_ca;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_forward
    dte_clock_forward u_forward (
      .clk          (clk),
      .forwarded_clk(wr_clk[l])
    );
  end

endmodule
