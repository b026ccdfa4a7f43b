module dte_write_launch (
  input  logic        clk,
  input  logic        rst_n,

  // write FIFO head
  input  logic        fifo_not_empty,
  input  logic [22:0] head_addr,
  input  logic        head_walker,
  input  logic [63:0] head_word,
  input  logic        head_poison,
  output logic [7:0]  word_select,
  output logic        issue,
  output logic        pop,

  // READ commands from the sequencer
  input  logic        read_issue,
  input  logic [22:0] read_addr,
  output logic        write_start,

  // DRAM channel
  output logic [24:0] ca,
  output logic [71:0] wr_dq,
  output logic        req_walk_written
);

  import dte_pkg::*;

  logic        busy;
  logic [7:0]  beat;
  logic        word_valid;
  logic [63:0] word;
  logic        word_poison;
  logic [7:0]  check;

  // a WRITE goes only between bursts, and READs take the other cycles; a core reset lets the FIFO drain,
  // since its lines were answered when they entered it
  assign write_start = !busy && fifo_not_empty;
  assign issue = write_start;
  assign pop = busy && beat[7];
  assign word_select = beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      beat <= 8'd1;
      word_valid <= 1'b0;
      ca <= '0;
      req_walk_written <= 1'b0;
    end else begin
      if (write_start) begin
        busy <= 1'b1;
        beat <= 8'd2;
      end else if (busy) begin
        busy <= !beat[7];
        beat <= {beat[6:0], beat[7]};
      end
      word_valid <= write_start || busy;
      if (write_start) begin
        ca <= {CA_WRITE, head_addr};
      end else if (read_issue) begin
        ca <= {CA_READ, read_addr};
      end else begin
        ca <= {CA_NOP, 23'd0};
      end
      req_walk_written <= write_start && head_walker;
    end
  end

  // beat i is read from the FIFO with the command edge plus i and leaves one edge later; the
  // beat is one-hot, since it selects a word of the 512-bit head line
  always_ff @(posedge clk) begin
    word <= head_word;
    word_poison <= head_poison;
  end

  dte_secded_encode u_encode (
    .data  (word),
    .poison(word_poison),
    .check (check)
  );

  // launch flops, one group a lane
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    always_ff @(posedge clk) begin
      if (word_valid) begin
        wr_dq[LANE_BITS*l +: LANE_BITS] <= {check[2*l +: 2], word[16*l +: 16]};
      end else begin
        wr_dq[LANE_BITS*l +: LANE_BITS] <= '0;
      end
    end
  end

endmodule
