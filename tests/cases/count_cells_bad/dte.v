module dte (core_clk,
    scan_clk,
    scan_mode,
    data_in,
    data_out,
    wr_clk,
    scan_in,
    scan_out);
 input core_clk;
 input scan_clk;
 input scan_mode;
 input data_in;
 output data_out;
 output wr_clk;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire core_clock;
 wire lane_held;
 wire channel_out;
 wire tie;

 FILLERxp5_ASAP7_75t_R FILLER_0_0 ();
 BUFx2_ASAP7_75t_R clkbuf_0_core_clk (.A(core_clk),
    .Y(core_clock));
 HB1xp67_ASAP7_75t_R lane_forward_1 (.A(core_clock),
    .Y(lane_held));
 INVx2_ASAP7_75t_R lane_forward_0 (.A(lane_held),
    .Y(wr_clk));
 TIELOx1_ASAP7_75t_L tie_0 (.L(tie));
 dte_channel u_channel0 (.core_clk(core_clock),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .data_in(data_in),
    .data_out(channel_out),
    .scan_in(scan_in),
    .scan_out({scan_out[0]}));
 AND2x2_ASAP7_75t_R data_gate (.A(channel_out),
    .B(tie),
    .Y(data_out));
endmodule
