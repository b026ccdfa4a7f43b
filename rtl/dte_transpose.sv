module dte_transpose (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic         exit_mode,

  // words in: column words on entry, planes on exit
  input  logic         fill_valid,
  input  logic [63:0]  fill_data,
  input  logic         fill_poison,
  output logic         fill_ready,

  // entry: the 8 planes of a column as one line
  output logic         line_ready,
  output logic [511:0] line_data,
  output logic         line_poison,
  input  logic         line_take,

  // exit: the 8 column words of a line slot
  output logic         column_valid,
  output logic [63:0]  column_data,
  output logic         column_poison,
  input  logic         column_take,

  output logic         empty
);

  logic [63:0] row [2][8];
  logic [1:0]  half_poison;
  logic [1:0]  full;
  logic        fill_half;
  logic [2:0]  fill_row;
  logic        drain_half;
  logic [2:0]  drain_row;
  logic        fill_fire;
  logic        line_fire;
  logic        column_fire;
  logic        column_last;

  assign fill_ready = !full[fill_half];
  assign fill_fire = fill_valid && fill_ready;
  assign line_ready = !exit_mode && full[drain_half];
  assign line_fire = line_take && line_ready;
  assign column_valid = exit_mode && full[drain_half];
  assign column_fire = column_take && column_valid;
  assign column_last = column_fire && drain_row == 3'd7;
  assign empty = full == 2'b00 && fill_row == 3'd0;

  // storage, one clock gate a row
  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar r = 0; r < 8; r++) begin : g_row
      logic row_clk;

      dte_clock_gate u_gate (
        .clk      (clk),
        .enable   (fill_fire && fill_half == 1'(h) && fill_row == 3'(r)),
        .scan_en  (scan_en),
        .gated_clk(row_clk)
      );

      logic [63:0] data;

      always_ff @(posedge row_clk) begin
        data <= fill_data;
      end

      assign row[h][r] = data;
    end

    always_ff @(posedge clk) begin
      if (fill_fire && fill_half == 1'(h)) begin
        half_poison[h] <= (fill_row != 3'd0 && half_poison[h]) || fill_poison;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        full[h] <= 1'b0;
      end else if (fill_fire && fill_half == 1'(h) && fill_row == 3'd7) begin
        full[h] <= 1'b1;
      end else if ((line_fire || column_last) && drain_half == 1'(h)) begin
        full[h] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_half <= 1'b0;
      fill_row <= '0;
      drain_half <= 1'b0;
      drain_row <= '0;
    end else begin
      if (fill_fire) begin
        fill_row <= fill_row + 3'd1;
        if (fill_row == 3'd7) begin
          fill_half <= !fill_half;
        end
      end
      if (column_fire) begin
        drain_row <= drain_row + 3'd1;
      end
      if (line_fire || column_last) begin
        drain_half <= !drain_half;
      end
    end
  end

  // entry: plane b bit (8r + k) is bit (8k + b) of column word r
  // exit: column word r bit (8k + b) is bit (8r + k) of plane b
  logic [63:0] drain [8];
  logic [63:0] column [8];

  for (genvar a = 0; a < 8; a++) begin : g_a
    assign drain[a] = row[drain_half][a];
  end

  for (genvar b = 0; b < 8; b++) begin : g_plane
    for (genvar r = 0; r < 8; r++) begin : g_byte
      for (genvar k = 0; k < 8; k++) begin : g_bit
        assign line_data[64*b + 8*r + k] = drain[r][8*k + b];
        assign column[r][8*k + b] = drain[b][8*r + k];
      end
    end
  end

  assign line_poison = half_poison[drain_half];
  assign column_data = column[drain_row];
  assign column_poison = half_poison[drain_half];

endmodule
