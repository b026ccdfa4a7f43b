module dte_core_reset (
  input  logic clk,
  input  logic core_rst_n,
  input  logic por_sync_rst_n,
  input  logic scan_mode,
  input  logic drain_busy,
  output logic quiesce,
  output logic traffic_rst_n
);

  import dte_pkg::*;

  logic core_rst_n_sync;
  logic [3:0] quiesce_count;
  logic clear;

  // both edges of the core reset are synchronized, so state kept across it never sees a partial update
  dte_sync #(.WIDTH(1)) u_sync (
    .clk     (clk),
    .rst_n   (por_sync_rst_n),
    .async_in(core_rst_n),
    .sync_out(core_rst_n_sync)
  );

  // quiesce and clear leave flops, since they fan out to every port and kept-state enable
  always_ff @(posedge clk) begin
    if (!por_sync_rst_n) begin
      quiesce_count <= '0;
      quiesce <= 1'b1;
      clear <= 1'b1;
    end else if (core_rst_n_sync) begin
      quiesce_count <= '0;
      quiesce <= 1'b0;
      clear <= 1'b0;
    end else begin
      quiesce <= 1'b1;
      if (quiesce_count == 4'(QUIESCE_CYCLES - 1)) begin
        clear <= clear || !drain_busy;
      end else begin
        quiesce_count <= quiesce_count + 4'd1;
      end
    end
  end

  assign traffic_rst_n = scan_mode | !clear;

endmodule
