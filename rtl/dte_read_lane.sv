module dte_read_lane (
  input  logic        strobe_clk,
  input  logic        strobe_rst_n,
  input  logic [17:0] lane_dq,
  input  logic        checks_on,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        pop,
  output logic        not_empty,
  output logic [17:0] head_beat
);

  logic [17:0] entry [8];
  logic [3:0]  write_gray;
  logic [3:0]  write_binary;
  logic [3:0]  write_binary_next;
  logic [3:0]  write_gray_synced;
  logic [3:0]  write_synced_binary;
  logic [3:0]  read_pointer;

  // strobe side, the Gray pointer is the only state
  for (genvar i = 0; i < 4; i++) begin : g_write_binary
    assign write_binary[i] = ^write_gray[3:i];
  end

  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge strobe_clk or negedge strobe_rst_n) begin
    if (!strobe_rst_n) begin
      write_gray <= '0;
    end else begin
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge strobe_clk) begin
    entry[write_binary[2:0]] <= lane_dq;
  end

  // core side
  // the read pointer follows the synchronized write pointer through a reset, so the lane is
  // empty at release even if the strobe-side clear was never seen, as in two-state simulation
  dte_sync #(.WIDTH(4)) u_pointer_sync (
    .clk     (clk),
    .rst_n   (1'b1),
    .async_in(write_gray),
    .sync_out(write_gray_synced)
  );

  for (genvar i = 0; i < 4; i++) begin : g_binary
    assign write_synced_binary[i] = ^write_gray_synced[3:i];
  end

  assign not_empty = write_synced_binary != read_pointer;
  assign head_beat = entry[read_pointer[2:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= write_synced_binary;
    end else if (pop) begin
      read_pointer <= read_pointer + 4'd1;
    end
  end

  // the core side reserves return space before each READ, so a full lane means a false or extra strobe edge
  always @(posedge strobe_clk) begin
    if (checks_on && strobe_rst_n) begin
      assert (4'(write_binary - read_pointer) < 4'd8)
      else $error("read lane overflow: a beat arrived with 8 entries held");
    end
  end

endmodule
