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
  input  logic [2:0]   word_index,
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
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [511:0]            entry_data [DEPTH];
  logic [7:0]              entry_poison [DEPTH];
  logic [22:0]             entry_addr [DEPTH];
  logic [DEPTH-1:0]        entry_walker;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [DEPTH-1:0]        counted;
  logic [DEPTH-1:0]        host_match;
  logic [DEPTH-1:0]        walker_match;

  assign space = count != COUNT_BITS'(DEPTH);
  assign not_empty = count != '0;

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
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
  assign head_word = head_data[64*word_index +: 64];
  assign head_poison = head_poison_line[word_index];
  assign head_addr = entry_addr[read_pointer];
  assign head_walker = entry_walker[read_pointer];

endmodule
