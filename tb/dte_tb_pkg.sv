package dte_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import dte_pkg::*;
  import dte_ref_pkg::*;

  // run settings and verdict
  longint period_ps = 889;
  longint high_ps = 444;
  int cycle = 0;
  int errors = 0;
  int checks[string];

  // $realtime is read into a variable first, since Verilator truncates it to whole units inside a wider expression
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic real cycles_between(longint from_ps, longint to_ps);
    return real'(to_ps - from_ps) / real'(period_ps);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 60) begin
      $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
    end
  endfunction

  function automatic string choose(bit condition, string chosen, string other);
    return condition ? chosen : other;
  endfunction

  function automatic void count_check(string name);
    if (!checks.exists(name)) begin
      checks[name] = 0;
    end
    checks[name]++;
  endfunction

  // own generator, so a seed repeats in every simulator
  logic [63:0] random_state = 64'h0;

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = (x ^ (x >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    x = (x ^ (x >> 27)) * 64'h94d0_49bb_1331_11eb;
    return x ^ (x >> 31);
  endfunction

  function automatic logic [63:0] random64();
    random_state += 64'h9e37_79b9_7f4a_7c15;
    return mix64(random_state);
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int w = 0; w < 8; w++) begin
      line[64 * w +: 64] = random64();
    end
    return line;
  endfunction

  // memories
  logic [63:0] content_seed = 64'h0;
  logic [71:0] dram[logic [27:0]];
  logic [64:0] image[logic [27:0]];

  function automatic logic [24:0] global_line(int channel, logic [22:0] line);
    return {line, channel[1:0]};
  endfunction

  function automatic logic [63:0] initial_word(logic [24:0] quadrant_line, int word);
    return mix64(content_seed ^ {36'd0, quadrant_line, word[2:0]});
  endfunction

  function automatic logic [27:0] dram_key(int channel, logic [22:0] line, int beat);
    return {channel[1:0], line, beat[2:0]};
  endfunction

  function automatic logic [27:0] image_key(logic [24:0] quadrant_line, int word);
    return {quadrant_line, word[2:0]};
  endfunction

  function automatic logic [71:0] dram_beat(int channel, logic [22:0] line, int beat);
    logic [27:0] key;
    key = dram_key(channel, line, beat);
    if (dram.exists(key)) begin
      return dram[key];
    end
    return encode_beat(initial_word(global_line(channel, line), beat), 1'b0);
  endfunction

  function automatic void dram_store(int channel, logic [22:0] line, int beat, logic [71:0] value);
    dram[dram_key(channel, line, beat)] = value;
  endfunction

  function automatic logic [64:0] image_word(logic [24:0] quadrant_line, int word);
    logic [27:0] key;
    key = image_key(quadrant_line, word);
    if (image.exists(key)) begin
      return image[key];
    end
    return {1'b0, initial_word(quadrant_line, word)};
  endfunction

  function automatic void image_store(logic [24:0] quadrant_line, int word, logic [63:0] data, bit poisoned);
    image[image_key(quadrant_line, word)] = {poisoned, data};
  endfunction

  function automatic void image_store_line(int channel, logic [22:0] line, logic [511:0] data);
    for (int w = 0; w < 8; w++) begin
      image_store(global_line(channel, line), w, data[64 * w +: 64], 1'b0);
    end
  endfunction

  // core dies
  int trl[4] = '{16, 16, 16, 16};
  int phase_ps[4] = '{0, 0, 0, 0};

  typedef struct packed {
    logic [63:0] time_ps;
    logic [1:0]  command;
    logic [22:0] line;
  } command_record_t;

  command_record_t commands[4][$];
  longint last_write_ps[logic [24:0]];
  longint first_beat_pin_ps[logic [24:0]];
  longint last_lane_pin_ps[logic [24:0]];

  function automatic logic [24:0] line_key(int channel, logic [22:0] line);
    return {channel[1:0], line};
  endfunction

  // error injection on the read path
  typedef struct packed {
    logic [1:0]  channel;
    logic [22:0] line;
    logic [2:0]  beat;
    logic [71:0] mask;
    logic        consumed;
    logic        claimed;
    logic [63:0] consumed_ps;
  } injection_t;

  injection_t injections[$];

  function automatic void inject(int channel, logic [22:0] line, int beat, logic [71:0] mask);
    injection_t entry;
    entry = '0;
    entry.channel = channel[1:0];
    entry.line = line;
    entry.beat = beat[2:0];
    entry.mask = mask;
    injections.push_back(entry);
  endfunction

  function automatic logic [71:0] take_injection(int channel, logic [22:0] line, int beat);
    for (int i = 0; i < injections.size(); i++) begin
      if (!injections[i].consumed && injections[i].channel == channel[1:0] && injections[i].line == line
          && injections[i].beat == beat[2:0]) begin
        injections[i].consumed = 1'b1;
        injections[i].consumed_ps = now_ps();
        return injections[i].mask;
      end
    end
    return '0;
  endfunction

  // faults returned by the dies
  typedef struct packed {
    logic [63:0] time_ps;
    logic [1:0]  channel;
    logic        uncorrectable;
  } fault_record_t;

  fault_record_t faults[$];
  bit core_domain_in_reset = 1'b1;
  bit power_on_in_reset = 1'b1;
  longint core_reset_fall_ps = 0;
  longint core_reset_assert_ps = -1;
  int drain_writes[4] = '{0, 0, 0, 0};
  int last_read_in_reset[4] = '{0, 0, 0, 0};
  longint counters_cleared_ps = 0;
  bit scan_shift = 1'b0;

  function automatic void count_fault(int channel, word_status_t status);
    fault_record_t record;
    if (core_domain_in_reset || status == WORD_CLEAN) begin
      return;
    end
    record.time_ps = now_ps();
    record.channel = channel[1:0];
    record.uncorrectable = status == WORD_UNCORRECTABLE;
    faults.push_back(record);
  endfunction

  function automatic int faults_before(int channel, bit uncorrectable, longint until_ps);
    int count;
    count = 0;
    foreach (faults[i]) begin
      if (faults[i].channel == channel[1:0] && faults[i].uncorrectable == uncorrectable
          && longint'(faults[i].time_ps) > counters_cleared_ps && longint'(faults[i].time_ps) <= until_ps) begin
        count++;
      end
    end
    return count;
  endfunction

  // host requests
  typedef struct packed {
    logic [31:0]  id;
    logic [63:0]  header;
    logic [511:0] data;
    logic [31:0]  not_before;
    logic         rewrite;
  } request_t;

  typedef struct packed {
    request_t     request;
    logic [31:0]  accept_cycle;
    logic [63:0]  accept_ps;
    logic [3:0]   status;
    logic         status_either;
    logic [3:0]   entry;
    logic [511:0] expected;
    logic [7:0]   poisoned;
  } pending_t;

  localparam logic [3:0] STATUS_UNKNOWN = 4'hf;

  request_t requests[4][$];
  int busy_count[4] = '{0, 0, 0, 0};
  logic [7:0] next_tag[4] = '{8'd0, 8'd0, 8'd0, 8'd0};
  int next_id = 1;
  bit noisy_headers = 1'b0;
  bit strict_races = 1'b0;

  // results by request id
  int channel_of[int];
  logic [63:0] header_of[int];
  bit done[int];
  int result_status[int];
  int result_entry[int];
  int accepted_cycle[int];
  longint accepted_ps[int];
  longint answered_ps[int];

  // host behaviour
  int ready_percent[4] = '{100, 100, 100, 100};
  bit hold_ready_low[4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int gap_percent[4] = '{0, 0, 0, 0};
  bit measure_latency = 1'b0;
  bit latency_floor = 1'b0;
  real latency_max = 0.0;
  int latency_count = 0;
  int rewrite_window_cycles = 600;

  // commands whose response a core reset cut off, settled from the ring before they are repeated
  pending_t unsettled[$];
  int unsettled_channel[$];

  // a DRAINING entry is PENDING after a core reset unless its drain ended first, which only the ring shows
  bit draining_at_reset[TABLE_ENTRIES] = '{default: 1'b0};

  function automatic bit table_settled();
    foreach (draining_at_reset[e]) begin
      if (draining_at_reset[e]) begin
        return 1'b0;
      end
    end
    return unsettled.size() == 0;
  endfunction
  int response_position[4] = '{0, 0, 0, 0};

  function automatic bit first_response_flit_seen(int channel);
    return response_position[channel] > 0;
  endfunction

  lock_table locks = new();

  // table states as last seen, since the ring's snapshot may lag
  entry_state_t seen_state[TABLE_ENTRIES] = '{default: ENTRY_FREE};
  entry_state_t previous_state[TABLE_ENTRIES] = '{default: ENTRY_FREE};
  entry_state_t earlier_state[TABLE_ENTRIES] = '{default: ENTRY_FREE};
  longint changed_ps[TABLE_ENTRIES] = '{default: 0};
  longint previous_changed_ps[TABLE_ENTRIES] = '{default: 0};

  function automatic void note_table_changes();
    for (int e = 0; e < TABLE_ENTRIES; e++) begin
      if (locks.state[e] != seen_state[e]) begin
        earlier_state[e] = previous_state[e];
        previous_changed_ps[e] = changed_ps[e];
        previous_state[e] = seen_state[e];
        seen_state[e] = locks.state[e];
        changed_ps[e] = now_ps();
      end
    end
  endfunction

  function automatic logic [63:0] unnamed_bits(logic [3:0] op);
    case (op)
      OP_READ, OP_WRITE: return 64'h000f_ffff_ff80_0000;
      OP_ENTER: return 64'h0000_0000_8000_0000;
      OP_FLUSH_DONE, OP_EXIT: return 64'h000f_ffff_ffff_fff0;
      default: return 64'h000f_ffff_ffff_ffff;
    endcase
  endfunction

  function automatic int queue_request(int channel, logic [63:0] header, logic [511:0] data, int not_before);
    request_t request;
    request.id = next_id;
    request.header = header;
    if (noisy_headers) begin
      request.header |= random64() & unnamed_bits(header[63:60]);
    end
    request.header[59:52] = next_tag[channel];
    request.data = data;
    request.not_before = not_before;
    request.rewrite = 1'b0;
    channel_of[next_id] = channel;
    header_of[next_id] = request.header;
    next_tag[channel]++;
    next_id++;
    requests[channel].push_back(request);
    return int'(request.id);
  endfunction

  function automatic int read_line(int channel, logic [22:0] line, int not_before = 0);
    return queue_request(channel, access_header(OP_READ, 8'd0, line), '0, not_before);
  endfunction

  function automatic int write_line(int channel, logic [22:0] line, logic [511:0] data, int not_before = 0);
    return queue_request(channel, access_header(OP_WRITE, 8'd0, line), data, not_before);
  endfunction

  function automatic int enter_bytes(int channel, logic [30:0] base, logic [19:0] size, int not_before = 0);
    return queue_request(channel, enter_header(8'd0, base, size), '0, not_before);
  endfunction

  function automatic int enter_tiles(int channel, int first_tile, int tiles, int not_before = 0);
    logic [30:0] base;
    logic [19:0] size;
    base = 31'(first_tile) << 9;
    size = 20'(tiles) << 9;
    return enter_bytes(channel, base, size, not_before);
  endfunction

  function automatic int table_command(int channel, host_op_t op, int entry, int not_before = 0);
    return queue_request(channel, entry_header(op, 8'd0, entry[3:0]), '0, not_before);
  endfunction

  function automatic int raw_command(int channel, logic [3:0] op, int not_before = 0);
    return queue_request(channel, {op, 60'd0}, '0, not_before);
  endfunction

  function automatic bit hosts_idle();
    for (int c = 0; c < 4; c++) begin
      if (requests[c].size() != 0 || busy_count[c] != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  localparam int RING_BITS = 292;
  localparam int SEGMENT_BITS = 57;
  localparam int TOP_OFFSET = 228;

  logic [63:0] original_words[logic [27:0]];
  longint conversion_start_ps[TABLE_ENTRIES];
  longint conversion_end_ps[TABLE_ENTRIES];

  // ring configuration: what the bench shifts in, the update registers, and the core copies
  logic [4:0] shift_trl[4] = '{default: 5'd16};
  logic [4:0] shift_trim[4][4] = '{default: '{default: 5'd16}};
  logic [4:0] update_trl[4] = '{default: 5'd16};
  logic [4:0] update_trim[4][4] = '{default: '{default: 5'd16}};
  logic [4:0] core_trim[4][4] = '{default: '{default: 5'd16}};
  logic [RING_BITS-1:0] ring_bits = '0;
  longint ring_capture_ps = 0;
  entry_state_t state_at_capture[TABLE_ENTRIES];
  entry_state_t previous_at_capture[TABLE_ENTRIES];
  entry_state_t earlier_at_capture[TABLE_ENTRIES];
  longint changed_at_capture[TABLE_ENTRIES];
  longint previous_changed_at_capture[TABLE_ENTRIES];
  longint start_at_capture[TABLE_ENTRIES];
  logic [21:0] first_at_capture[TABLE_ENTRIES];
  logic [21:0] tiles_at_capture[TABLE_ENTRIES];

  // checks sit in a class, since Verilator copies package and module functions into every caller and the bench
  // then builds too slowly
  class scoreboard;

    static function longint status_age_ps();
      return 60_000 + 16 * period_ps;
    endfunction

    // last WRITE once every line is rewritten, else -1
    static function longint range_written_ps(int first_tile, int tiles, longint since_ps);
      logic [24:0] key;
      longint latest;
      latest = since_ps;
      for (int index = 0; index < 8 * tiles; index++) begin
        key = line_key(index % 4, 23'(2 * (first_tile + index / 8) + (index / 4) % 2));
        if (!last_write_ps.exists(key) || last_write_ps[key] <= since_ps) begin
          return -1;
        end
        if (last_write_ps[key] > latest) begin
          latest = last_write_ps[key];
        end
      end
      return latest;
    endfunction

    static function logic [71:0] claim_injection(logic [24:0] quadrant_line, int word, longint since_ps);
      foreach (injections[i]) begin
        if (injections[i].consumed && !injections[i].claimed && injections[i].channel == quadrant_line[1:0]
            && injections[i].line == quadrant_line[24:2] && injections[i].beat == word[2:0]
            && longint'(injections[i].consumed_ps) > since_ps) begin
          injections[i].claimed = 1'b1;
          return injections[i].mask;
        end
      end
      return '0;
    endfunction

    // walker transform on the image
    static function void apply_transform(int first_tile, int tiles, longint since_ps, bit exiting);
      tile_t source;
      tile_t result;
      logic [63:0] source_poison;
      logic [63:0] result_poison;
      logic [7:0] column_poison;
      logic [24:0] quadrant_line;
      logic [64:0] word;
      logic [71:0] mask;
      logic [63:0] data;
      word_status_t status;
      for (int t = first_tile; t < first_tile + tiles; t++) begin
        for (int line = 0; line < 8; line++) begin
          quadrant_line = 25'(8 * t + line);
          for (int w = 0; w < 8; w++) begin
            word = image_word(quadrant_line, w);
            data = word[63:0];
            mask = claim_injection(quadrant_line, w, since_ps);
            if (mask != 0) begin
              status = ecc_decode(encode_beat(word[63:0], word[64]) ^ mask, data);
              if (status == WORD_UNCORRECTABLE) begin
                word[64] = 1'b1;
              end
            end
            source[64 * (8 * line + w) +: 64] = data;
            source_poison[8 * line + w] = word[64];
          end
        end
        column_poison = '0;
        for (int line = 0; line < 8; line++) begin
          for (int w = 0; w < 8; w++) begin
            if (source_poison[8 * line + w]) begin
              column_poison[exiting ? line : w] = 1'b1;
            end
          end
        end
        result = exiting ? exit_map(source) : entry_map(source);
        for (int line = 0; line < 8; line++) begin
          for (int w = 0; w < 8; w++) begin
            result_poison[8 * line + w] = exiting ? column_poison[w] : column_poison[line];
            image_store(25'(8 * t + line), w, result[64 * (8 * line + w) +: 64], result_poison[8 * line + w]);
          end
        end
      end
    endfunction

    static function int compare_tiles(int first_tile, int tiles, string what);
      int mismatches;
      logic [24:0] quadrant_line;
      logic [64:0] word;
      logic [71:0] beat;
      logic [71:0] expected;
      mismatches = 0;
      for (int t = first_tile; t < first_tile + tiles; t++) begin
        for (int line = 0; line < 8; line++) begin
          quadrant_line = 25'(8 * t + line);
          for (int w = 0; w < 8; w++) begin
            word = image_word(quadrant_line, w);
            expected = encode_beat(word[63:0], word[64]);
            beat = dram_beat(int'(quadrant_line[1:0]), quadrant_line[24:2], w);
            if (beat != expected) begin
              mismatches++;
              if (mismatches <= 6) begin
                fail($sformatf("%s: tile %0d line %0d word %0d in DRAM is %h, expected %h%s", what, t, line, w, beat, expected,
                               choose(word[64], " (poisoned)", "")));
              end
            end
          end
        end
      end
      if (mismatches > 6) begin
        fail($sformatf("%s: %0d words differ in all", what, mismatches));
      end
      count_check(what);
      return mismatches;
    endfunction

    // first or last walker WRITE
    static function longint walker_writes(int entry, bit last);
      longint found;
      found = -1;
      for (int c = 0; c < 4; c++) begin
        for (int i = 0; i < commands[c].size(); i++) begin
          if (commands[c][i].command == CA_WRITE && longint'(commands[c][i].time_ps) > conversion_start_ps[entry]
              && locks.covers(entry, line_tile(commands[c][i].line))
              && (found < 0 || (last ? longint'(commands[c][i].time_ps) > found : longint'(commands[c][i].time_ps) < found))) begin
            found = commands[c][i].time_ps;
          end
        end
      end
      return found;
    endfunction

    static function real tile_period(int first_tile, int tiles, longint since_ps);
      real worst;
      real rate;
      longint first_write[int];
      int tile;
      int from;
      int to;
      worst = 0.0;
      from = tiles / 4;
      to = 3 * tiles / 4;
      for (int c = 0; c < 4; c++) begin
        first_write.delete();
        for (int i = 0; i < commands[c].size(); i++) begin
          tile = int'(commands[c][i].line >> 1) - first_tile;
          if (commands[c][i].command == CA_WRITE && longint'(commands[c][i].time_ps) > since_ps && tile >= 0 && tile < tiles
              && !first_write.exists(tile)) begin
            first_write[tile] = commands[c][i].time_ps;
          end
        end
        if (!first_write.exists(from) || !first_write.exists(to)) begin
          fail($sformatf("no walker writes to measure on channel %0d", c));
          return 0.0;
        end
        rate = cycles_between(first_write[from], first_write[to]) / real'(to - from);
        if (rate > worst) begin
          worst = rate;
        end
      end
      return worst;
    endfunction

    // ring
    static function logic [RING_BITS-1:0] ring_vector();
      logic [RING_BITS-1:0] vector;
      vector = '0;
      for (int c = 0; c < 4; c++) begin
        vector[SEGMENT_BITS * (3 - c) +: 5] = shift_trl[c];
        for (int l = 0; l < 4; l++) begin
          vector[SEGMENT_BITS * (3 - c) + 5 + 5 * l +: 5] = shift_trim[c][l];
        end
      end
      return vector;
    endfunction

    // WRITEs at the pins to every line of a range, or with any_tile to one of its tiles on every channel
    static function bit range_writes(int first_tile, int tiles, longint since_ps, longint until_ps, bit any_tile);
      bit seen[logic [24:0]];
      logic [3:0] channels[int];
      int tile;
      for (int c = 0; c < 4; c++) begin
        for (int i = commands[c].size() - 1; i >= 0 && longint'(commands[c][i].time_ps) > since_ps; i--) begin
          tile = int'(commands[c][i].line >> 1) - first_tile;
          if (commands[c][i].command == CA_WRITE && longint'(commands[c][i].time_ps) <= until_ps && tile >= 0
              && tile < tiles) begin
            seen[line_key(c, commands[c][i].line)] = 1'b1;
            channels[tile] = (channels.exists(tile) ? channels[tile] : 4'd0) | (4'd1 << c);
            if (any_tile && channels[tile] == 4'hf) begin
              return 1'b1;
            end
          end
        end
      end
      return !any_tile && seen.num() == 8 * tiles;
    endfunction

    static function bit state_shows(entry_state_t model, logic [2:0] shown);
      case (model)
        ENTRY_FREE: return shown == 3'(ENTRY_FREE);
        ENTRY_PENDING: return shown == 3'(ENTRY_PENDING);
        ENTRY_DRAINING: return shown inside {3'(ENTRY_DRAINING), 3'(ENTRY_CONVERTING), 3'(ENTRY_VERTICAL)};
        ENTRY_CONVERTING: return shown inside {3'(ENTRY_CONVERTING), 3'(ENTRY_VERTICAL)};
        ENTRY_VERTICAL: return shown == 3'(ENTRY_VERTICAL);
        ENTRY_RESTORING: return shown inside {3'(ENTRY_RESTORING), 3'(ENTRY_FREE)};
        default: return 1'b0;
      endcase
    endfunction

    static function void check_ring(logic [RING_BITS-1:0] bits, longint capture_ps);
      logic [56:0] segment;
      logic [63:0] top;
      logic [2:0] shown;
      logic [3:0] walker;
      logic [11:0] remaining;
      bit recent;
      bit earlier;
      bit counters_settled;
      int low;
      int high;
      counters_settled = !core_domain_in_reset && capture_ps > counters_cleared_ps + status_age_ps();
      for (int c = 0; c < 4; c++) begin
        segment = bits[SEGMENT_BITS * (3 - c) +: SEGMENT_BITS];
        if (segment[4:0] != update_trl[c]) begin
          fail($sformatf("ring: partition %0d trl reads %0d, expected %0d", c, segment[4:0], update_trl[c]));
        end
        for (int l = 0; l < 4; l++) begin
          if (segment[5 + 5 * l +: 5] != update_trim[c][l]) begin
            fail($sformatf("ring: partition %0d trim%0d reads %0d, expected %0d", c, l, segment[5 + 5 * l +: 5],
                           update_trim[c][l]));
          end
        end
        if (counters_settled) begin
          for (int kind = 0; kind < 2; kind++) begin
            low = faults_before(c, kind[0], capture_ps - status_age_ps());
            high = faults_before(c, kind[0], capture_ps);
            if (int'(segment[25 + 16 * kind +: 16]) < low || int'(segment[25 + 16 * kind +: 16]) > high) begin
              fail($sformatf("ring: partition %0d %s count captured at %0.3f ns is %0d, expected %0d to %0d", c,
                             choose(kind == 0, "corrected", "uncorrectable"),
                             real'(capture_ps) / 1000.0, segment[25 + 16 * kind +: 16], low, high));
            end
          end
          count_check("ring: error counters");
        end
      end
      top = bits[TOP_OFFSET +: 64];
      for (int e = 0; e < TABLE_ENTRIES; e++) begin
        shown = top[3 * e +: 3];
        recent = capture_ps - changed_at_capture[e] < status_age_ps();
        earlier = capture_ps - previous_changed_at_capture[e] < status_age_ps();
        if (!state_shows(state_at_capture[e], shown) && !(recent && state_shows(previous_at_capture[e], shown))
            && !(earlier && state_shows(earlier_at_capture[e], shown))) begin
          fail($sformatf("ring: entry %0d shows state %0d, the table model has %s", e, shown, state_at_capture[e].name()));
        end
      end
      walker = top[51:48];
      remaining = top[63:52];
      if (remaining != 0) begin
        if (!(state_at_capture[walker] inside {ENTRY_DRAINING, ENTRY_CONVERTING, ENTRY_RESTORING})
            && !(capture_ps - changed_at_capture[walker] < status_age_ps())) begin
          fail($sformatf("ring: walker reports entry %0d with %0d tiles to go, but it is %s", walker, remaining,
                         state_at_capture[walker].name()));
        end
        if (int'(remaining) > int'(locks.tiles[walker])) begin
          fail($sformatf("ring: walker reports %0d tiles to go of %0d", remaining, locks.tiles[walker]));
        end
      end

      // walker at 0 tiles
      // An idle walker names the last range it converted, so a range with tiles left must not show 0 once a tile of
      // another range has been written since its FLUSH_DONE or EXIT. Status can be 60 ns old, so only tiles written
      // before that count.
      if (remaining == 0 && state_at_capture[walker] inside {ENTRY_DRAINING, ENTRY_CONVERTING, ENTRY_RESTORING}
          && !range_writes(int'(first_at_capture[walker]), int'(tiles_at_capture[walker]), start_at_capture[walker],
                           capture_ps, 1'b0)) begin
        for (int f = 0; f < TABLE_ENTRIES; f++) begin
          if (f != int'(walker) && state_at_capture[f] inside {ENTRY_CONVERTING, ENTRY_VERTICAL, ENTRY_RESTORING}
              && range_writes(int'(first_at_capture[f]), int'(tiles_at_capture[f]),
                              start_at_capture[f] > start_at_capture[walker] ? start_at_capture[f] : start_at_capture[walker],
                              capture_ps - 60_000, 1'b1)) begin
            fail($sformatf("ring: walker reports entry %0d with 0 tiles to go while it is %s with tiles left, after a tile of entry %0d",
                           walker, state_at_capture[walker].name(), f));
            break;
          end
        end
        count_check("ring: walker fields of a range with tiles left");
      end
      count_check("ring: table states");
    endfunction

    // final image
    static function void check_everything();
      logic [24:0] quadrant_line;
      logic [71:0] expected;
      int mismatches;
      mismatches = 0;
      foreach (image[key]) begin
        quadrant_line = key[27:3];
        expected = encode_beat(image[key][63:0], image[key][64]);
        if (dram_beat(int'(quadrant_line[1:0]), quadrant_line[24:2], int'(key[2:0])) != expected) begin
          mismatches++;
          if (mismatches <= 6) begin
            fail($sformatf("final image: quadrant_line line %0h word %0d is %h, expected %h", quadrant_line, key[2:0],
                           dram_beat(int'(quadrant_line[1:0]), quadrant_line[24:2], int'(key[2:0])), expected));
          end
        end
      end
      foreach (dram[key]) begin
        quadrant_line = {key[25:3], key[27:26]};
        if (!image.exists(image_key(quadrant_line, int'(key[2:0])))) begin
          expected = encode_beat(initial_word(quadrant_line, int'(key[2:0])), 1'b0);
          if (dram[key] != expected) begin
            mismatches++;
            if (mismatches <= 6) begin
              fail($sformatf("final image: quadrant_line line %0h word %0d was written as %h, expected %h", quadrant_line, key[2:0],
                             dram[key], expected));
            end
          end
        end
      end
      count_check("final image");
    endfunction

    static function void self_test_model();
      tile_t tile;
      tile_t vertical;
      logic [63:0] data;
      logic [63:0] decoded;
      logic [71:0] beat;
      for (int i = 0; i < 64; i++) begin
        tile[64 * i +: 64] = random64();
      end
      vertical = entry_map(tile);
      if (exit_map(vertical) != tile || vertical == exit_map(tile)
          || entry_map(entry_map(entry_map(vertical))) != tile) begin
        fail("reference model: the transform is not a map of order four with its inverse");
      end
      data = random64();
      beat = encode_beat(data, 1'b0);
      if (ecc_decode(beat, decoded) != WORD_CLEAN || decoded != data) begin
        fail("reference model: a clean word does not decode");
      end
      for (int position = 0; position < 72; position++) begin
        if (ecc_decode(beat ^ (72'd1 << beat_bit_of_position(position)), decoded) != WORD_CORRECTED || decoded != data) begin
          fail($sformatf("reference model: a flip at position %0d is not corrected", position));
        end
      end
      if (ecc_decode(beat ^ 72'h3, decoded) != WORD_UNCORRECTABLE
          || ecc_decode(encode_beat(data, 1'b1), decoded) != WORD_UNCORRECTABLE) begin
        fail("reference model: a double flip or the poison pattern decodes");
      end
    endfunction

    // a request reaches the head of its queue at acceptance or when the one before it is served, and a WRITE
    // counts as served when it is answered
    // A host READ accepted well inside a conversion at 16 cycles a tile finds a walker READ waiting in every slot,
    // so walker priority holds it for the 256 cycles of the rule.
    static function int shortest_read_wait(longint from_ps, longint to_ps);
      int shortest;
      int channel;
      int waited;
      logic [63:0] header;
      longint served;
      shortest = -1;
      foreach (accepted_ps[id]) begin
        if (accepted_ps[id] >= from_ps && accepted_ps[id] <= to_ps && channel_of.exists(id)
            && header_of[id][63:60] == OP_READ) begin
          channel = channel_of[id];
          header = header_of[id];
          served = -1;
          for (int i = 0; i < commands[channel].size(); i++) begin
            if (served < 0 && commands[channel][i].command == CA_READ && commands[channel][i].line == header[22:0]
                && longint'(commands[channel][i].time_ps) > accepted_ps[id]) begin
              served = commands[channel][i].time_ps;
            end
          end
          waited = int'(cycles_between(accepted_ps[id], served));
          if (served >= 0 && (shortest < 0 || waited < shortest)) begin
            shortest = waited;
          end
        end
      end
      return shortest;
    endfunction

    static function int worst_host_wait(longint from_ps, longint to_ps);
      int worst;
      int channel;
      int waited;
      logic [63:0] header;
      longint previous[4];
      longint served;
      longint start;
      worst = 0;
      previous = '{default: 0};
      foreach (accepted_ps[id]) begin
        if (accepted_ps[id] >= from_ps && accepted_ps[id] <= to_ps && channel_of.exists(id)) begin
          channel = channel_of[id];
          header = header_of[id];
          served = -1;
          if (header[63:60] == OP_READ) begin
            for (int i = 0; i < commands[channel].size(); i++) begin
              if (served < 0 && commands[channel][i].command == CA_READ && commands[channel][i].line == header[22:0]
                  && longint'(commands[channel][i].time_ps) > accepted_ps[id]) begin
                served = commands[channel][i].time_ps;
              end
            end
          end else if (header[63:60] == OP_WRITE && answered_ps.exists(id)) begin
            served = answered_ps[id];
          end
          if (served >= 0) begin
            start = accepted_ps[id] > previous[channel] ? accepted_ps[id] : previous[channel];
            waited = int'(cycles_between(start, served));
            if (waited > worst) begin
              worst = waited;
            end
            previous[channel] = served;
          end
        end
      end
      return worst;
    endfunction

    // A READ reaches the head of its queue 7 cycles before its command would leave uncontended (the latency run
    // shows 7 from acceptance to ca), 2 cycles after the command of the READ ahead of it, and no earlier than the
    // answer of a WRITE or command ahead of it or one cycle after a WRITE of its line. A READ behind three
    // unanswered reads may lack a line of the read return buffer, so it is left out.
    static function int slowest_host_read(output int slowest);
      longint issued[int];
      longint start;
      int channel;
      int waited;
      int worst;
      int unanswered;
      bit unsure;
      logic [3:0] op;
      logic [22:0] line;
      worst = -1;
      slowest = -1;
      foreach (accepted_ps[id]) begin
        if (channel_of.exists(id) && header_of[id][63:60] == OP_READ) begin
          channel = channel_of[id];
          for (int i = 0; i < commands[channel].size(); i++) begin
            if (commands[channel][i].command == CA_READ && commands[channel][i].line == header_of[id][22:0]
                && longint'(commands[channel][i].time_ps) > accepted_ps[id]) begin
              issued[id] = commands[channel][i].time_ps;
              break;
            end
          end
        end
      end

      foreach (issued[id]) begin
        if (!done.exists(id) || result_status[id] != int'(STATUS_OK)) begin
          continue;
        end
        channel = channel_of[id];
        line = header_of[id][22:0];
        start = accepted_ps[id] + 8 * period_ps;
        unanswered = 0;
        unsure = 1'b0;
        foreach (accepted_ps[other]) begin
          if (!channel_of.exists(other) || channel_of[other] != channel || accepted_ps[other] >= accepted_ps[id]) begin
            continue;
          end
          if (!answered_ps.exists(other)) begin
            unsure = 1'b1;
            break;
          end
          op = header_of[other][63:60];
          if (op == OP_READ) begin
            if (result_status[other] == int'(STATUS_OK)) begin
              if (answered_ps[other] > accepted_ps[id]) begin
                unanswered++;
              end
              if (issued.exists(other) && issued[other] < issued[id] && issued[other] + 2 * period_ps > start) begin
                start = issued[other] + 2 * period_ps;
              end
            end
          end else if (answered_ps[other] > accepted_ps[id] && answered_ps[other] + period_ps > start) begin
            start = answered_ps[other] + period_ps;
          end
        end
        if (unsure || unanswered >= 3) begin
          continue;
        end
        for (int i = 0; i < commands[channel].size(); i++) begin
          if (commands[channel][i].command == CA_WRITE && commands[channel][i].line == line
              && longint'(commands[channel][i].time_ps) < issued[id] && longint'(commands[channel][i].time_ps) + period_ps > start) begin
            start = longint'(commands[channel][i].time_ps) + period_ps;
          end
        end
        waited = int'(cycles_between(start, issued[id]));
        if (waited > worst) begin
          worst = waited;
          slowest = id;
        end
      end
      return worst;
    endfunction

    static function logic [71:0] flip(int position);
      return 72'd1 << beat_bit_of_position(position);
    endfunction

    static function longint last_fault_ps();
      return faults.size() == 0 ? 0 : longint'(faults[faults.size() - 1].time_ps);
    endfunction

    // tiles against their first contents
    static function void compare_initial(int first_tile, int tiles, string what);
      int mismatches;
      logic [24:0] quadrant_line;
      mismatches = 0;
      for (int index = 0; index < 64 * tiles; index++) begin
        quadrant_line = 25'(8 * first_tile + index / 8);
        if (image_word(quadrant_line, index % 8) != {1'b0, initial_word(quadrant_line, index % 8)}) begin
          mismatches++;
          if (mismatches <= 4) begin
            fail($sformatf("%s: quadrant_line line %0h word %0d did not come back", what, quadrant_line, index % 8));
          end
        end
      end
      count_check(what);
    endfunction

    static function void save_original(int first_tile, int tiles);
      logic [24:0] quadrant_line;
      original_words.delete();
      for (int index = 0; index < 64 * tiles; index++) begin
        quadrant_line = 25'(8 * first_tile + index / 8);
        original_words[image_key(quadrant_line, index % 8)] = image_word(quadrant_line, index % 8);
      end
    endfunction

    static function void compare_original(string what);
      logic [24:0] quadrant_line;
      logic [71:0] beat;
      int mismatches;
      mismatches = 0;
      foreach (original_words[key]) begin
        quadrant_line = key[27:3];
        beat = dram_beat(int'(quadrant_line[1:0]), quadrant_line[24:2], int'(key[2:0]));
        if (beat != encode_beat(original_words[key], 1'b0)) begin
          mismatches++;
          if (mismatches <= 4) begin
            fail($sformatf("%s: quadrant_line line %0h word %0d is %h, was %h", what, quadrant_line, key[2:0], beat_data(beat),
                           original_words[key]));
          end
        end
      end
      count_check(what);
    endfunction

    // walking bit: W[r][w] bit 8k + b lands in slot w, plane b, bit 8r + k
    static function void check_walking_bit(int tile, int position);
      int row;
      int column;
      int bit_index;
      logic [24:0] quadrant_line;
      logic [63:0] expected;
      logic [71:0] beat;
      row = position / 512;
      column = (position / 64) % 8;
      bit_index = position % 64;
      for (int index = 0; index < 64; index++) begin
        quadrant_line = 25'(8 * tile + index / 8);
        beat = dram_beat(int'(quadrant_line[1:0]), quadrant_line[24:2], index % 8);
        expected = '0;
        if (index / 8 == column && index % 8 == bit_index % 8) begin
          expected[8 * row + bit_index / 8] = 1'b1;
        end
        if (beat_data(beat) != expected) begin
          fail($sformatf("walking bit at %0d: tile %0d slot %0d plane %0d is %h, expected %h", position, tile, index / 8,
                         index % 8, beat_data(beat), expected));
        end
      end
      count_check("walking bit in the vertical image");
    endfunction

    // rd_trim against the core copies
    static function bit trims_applied(logic [79:0] codes, bit report);
      bit match;
      match = 1'b1;
      for (int index = 0; index < 16; index++) begin
        if (codes[5 * index +: 5] !== core_trim[index / 4][index % 4]) begin
          match = 1'b0;
          if (report) begin
            fail($sformatf("channel %0d lane %0d rd_trim is %0d, expected %0d", index / 4, index % 4, codes[5 * index +: 5],
                           core_trim[index / 4][index % 4]));
          end
        end
      end
      return match;
    endfunction

  endclass

endpackage
