module dte_tb_host (
  input  logic             sample_clk,
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             por_rst_n,
  output logic [3:0]       req_valid,
  input  logic [3:0]       req_ready,
  output logic [3:0][63:0] req_data,
  input  logic [3:0]       rsp_valid,
  output logic [3:0]       rsp_ready,
  input  logic [3:0][63:0] rsp_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import dte_pkg::*;
  import dte_ref_pkg::*;
  import dte_tb_pkg::*;

  typedef struct packed {
    logic [1:0]  channel;
    logic [31:0] id;
  } control_t;

  typedef struct packed {
    logic [63:0]  answer_ps;
    logic [22:0]  line;
    logic [511:0] data;
  } answered_write_t;

  pending_t outstanding[4][$];
  answered_write_t answered_writes[4][$];
  control_t controls[$];
  request_t current[4];
  bit sending[4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int flit[4] = '{0, 0, 0, 0};
  int response_flit[4] = '{0, 0, 0, 0};
  logic [511:0] received[4];
  bit first_data_seen[4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int drain_cycle[TABLE_ENTRIES];
  bit flush_open[TABLE_ENTRIES] = '{default: 1'b0};
  bit por_seen = 1'b1;
  bit verbose = 1'b0;

  initial begin
    verbose = $test$plusargs("verbose");
  end

  // reset window at the host ports
  wire reset_n = core_rst_n & por_rst_n;
  longint fall_ps = 0;
  longint rise_ps = -1;
  int edges_after_fall = 0;
  int edges_after_rise = 0;
  bit host_in_reset = 1'b1;
  longint last_edge_ps = 0;

  initial begin
    req_valid = '0;
    req_data = '0;
    rsp_ready = '0;
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      drain_cycle[e] = -1;
    end
  end

  always @(negedge reset_n) begin
    fall_ps = now_ps();
    rise_ps = -1;
    edges_after_fall = 0;
    edges_after_rise = 0;
  end

  always @(negedge por_rst_n) begin
    por_seen = 1'b1;
  end

  always @(posedge reset_n) begin
    rise_ps = now_ps();
    edges_after_rise = 0;
  end

  always @(posedge core_clk) begin
    last_edge_ps = now_ps();
    if (fall_ps < now_ps()) begin
      edges_after_fall++;
    end
    if (rise_ps >= 0 && rise_ps < now_ps()) begin
      edges_after_rise++;
    end
  end

  function automatic int flits_of(request_t request);
    return request.header[63:60] == OP_WRITE ? 9 : 1;
  endfunction

  function automatic int find_outstanding(int channel, logic [31:0] id);
    for (int i = 0; i < outstanding[channel].size(); i++) begin
      if (outstanding[channel][i].request.id == id) begin
        return i;
      end
    end
    return -1;
  endfunction

  // table and acceptance
  function automatic void accept(int channel, request_t request);
    pending_t entry;
    logic [3:0] op;
    op = request.header[63:60];
    entry = '0;
    entry.request = request;
    entry.accept_cycle = cycle;
    entry.accept_ps = now_ps();
    entry.status = STATUS_UNKNOWN;
    accepted_cycle[int'(request.id)] = cycle;
    if (verbose) begin
      $display("cycle %0d: host %0d header %h accepted", cycle, channel, request.header);
    end
    accepted_ps[int'(request.id)] = now_ps();
    if (op == OP_READ || op == OP_WRITE) begin
      entry.status = locks.access(request.header[22:0]);
      for (int e = 0; e < TABLE_ENTRIES; e++) begin
        if (!strict_races && flush_open[e] && locks.state[e] == ENTRY_DRAINING
            && locks.covers(e, line_tile(request.header[22:0]))) begin
          entry.status_either = 1'b1;
        end
      end
    end else begin
      control_t control;
      control.channel = channel[1:0];
      control.id = request.id;
      controls.push_back(control);
    end
    outstanding[channel].push_back(entry);
  endfunction

  function automatic void take_control();
    control_t control;
    int index;
    logic [63:0] header;
    host_status_t status;
    int entry;
    if (controls.size() == 0) begin
      return;
    end
    control = controls.pop_front();
    index = find_outstanding(control.channel, control.id);
    if (index < 0) begin
      return;
    end
    header = outstanding[control.channel][index].request.header;
    entry = 0;
    case (header[63:60])
      OP_ENTER: status = locks.enter(header[30:0], header[51:32], entry);
      OP_FLUSH_DONE: begin
        entry = header[3:0];
        status = locks.flush_done(entry);
        if (status == STATUS_OK) begin
          drain_cycle[entry] = cycle;
        end
      end
      OP_EXIT: begin
        entry = header[3:0];
        status = locks.exit_range(entry);
      end
      default: status = STATUS_INVALID;
    endcase
    if (verbose) begin
      $display("cycle %0d: table takes %h from host %0d with status %0d", cycle, header, control.channel, status);
    end
    outstanding[control.channel][index].status = status;
    outstanding[control.channel][index].entry = entry[3:0];

    // the ports do not show when an access is checked, so one that overlaps a FLUSH_DONE on another channel may
    // go either way and the image follows its answer; directed races keep the rule of equal port latencies
    if (header[63:60] == OP_FLUSH_DONE && status == STATUS_OK) begin
      flush_open[entry] = 1'b1;
      if (!strict_races) begin
        for (int c = 0; c < 4; c++) begin
          for (int i = 0; i < outstanding[c].size(); i++) begin
            if (outstanding[c][i].request.header[63:60] inside {OP_READ, OP_WRITE} && outstanding[c][i].status == STATUS_OK
                && locks.covers(entry, line_tile(outstanding[c][i].request.header[22:0]))) begin
              outstanding[c][i].status_either = 1'b1;
            end
          end
        end
      end
    end
  endfunction

  // A drain waits for the accesses to its range checked by the cycle of its FLUSH_DONE and for those that may have
  // raced it. The bench holds them open until they are answered, which can be later than the partition serves them.
  function automatic void settle_drains();
    bit open;
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      if (locks.state[e] == ENTRY_DRAINING) begin
        open = 1'b0;
        for (int c = 0; c < 4; c++) begin
          for (int i = 0; i < outstanding[c].size(); i++) begin
            if ((int'(outstanding[c][i].accept_cycle) <= drain_cycle[e] || outstanding[c][i].status_either)
                && (outstanding[c][i].status == STATUS_OK || outstanding[c][i].status_either)
                && outstanding[c][i].request.header[63:60] inside {OP_READ, OP_WRITE}
                && locks.covers(e, line_tile(outstanding[c][i].request.header[22:0]))) begin
              open = 1'b1;
            end
          end
        end
        if (!open) begin
          locks.drained(e);
        end
      end
    end
  endfunction

  // responses
  function automatic void finish(int channel, pending_t entry, int status);
    int id;
    id = int'(entry.request.id);
    done[id] = 1'b1;
    result_status[id] = status;
    result_entry[id] = int'(entry.entry);
    answered_ps[id] = now_ps();
    if (entry.request.header[63:60] == OP_WRITE && status == STATUS_OK) begin
      answered_write_t record;
      record.answer_ps = now_ps();
      record.line = entry.request.header[22:0];
      record.data = entry.request.data;
      answered_writes[channel].push_back(record);
      if (answered_writes[channel].size() > 64) begin
        void'(answered_writes[channel].pop_front());
      end
    end
  endfunction

  function automatic void check_read_data(int channel, pending_t entry, logic [63:0] trailer);
    logic [22:0] line;
    logic [71:0] mask;
    logic [71:0] beat;
    logic [63:0] data;
    logic [63:0] expected_data;
    word_status_t status;
    logic [15:0] statuses;
    line = entry.request.header[22:0];
    for (int w = 0; w < 8; w++) begin
      mask = '0;
      foreach (injections[i]) begin
        if (injections[i].consumed && !injections[i].claimed && injections[i].channel == channel[1:0]
            && injections[i].line == line && injections[i].beat == w[2:0]
            && longint'(injections[i].consumed_ps) > longint'(entry.accept_ps)) begin
          injections[i].claimed = 1'b1;
          mask = injections[i].mask;
        end
      end
      beat = encode_beat(entry.expected[64 * w +: 64], entry.poisoned[w]) ^ mask;
      status = ecc_decode(beat, expected_data);
      statuses[2 * w +: 2] = status;
      data = received[channel][64 * w +: 64];
      if (data != expected_data) begin
        fail($sformatf("host %0d: READ of line %0h word %0d is %h, expected %h", channel, line, w, data, expected_data));
      end
    end
    if (trailer != read_trailer(statuses)) begin
      fail($sformatf("host %0d: READ of line %0h has trailer %h, expected %h", channel, line, trailer, read_trailer(statuses)));
    end
    count_check("host: read data and trailer");
    if (statuses != 0) begin
      count_check("host: trailer with a faulty word");
    end
  endfunction

  function automatic void take_response(int channel, logic [63:0] flit);
    pending_t entry;
    logic [3:0] status;
    logic [64:0] word;
    bit allowed;
    if (outstanding[channel].size() == 0) begin
      fail($sformatf("host %0d: response flit %h with no request outstanding", channel, flit));
      return;
    end
    entry = outstanding[channel][0];

    if (response_flit[channel] == 0) begin
      status = flit[51:48];
      if (flit[63:60] != entry.request.header[63:60] || flit[59:52] != entry.request.header[59:52]) begin
        fail($sformatf("host %0d: response header %h does not match request %h (order or tag)", channel, flit,
                       entry.request.header));
      end
      allowed = status == entry.status || (entry.status_either && status inside {STATUS_OK, STATUS_LOCKED});
      if (entry.status == STATUS_UNKNOWN) begin
        fail($sformatf("host %0d: response %h came before the table took the command", channel, flit));
      end else if (!allowed) begin
        fail($sformatf("host %0d: request %h accepted in cycle %0d answered with status %0d, expected %0d", channel,
                       entry.request.header, entry.accept_cycle, status, entry.status));
      end
      if (flit[63:60] == OP_ENTER && status == STATUS_OK && flit[3:0] != entry.entry) begin
        fail($sformatf("host %0d: ENTER allocated entry %0d, expected %0d", channel, flit[3:0], entry.entry));
      end
      count_check("host: response status");
      if (entry.status_either) begin
        count_check("host: access racing a FLUSH_DONE");
      end
      if (flit[63:60] == OP_FLUSH_DONE) begin
        flush_open[entry.entry] = 1'b0;
      end
      if (flit[63:60] == OP_WRITE && status == STATUS_OK) begin
        image_store_line(channel, entry.request.header[22:0], entry.request.data);
      end

      // in-order responses: the image holds exactly the earlier writes
      if (flit[63:60] == OP_READ && status == STATUS_OK) begin
        for (int w = 0; w < 8; w++) begin
          word = image_word(global_line(channel, entry.request.header[22:0]), w);
          outstanding[channel][0].expected[64 * w +: 64] = word[63:0];
          outstanding[channel][0].poisoned[w] = word[64];
        end
        response_flit[channel] = 1;
        first_data_seen[channel] = 1'b0;
      end else begin
        finish(channel, entry, status);
        void'(outstanding[channel].pop_front());
      end
    end else if (response_flit[channel] <= 8) begin
      received[channel][64 * (response_flit[channel] - 1) +: 64] = flit;
      response_flit[channel]++;
    end else begin
      check_read_data(channel, entry, flit);
      finish(channel, entry, STATUS_OK);
      void'(outstanding[channel].pop_front());
      response_flit[channel] = 0;
    end
  endfunction

  function automatic void measure(int channel);
    logic [24:0] key;
    real latency;
    if (!(measure_latency || latency_floor) || response_flit[channel] != 1 || first_data_seen[channel]
        || outstanding[channel].size() == 0) begin
      return;
    end
    first_data_seen[channel] = 1'b1;
    key = line_key(channel, outstanding[channel][0].request.header[22:0]);
    if (!first_beat_pin_ps.exists(key)) begin
      fail($sformatf("host %0d: no strobe time for the read being measured", channel));
      return;
    end

    // Every lane's pointer passes both synchronizer stages and four registers follow, so the first data flit
    // launches on the seventh core edge after the latest lane's strobe edge at the earliest.
    if (latency_floor) begin
      if (last_edge_ps - last_lane_pin_ps[key] < 6 * period_ps - 1) begin
        fail($sformatf("host %0d: first data flit of line %0h launched %0.2f cycles after the latest lane's strobe edge, before its pointer was synchronized",
                       channel, outstanding[channel][0].request.header[22:0], cycles_between(last_lane_pin_ps[key], last_edge_ps)));
      end else begin
        count_check("host: read data after every lane's synchronizer");
      end
    end

    if (measure_latency) begin
      latency = cycles_between(first_beat_pin_ps[key], last_edge_ps);
      $display("latency: host %0d line %0h: %0.2f cycles from the first strobe edge to the first data flit", channel,
               outstanding[channel][0].request.header[22:0], latency);
      latency_count++;
      if (latency > latency_max) begin
        latency_max = latency;
      end
    end
  endfunction

  // answered writes after a core reset
  // Write launch drains the write FIFO before the reset clears it, so every write answered before the reset must be
  // in DRAM by the release. A line with a later write still unanswered, or inside a locked range, is left to the
  // final image check.
  function automatic void check_answered_writes(int channel);
    logic [22:0] line;
    logic [24:0] quadrant_line;
    logic [64:0] word;
    bit unsure;
    foreach (answered_writes[channel][i]) begin
      line = answered_writes[channel][i].line;
      quadrant_line = global_line(channel, line);
      unsure = 1'b0;
      for (int e = 0; e < TABLE_ENTRIES; e++) begin
        if (locks.covers(e, line_tile(line)) && locks.state[e] inside {ENTRY_CONVERTING, ENTRY_VERTICAL, ENTRY_RESTORING}) begin
          unsure = 1'b1;
        end
      end
      foreach (outstanding[channel][k]) begin
        if (outstanding[channel][k].request.header[63:60] == OP_WRITE && outstanding[channel][k].request.header[22:0] == line) begin
          unsure = 1'b1;
        end
      end
      if (!unsure && longint'(answered_writes[channel][i].answer_ps) < fall_ps) begin
        for (int w = 0; w < 8; w++) begin
          word = image_word(quadrant_line, w);
          if (dram_beat(channel, line, w) != encode_beat(word[63:0], word[64])) begin
            fail($sformatf("host %0d: WRITE to line %0h answered %0.1f cycles before the core reset is not in DRAM (word %0d)",
                           channel, line, cycles_between(longint'(answered_writes[channel][i].answer_ps), fall_ps), w));
            break;
          end
        end
        count_check("host: answered write in DRAM after a core reset");
      end
    end
  endfunction

  // repeats after a reset
  // Accesses that were not answered are sent again. A command may have been taken, so it waits for the ring. Only a
  // power-on reset may lose answered writes, and then the host writes the recent ones again.
  function automatic void repeat_after_reset(int channel, bit power_on);
    response_flit[channel] = 0;
    if (!power_on) begin
      check_answered_writes(channel);
    end
    for (int i = outstanding[channel].size() - 1; i >= 0; i--) begin
      if (outstanding[channel][i].request.header[63:60] inside {OP_READ, OP_WRITE} || power_on) begin
        requests[channel].push_front(outstanding[channel][i].request);
      end else begin
        unsettled.push_back(outstanding[channel][i]);
        unsettled_channel.push_back(channel);
      end
    end
    outstanding[channel].delete();
    for (int i = answered_writes[channel].size() - 1; i >= 0 && power_on; i--) begin
      if (longint'(answered_writes[channel][i].answer_ps) >= fall_ps - longint'(rewrite_window_cycles) * period_ps) begin
        request_t request;
        request.id = 0;
        request.header = access_header(OP_WRITE, next_tag[channel], answered_writes[channel][i].line);
        request.data = answered_writes[channel][i].data;
        request.not_before = 0;
        request.rewrite = 1'b1;
        next_tag[channel]++;
        requests[channel].push_front(request);
      end
    end
    answered_writes[channel].delete();
  endfunction

  always @(posedge sample_clk) begin
    longint edge_ps;
    int after_fall;
    int after_rise;
    bit quiet;
    logic [3:0] ready_sampled;
    logic [3:0] valid_sampled;
    logic [3:0][63:0] data_sampled;
    logic [3:0] next_valid;
    logic [3:0][63:0] next_data;
    logic [3:0] next_ready;

    cycle++;
    edge_ps = now_ps() + 50;
    ready_sampled = req_ready;
    valid_sampled = rsp_valid;
    data_sampled = rsp_data;

    // ports at rest during reset
    after_fall = edges_after_fall + (fall_ps < edge_ps ? 1 : 0);
    after_rise = rise_ps < 0 ? 0 : edges_after_rise + (rise_ps < edge_ps ? 1 : 0);
    quiet = after_fall >= 4 && (rise_ps < 0 || after_rise <= 3);
    if (quiet) begin
      if (ready_sampled !== 4'h0 || valid_sampled !== 4'h0) begin
        fail($sformatf("req_ready %b or rsp_valid %b not low during reset", ready_sampled, valid_sampled));
      end
      count_check("host: ports rest during reset");
    end

    // request flits
    for (int c = 0; c < 4; c++) begin
      if (req_valid[c] && ready_sampled[c] === 1'b1 && sending[c]) begin
        if (flit[c] == 0) begin
          accept(c, current[c]);
        end
        flit[c]++;
        if (flit[c] == flits_of(current[c])) begin
          sending[c] = 1'b0;
          flit[c] = 0;
        end
      end
    end
    take_control();
    settle_drains();
    note_table_changes();

    // response flits, once the power-on reset has reached quiesce through its synchronizer and outside the shift
    // mode, since rsp_valid can show a random state in both
    for (int c = 0; c < 4 && cycle > 3 && !scan_shift; c++) begin
      if (valid_sampled[c] === 1'b1) begin
        measure(c);
      end
      if (valid_sampled[c] === 1'b1 && rsp_ready[c]) begin
        take_response(c, data_sampled[c]);
      end
    end

    // core reset as the host sees it
    if (!reset_n && !host_in_reset) begin
      host_in_reset = 1'b1;
      for (int c = 0; c < 4; c++) begin
        if (sending[c]) begin
          requests[c].push_front(current[c]);
          sending[c] = 1'b0;
          flit[c] = 0;
        end
      end
    end
    if (reset_n && host_in_reset) begin
      host_in_reset = 1'b0;
      for (int c = 0; c < 4; c++) begin
        repeat_after_reset(c, por_seen);
      end
      if (por_seen) begin
        locks.clear();
        por_seen = 1'b0;
      end else begin
        for (int e = 0; e < TABLE_ENTRIES; e++) begin
          draining_at_reset[e] |= locks.state[e] == ENTRY_DRAINING;
        end
        locks.core_reset();
      end
      note_table_changes();
      controls.delete();
    end

    // next flits
    for (int c = 0; c < 4; c++) begin
      if (!sending[c] && !host_in_reset && requests[c].size() > 0 && int'(requests[c][0].not_before) <= cycle + 1
          && !chance(gap_percent[c])) begin
        current[c] = requests[c].pop_front();
        sending[c] = 1'b1;
        flit[c] = 0;
      end
      next_valid[c] = sending[c] && !(flit[c] > 0 && chance(gap_percent[c]));
      next_data[c] = !sending[c] ? 64'd0 : flit[c] == 0 ? current[c].header : current[c].data[64 * (flit[c] - 1) +: 64];
      next_ready[c] = !hold_ready_low[c] && chance(ready_percent[c]);
      busy_count[c] = outstanding[c].size() + (sending[c] ? 1 : 0);
      response_position[c] = response_flit[c];
    end

    #0.15;
    req_valid = next_valid;
    req_data = next_data;
    rsp_ready = next_ready;
  end

endmodule
