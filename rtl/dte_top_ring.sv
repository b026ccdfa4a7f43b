module dte_top_ring (
  // core side
  input  logic        core_clk,
  input  logic        core_por_rst_n,
  input  logic [63:0] status,

  // ring side
  input  logic        ring_clk,
  input  logic        ring_por_rst_n,
  input  logic        ring_rst_n,
  input  logic        ring_si,
  output logic        ring_so,
  input  logic        ring_capture,
  input  logic        ring_shift
);

  // core snapshot, stable while its request is outstanding
  logic        request;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        request_sync;
  logic [63:0] snapshot;

  always_ff @(posedge core_clk) begin
    if (!core_por_rst_n) begin
      request <= 1'b0;
    end else if (acknowledge_sync == request) begin
      request <= !request;
    end
  end

  always_ff @(posedge core_clk) begin
    if (acknowledge_sync == request) begin
      snapshot <= status;
    end
  end

  dte_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk     (core_clk),
    .rst_n   (core_por_rst_n),
    .async_in(acknowledge),
    .sync_out(acknowledge_sync)
  );

  // ring side handshake is kept through a ring reset, so the refresh never stops
  dte_sync #(.WIDTH(1)) u_request_sync (
    .clk     (ring_clk),
    .rst_n   (ring_por_rst_n),
    .async_in(request),
    .sync_out(request_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_por_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // holding and shift registers
  logic [63:0] holding;
  logic [63:0] shift;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      holding <= '0;
    end else if (request_sync != acknowledge) begin
      holding <= snapshot;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      shift <= '0;
    end else if (ring_capture) begin
      shift <= holding;
    end else if (ring_shift) begin
      shift <= {ring_si, shift[63:1]};
    end
  end

  assign ring_so = shift[0];

endmodule
