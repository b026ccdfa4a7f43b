module dte_walker_path (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic         quiesce,
  input  logic         tile_exit,

  // walker read words from the return buffer
  input  logic         walker_word_valid,
  input  logic [63:0]  walker_word_data,
  input  logic         walker_word_poison,
  output logic         walker_word_take,

  // crossbar
  output logic         tile_out_valid,
  input  logic         tile_out_ready,
  output logic [63:0]  tile_out_data,
  output logic         tile_out_poison,
  input  logic         tile_in_valid,
  output logic         tile_in_ready,
  input  logic [63:0]  tile_in_data,
  input  logic         tile_in_poison,

  // next walker line for the write FIFO
  output logic         walker_line_ready,
  output logic [511:0] walker_line_data,
  output logic [7:0]   walker_line_poison,
  input  logic         walker_line_take,

  output logic         idle
);

  logic         out_free;
  logic         out_load;
  logic [63:0]  out_data;
  logic         out_poison;

  logic         fill_valid;
  logic [63:0]  fill_data;
  logic         fill_poison;
  logic         fill_ready;
  logic         plane_line_ready;
  logic [511:0] plane_line_data;
  logic         plane_line_poison;
  logic         column_valid;
  logic [63:0]  column_data;
  logic         column_poison;
  logic         column_take;
  logic         transpose_empty;

  logic         stage_valid;
  logic         stage_ready;
  logic         row_line_ready;
  logic [511:0] row_line_data;
  logic [7:0]   row_line_poison;
  logic         stage_empty;

  assign out_free = !tile_out_valid || tile_out_ready;

  // entry: read words leave as read, and tile_in columns fill the transpose
  // exit: read planes fill the transpose, its columns leave, and tile_in rows fill the stage
  assign walker_word_take = !quiesce && walker_word_valid && (tile_exit ? fill_ready : out_free);
  assign fill_valid = !quiesce && (tile_exit ? walker_word_valid : tile_in_valid);
  assign fill_data = tile_exit ? walker_word_data : tile_in_data;
  assign fill_poison = tile_exit ? walker_word_poison : tile_in_poison;
  assign column_take = !quiesce && out_free;
  assign stage_valid = !quiesce && tile_exit && tile_in_valid;
  assign tile_in_ready = !quiesce && (tile_exit ? stage_ready : fill_ready);

  dte_transpose u_transpose (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst_n        (rst_n),
    .exit_mode    (tile_exit),
    .fill_valid   (fill_valid),
    .fill_data    (fill_data),
    .fill_poison  (fill_poison),
    .fill_ready   (fill_ready),
    .line_ready   (plane_line_ready),
    .line_data    (plane_line_data),
    .line_poison  (plane_line_poison),
    .line_take    (walker_line_take && !tile_exit),
    .column_valid (column_valid),
    .column_data  (column_data),
    .column_poison(column_poison),
    .column_take  (column_take),
    .empty        (transpose_empty)
  );

  dte_line_stage u_row_stage (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_n      (rst_n),
    .word_valid (stage_valid),
    .word_data  (tile_in_data),
    .word_poison(tile_in_poison),
    .word_ready (stage_ready),
    .line_ready (row_line_ready),
    .line_data  (row_line_data),
    .line_poison(row_line_poison),
    .line_take  (walker_line_take && tile_exit),
    .empty      (stage_empty)
  );

  assign walker_line_ready = tile_exit ? row_line_ready : plane_line_ready;
  assign walker_line_data = tile_exit ? row_line_data : plane_line_data;
  assign walker_line_poison = tile_exit ? row_line_poison : {8{plane_line_poison}};

  // output register toward the crossbar
  assign out_load = tile_exit ? column_valid && column_take : walker_word_take;
  assign out_data = tile_exit ? column_data : walker_word_data;
  assign out_poison = tile_exit ? column_poison : walker_word_poison;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_out_valid <= 1'b0;
      tile_out_poison <= 1'b0;
    end else if (quiesce) begin
      tile_out_valid <= 1'b0;
    end else if (out_load) begin
      tile_out_valid <= 1'b1;
      tile_out_poison <= out_poison;
    end else if (tile_out_ready) begin
      tile_out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      tile_out_data <= out_data;
    end
  end

  assign idle = !tile_out_valid && transpose_empty && stage_empty;

endmodule
