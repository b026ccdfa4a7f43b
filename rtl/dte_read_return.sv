module dte_read_return (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        quiesce,
  input  logic        checks_on,

  // lane FIFO heads
  input  logic [3:0]  lane_not_empty,
  input  logic [71:0] lane_beat,
  output logic        lane_pop,

  // reservation at READ issue and write acknowledgements
  input  logic        reserve_host,
  input  logic        reserve_walker,
  input  logic        ack_push,
  output logic        host_line_free,
  output logic        walker_line_free,
  output logic        response_space,
  output logic        reads_idle,

  // decoded word counts
  output logic        corrected_word,
  output logic        uncorrectable_word,

  // host responses
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic        rsp_ack,
  output logic [63:0] rsp_data,
  output logic [1:0]  rsp_status,

  // walker read words
  output logic        walker_word_valid,
  output logic [63:0] walker_word_data,
  output logic        walker_word_poison,
  input  logic        walker_word_take,
  output logic        walker_lines_idle
);

  import dte_pkg::*;

  localparam int LINES = 4;
  localparam int HOST_LINES = 3;

  // line allocation
  logic [LINES-1:0] line_free;
  logic [1:0]       new_line;
  logic [1:0]       host_lines;
  logic             reserve;
  logic [LINES-1:0] host_release;
  logic [LINES-1:0] walker_release;

  assign reserve = reserve_host || reserve_walker;

  always_comb begin
    new_line = 2'd0;
    for (int i = LINES - 1; i >= 0; i--) begin
      if (line_free[i]) begin
        new_line = 2'(i);
      end
    end
  end

  assign host_line_free = (line_free != '0) && (host_lines < 2'(HOST_LINES));
  assign walker_line_free = line_free != '0;

  // lines in issue order, for the beats as they return
  logic [1:0] return_line [LINES];
  logic [2:0] return_write;
  logic [2:0] return_read;
  logic [2:0] beat_index;

  assign reads_idle = return_write == return_read;
  assign lane_pop = &lane_not_empty;

  always_ff @(posedge clk) begin
    if (reserve) begin
      return_line[return_write[1:0]] <= new_line;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_write <= '0;
      return_read <= '0;
      beat_index <= '0;
    end else begin
      if (reserve) begin
        return_write <= return_write + 3'd1;
      end
      if (lane_pop) begin
        beat_index <= beat_index + 3'd1;
        if (beat_index == 3'd7) begin
          return_read <= return_read + 3'd1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (checks_on && rst_n && lane_pop) begin
      assert (!reads_idle)
      else $error("read beat with no READ outstanding");
    end
  end

  // lane alignment register
  logic        align_valid;
  logic [71:0] align_beat;
  logic [1:0]  align_line;
  logic [2:0]  align_index;
  logic [63:0] align_data;
  logic [7:0]  align_check;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= lane_pop;
    end
  end

  always_ff @(posedge clk) begin
    align_beat <= lane_beat;
    align_line <= return_line[return_read[1:0]];
    align_index <= beat_index;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_unpack
    assign align_data[16*l +: 16] = align_beat[LANE_BITS*l +: 16];
    assign align_check[2*l +: 2] = align_beat[LANE_BITS*l + 16 +: 2];
  end

  // decode and correct register
  logic [63:0] decoded_data;
  logic [1:0]  decoded_status;
  logic        decode_valid;
  logic [63:0] decode_data;
  logic [1:0]  decode_status;
  logic [1:0]  decode_line;
  logic [2:0]  decode_index;

  dte_secded_decode u_decode (
    .data          (align_data),
    .check         (align_check),
    .corrected_data(decoded_data),
    .status        (decoded_status)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
      corrected_word <= 1'b0;
      uncorrectable_word <= 1'b0;
    end else begin
      decode_valid <= align_valid;
      corrected_word <= align_valid && decoded_status == WORD_CORRECTED;
      uncorrectable_word <= align_valid && decoded_status == WORD_UNCORRECTABLE;
    end
  end

  always_ff @(posedge clk) begin
    decode_data <= decoded_data;
    decode_status <= decoded_status;
    decode_line <= align_line;
    decode_index <= align_index;
  end

  // return buffer, one clock gate a word
  logic [63:0] buffer_data [LINES*WORDS_PER_LINE];
  logic [1:0]  buffer_status [LINES*WORDS_PER_LINE];
  logic [WORDS_PER_LINE-1:0] word_valid [LINES];

  for (genvar line = 0; line < LINES; line++) begin : g_line
    for (genvar word = 0; word < WORDS_PER_LINE; word++) begin : g_word
      logic word_clk;

      dte_clock_gate u_gate (
        .clk      (clk),
        .enable   (decode_valid && decode_line == 2'(line) && decode_index == 3'(word)),
        .scan_en  (scan_en),
        .gated_clk(word_clk)
      );

      logic [63:0] data;
      logic [1:0]  status;

      always_ff @(posedge word_clk) begin
        data <= decode_data;
        status <= decode_status;
      end

      assign buffer_data[WORDS_PER_LINE*line + word] = data;
      assign buffer_status[WORDS_PER_LINE*line + word] = status;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        word_valid[line] <= '0;
      end else if (reserve && new_line == 2'(line)) begin
        word_valid[line] <= '0;
      end else if (decode_valid && decode_line == 2'(line)) begin
        word_valid[line][decode_index] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        line_free[line] <= 1'b1;
      end else if (reserve && new_line == 2'(line)) begin
        line_free[line] <= 1'b0;
      end else if (host_release[line] || walker_release[line]) begin
        line_free[line] <= 1'b1;
      end
    end
  end

  // host response queue: write acknowledgements and host read lines in service order
  logic       response_is_ack [4];
  logic [1:0] response_line [4];
  logic [2:0] response_write;
  logic [2:0] response_read;
  logic [2:0] response_count;
  logic [2:0] response_word;
  logic       response_push;
  logic       response_pop;
  logic       response_pending;
  logic       head_ack;
  logic [1:0] head_line;
  logic       bypass_hit;
  logic       buffered_hit;
  logic       flit_load;
  logic       head_done;
  logic       host_done;
  logic       skid_valid;

  assign response_push = reserve_host || ack_push;
  assign response_count = 3'(response_write - response_read);
  assign response_pending = response_write != response_read;

  for (genvar e = 0; e < 4; e++) begin : g_response
    always_ff @(posedge clk) begin
      if (response_write[1:0] == 2'(e) && response_count != 3'd4) begin
        response_is_ack[e] <= ack_push;
        response_line[e] <= new_line;
      end
    end
  end

  // the head is kept in its own register, away from the queue mux, and the data select has a
  // copy of the head slot, so the 64-bit mux is off the flit_load path
  logic       head_ack_next;
  logic [1:0] head_line_next;
  logic [2:0] response_word_next;
  logic [4:0] data_slot;

  always_comb begin
    head_ack_next = head_ack;
    head_line_next = head_line;
    if (response_pop) begin
      head_ack_next = response_count > 3'd1 ? response_is_ack[2'(response_read + 3'd1)] : ack_push;
      head_line_next = response_count > 3'd1 ? response_line[2'(response_read + 3'd1)] : new_line;
    end else if (!response_pending) begin
      head_ack_next = ack_push;
      head_line_next = new_line;
    end
  end

  always_comb begin
    response_word_next = response_word;
    if (!rst_n) begin
      response_word_next = '0;
    end else if (flit_load) begin
      response_word_next = head_done ? 3'd0 : response_word + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    head_ack <= head_ack_next;
    head_line <= head_line_next;
    response_word <= response_word_next;
    data_slot <= {head_line_next, response_word_next};
  end

  // a word decoded this cycle goes straight to the output register
  assign bypass_hit = decode_valid && decode_line == head_line && decode_index == response_word;
  assign buffered_hit = word_valid[head_line][response_word];
  assign flit_load = !quiesce && response_pending && !skid_valid && (head_ack || bypass_hit || buffered_hit);
  assign head_done = head_ack || response_word == 3'd7;
  assign response_pop = flit_load && head_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_write <= '0;
      response_read <= '0;
      response_space <= 1'b1;
      host_lines <= '0;
    end else begin
      if (response_push) begin
        response_write <= response_write + 3'd1;
      end
      if (response_pop) begin
        response_read <= response_read + 3'd1;
      end
      if (response_push && !response_pop) begin
        response_space <= response_count != 3'd3;
      end else if (response_pop && !response_push) begin
        response_space <= 1'b1;
      end
      if (reserve_host && !host_done) begin
        host_lines <= host_lines + 2'd1;
      end else if (!reserve_host && host_done) begin
        host_lines <= host_lines - 2'd1;
      end
    end
  end

  assign host_done = flit_load && !head_ack && response_word == 3'd7;

  for (genvar line = 0; line < LINES; line++) begin : g_host_release
    assign host_release[line] = host_done && head_line == 2'(line);
  end

  // output register and its skid register: a flit goes on while the skid register is free, so
  // rsp_ready reaches only the output register, whose data word sits behind a clock gate to
  // keep the port off a 64-bit enable
  logic        bypass_data;
  logic [63:0] flit_data;
  logic [1:0]  flit_status;
  logic        skid_ack;
  logic [63:0] skid_data;
  logic [1:0]  skid_status;
  logic        output_clk;

  assign bypass_data = decode_valid && {decode_line, decode_index} == data_slot;
  assign flit_data = bypass_data ? decode_data : buffer_data[data_slot];
  assign flit_status = head_ack ? WORD_CLEAN : (bypass_data ? decode_status : buffer_status[data_slot]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_ack <= 1'b0;
      rsp_status <= '0;
      skid_valid <= 1'b0;
    end else if (quiesce) begin
      rsp_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!rsp_valid || rsp_ready) begin
      rsp_valid <= skid_valid || flit_load;
      rsp_ack <= skid_valid ? skid_ack : head_ack;
      rsp_status <= skid_valid ? skid_status : flit_status;
      skid_valid <= 1'b0;
    end else if (flit_load) begin
      skid_valid <= 1'b1;
    end
  end

  dte_clock_gate u_output_gate (
    .clk      (clk),
    .enable   (!rsp_valid || rsp_ready),
    .scan_en  (scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    rsp_data <= skid_valid ? skid_data : flit_data;
  end

  always_ff @(posedge clk) begin
    if (flit_load) begin
      skid_ack <= head_ack;
      skid_data <= flit_data;
      skid_status <= flit_status;
    end
  end

  // walker read lines in issue order
  logic [1:0] walker_line [4];
  logic [2:0] walker_write;
  logic [2:0] walker_read;
  logic [2:0] walker_word;
  logic [1:0] walker_head_line;
  logic [4:0] walker_slot;
  logic       walker_queue_idle;
  logic       walker_load;

  assign walker_queue_idle = walker_write == walker_read;

  for (genvar e = 0; e < 4; e++) begin : g_walker_line
    always_ff @(posedge clk) begin
      if (walker_write[1:0] == 2'(e) && 3'(walker_write - walker_read) != 3'd4) begin
        walker_line[e] <= new_line;
      end
    end
  end

  // as on the host side, the data select has its own copy of the walker slot
  logic [1:0] walker_head_line_next;
  logic [2:0] walker_word_next;

  always_comb begin
    walker_head_line_next = walker_head_line;
    if (walker_load && walker_word == 3'd7) begin
      walker_head_line_next = 3'(walker_write - walker_read) > 3'd1 ? walker_line[2'(walker_read + 3'd1)] : new_line;
    end else if (walker_queue_idle) begin
      walker_head_line_next = new_line;
    end
  end

  always_comb begin
    walker_word_next = walker_word;
    if (!rst_n) begin
      walker_word_next = '0;
    end else if (walker_load) begin
      walker_word_next = walker_word + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    walker_head_line <= walker_head_line_next;
    walker_word <= walker_word_next;
    walker_slot <= {walker_head_line_next, walker_word_next};
  end

  // the next walker word is fetched into a register ahead of its take, away from the buffer mux
  assign walker_load = !quiesce && !walker_queue_idle && word_valid[walker_head_line][walker_word]
    && (!walker_word_valid || walker_word_take);
  assign walker_lines_idle = walker_queue_idle && !walker_word_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walker_word_valid <= 1'b0;
    end else if (walker_load) begin
      walker_word_valid <= 1'b1;
    end else if (walker_word_take) begin
      walker_word_valid <= 1'b0;
    end
  end

  // the word register samples the buffer whenever it is free, and walker_word_valid tells a real
  // load; a clock gate takes the enable, which arrives late from the walker path
  logic walker_word_clk;

  dte_clock_gate u_walker_word_gate (
    .clk      (clk),
    .enable   (!walker_word_valid || walker_word_take),
    .scan_en  (scan_en),
    .gated_clk(walker_word_clk)
  );

  always_ff @(posedge walker_word_clk) begin
    walker_word_data <= buffer_data[walker_slot];
    walker_word_poison <= buffer_status[walker_slot] == WORD_UNCORRECTABLE;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walker_write <= '0;
      walker_read <= '0;
    end else begin
      if (reserve_walker) begin
        walker_write <= walker_write + 3'd1;
      end
      if (walker_load && walker_word == 3'd7) begin
        walker_read <= walker_read + 3'd1;
      end
    end
  end

  for (genvar line = 0; line < LINES; line++) begin : g_walker_release
    assign walker_release[line] = walker_load && walker_word == 3'd7 && walker_head_line == 2'(line);
  end

endmodule
