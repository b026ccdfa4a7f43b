module dte_write_fifo #(
  parameter int DEPTH = 16
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,

  // whole-line push
  input  logic         push,
  input  logic [511:0] push_data,
  input  logic [7:0]   push_poison,
  input  logic [22:0]  push_addr,
  input  logic         push_walker,
  output logic         space,

  // head, read a word at a time
  output logic         not_empty,
  input  logic [7:0]   word_select,
  output logic [63:0]  head_word,
  output logic         head_poison,
  output logic [22:0]  head_addr,
  output logic         head_walker,
  input  logic         issue,
  input  logic         pop,

  // queued READ addresses against the entries
  input  logic [22:0]  host_addr,
  input  logic [22:0]  walker_addr,
  output logic         host_conflict,
  output logic         walker_conflict,
  output logic         walker_pending
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [511:0]            entry_data [DEPTH];
  logic [7:0]              entry_poison [DEPTH];
  logic [22:0]             entry_addr [DEPTH];
  logic [DEPTH-1:0]        entry_walker;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [DEPTH-1:0]        counted;
  logic [DEPTH-1:0]        host_match;
  logic [DEPTH-1:0]        walker_match;

  // pointers, with space and not_empty kept as flags for the arbiter
  logic [POINTER_BITS-1:0] write_next;
  logic [POINTER_BITS-1:0] read_next;

  assign write_next = (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
  assign read_next = (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      space <= 1'b1;
      not_empty <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_next;
      end
      if (pop) begin
        read_pointer <= read_next;
      end
      if (push && !pop) begin
        space <= write_next != read_pointer;
        not_empty <= 1'b1;
      end else if (pop && !push) begin
        space <= 1'b1;
        not_empty <= read_next != write_pointer;
      end
    end
  end

  // entries, each behind its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic entry_push;

    assign entry_push = push && write_pointer == POINTER_BITS'(i);

    dte_clock_gate u_gate (
      .clk      (clk),
      .enable   (entry_push),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    logic [511:0] data;
    logic [7:0]   poison;
    logic [22:0]  addr;
    logic         walker;

    always_ff @(posedge entry_clk) begin
      data <= push_data;
      poison <= push_poison;
      addr <= push_addr;
      walker <= push_walker;
    end

    assign entry_data[i] = data;
    assign entry_poison[i] = poison;
    assign entry_addr[i] = addr;
    assign entry_walker[i] = walker;

    // an entry stops counting for READs once its WRITE command is on the bus
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counted[i] <= 1'b0;
      end else if (entry_push) begin
        counted[i] <= 1'b1;
      end else if (issue && read_pointer == POINTER_BITS'(i)) begin
        counted[i] <= 1'b0;
      end
    end

    // registered compare; an entry written this cycle counts as a match until compared
    always_ff @(posedge clk) begin
      host_match[i] <= entry_push || entry_addr[i] == host_addr;
      walker_match[i] <= entry_push || entry_addr[i] == walker_addr;
    end
  end

  assign host_conflict = (host_match & counted) != '0;
  assign walker_conflict = (walker_match & counted) != '0;
  assign walker_pending = (entry_walker & counted) != '0;

  // head
  logic [511:0] head_data;
  logic [7:0]   head_poison_line;

  assign head_data = entry_data[read_pointer];
  assign head_poison_line = entry_poison[read_pointer];

  always_comb begin
    head_word = '0;
    head_poison = 1'b0;
    for (int w = 0; w < 8; w++) begin
      head_word |= word_select[w] ? head_data[64*w +: 64] : 64'd0;
      head_poison |= word_select[w] && head_poison_line[w];
    end
  end
  assign head_addr = entry_addr[read_pointer];
  assign head_walker = entry_walker[read_pointer];

endmodule
