module dte_host_port
  import dte_pkg::*;
(
  input  logic        clk,
  input  logic        traffic_rst_n,
  input  logic        quiesce,

  // host flits
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [63:0] req_data,
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [63:0] rsp_data,

  // lock table view
  input  logic [TABLE_ENTRIES-1:0][TILE_BITS-1:0] entry_base,
  input  logic [TABLE_ENTRIES-1:0][TILE_BITS-1:0] entry_end,
  input  logic [TABLE_ENTRIES-1:0]                entry_valid,
  input  logic [TABLE_ENTRIES-1:0]                entry_locked,
  input  logic                                    candidate_valid,
  input  logic [3:0]                              candidate_entry,
  input  logic [TILE_BITS-1:0]                    candidate_base,
  input  logic [TILE_BITS-1:0]                    candidate_end,

  // table commands
  output logic                 command_valid,
  output logic [3:0]           command_op,
  output logic [TABLE_ENTRIES-1:0] command_entry,
  output logic [TILE_BITS-1:0] command_base,
  output logic [TILE_BITS-1:0] command_end,
  output logic                 command_invalid,
  output logic                 command_overlap,
  input  logic                 command_take,
  input  logic [3:0]           command_status,
  input  logic [3:0]           command_result_entry,
  output logic                 passed,

  // partition
  output logic        host_valid,
  input  logic        host_ready,
  output logic        host_write,
  output logic [22:0] host_addr,
  output logic        wdata_valid,
  input  logic        wdata_ready,
  output logic [63:0] wdata_data,
  input  logic        part_rsp_valid,
  output logic        part_rsp_ready,
  input  logic        part_rsp_ack,
  input  logic [63:0] part_rsp_data,
  input  logic [1:0]  part_rsp_status
);

  localparam int ORDER_DEPTH = 4;

  typedef enum logic [1:0] {
    PARSE_HEADER,
    PARSE_WAIT,
    PARSE_FORWARD,
    PARSE_DROP
  } parse_state_t;

  typedef enum logic [1:0] {
    ANSWER_LOCAL,
    ANSWER_READ,
    ANSWER_WRITE
  } answer_kind_t;

  typedef enum logic [1:0] {
    SEND_HEADER,
    SEND_DATA,
    SEND_TRAILER
  } send_state_t;

  // input buffer
  logic [1:0][63:0] input_flit;
  logic [1:0]       input_misaligned;
  logic [1:0]       input_count;
  logic [1:0]       input_count_next;
  logic             input_write_pointer;
  logic             input_read_pointer;
  logic             input_space;
  logic             input_push;
  logic             input_pop;
  logic             head_valid;
  logic [63:0]      head_flit;

  assign req_ready = input_space & !quiesce;
  assign input_push = req_valid & req_ready;
  assign head_valid = input_count != 2'd0;
  assign head_flit = input_flit[input_read_pointer];
  assign input_count_next = input_count + {1'b0, input_push} - {1'b0, input_pop};

  // ready is registered so that it does not wait on the lock check
  always_ff @(posedge clk) begin
    if (!traffic_rst_n) begin
      input_count <= '0;
      input_write_pointer <= 1'b0;
      input_read_pointer <= 1'b0;
      input_space <= 1'b1;
    end else begin
      input_count <= input_count_next;
      input_write_pointer <= input_write_pointer ^ input_push;
      input_read_pointer <= input_read_pointer ^ input_pop;
      input_space <= input_count_next <= 2'd1;
    end
  end

  // a free slot takes the port's data in every cycle, so req_valid enables no data flop
  always_ff @(posedge clk) begin
    if (input_space) begin
      input_flit[input_write_pointer] <= req_data;
      input_misaligned[input_write_pointer] <= (req_data[8:0] != 9'd0) || (req_data[40:32] != 9'd0) || (req_data[51:41] == 11'd0);
    end
  end

  // header fields
  logic [3:0]  head_op;
  logic        head_enter;
  logic        head_misaligned;

  assign head_op = head_flit[63:60];
  assign head_enter = head_op == OP_ENTER;
  assign head_misaligned = input_misaligned[input_read_pointer];

  // stage 1 and stage 2 registers
  parse_state_t        parse_state;
  logic [2:0]          data_count;
  logic                s1_valid;
  logic                s1_end_ready;
  logic                s1_size_ready;
  logic [3:0]          s1_op;
  logic [7:0]          s1_tag;
  logic [TILE_BITS-1:0] s1_low;
  logic [TILE_BITS-1:0] s1_high;
  logic                s1_line;
  logic [10:0]         s1_size;
  logic [3:0]          s1_entry;
  logic                s1_invalid;
  logic                s2_valid;
  logic                s2_granted;
  logic                s2_read_write;
  logic                s2_command;
  logic [3:0]          s2_op;
  logic [7:0]          s2_tag;
  logic [TILE_BITS-1:0] s2_low;
  logic [TILE_BITS-1:0] s2_high;
  logic                s2_line;
  logic [TABLE_ENTRIES-1:0] s2_entry;
  logic                s2_invalid;
  logic [TABLE_ENTRIES-1:0] s2_match;

  logic                s1_load;
  logic                s1_move;
  logic                s2_leave;
  logic [TILE_BITS:0]  enter_last;
  logic [TABLE_ENTRIES-1:0] s1_match;
  logic                s2_candidate_hit;
  logic [TABLE_ENTRIES-1:0] match_next;

  assign s1_load = (parse_state == PARSE_HEADER) && head_valid && (!s1_valid || s1_move) && !quiesce;
  assign s1_move = s1_valid && s1_end_ready && (!s2_valid || s2_leave);
  assign enter_last = {1'b0, s1_low} + {12'd0, s1_size};

  // stage 1 range match
  always_comb begin
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      s1_match[i] = (s1_low <= entry_end[i]) && (entry_base[i] <= s1_high);
    end
  end

  // the entry allocated in the previous cycle was not in the table when the request in stage 2 was
  // matched, so its range is compared here. A request that moves up now has already seen it.
  assign s2_candidate_hit = candidate_valid && (s2_low <= candidate_end) && (candidate_base <= s2_high);

  always_comb begin
    match_next = s1_move ? s1_match : s2_match;
    if (candidate_valid && !s1_move) begin
      match_next[candidate_entry] = s2_candidate_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (!traffic_rst_n) begin
      s1_valid <= 1'b0;
      s1_end_ready <= 1'b0;
      s1_size_ready <= 1'b0;
    end else if (s1_load) begin
      s1_valid <= 1'b1;
      s1_end_ready <= !head_enter;
      s1_size_ready <= 1'b0;
    end else if (s1_valid && !s1_end_ready) begin
      s1_end_ready <= s1_size_ready;
      s1_size_ready <= 1'b1;
    end else if (s1_move) begin
      s1_valid <= 1'b0;
    end
  end

  // ENTER stays two more cycles in stage 1, one for size minus one and one for the end tile
  always_ff @(posedge clk) begin
    if (s1_load) begin
      s1_op <= head_op;
      s1_tag <= head_flit[59:52];
      s1_low <= head_enter ? head_flit[30:9] : head_flit[22:1];
      s1_high <= head_flit[22:1];
      s1_line <= head_flit[0];
      s1_size <= head_flit[51:41];
      s1_entry <= head_flit[3:0];
      s1_invalid <= head_misaligned;
    end else if (s1_valid && !s1_end_ready && !s1_size_ready) begin
      s1_size <= s1_size - 11'd1;
    end else if (s1_valid && !s1_end_ready) begin
      s1_high <= enter_last[TILE_BITS-1:0];
      s1_invalid <= s1_invalid | enter_last[TILE_BITS];
    end
  end

  // stage 2 decision
  logic s2_other;
  logic s2_locked;
  logic order_space;
  logic decide;
  logic grant;
  logic refuse;
  logic answer_other;
  logic host_accept;
  logic command_done;

  assign s2_other = !s2_read_write && !s2_command;
  assign s2_locked = |(s2_match & entry_locked);
  assign decide = s2_valid && !s2_granted && order_space && !quiesce;
  assign grant = decide && s2_read_write && !s2_locked;
  assign refuse = decide && s2_read_write && s2_locked;
  assign answer_other = decide && s2_other;
  assign passed = grant;

  assign host_valid = s2_valid && s2_read_write && (s2_granted || grant) && !quiesce;
  assign host_write = s2_op == OP_WRITE;
  assign host_addr = {s2_low, s2_line};
  assign host_accept = host_valid && host_ready;

  assign command_valid = s2_valid && s2_command && order_space && !quiesce;
  assign command_op = s2_op;
  assign command_entry = s2_entry;
  assign command_base = s2_low;
  assign command_end = s2_high;
  assign command_invalid = s2_invalid;
  assign command_overlap = |(s2_match & entry_valid);
  assign command_done = command_valid && command_take;

  assign s2_leave = refuse || host_accept || command_done || answer_other;

  always_ff @(posedge clk) begin
    if (!traffic_rst_n) begin
      s2_valid <= 1'b0;
      s2_granted <= 1'b0;
    end else begin
      if (s1_move) begin
        s2_valid <= 1'b1;
      end else if (s2_leave) begin
        s2_valid <= 1'b0;
      end
      if (s2_leave) begin
        s2_granted <= 1'b0;
      end else if (grant) begin
        s2_granted <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s1_move) begin
      s2_op <= s1_op;
      s2_read_write <= (s1_op == OP_READ) || (s1_op == OP_WRITE);
      s2_command <= (s1_op == OP_ENTER) || (s1_op == OP_FLUSH_DONE) || (s1_op == OP_EXIT);
      s2_tag <= s1_tag;
      s2_low <= s1_low;
      s2_high <= s1_high;
      s2_line <= s1_line;
      s2_entry <= TABLE_ENTRIES'(1) << s1_entry;
      s2_invalid <= s1_invalid;
    end
  end

  always_ff @(posedge clk) begin
    s2_match <= match_next;
  end

  // write data flits
  logic forward_pop;
  logic drop_pop;
  logic write_granted;
  logic write_refused;

  assign write_granted = grant && (s2_op == OP_WRITE);
  assign write_refused = refuse && (s2_op == OP_WRITE);
  assign wdata_valid = (parse_state == PARSE_FORWARD) && head_valid && !quiesce;
  assign wdata_data = head_flit;
  assign forward_pop = wdata_valid && wdata_ready;
  assign drop_pop = (parse_state == PARSE_DROP) && head_valid && !quiesce;
  assign input_pop = s1_load || forward_pop || drop_pop;

  always_ff @(posedge clk) begin
    if (!traffic_rst_n) begin
      parse_state <= PARSE_HEADER;
      data_count <= '0;
    end else begin
      case (parse_state)
        PARSE_HEADER: begin
          if (s1_load && (head_op == OP_WRITE)) begin
            parse_state <= PARSE_WAIT;
          end
        end
        PARSE_WAIT: begin
          if (write_granted) begin
            parse_state <= PARSE_FORWARD;
          end else if (write_refused) begin
            parse_state <= PARSE_DROP;
          end
        end
        default: begin
          if (forward_pop || drop_pop) begin
            data_count <= data_count + 3'd1;
            if (data_count == 3'd7) begin
              parse_state <= PARSE_HEADER;
            end
          end
        end
      endcase
    end
  end

  // response order queue
  logic [ORDER_DEPTH-1:0][1:0] order_kind;
  logic [ORDER_DEPTH-1:0][3:0] order_op;
  logic [ORDER_DEPTH-1:0][7:0] order_tag;
  logic [ORDER_DEPTH-1:0][3:0] order_status;
  logic [ORDER_DEPTH-1:0][3:0] order_entry;
  logic [1:0]  order_write_pointer;
  logic [1:0]  order_read_pointer;
  logic [2:0]  order_count;
  logic        order_push;
  logic        order_pop;
  logic        order_valid;
  logic [1:0]  push_kind;
  logic [3:0]  push_status;
  logic [3:0]  push_entry;
  logic [1:0]  head_kind;

  assign order_push = grant || refuse || command_done || answer_other;
  assign order_valid = order_count != 3'd0;
  assign head_kind = order_kind[order_read_pointer];

  always_comb begin
    push_kind = ANSWER_LOCAL;
    push_status = STATUS_INVALID;
    push_entry = 4'd0;
    if (s2_read_write) begin
      if (s2_locked) begin
        push_status = STATUS_LOCKED;
      end else begin
        push_kind = (s2_op == OP_WRITE) ? ANSWER_WRITE : ANSWER_READ;
        push_status = STATUS_OK;
      end
    end else if (s2_command) begin
      push_status = command_status;
      push_entry = command_result_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!traffic_rst_n) begin
      order_write_pointer <= '0;
      order_read_pointer <= '0;
      order_count <= '0;
      order_space <= 1'b1;
    end else begin
      order_write_pointer <= order_write_pointer + {1'b0, order_push};
      order_read_pointer <= order_read_pointer + {1'b0, order_pop};
      order_count <= order_count + {2'd0, order_push} - {2'd0, order_pop};
      order_space <= (order_count + {2'd0, order_push} - {2'd0, order_pop}) != 3'(ORDER_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_kind[order_write_pointer] <= push_kind;
      order_op[order_write_pointer] <= s2_op;
      order_tag[order_write_pointer] <= s2_tag;
      order_status[order_write_pointer] <= push_status;
      order_entry[order_write_pointer] <= push_entry;
    end
  end

  // top response register beside the partition
  logic [1:0][63:0] answer_data;
  logic [1:0][1:0]  answer_status;
  logic [1:0]       answer_ack;
  logic [1:0]       answer_count;
  logic [1:0]       answer_count_next;
  logic             answer_write_pointer;
  logic             answer_read_pointer;
  logic             answer_push;
  logic             answer_pop;
  logic             answer_valid;

  assign answer_push = part_rsp_valid && part_rsp_ready;
  assign answer_valid = answer_count != 2'd0;
  assign answer_count_next = answer_count + {1'b0, answer_push} - {1'b0, answer_pop};

  always_ff @(posedge clk) begin
    if (!traffic_rst_n) begin
      answer_count <= '0;
      answer_write_pointer <= 1'b0;
      answer_read_pointer <= 1'b0;
      part_rsp_ready <= 1'b1;
    end else begin
      answer_count <= answer_count_next;
      answer_write_pointer <= answer_write_pointer ^ answer_push;
      answer_read_pointer <= answer_read_pointer ^ answer_pop;
      part_rsp_ready <= answer_count_next <= 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (part_rsp_ready) begin
      answer_data[answer_write_pointer] <= part_rsp_data;
      answer_status[answer_write_pointer] <= part_rsp_status;
      answer_ack[answer_write_pointer] <= part_rsp_ack;
    end
  end

  // the host output register is two flits deep, so rsp_ready moves only the read pointer. A flit still
  // reaches the port in the cycle after it is loaded, as with a single register, so no stage is added.
  send_state_t send_state;
  logic [2:0]  send_beat;
  logic [15:0] word_status;
  logic [1:0][63:0] out_data;
  logic [1:0]  out_count;
  logic [1:0]  out_count_next;
  logic        out_write_pointer;
  logic        out_read_pointer;
  logic        out_take;
  logic        out_free;
  logic        out_load;
  logic [63:0] out_next;
  logic        beat_take;
  logic        offer;
  logic        offer_order;
  logic        offer_answer;
  logic        offer_beat;

  assign rsp_valid = (out_count != 2'd0) && !quiesce;
  assign rsp_data = out_data[out_read_pointer];
  assign out_take = rsp_valid && rsp_ready;
  assign out_count_next = out_count + {1'b0, out_load} - {1'b0, out_take};

  always_comb begin
    offer = 1'b0;
    offer_order = 1'b0;
    offer_answer = 1'b0;
    offer_beat = 1'b0;
    out_next = '0;
    case (send_state)
      SEND_HEADER: begin
        out_next[63:60] = order_op[order_read_pointer];
        out_next[59:52] = order_tag[order_read_pointer];
        out_next[51:48] = order_status[order_read_pointer];
        out_next[3:0] = order_entry[order_read_pointer];
        if (order_valid) begin
          if (head_kind == ANSWER_LOCAL) begin
            offer = 1'b1;
            offer_order = 1'b1;
          end else if (head_kind == ANSWER_READ) begin
            offer = 1'b1;
          end else if (answer_valid && answer_ack[answer_read_pointer]) begin
            offer = 1'b1;
            offer_order = 1'b1;
            offer_answer = 1'b1;
          end
        end
      end
      SEND_DATA: begin
        out_next = answer_data[answer_read_pointer];
        if (answer_valid) begin
          offer = 1'b1;
          offer_answer = 1'b1;
          offer_beat = 1'b1;
        end
      end
      default: begin
        out_next[15:0] = word_status;
        offer = 1'b1;
        offer_order = 1'b1;
      end
    endcase
  end

  assign out_load = offer && out_free;
  assign order_pop = offer_order && out_free;
  assign answer_pop = offer_answer && out_free;
  assign beat_take = offer_beat && out_free;

  always_ff @(posedge clk) begin
    if (!traffic_rst_n) begin
      send_state <= SEND_HEADER;
      send_beat <= '0;
      out_count <= '0;
      out_write_pointer <= 1'b0;
      out_read_pointer <= 1'b0;
      out_free <= 1'b1;
    end else begin
      out_count <= out_count_next;
      out_write_pointer <= out_write_pointer ^ out_load;
      out_read_pointer <= out_read_pointer ^ out_take;
      out_free <= out_count_next <= 2'd1;
      case (send_state)
        SEND_HEADER: begin
          if (out_load && (head_kind == ANSWER_READ)) begin
            send_state <= SEND_DATA;
            send_beat <= '0;
          end
        end
        SEND_DATA: begin
          if (beat_take) begin
            send_beat <= send_beat + 3'd1;
            if (send_beat == 3'd7) begin
              send_state <= SEND_TRAILER;
            end
          end
        end
        default: begin
          if (out_load) begin
            send_state <= SEND_HEADER;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data[out_write_pointer] <= out_next;
    end
    // one constant slice a beat, because a part-select at a variable offset as the target is
    // lowered to a shift at a negative offset that simulators do not read alike
    for (int beat = 0; beat < 8; beat++) begin
      if (beat_take && send_beat == 3'(beat)) begin
        word_status[2*beat +: 2] <= answer_status[answer_read_pointer];
      end
    end
  end

endmodule
