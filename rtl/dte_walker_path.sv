module dte_walker_path (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic         quiesce,
  input  logic         checks_on,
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

  logic         exit_mode;
  logic         out_free;
  logic         out_load;
  logic [63:0]  out_data;
  logic         out_poison;

  logic         in_valid;
  logic [63:0]  in_data;
  logic         in_poison;
  logic         in_take;
  logic         in_empty;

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

  // tile_exit changes only while the partition holds no walker word, so the path reads a registered copy
  always_ff @(posedge clk) begin
    exit_mode <= tile_exit;
  end

  always @(posedge clk) begin
    if (checks_on && rst_n && !quiesce && exit_mode != tile_exit) begin
      assert (idle && !walker_word_valid)
      else $error("tile_exit changed while the walker path held a word");
    end
  end

  // tile_in words pass a two-entry buffer, so tile_in_ready comes from flops at full rate
  logic [64:0] in_entry [2];
  logic [1:0]  in_count;
  logic        in_write;
  logic        in_read;
  logic        in_push;

  assign tile_in_ready = !quiesce && in_count != 2'd2;
  assign in_push = tile_in_valid && tile_in_ready;
  assign in_valid = in_count != 2'd0;
  assign in_empty = in_count == 2'd0;
  assign {in_poison, in_data} = in_entry[in_read];

  // the free entry that the write side points at samples tile_in in every cycle, so the
  // port's valid reaches only the pointers and not the 65 enables
  for (genvar e = 0; e < 2; e++) begin : g_in_entry
    always_ff @(posedge clk) begin
      if (in_write == 1'(e) && in_count != 2'd2) begin
        in_entry[e] <= {tile_in_poison, tile_in_data};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_count <= '0;
      in_write <= 1'b0;
      in_read <= 1'b0;
    end else begin
      if (in_push) begin
        in_write <= !in_write;
      end
      if (in_take) begin
        in_read <= !in_read;
      end
      in_count <= in_count + 2'(in_push) - 2'(in_take);
    end
  end

  // toward the crossbar, a word goes on only while the skid register is free
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_poison;

  assign out_free = !skid_valid;

  // entry: read words leave as read, and tile_in columns fill the transpose
  // exit: read planes fill the transpose, its columns leave, and tile_in rows fill the stage
  assign walker_word_take = !quiesce && walker_word_valid && (exit_mode ? fill_ready : out_free);
  assign fill_valid = !quiesce && (exit_mode ? walker_word_valid : in_valid);
  assign fill_data = exit_mode ? walker_word_data : in_data;
  assign fill_poison = exit_mode ? walker_word_poison : in_poison;
  assign column_take = !quiesce && out_free;
  assign stage_valid = !quiesce && exit_mode && in_valid;
  assign in_take = !quiesce && in_valid && (exit_mode ? stage_ready : fill_ready);

  dte_transpose u_transpose (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst_n        (rst_n),
    .exit_mode    (exit_mode),
    .fill_valid   (fill_valid),
    .fill_data    (fill_data),
    .fill_poison  (fill_poison),
    .fill_ready   (fill_ready),
    .line_ready   (plane_line_ready),
    .line_data    (plane_line_data),
    .line_poison  (plane_line_poison),
    .line_take    (walker_line_take && !exit_mode),
    .column_valid (column_valid),
    .column_data  (column_data),
    .column_poison(column_poison),
    .column_take  (column_take),
    .empty        (transpose_empty)
  );

  dte_line_stage #(.REFILL_ON_TAKE(1'b1)) u_row_stage (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_n      (rst_n),
    .word_valid (stage_valid),
    .word_data  (in_data),
    .word_poison(in_poison),
    .word_ready (stage_ready),
    .line_ready (row_line_ready),
    .line_data  (row_line_data),
    .line_poison(row_line_poison),
    .line_take  (walker_line_take && exit_mode),
    .empty      (stage_empty)
  );

  assign walker_line_ready = exit_mode ? row_line_ready : plane_line_ready;
  assign walker_line_data = exit_mode ? row_line_data : plane_line_data;
  assign walker_line_poison = exit_mode ? row_line_poison : {8{plane_line_poison}};

  // output register toward the crossbar and its skid register
  assign out_load = exit_mode ? column_valid && column_take : walker_word_take;
  assign out_data = exit_mode ? column_data : walker_word_data;
  assign out_poison = exit_mode ? column_poison : walker_word_poison;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_out_valid <= 1'b0;
      tile_out_poison <= 1'b0;
      skid_valid <= 1'b0;
    end else if (quiesce) begin
      tile_out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!tile_out_valid || tile_out_ready) begin
      tile_out_valid <= skid_valid || out_load;
      if (skid_valid || out_load) begin
        tile_out_poison <= skid_valid ? skid_poison : out_poison;
      end
      skid_valid <= 1'b0;
    end else if (out_load) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if ((!tile_out_valid || tile_out_ready) && (skid_valid || out_load)) begin
      tile_out_data <= skid_valid ? skid_data : out_data;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      skid_data <= out_data;
      skid_poison <= out_poison;
    end
  end

  assign idle = !tile_out_valid && !skid_valid && in_empty && transpose_empty && stage_empty;

endmodule
