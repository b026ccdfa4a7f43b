module dte_clock_forward (
  input  logic clk,
  output logic forwarded_clk
);

  // write clocks leave inverted, so the core edge launches data at their falling edge
  assign forwarded_clk = ~clk;

endmodule
