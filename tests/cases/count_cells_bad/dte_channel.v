module dte_channel (core_clk,
    scan_clk,
    scan_mode,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input core_clk;
 input scan_clk;
 input scan_mode;
 input data_in;
 output data_out;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire clock;
 wire clock_leaf;
 wire select_n;
 wire held_scan;
 wire held_data;
 wire first;
 wire second;
 wire gated;
 wire held_mixed;
 wire held_lockup;
 wire lockup_out;
 wire plain_out;

 TAPCELL_ASAP7_75t_R TAP_0 ();
 FILLERxp5_ASAP7_75t_R FILLER_0_0 ();
 INVx1_ASAP7_75t_R select_inverter (.A(scan_mode),
    .Y(select_n));
 OA222x2_ASAP7_75t_SL clock_mux (.A1(select_n),
    .A2(scan_clk),
    .B1(scan_mode),
    .B2(core_clk),
    .C1(scan_clk),
    .C2(core_clk),
    .Y(clock));
 BUFx4f_ASAP7_75t_R clkbuf_0_clock (.A(clock),
    .Y(clock_leaf));
 HB1xp67_ASAP7_75t_R hold_scan (.A(scan_in[0]),
    .Y(held_scan));
 HB2xp67_ASAP7_75t_R hold_data (.A(first),
    .Y(held_data));
 SDFHx1_ASAP7_75t_R \chain[0]$_DFF_P_  (.CLK(clock_leaf),
    .QN(first),
    .D(data_in),
    .SE(scan_mode),
    .SI(held_scan));
 SDFHx1_ASAP7_75t_R \chain[1]$_DFF_P_  (.CLK(clock_leaf),
    .QN(second),
    .D(held_data),
    .SE(scan_mode),
    .SI(held_mixed));
 BUFx2_ASAP7_75t_R output_buffer (.A(second),
    .Y(data_out));
 HB1xp67_ASAP7_75t_R hold_mixed (.A(first),
    .Y(held_mixed));
 HB1xp67_ASAP7_75t_R hold_lockup (.A(second),
    .Y(held_lockup));
 ICGx1_ASAP7_75t_SL clock_gate (.CLK(clock_leaf),
    .ENA(data_in),
    .SE(scan_mode),
    .GCLK(gated));
 DLLx1_ASAP7_75t_R scan_lockup_0 (.CLK(gated),
    .D(held_lockup),
    .Q(lockup_out));
 DFFHQNx1_ASAP7_75t_R plain (.CLK(gated),
    .D(held_mixed),
    .QN(plain_out));
 assign scan_out[0] = lockup_out;
endmodule
