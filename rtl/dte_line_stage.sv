module dte_line_stage #(
  parameter bit REFILL_ON_TAKE = 1'b0
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,

  input  logic         word_valid,
  input  logic [63:0]  word_data,
  input  logic         word_poison,
  output logic         word_ready,

  output logic         line_ready,
  output logic [511:0] line_data,
  output logic [7:0]   line_poison,
  input  logic         line_take,
  output logic         empty
);

  logic [2:0] word_count;
  logic       full;
  logic       word_fire;

  // with REFILL_ON_TAKE the first word of the next line enters in the cycle in which the full line is
  // taken, so a line of 8 words takes 8 cycles. It puts line_take ahead of word_ready, which the host
  // stage keeps off its port, since a host WRITE spends a cycle on its header anyway.
  assign word_ready = !full || (REFILL_ON_TAKE && line_take);
  assign word_fire = word_valid && word_ready;
  assign line_ready = full;
  assign empty = !full && word_count == 3'd0;

  for (genvar w = 0; w < 8; w++) begin : g_word
    logic word_clk;

    dte_clock_gate u_gate (
      .clk      (clk),
      .enable   (word_fire && word_count == 3'(w)),
      .scan_en  (scan_en),
      .gated_clk(word_clk)
    );

    logic [63:0] data;
    logic        poison;

    always_ff @(posedge word_clk) begin
      data <= word_data;
      poison <= word_poison;
    end

    assign line_data[64*w +: 64] = data;
    assign line_poison[w] = poison;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= '0;
      full <= 1'b0;
    end else begin
      if (word_fire) begin
        word_count <= word_count + 3'd1;
      end
      if (word_fire && word_count == 3'd7) begin
        full <= 1'b1;
      end else if (line_take) begin
        full <= 1'b0;
      end
    end
  end

endmodule
