module dte_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        quiesce,
  input  logic        checks_on,

  // host line requests
  input  logic        req_host_valid,
  output logic        req_host_ready,
  input  logic        req_host_write,
  input  logic [22:0] req_host_addr,
  output logic        req_host_served,

  // walker line requests
  input  logic        req_walk_valid,
  output logic        req_walk_ready,
  input  logic        req_walk_write,
  input  logic [22:0] req_walk_addr,
  output logic        walker_requests_idle,

  // resources
  input  logic        host_line_free,
  input  logic        walker_line_free,
  input  logic        response_space,
  input  logic        fifo_space,
  input  logic        host_conflict,
  input  logic        walker_conflict,
  input  logic        host_line_ready,
  input  logic        walker_line_ready,
  input  logic        write_start,
  input  logic        reads_idle,
  input  logic [4:0]  trl,

  // queue heads for the write FIFO address compare
  output logic [22:0] host_head_addr,
  output logic [22:0] walker_head_addr,

  // actions
  output logic        read_issue,
  output logic [22:0] read_addr,
  output logic        reserve_host,
  output logic        reserve_walker,
  output logic        ack_push,
  output logic        push,
  output logic        push_walker,
  output logic [22:0] push_addr,
  output logic        host_line_take,
  output logic        walker_line_take,
  output logic        read_idle
);

  localparam int QUEUE_DEPTH = 4;
  localparam int READ_GAP = 8;
  localparam int URGENT_WAIT = 256;

  // host queue
  // a request is registered as it is taken and enters the queue a cycle later, and ready counts it
  logic        host_taken;
  logic        host_taken_write;
  logic [22:0] host_taken_addr;
  logic        host_write [QUEUE_DEPTH];
  logic [22:0] host_addr [QUEUE_DEPTH];
  logic [1:0]  host_in;
  logic [1:0]  host_out;
  logic [2:0]  host_count;
  logic        host_push;
  logic        host_pop;
  logic        host_valid;
  logic        host_head_write;
  logic        host_head_changed;
  logic [8:0]  host_wait;
  logic        host_urgent;

  assign req_host_ready = !quiesce && host_count + 3'(host_taken) < 3'(QUEUE_DEPTH);
  assign host_push = host_taken;

  always_ff @(posedge clk) begin
    host_taken_write <= req_host_write;
    host_taken_addr <= req_host_addr;
  end

  // the free entry at the write side samples the taken request in every cycle, and only the
  // pointers wait for host_push
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_host_entry
    always_ff @(posedge clk) begin
      if (host_in == 2'(e) && host_count != 3'(QUEUE_DEPTH)) begin
        host_write[e] <= host_taken_write;
        host_addr[e] <= host_taken_addr;
      end
    end
  end

  // the head is kept in its own register, which feeds the write FIFO compare and the arbiter
  always_ff @(posedge clk) begin
    if (host_pop) begin
      host_head_write <= host_count > 3'd1 ? host_write[host_out + 2'd1] : host_taken_write;
      host_head_addr <= host_count > 3'd1 ? host_addr[host_out + 2'd1] : host_taken_addr;
    end else if (!host_valid) begin
      host_head_write <= host_taken_write;
      host_head_addr <= host_taken_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_taken <= 1'b0;
      host_in <= '0;
      host_out <= '0;
      host_count <= '0;
      host_valid <= 1'b0;
      host_head_changed <= 1'b1;
      host_wait <= '0;
      host_urgent <= 1'b0;
    end else begin
      host_taken <= req_host_valid && req_host_ready;
      if (host_push) begin
        host_in <= host_in + 2'd1;
      end
      if (host_pop) begin
        host_out <= host_out + 2'd1;
      end
      if (host_push && !host_pop) begin
        host_count <= host_count + 3'd1;
        host_valid <= 1'b1;
      end else if (host_pop && !host_push) begin
        host_count <= host_count - 3'd1;
        host_valid <= host_count != 3'd1;
      end
      host_head_changed <= host_pop || (host_push && !host_valid);
      if (host_pop || !host_valid) begin
        host_wait <= '0;
        host_urgent <= 1'b0;
      end else if (!host_urgent) begin
        host_wait <= host_wait + 9'd1;
        host_urgent <= host_wait == 9'(URGENT_WAIT - 1);
      end
    end
  end

  // walker queues, reads and writes apart so that a WRITE waiting for its line never holds up the next tile's READs
  logic        walker_taken;
  logic        walker_taken_write;
  logic [22:0] walker_taken_addr;
  logic [22:0] walker_read_addr [QUEUE_DEPTH];
  logic [1:0]  walker_read_in;
  logic [1:0]  walker_read_out;
  logic [2:0]  walker_read_count;
  logic        walker_read_push;
  logic        walker_read_pop;
  logic        walker_read_valid;
  logic        walker_head_changed;
  logic [22:0] walker_write_addr [QUEUE_DEPTH];
  logic [1:0]  walker_write_in;
  logic [1:0]  walker_write_out;
  logic [2:0]  walker_write_count;
  logic        walker_write_push;
  logic        walker_write_pop;
  logic        walker_write_valid;
  logic [22:0] walker_write_head_addr;

  assign req_walk_ready = !quiesce
    && walker_read_count + 3'(walker_taken) < 3'(QUEUE_DEPTH)
    && walker_write_count + 3'(walker_taken) < 3'(QUEUE_DEPTH);
  assign walker_read_push = walker_taken && !walker_taken_write;
  assign walker_write_push = walker_taken && walker_taken_write;
  assign walker_requests_idle = !walker_taken && !walker_read_valid && !walker_write_valid;

  always_ff @(posedge clk) begin
    walker_taken_write <= req_walk_write;
    walker_taken_addr <= req_walk_addr;
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_walker_entry
    always_ff @(posedge clk) begin
      if (walker_read_in == 2'(e) && walker_read_count != 3'(QUEUE_DEPTH)) begin
        walker_read_addr[e] <= walker_taken_addr;
      end
      if (walker_write_in == 2'(e) && walker_write_count != 3'(QUEUE_DEPTH)) begin
        walker_write_addr[e] <= walker_taken_addr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walker_read_pop) begin
      walker_head_addr <= walker_read_count > 3'd1 ? walker_read_addr[walker_read_out + 2'd1] : walker_taken_addr;
    end else if (!walker_read_valid) begin
      walker_head_addr <= walker_taken_addr;
    end
    if (walker_write_pop) begin
      walker_write_head_addr <= walker_write_count > 3'd1 ? walker_write_addr[walker_write_out + 2'd1] : walker_taken_addr;
    end else if (!walker_write_valid) begin
      walker_write_head_addr <= walker_taken_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walker_taken <= 1'b0;
      walker_read_in <= '0;
      walker_read_out <= '0;
      walker_read_count <= '0;
      walker_read_valid <= 1'b0;
      walker_write_in <= '0;
      walker_write_out <= '0;
      walker_write_count <= '0;
      walker_write_valid <= 1'b0;
      walker_head_changed <= 1'b1;
    end else begin
      walker_taken <= req_walk_valid && req_walk_ready;
      if (walker_read_push) begin
        walker_read_in <= walker_read_in + 2'd1;
      end
      if (walker_read_pop) begin
        walker_read_out <= walker_read_out + 2'd1;
      end
      if (walker_read_push && !walker_read_pop) begin
        walker_read_count <= walker_read_count + 3'd1;
        walker_read_valid <= 1'b1;
      end else if (walker_read_pop && !walker_read_push) begin
        walker_read_count <= walker_read_count - 3'd1;
        walker_read_valid <= walker_read_count != 3'd1;
      end
      if (walker_write_push) begin
        walker_write_in <= walker_write_in + 2'd1;
      end
      if (walker_write_pop) begin
        walker_write_out <= walker_write_out + 2'd1;
      end
      if (walker_write_push && !walker_write_pop) begin
        walker_write_count <= walker_write_count + 3'd1;
        walker_write_valid <= 1'b1;
      end else if (walker_write_pop && !walker_write_push) begin
        walker_write_count <= walker_write_count - 3'd1;
        walker_write_valid <= walker_write_count != 3'd1;
      end
      walker_head_changed <= walker_read_pop || (walker_read_push && !walker_read_valid);
    end
  end
  // READ spacing and the idle time for trim changes
  logic [2:0] read_gap;
  logic [4:0] since_read;
  logic [4:0] idle_threshold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_gap <= '0;
      since_read <= '0;
    end else if (read_issue) begin
      read_gap <= 3'(READ_GAP - 1);
      since_read <= '0;
    end else begin
      if (read_gap != 3'd0) begin
        read_gap <= read_gap - 3'd1;
      end
      if (since_read != 5'd31) begin
        since_read <= since_read + 5'd1;
      end
    end
  end

  // trl clamped to 8..16, plus 12 cycles of strobe and lane drain and one for the launch stage at the top,
  // since trl counts from the command at the pins
  always_ff @(posedge clk) begin
    if (trl < 5'd8) begin
      idle_threshold <= 5'd21;
    end else if (trl > 5'd16) begin
      idle_threshold <= 5'd29;
    end else begin
      idle_threshold <= trl + 5'd13;
    end
  end

  assign read_idle = reads_idle && since_read >= idle_threshold;

  // arbitration, one request served a cycle
  logic read_slot;
  logic host_ok;
  logic walker_read_ok;
  logic walker_write_ok;
  logic walker_ok;
  logic serve_host;
  logic serve_walker_read;
  logic serve_walker_write;

  // the compare against write FIFO addresses is one cycle old, so a fresh head waits a cycle
  assign read_slot = !quiesce && read_gap == 3'd0 && !write_start;

  assign host_ok = host_valid && response_space && !quiesce && (host_head_write
    ? host_line_ready && fifo_space
    : read_slot && host_line_free && !host_conflict && !host_head_changed);

  assign walker_read_ok = walker_read_valid && read_slot && walker_line_free && !walker_conflict && !walker_head_changed;
  assign walker_write_ok = walker_write_valid && !quiesce && walker_line_ready && fifo_space;
  assign walker_ok = walker_read_ok || walker_write_ok;

  assign serve_host = host_ok && (host_urgent || !walker_ok);
  assign serve_walker_read = walker_read_ok && !serve_host;
  assign serve_walker_write = walker_write_ok && !serve_host && !walker_read_ok;

  assign host_pop = serve_host;
  assign walker_read_pop = serve_walker_read;
  assign walker_write_pop = serve_walker_write;

  assign reserve_host = serve_host && !host_head_write;
  assign reserve_walker = serve_walker_read;
  assign read_issue = reserve_host || reserve_walker;
  assign read_addr = serve_walker_read ? walker_head_addr : host_head_addr;

  assign ack_push = serve_host && host_head_write;
  assign host_line_take = ack_push;
  assign walker_line_take = serve_walker_write;
  assign push = ack_push || serve_walker_write;

  // the pushed line's source, from queue state alone so that the 535-bit select stays off the
  // arbiter; with push high it equals serve_walker_write, because an urgent host WRITE that can
  // go is served before a walker WRITE, and without an urgent one the walker goes first
  assign push_walker = walker_write_valid && walker_line_ready
    && !(host_urgent && host_valid && host_head_write && host_line_ready && response_space);
  assign push_addr = push_walker ? walker_write_head_addr : host_head_addr;

  always @(posedge clk) begin
    if (checks_on && rst_n && push) begin
      assert (push_walker == serve_walker_write)
      else $error("write FIFO push source differs from the arbiter");
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_host_served <= 1'b0;
    end else begin
      req_host_served <= serve_host;
    end
  end

endmodule
