module dte_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dte_pkg::*;
  import dte_ref_pkg::*;
  import dte_tb_pkg::*;

  // clocks and resets
  logic core_clk = 1'b0;
  logic sample_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_free = 1'b0;
  logic scan_manual = 1'b0;
  logic scan_level = 1'b0;
  wire scan_clk = scan_manual ? scan_level : scan_free;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic clocks_held = 1'b0;
  logic core_rst_n = 1'b1;
  logic por_rst_n = 1'b0;
  logic ring_rst_n = 1'b1;

  // ring and scan
  logic ring_si = 1'b0;
  logic ring_capture = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  wire ring_so;
  wire [35:0] scan_out;

  // core-die side
  wire [71:0] rd_dq[4];
  wire [3:0] raw_strobe[4];
  wire [3:0] rd_dqs[4];
  wire [19:0] rd_trim[4];
  wire [71:0] wr_dq[4];
  wire [3:0] wr_clk[4];
  wire [24:0] ca[4];

  // host side
  wire [3:0] host_req_valid;
  wire [3:0] host_req_ready;
  wire [3:0][63:0] host_req_data;
  wire [3:0] host_rsp_valid;
  wire [3:0] host_rsp_ready;
  wire [3:0][63:0] host_rsp_data;

  dte dut (
    .ch0_rd_dq(rd_dq[0]),
    .ch0_rd_dqs(rd_dqs[0]),
    .ch0_rd_trim(rd_trim[0]),
    .ch0_wr_dq(wr_dq[0]),
    .ch0_wr_clk(wr_clk[0]),
    .ch0_ca(ca[0]),
    .ch1_rd_dq(rd_dq[1]),
    .ch1_rd_dqs(rd_dqs[1]),
    .ch1_rd_trim(rd_trim[1]),
    .ch1_wr_dq(wr_dq[1]),
    .ch1_wr_clk(wr_clk[1]),
    .ch1_ca(ca[1]),
    .ch2_rd_dq(rd_dq[2]),
    .ch2_rd_dqs(rd_dqs[2]),
    .ch2_rd_trim(rd_trim[2]),
    .ch2_wr_dq(wr_dq[2]),
    .ch2_wr_clk(wr_clk[2]),
    .ch2_ca(ca[2]),
    .ch3_rd_dq(rd_dq[3]),
    .ch3_rd_dqs(rd_dqs[3]),
    .ch3_rd_trim(rd_trim[3]),
    .ch3_wr_dq(wr_dq[3]),
    .ch3_wr_clk(wr_clk[3]),
    .ch3_ca(ca[3]),
    .host0_req_valid(host_req_valid[0]),
    .host0_req_ready(host_req_ready[0]),
    .host0_req_data(host_req_data[0]),
    .host0_rsp_valid(host_rsp_valid[0]),
    .host0_rsp_ready(host_rsp_ready[0]),
    .host0_rsp_data(host_rsp_data[0]),
    .host1_req_valid(host_req_valid[1]),
    .host1_req_ready(host_req_ready[1]),
    .host1_req_data(host_req_data[1]),
    .host1_rsp_valid(host_rsp_valid[1]),
    .host1_rsp_ready(host_rsp_ready[1]),
    .host1_rsp_data(host_rsp_data[1]),
    .host2_req_valid(host_req_valid[2]),
    .host2_req_ready(host_req_ready[2]),
    .host2_req_data(host_req_data[2]),
    .host2_rsp_valid(host_rsp_valid[2]),
    .host2_rsp_ready(host_rsp_ready[2]),
    .host2_rsp_data(host_rsp_data[2]),
    .host3_req_valid(host_req_valid[3]),
    .host3_req_ready(host_req_ready[3]),
    .host3_req_data(host_req_data[3]),
    .host3_rsp_valid(host_rsp_valid[3]),
    .host3_rsp_ready(host_rsp_ready[3]),
    .host3_rsp_data(host_rsp_data[3]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_si(ring_si),
    .ring_so(ring_so),
    .ring_capture(ring_capture),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .por_rst_n(por_rst_n)
  );

  for (genvar c = 0; c < 4; c++) begin : g_channel
    dte_tb_core_die #(
      .CHANNEL(c)
    ) u_die (
      .ca(ca[c]),
      .wr_dq(wr_dq[c]),
      .wr_clk(wr_clk[c]),
      .rd_trim(rd_trim[c]),
      .rd_dq(rd_dq[c]),
      .strobe(raw_strobe[c])
    );

    for (genvar l = 0; l < 4; l++) begin : g_lane
      dte_strobe_trim u_trim (
        .strobe_in(raw_strobe[c][l]),
        .code(rd_trim[c][5 * l +: 5]),
        .strobe_out(rd_dqs[c][l])
      );
    end
  end

  dte_tb_host u_host (
    .sample_clk(sample_clk),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .por_rst_n(por_rst_n),
    .req_valid(host_req_valid),
    .req_ready(host_req_ready),
    .req_data(host_req_data),
    .rsp_valid(host_rsp_valid),
    .rsp_ready(host_rsp_ready),
    .rsp_data(host_rsp_data)
  );

  // sample_clk rises 50 ps ahead of core_clk, so the bench reads settled outputs and drives after the edge
  initial begin
    real period_ns;
    period_ns = 0.8889;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    #1;
    forever begin
      wait (!clocks_held);
      #(real'(period_ps - high_ps - 50) / 1000.0);
      sample_clk = 1'b1;
      #0.05;
      core_clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      core_clk = 1'b0;
      sample_clk = 1'b0;
    end
  end

  // ring_clk, stopped low while the clocks are held
  int ring_edges = 0;

  initial begin
    #3.3;
    forever begin
      #5;
      if (ring_clk || !clocks_held) begin
        ring_clk = ~ring_clk;
        ring_edges += int'(ring_clk);
      end
    end
  end

  initial begin
    forever begin
      #2.5 scan_free = ~scan_free;
    end
  end

  // run state
  string test_name = "workload";
  string findings = "";
  longint run_limit_ns = 150_000;
  bit traffic_on = 1'b0;
  longint ring_not_before_ps = 0;
  int traffic_percent = 20;
  int traffic_first_tile = 20000;
  int traffic_tiles = 32;
  bit traffic_channels[4] = '{1'b1, 1'b1, 1'b1, 1'b1};

  task automatic cycles(int count);
    repeat (count) @(posedge sample_clk);
  endtask

  // requests
  task automatic wait_done(int id, int limit = 30000);
    int deadline;
    deadline = cycle + limit;
    while (!done.exists(id)) begin
      if (cycle > deadline) begin
        fail($sformatf("request %0d not answered within %0d cycles", id, limit));
        return;
      end
      @(posedge sample_clk);
    end
  endtask

  task automatic wait_accepted(int id, int limit = 30000);
    int deadline;
    deadline = cycle + limit;
    while (!accepted_cycle.exists(id)) begin
      if (cycle > deadline) begin
        fail($sformatf("request %0d not accepted within %0d cycles", id, limit));
        return;
      end
      @(posedge sample_clk);
    end
  endtask

  task automatic wait_hosts(int limit = 30000);
    int deadline;
    deadline = cycle + limit;
    while (!hosts_idle()) begin
      if (cycle > deadline) begin
        fail($sformatf("hosts still busy after %0d cycles (%0d %0d %0d %0d)", limit, busy_count[0], busy_count[1],
                       busy_count[2], busy_count[3]));
        return;
      end
      @(posedge sample_clk);
    end
  endtask

  function automatic int status_of(int id);
    return done.exists(id) ? result_status[id] : -1;
  endfunction

  task automatic expect_status(int id, host_status_t status, string what);
    wait_done(id);
    if (status_of(id) != int'(status)) begin
      fail($sformatf("%s: status %0d, the test expects %0d", what, status_of(id), status));
    end else begin
      count_check($sformatf("table: %s", what));
    end
  endtask

  function automatic logic [22:0] tile_line(int tile, int row);
    return 23'(2 * tile + row / 4);
  endfunction

  // conversions
  task automatic enter_range(int channel, int first_tile, int tiles, output int entry);
    int id;
    id = enter_tiles(channel, first_tile, tiles);
    wait_done(id);
    entry = result_entry.exists(id) ? result_entry[id] : 0;
    if (status_of(id) != STATUS_OK) begin
      fail($sformatf("ENTER of %0d tiles at tile %0d refused with %0d", tiles, first_tile, status_of(id)));
    end
  endtask

  task automatic start_conversion(int channel, int entry, bit exiting);
    int id;
    conversion_start_ps[entry] = now_ps();
    id = table_command(channel, exiting ? OP_EXIT : OP_FLUSH_DONE, entry);
    wait_done(id);
    if (status_of(id) != STATUS_OK) begin
      fail($sformatf("%s of entry %0d refused with %0d", choose(exiting, "EXIT", "FLUSH_DONE"), entry, status_of(id)));
    end
  endtask

  event ring_last_shift;

  task automatic ring_access(bit capture, bit update);
    logic [RING_BITS-1:0] vector;
    vector = scoreboard::ring_vector();
    while (now_ps() < ring_not_before_ps) begin
      @(negedge ring_clk);
    end
    ring_not_before_ps = 0;
    @(negedge ring_clk);
    if (capture) begin
      ring_capture = 1'b1;
      @(posedge ring_clk);
      ring_capture_ps = now_ps();
      state_at_capture = seen_state;
      previous_at_capture = previous_state;
      changed_at_capture = changed_ps;
      earlier_at_capture = earlier_state;
      previous_changed_at_capture = previous_changed_ps;
      start_at_capture = conversion_start_ps;
      first_at_capture = locks.first_tile;
      tiles_at_capture = locks.tiles;
      @(negedge ring_clk);
      ring_capture = 1'b0;
    end
    for (int k = 0; k < RING_BITS; k++) begin
      ring_shift = 1'b1;
      ring_si = vector[k];
      ring_bits[k] = ring_so;
      if (k == RING_BITS - 1) begin
        -> ring_last_shift;
      end
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_si = 1'b0;
    if (update) begin
      ring_update = 1'b1;
      @(negedge ring_clk);
      ring_update = 1'b0;
    end
  endtask

  // ring accesses and conversion checks run in one process each, on request, since Verilator would otherwise
  // copy their code into every caller
  int ring_request = 0;
  int conversion_request = -1;
  int conversion_limit = 0;
  bit conversion_by_ring = 1'b1;

  task automatic ring_call(int request);
    while (ring_request != 0) begin
      @(posedge sample_clk);
    end
    ring_request = request;
    while (ring_request != 0) begin
      @(posedge sample_clk);
    end
  endtask

  task automatic ring_read();
    ring_call(1);
  endtask

  // the dies follow a new read latency at once
  task automatic ring_write();
    ring_call(2);
  endtask

  // capture without checks
  task automatic ring_peek();
    ring_call(3);
  endtask

  initial begin
    forever begin
      @(posedge sample_clk);
      if (ring_request != 0) begin
        ring_access(1'b1, ring_request == 2);
        if (ring_request != 3) begin
          scoreboard::check_ring(ring_bits, ring_capture_ps);
        end
        if (ring_request == 2) begin
          update_trl = shift_trl;
          update_trim = shift_trim;
          core_trim = shift_trim;
          for (int c = 0; c < 4; c++) begin
            trl[c] = int'(shift_trl[c]);
          end
        end
        ring_request = 0;
      end
    end
  end

  function automatic logic [2:0] ring_state(int entry);
    return ring_bits[TOP_OFFSET + 3 * entry +: 3];
  endfunction

  // commands cut off by a core reset
  function automatic void answer_from_ring(int id, int entry);
    done[id] = 1'b1;
    result_status[id] = STATUS_OK;
    result_entry[id] = entry;
    answered_ps[id] = now_ps();
    count_check("host: command cut off by a core reset found taken");
  endfunction

  function automatic bit settle_command(pending_t pending);
    logic [63:0] header;
    int id;
    int entry;
    logic [2:0] shown;
    header = pending.request.header;
    id = int'(pending.request.id);
    entry = int'(header[3:0]);
    shown = ring_state(entry);
    case (header[63:60])
      OP_ENTER: begin
        if (pending.status == STATUS_OK) begin
          entry = int'(pending.entry);
          if (ring_state(entry) == 3'(ENTRY_PENDING)) begin
            answer_from_ring(id, entry);
            return 1'b1;
          end
          locks.restored(entry);
        end else if (pending.status == STATUS_UNKNOWN) begin
          for (int e = 0; e < TABLE_ENTRIES; e++) begin
            if (locks.state[e] == ENTRY_FREE && ring_state(e) == 3'(ENTRY_PENDING)) begin
              void'(locks.enter(header[30:0], header[51:32], entry));
              if (entry != e) begin
                fail($sformatf("ring: entry %0d appeared PENDING after a core reset, not the lowest free entry %0d", e, entry));
              end
              answer_from_ring(id, e);
              return 1'b1;
            end
          end
        end
      end
      OP_FLUSH_DONE: begin
        if (locks.state[entry] inside {ENTRY_PENDING, ENTRY_CONVERTING}
            && shown inside {3'(ENTRY_CONVERTING), 3'(ENTRY_VERTICAL)}) begin
          locks.state[entry] = ENTRY_CONVERTING;
          answer_from_ring(id, entry);
          return 1'b1;
        end
        if (locks.state[entry] == ENTRY_CONVERTING && shown == 3'(ENTRY_PENDING)) begin
          locks.state[entry] = ENTRY_PENDING;
        end
      end
      OP_EXIT: begin
        if (locks.state[entry] inside {ENTRY_VERTICAL, ENTRY_RESTORING} && shown inside {3'(ENTRY_RESTORING), 3'(ENTRY_FREE)}) begin
          locks.state[entry] = ENTRY_RESTORING;
          answer_from_ring(id, entry);
          return 1'b1;
        end
        if (locks.state[entry] == ENTRY_RESTORING && shown == 3'(ENTRY_VERTICAL)) begin
          locks.state[entry] = ENTRY_VERTICAL;
        end
      end
      default: begin
      end
    endcase
    count_check("host: command cut off by a core reset repeated");
    return 1'b0;
  endfunction

  task automatic wait_settled();
    cycles(4);
    while (!table_settled()) begin
      @(posedge sample_clk);
    end
  endtask

  // the host reads the table over the ring, one status age after the release, before it repeats a command
  initial begin
    int channel;
    pending_t pending;
    forever begin
      @(posedge sample_clk);
      if (!table_settled() && !core_domain_in_reset) begin
        cycles(int'(scoreboard::status_age_ps() / period_ps) + 2);
        ring_peek();
        for (int e = 0; e < TABLE_ENTRIES; e++) begin
          if (draining_at_reset[e] && locks.state[e] == ENTRY_PENDING
              && ring_state(e) inside {3'(ENTRY_CONVERTING), 3'(ENTRY_VERTICAL)}) begin
            locks.state[e] = ENTRY_CONVERTING;
            count_check("table: drain ended before a core reset");
          end
          draining_at_reset[e] = 1'b0;
        end
        while (unsettled.size() > 0) begin
          pending = unsettled.pop_front();
          channel = unsettled_channel.pop_front();
          if (!settle_command(pending)) begin
            requests[channel].push_front(pending.request);
          end
        end
        note_table_changes();
      end
    end
  end

  task automatic wait_trims(int limit = 400);
    int deadline;
    deadline = cycle + limit;
    while (!scoreboard::trims_applied({rd_trim[3], rd_trim[2], rd_trim[1], rd_trim[0]}, 1'b0)) begin
      if (cycle > deadline) begin
        void'(scoreboard::trims_applied({rd_trim[3], rd_trim[2], rd_trim[1], rd_trim[0]}, 1'b1));
        return;
      end
      @(posedge sample_clk);
    end
    count_check("trim codes applied");
  endtask

  // by_ring 0 judges the end at the pins alone, since a sweep cannot wait for a ring capture (2.9 us) per range
  task automatic wait_conversion(int entry, int limit = 0, bit by_ring = 1'b1);
    while (conversion_request >= 0) begin
      @(posedge sample_clk);
    end
    conversion_limit = limit;
    conversion_by_ring = by_ring;
    conversion_request = entry;
    while (conversion_request >= 0) begin
      @(posedge sample_clk);
    end
  endtask

  initial begin
    forever begin
      @(posedge sample_clk);
      if (conversion_request >= 0) begin
        check_conversion(conversion_request, conversion_limit);
        conversion_request = -1;
      end
    end
  end

  task automatic check_conversion(int entry, int limit);
    int first_tile;
    int tiles;
    int deadline;
    bit exiting;
    bit finished;
    first_tile = int'(locks.first_tile[entry]);
    tiles = int'(locks.tiles[entry]);
    exiting = locks.state[entry] == ENTRY_RESTORING;
    deadline = cycle + (limit > 0 ? limit : 40 * tiles + 4000);
    while (scoreboard::range_written_ps(first_tile, tiles, conversion_start_ps[entry]) < 0) begin
      if (cycle > deadline) begin
        fail($sformatf("%s of entry %0d (tiles %0d to %0d) did not write every line", choose(exiting, "exit", "entry"), entry,
                       first_tile, first_tile + tiles - 1));
        return;
      end
      cycles(8);
    end
    conversion_end_ps[entry] = scoreboard::range_written_ps(first_tile, tiles, conversion_start_ps[entry]);
    if (conversion_by_ring) begin
      while (now_ps() < conversion_end_ps[entry] + scoreboard::status_age_ps()) begin
        cycles(4);
      end
      finished = ring_capture_ps > conversion_end_ps[entry] + scoreboard::status_age_ps()
                 && ring_state(entry) == (exiting ? 3'(ENTRY_FREE) : 3'(ENTRY_VERTICAL));
      for (int poll = 0; poll < 4 && !finished; poll++) begin
        ring_read();
        finished = ring_state(entry) == (exiting ? 3'(ENTRY_FREE) : 3'(ENTRY_VERTICAL));
      end
      if (!finished) begin
        fail($sformatf("entry %0d shows state %0d on the ring after its last tile", entry, ring_state(entry)));
      end
    end else begin
      cycles(12);
    end
    scoreboard::apply_transform(first_tile, tiles, conversion_start_ps[entry], exiting);
    void'(scoreboard::compare_tiles(first_tile, tiles, exiting ? "image after exit" : "image after entry"));
    if (exiting) begin
      locks.restored(entry);
    end else begin
      locks.converted(entry);
    end
    note_table_changes();
  endtask

  // resets
  task automatic at_edge_offset(int offset_ps);
    @(posedge core_clk);
    #(real'(period_ps + offset_ps) / 1000.0);
  endtask

  function automatic void core_domain_released();
    if (por_rst_n) begin
      power_on_in_reset = 1'b0;
    end
    if (core_rst_n && por_rst_n) begin
      core_domain_in_reset = 1'b0;
      counters_cleared_ps = now_ps();
    end
  endfunction

  // synchronized assertion of a core reset
  always @(negedge core_rst_n) begin
    core_reset_assert_ps = -1;
    drain_writes = '{0, 0, 0, 0};
    last_read_in_reset = '{0, 0, 0, 0};
    repeat (3) @(posedge core_clk);
    if (!core_rst_n) begin
      core_reset_assert_ps = now_ps();
    end
  end

  task automatic core_reset(int fall_offset_ps = 200, int rise_offset_ps = 200, int length = 96);
    int hold;
    hold = length + (rise_offset_ps < fall_offset_ps ? 1 : 0);
    at_edge_offset(fall_offset_ps);
    core_rst_n = 1'b0;
    core_domain_in_reset = 1'b1;
    core_reset_fall_ps = now_ps();
    #(real'(longint'(hold) * period_ps + rise_offset_ps - fall_offset_ps) / 1000.0);
    core_rst_n = 1'b1;
    core_domain_released();
    count_check("core reset at minimum length");
  endtask

  function automatic void configuration_reset();
    for (int c = 0; c < 4; c++) begin
      shift_trl[c] = 5'd16;
      update_trl[c] = 5'd16;
      trl[c] = 16;
      for (int l = 0; l < 4; l++) begin
        shift_trim[c][l] = 5'd16;
        update_trim[c][l] = 5'd16;
        core_trim[c][l] = 5'd16;
      end
    end
  endfunction

  function automatic int por_cycles();
    int ring_part;
    ring_part = int'((40_000 + period_ps - 1) / period_ps) + 1;
    return ring_part > 96 ? ring_part : 96;
  endfunction

  task automatic power_on_reset(int offset_ps = 200);
    int hold;
    hold = por_cycles();
    at_edge_offset(offset_ps);
    por_rst_n = 1'b0;
    core_domain_in_reset = 1'b1;
    power_on_in_reset = 1'b1;
    core_reset_fall_ps = now_ps();
    #(real'(longint'(hold) * period_ps) / 1000.0);
    por_rst_n = 1'b1;
    configuration_reset();
    core_domain_released();
    count_check("power-on reset at minimum length");
  endtask

  task automatic ring_reset(int offset_ps = 2000, bit settle = 1'b1);
    @(posedge ring_clk);
    #(real'(offset_ps) / 1000.0);
    ring_rst_n = 1'b0;
    #40.0;
    ring_rst_n = 1'b1;
    if (settle) begin
      repeat (3) @(posedge ring_clk);
    end
    for (int c = 0; c < 4; c++) begin
      update_trl[c] = 5'd16;
      for (int l = 0; l < 4; l++) begin
        update_trim[c][l] = 5'd16;
      end
    end
    count_check("ring reset at minimum length");
  endtask

  // scan_mode inside a power-on reset
  // scan_clk is stopped and then pulsed twice, because every clock root follows it, the strobe lanes included, and
  // a third edge would let a lane's pointer reach the core side as a beat that no READ asked for.
  task automatic between_clock_edges();
    @(negedge ring_clk);
    @(negedge core_clk);
    #0.1;
  endtask

  task automatic expect_write_clocks(logic [3:0] level, string when);
    for (int c = 0; c < 4; c++) begin
      if (wr_clk[c] !== level) begin
        fail($sformatf("channel %0d wr_clk is %b %s with scan_mode high, expected %b", c, wr_clk[c], when, level));
      end
    end
    count_check("wr_clk follows scan_clk under scan_mode");
  endtask

  task automatic scan_mode_in_reset();
    at_edge_offset(200);
    por_rst_n = 1'b0;
    core_domain_in_reset = 1'b1;
    power_on_in_reset = 1'b1;
    core_reset_fall_ps = now_ps();
    cycles(8);
    scan_manual = 1'b1;
    scan_level = 1'b0;
    between_clock_edges();
    scan_mode = 1'b1;

    // core_clk no longer reaches the roots
    for (int k = 0; k < 6; k++) begin
      @(posedge core_clk);
      #0.1;
      expect_write_clocks(4'hf, "after a core_clk rise");
      @(negedge core_clk);
      #0.1;
      expect_write_clocks(4'hf, "after a core_clk fall");
    end

    // two scan_clk pulses
    for (int pulse = 0; pulse < 2; pulse++) begin
      scan_level = 1'b1;
      #1.25;
      expect_write_clocks(4'h0, "in a scan_clk pulse");
      #1.25;
      scan_level = 1'b0;
      #1.25;
      expect_write_clocks(4'hf, "between scan_clk pulses");
      #1.25;
    end

    between_clock_edges();
    scan_mode = 1'b0;
    scan_manual = 1'b0;
    #(real'(longint'(por_cycles()) * period_ps) / 1000.0);
    por_rst_n = 1'b1;
    configuration_reset();
    core_domain_released();
    count_check("power-on reset at minimum length");
  endtask

  // shift mode with the resets released
  task automatic shift_mode(int edges);
    // every clock stopped low
    scan_manual = 1'b1;
    scan_level = 1'b0;
    @(posedge core_clk);
    #0.1;
    clocks_held = 1'b1;

    // ring_clk stops only at its next fall, up to 5 ns later, so the check waits 6 ns
    @(negedge core_clk);
    #6;
    for (int c = 0; c < 4; c++) begin
      if (core_clk !== 1'b0 || ring_clk !== 1'b0 || rd_dqs[c] !== 4'h0) begin
        fail($sformatf("shift mode: a clock or a strobe of channel %0d is not stopped low", c));
      end
    end

    // scan_clk at 200 MHz with random scan_in
    scan_shift = 1'b1;
    #1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    #1;
    for (int k = 0; k < edges; k++) begin
      scan_in = 36'(random64());
      #1.25;
      scan_level = 1'b1;
      #2.5;
      scan_level = 1'b0;
      #1.25;
    end
    count_check("scan_clk edges in the shift mode");

    // return through a power-on reset
    #1;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    #1;
    por_rst_n = 1'b0;
    core_domain_in_reset = 1'b1;
    power_on_in_reset = 1'b1;
    core_reset_fall_ps = now_ps();
    #1;
    clocks_held = 1'b0;
    scan_manual = 1'b0;

    // The ports show what the shift left in the flops until the power-on reset has passed its synchronizer, so
    // the dies and the hosts judge them again only from the fourth core edge.
    repeat (4) @(posedge core_clk);
    #0.1;
    scan_shift = 1'b0;
    repeat (por_cycles() - 4) @(posedge core_clk);
    #0.2;
    por_rst_n = 1'b1;
    configuration_reset();
    core_domain_released();
    count_check("power-on reset at minimum length");
  endtask

  // background host traffic
  task automatic traffic();
    int tile;
    logic [22:0] line;
    forever begin
      @(posedge sample_clk);
      if (traffic_on) begin
        for (int c = 0; c < 4; c++) begin
          if (traffic_channels[c] && requests[c].size() < 3 && chance(traffic_percent)) begin
            tile = traffic_first_tile + random_below(traffic_tiles);
            line = 23'(2 * tile + random_below(2));
            if (chance(50)) begin
              void'(read_line(c, line));
            end else begin
              void'(write_line(c, line, random_line()));
            end
          end
        end
      end
    end
  endtask

  task automatic finish_run();
    string list;
    list = "";
    foreach (checks[name]) begin
      list = {list, $sformatf(" [%s x%0d]", name, checks[name])};
    end
    $display("CHECKS test=%s findings %s:%s", test_name, choose(findings == "", "none", findings), list);
    $display("bench: %0d cycles, %0d errors", cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  // workload
  task automatic tile_rate_at_most_16(real rate, string what);
    $display("workload: %s ran at %0.2f cycles per tile", what, rate);
    if (rate > 16.0) begin
      fail($sformatf("workload: %s ran at %0.2f cycles per tile, over 16", what, rate));
    end else begin
      count_check("tile rate at a swept strobe phase");
    end
  endtask

  task automatic test_workload();
    int entry;
    real entry_rate;
    real exit_rate;
    string where;
    findings = "R1 R2";

    // 64 tiles through entry and exit
    enter_range(0, 4096, 64, entry);
    start_conversion(0, entry, 1'b0);
    wait_conversion(entry);
    entry_rate = scoreboard::tile_period(4096, 64, conversion_start_ps[entry]);
    start_conversion(1, entry, 1'b1);
    wait_conversion(entry);
    exit_rate = scoreboard::tile_period(4096, 64, conversion_start_ps[entry]);
    $display("workload: entry ran at %0.2f and exit at %0.2f cycles per tile", entry_rate, exit_rate);
    if (entry_rate > 0.0 && exit_rate > 0.0) begin
      $display("FIGURE cycles_per_tile %0.2f", exit_rate > entry_rate ? exit_rate : entry_rate);
    end
    scoreboard::compare_initial(4096, 64, "round trip to the original words");

    // entry and exit at swept strobe phases, at tRL 16 and then 8
    // The last phase is just short of a period, since the latest strobe holds a line of the read return buffer
    // longest. The ring confirms the states at tRL 16 only, because each capture takes 292 ring cycles.
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        for (int c = 0; c < 4; c++) begin
          shift_trl[c] = 5'd8;
        end
        ring_write();
      end
      for (int k = 1; k <= 8; k++) begin
        for (int c = 0; c < 4; c++) begin
          phase_ps[c] = k == 8 ? int'(period_ps) - 1 : int'(period_ps) * k / 8;
        end
        where = $sformatf("at tRL %0d and strobe phase %0d ps", trl[0], phase_ps[0]);
        enter_range(k % 4, 4200 + 16 * k, 16, entry);
        start_conversion(k % 4, entry, 1'b0);
        wait_conversion(entry, 0, round == 0);
        tile_rate_at_most_16(scoreboard::tile_period(4200 + 16 * k, 16, conversion_start_ps[entry]), {"entry ", where});
        start_conversion((k + 1) % 4, entry, 1'b1);
        wait_conversion(entry, 0, round == 0);
        tile_rate_at_most_16(scoreboard::tile_period(4200 + 16 * k, 16, conversion_start_ps[entry]), {"exit ", where});
      end
    end
  endtask

  // read latency
  task automatic test_latency();
    int id;
    longint just_after;
    findings = "R13";
    measure_latency = 1'b1;
    latency_floor = 1'b1;
    just_after = (3 * period_ps - high_ps - 444 + 20) % period_ps;
    for (int round = 0; round < 3; round++) begin
      for (int c = 0; c < 4; c++) begin
        phase_ps[c] = int'((just_after + longint'(round) * (period_ps / 3)) % period_ps);
      end
      for (int c = 0; c < 4; c++) begin
        for (int k = 0; k < 2; k++) begin
          id = read_line(c, 23'(24'h1000 + 16 * round + 2 * k));
          wait_done(id);
          cycles(4);
        end
      end
    end
    measure_latency = 1'b0;
    latency_floor = 1'b0;
    if (latency_count < 24) begin
      fail($sformatf("latency: only %0d reads measured", latency_count));
    end else begin
      count_check("read latency measured");
      $display("FIGURE read_latency_cycles %0.2f", latency_max);
    end
  endtask

  // round trip
  task automatic test_round_trip();
    int entry;
    int first;
    int position;
    logic [511:0] data;
    findings = "R1";
    first = 100;

    // walking bit tiles
    for (int k = 0; k < 17; k++) begin
      position = (k * 257 + 3) % 4096;
      for (int line = 0; line < 8; line++) begin
        data = k == 16 ? '1 : '0;
        if (line == position / 512) begin
          data[position % 512] = k == 16 ? 1'b0 : 1'b1;
        end
        void'(write_line(line % 4, tile_line(116 + k, line), data));
      end
    end
    wait_hosts();
    scoreboard::save_original(first, 33);

    enter_range(2, first, 33, entry);
    start_conversion(3, entry, 1'b0);
    wait_conversion(entry);

    // walking bit in the vertical image
    for (int k = 0; k < 16; k++) begin
      scoreboard::check_walking_bit(116 + k, (k * 257 + 3) % 4096);
    end

    expect_status(read_line(0, tile_line(first + 5, 0)), STATUS_LOCKED, "READ of a VERTICAL range");
    start_conversion(1, entry, 1'b1);
    wait_conversion(entry);
    scoreboard::compare_original("round trip word for word");
    for (int c = 0; c < 4; c++) begin
      void'(read_line(c, tile_line(116 + c, c)));
    end
  endtask

  // time of a host READ's command on ca, or -1
  function automatic longint read_issued_ps(int id);
    int channel;
    channel = channel_of[id];
    if (!accepted_ps.exists(id)) begin
      return -1;
    end
    foreach (commands[channel][i]) begin
      if (commands[channel][i].command == CA_READ && commands[channel][i].line == header_of[id][22:0]
          && longint'(commands[channel][i].time_ps) > accepted_ps[id]) begin
        return longint'(commands[channel][i].time_ps);
      end
    end
    return -1;
  endfunction

  // one capture of the hand-over sweep
  int handover_outgoing;
  int handover_incoming;
  bit handover_pending = 1'b0;
  string handover_readings;
  int outgoing_readings;
  int incoming_readings;

  task automatic handover_capture();
    logic [3:0] walker;
    logic [11:0] tiles_left;
    ring_read();
    walker = ring_bits[TOP_OFFSET + 48 +: 4];
    tiles_left = ring_bits[TOP_OFFSET + 52 +: 12];
    handover_readings = {handover_readings, $sformatf(" (%0d, %0d)", walker, tiles_left)};
    if (!(int'(walker) == handover_outgoing && tiles_left <= 12'd3)
        && !(int'(walker) == handover_incoming && tiles_left inside {12'd1, 12'd2})) begin
      fail($sformatf("ring: walker fields read entry %0d with %0d tiles to go at the hand-over from entry %0d to %0d",
                     walker, tiles_left, handover_outgoing, handover_incoming));
    end
    outgoing_readings += int'(int'(walker) == handover_outgoing);
    incoming_readings += int'(int'(walker) == handover_incoming);
    handover_pending = 1'b0;
  endtask

  // lock table
  task automatic test_lock_table();
    int entry;
    int top_entry;
    int big;
    int race;
    int id;
    int ids[4];
    int start;
    int write_same;
    int read_same;
    int write_late;
    int read_late;
    int backlog_write;
    int lower;
    int higher;
    int flush_higher;
    int flush_lower;
    int held_lower;
    int held_higher;
    int outgoing;
    int incoming;
    longint last_write;
    logic [511:0] data;
    findings = "R3 R7";
    noisy_headers = 1'b1;
    strict_races = 1'b1;

    // ENTER refusals
    expect_status(enter_bytes(0, 31'(512 * 10 + 64), 20'd512), STATUS_INVALID, "ENTER with an unaligned base");
    expect_status(enter_bytes(1, 31'(512 * 10), 20'd700), STATUS_INVALID, "ENTER with an unaligned size");
    expect_status(enter_bytes(2, 31'(512 * 10), 20'd0), STATUS_INVALID, "ENTER of an empty range");
    expect_status(enter_bytes(3, 31'h7fff_fe00, 20'd1024), STATUS_INVALID, "ENTER beyond 2 GiB");
    id = enter_bytes(0, 31'h7fff_fe00, 20'd512);
    expect_status(id, STATUS_OK, "ENTER of the last tile of the quadrant");
    top_entry = result_entry[id];
    expect_status(enter_tiles(1, 22'h3f_ffff, 1), STATUS_OVERLAP, "ENTER overlapping a PENDING entry");
    expect_status(table_command(2, OP_EXIT, top_entry), STATUS_INVALID, "EXIT of a PENDING entry");
    expect_status(table_command(3, OP_FLUSH_DONE, (top_entry + 5) % 16), STATUS_INVALID, "FLUSH_DONE of a free entry");
    for (int op = 5; op < 16; op += 5) begin
      expect_status(raw_command(op % 4, 4'(op)), STATUS_INVALID, "unknown operation");
    end
    expect_status(write_line(1, 23'h7f_ffff, random_line()), STATUS_OK, "WRITE to a PENDING range");
    start_conversion(1, top_entry, 1'b0);
    wait_conversion(top_entry);
    start_conversion(2, top_entry, 1'b1);
    wait_conversion(top_entry);

    // commands of one cycle
    start = cycle + 6;
    for (int c = 0; c < 4; c++) begin
      ids[c] = enter_tiles(c, 200 + 4 * c, 2, start);
    end
    for (int c = 0; c < 4; c++) begin
      wait_done(ids[c]);
      if (accepted_cycle[ids[c]] != start) begin
        fail($sformatf("ENTER on channel %0d was taken in cycle %0d, not with the others in %0d", c, accepted_cycle[ids[c]],
                       start));
      end
      if (status_of(ids[c]) != STATUS_OK || result_entry[ids[c]] != c) begin
        fail($sformatf("ENTER on channel %0d got entry %0d, status %0d", c, result_entry[ids[c]], status_of(ids[c])));
      end
    end
    count_check("table: ENTERs of one cycle in channel order");
    for (int k = 4; k < 16; k++) begin
      expect_status(enter_tiles(k % 4, 240 + k, 1), STATUS_OK, "ENTER until the table is full");
    end
    expect_status(enter_bytes(2, 31'(512 * 300 + 1), 20'd512), STATUS_INVALID, "unaligned ENTER on a full table");
    expect_status(enter_tiles(1, 201, 1), STATUS_OVERLAP, "overlapping ENTER on a full table");
    expect_status(enter_tiles(0, 300, 1), STATUS_FULL, "ENTER on a full table");
    // FLUSH_DONEs of one cycle
    start = cycle + 6;
    conversion_start_ps[4] = now_ps();
    ids[0] = table_command(1, OP_FLUSH_DONE, 4, start);
    ids[1] = table_command(2, OP_FLUSH_DONE, 4, start);
    wait_done(ids[1]);
    if (accepted_cycle[ids[0]] != start || accepted_cycle[ids[1]] != start || status_of(ids[0]) != STATUS_OK
        || status_of(ids[1]) != STATUS_INVALID) begin
      fail($sformatf("FLUSH_DONE of one entry on channels 1 and 2 in one cycle: statuses %0d and %0d", status_of(ids[0]),
                     status_of(ids[1])));
    end
    count_check("table: FLUSH_DONEs of one cycle in channel order");
    start = cycle + 6;
    for (int c = 0; c < 4; c++) begin
      conversion_start_ps[3 - c] = now_ps();
      ids[c] = table_command(c, OP_FLUSH_DONE, 3 - c, start);
    end
    for (int e = 5; e < 16; e++) begin
      conversion_start_ps[e] = now_ps();
      void'(table_command(e % 4, OP_FLUSH_DONE, e));
    end
    for (int c = 0; c < 4; c++) begin
      wait_done(ids[c]);
      if (accepted_cycle[ids[c]] != start || status_of(ids[c]) != STATUS_OK) begin
        fail($sformatf("FLUSH_DONE on channel %0d: cycle %0d, status %0d", c, accepted_cycle[ids[c]], status_of(ids[c])));
      end
    end
    wait_conversion(15);
    for (int e = 0; e < 15; e++) begin
      wait_conversion(e);
    end

    // one range at a time
    for (int e = 0; e < 16; e++) begin
      for (int f = 0; f < 16; f++) begin
        if (e != f && scoreboard::walker_writes(e, 1'b0) < scoreboard::walker_writes(f, 1'b0)
            && scoreboard::walker_writes(e, 1'b1) > scoreboard::walker_writes(f, 1'b0)) begin
          fail($sformatf("entry %0d was still written after entry %0d had started", e, f));
        end
      end
    end
    count_check("table: conversion order");
    start = cycle + 6;
    for (int c = 0; c < 4; c++) begin
      conversion_start_ps[c] = now_ps();
      ids[c] = table_command(c, OP_EXIT, c, start);
    end
    for (int e = 4; e < 16; e++) begin
      conversion_start_ps[e] = now_ps();
      void'(table_command(e % 4, OP_EXIT, e));
    end
    wait_hosts();
    wait_conversion(15);
    for (int e = 0; e < 15; e++) begin
      wait_conversion(e);
    end

    // accesses racing FLUSH_DONE
    enter_range(0, 400, 8, race);
    start = cycle + 6;
    conversion_start_ps[race] = now_ps();
    void'(table_command(0, OP_FLUSH_DONE, race, start));
    data = random_line();
    write_same = write_line(1, tile_line(401, 1), data, start);
    read_same = read_line(2, tile_line(402, 2), start);
    write_late = write_line(3, tile_line(403, 3), random_line(), start + 1);
    read_late = read_line(0, tile_line(404, 0), start + 1);
    wait_hosts();
    if (accepted_cycle[write_same] != start || accepted_cycle[read_same] != start || accepted_cycle[write_late] != start + 1
        || accepted_cycle[read_late] != start + 1) begin
      fail("the FLUSH_DONE race did not form in the planned cycles");
    end
    if (status_of(read_same) != STATUS_OK || status_of(write_same) != STATUS_OK || status_of(write_late) != STATUS_LOCKED
        || status_of(read_late) != STATUS_LOCKED) begin
      fail("the FLUSH_DONE race ended with the wrong statuses");
    end
    count_check("table: access in the cycle of FLUSH_DONE and one later");
    wait_conversion(race);

    // flush write behind a backlog
    enter_range(0, 1000, 96, big);
    enter_range(1, 2000, 4, entry);
    start_conversion(0, big, 1'b0);
    for (int k = 0; k < 10; k++) begin
      void'(write_line(1, tile_line(3000 + k, 1), random_line()));
    end
    backlog_write = write_line(1, tile_line(2002, 5), random_line());
    wait_accepted(backlog_write);
    conversion_start_ps[entry] = now_ps();
    expect_status(table_command(0, OP_FLUSH_DONE, entry), STATUS_OK, "FLUSH_DONE behind a backlog");
    if (done.exists(backlog_write)) begin
      fail("the backlog drained before FLUSH_DONE was answered, so DRAINING was not tested");
    end
    expect_status(read_line(2, tile_line(2001, 2)), STATUS_LOCKED, "READ of a DRAINING range");
    expect_status(write_line(3, tile_line(2001, 3), random_line()), STATUS_LOCKED, "WRITE to a DRAINING range");
    expect_status(read_line(0, tile_line(1020, 0)), STATUS_LOCKED, "READ of a CONVERTING range");
    expect_status(write_line(1, tile_line(1021, 1), random_line()), STATUS_LOCKED, "WRITE to a CONVERTING range");
    expect_status(table_command(2, OP_FLUSH_DONE, big), STATUS_INVALID, "FLUSH_DONE of a CONVERTING entry");
    expect_status(table_command(3, OP_EXIT, big), STATUS_INVALID, "EXIT of a CONVERTING entry");
    ring_read();
    if (ring_bits[TOP_OFFSET + 48 +: 4] != 4'(big) || ring_bits[TOP_OFFSET + 52 +: 12] == 0) begin
      fail($sformatf("ring: walker shows entry %0d with %0d tiles to go during the conversion of entry %0d",
                     ring_bits[TOP_OFFSET + 48 +: 4], ring_bits[TOP_OFFSET + 52 +: 12], big));
    end
    count_check("ring: walker progress during a conversion");
    wait_conversion(big);
    wait_done(backlog_write);
    wait_conversion(entry);
    count_check("table: backlog drained into the conversion");

    expect_status(read_line(2, tile_line(1030, 2)), STATUS_LOCKED, "READ of a VERTICAL range");
    expect_status(write_line(3, tile_line(1031, 3), random_line()), STATUS_LOCKED, "WRITE to a VERTICAL range");
    conversion_start_ps[big] = now_ps();
    expect_status(table_command(1, OP_EXIT, big), STATUS_OK, "EXIT of a VERTICAL entry");
    expect_status(read_line(0, tile_line(1040, 0)), STATUS_LOCKED, "READ of a RESTORING range");
    expect_status(write_line(1, tile_line(1041, 1), random_line()), STATUS_LOCKED, "WRITE to a RESTORING range");
    wait_conversion(big);
    expect_status(read_line(0, tile_line(1040, 0)), STATUS_OK, "READ after the range is freed");

    // drains that end in one cycle queue in entry order
    // Hosts 1 and 2 hold their responses with three reads issued, so the fourth READ of each, in the lower range on
    // host 1 and in the higher on host 2, waits for a line of the read return buffer. The higher entry's FLUSH_DONE
    // is taken first. Both drains end when the hosts let go in one cycle and the two READs leave together.
    enter_range(0, 2100, 2, lower);
    enter_range(0, 2200, 2, higher);
    hold_ready_low[1] = 1'b1;
    hold_ready_low[2] = 1'b1;
    for (int k = 0; k < 3; k++) begin
      void'(read_line(1, 23'(24'h6400 + 2 * k)));
      void'(read_line(2, 23'(24'h6400 + 2 * k)));
    end
    held_lower = read_line(1, tile_line(2101, 4));
    held_higher = read_line(2, tile_line(2200, 0));
    wait_accepted(held_lower);
    wait_accepted(held_higher);
    start = cycle + 40;
    conversion_start_ps[lower] = now_ps();
    conversion_start_ps[higher] = now_ps();
    flush_higher = table_command(0, OP_FLUSH_DONE, higher, start);
    flush_lower = table_command(3, OP_FLUSH_DONE, lower, start);
    wait_done(flush_higher);
    wait_done(flush_lower);
    cycles(200);
    if (done.exists(held_lower) || done.exists(held_higher) || read_issued_ps(held_lower) >= 0
        || read_issued_ps(held_higher) >= 0) begin
      fail("a held host's READ in a range was served before the hosts let go, so the drains did not wait on it");
    end
    if (scoreboard::walker_writes(lower, 1'b0) >= 0 || scoreboard::walker_writes(higher, 1'b0) >= 0) begin
      fail("a range was written before the hosts let go, so its drain did not wait on the held READ");
    end
    hold_ready_low[1] = 1'b0;
    hold_ready_low[2] = 1'b0;
    wait_done(held_lower);
    wait_done(held_higher);
    $display("lock: the held READs of the lower and the higher range left on ca in cycles %0d and %0d (%0.3f and %0.3f ns)",
             int'(read_issued_ps(held_lower) / period_ps), int'(read_issued_ps(held_higher) / period_ps),
             real'(read_issued_ps(held_lower)) / 1000.0, real'(read_issued_ps(held_higher)) / 1000.0);
    if (read_issued_ps(held_lower) != read_issued_ps(held_higher)) begin
      fail("the held READs did not leave in one cycle, so the drains did not end in one cycle");
    end
    wait_conversion(lower);
    wait_conversion(higher);
    if (scoreboard::walker_writes(lower, 1'b1) > scoreboard::walker_writes(higher, 1'b0)) begin
      fail($sformatf("entry %0d converted before entry %0d, although their drains ended together", higher, lower));
    end
    count_check("table: drains of one cycle queue in entry order");
    start_conversion(1, lower, 1'b1);
    start_conversion(2, higher, 1'b1);
    wait_conversion(lower);
    wait_conversion(higher);
    start_conversion(2, entry, 1'b1);
    wait_conversion(entry);
    start_conversion(3, race, 1'b1);
    wait_conversion(race);

    // walker fields at a hand-over
    // The EXIT of a VERTICAL range is taken right after the FLUSH_DONE of another, so the walker hands over from the
    // flushed range to the exiting one. The status holding register is refreshed every third ring edge (30 ns), so
    // round k starts k cycles after such an edge, and 34 rounds cover the refresh. Each round captures once, 40
    // cycles after the flushed range's last WRITE, and must read the flushed range with at most 3 tiles to go or
    // the exiting one with 1 or 2.
    handover_readings = "";
    outgoing_readings = 0;
    incoming_readings = 0;
    for (int k = 0; k < 34; k++) begin
      enter_range(0, 2400, 2, incoming);
      start_conversion(1, incoming, 1'b0);
      wait_conversion(incoming, 0, 1'b0);
      enter_range(2, 2500, 3, outgoing);
      while (ring_request != 0 || handover_pending) begin
        @(posedge sample_clk);
      end
      do begin
        @(posedge ring_clk);
      end while (ring_edges % 3 != 0);
      cycles(k);

      start_conversion(2, outgoing, 1'b0);
      start_conversion(3, incoming, 1'b1);
      start = cycle;
      while (scoreboard::range_written_ps(2500, 3, conversion_start_ps[outgoing]) < 0 && cycle < start + 2000) begin
        cycles(1);
      end
      last_write = scoreboard::range_written_ps(2500, 3, conversion_start_ps[outgoing]);
      while (now_ps() < last_write + 40 * period_ps) begin
        cycles(1);
      end
      handover_incoming = incoming;
      handover_outgoing = outgoing;
      handover_pending = 1'b1;
      fork
        handover_capture();
      join_none

      wait_conversion(outgoing, 0, 1'b0);
      wait_conversion(incoming, 0, 1'b0);
      start_conversion(0, outgoing, 1'b1);
      wait_conversion(outgoing, 0, 1'b0);
    end
    while (handover_pending) begin
      @(posedge sample_clk);
    end
    $display("lock: walker fields (entry, tiles to go) at the hand-over from entry %0d to entry %0d:%s", outgoing, incoming,
             handover_readings);
    if (outgoing_readings == 0 || incoming_readings == 0) begin
      fail("the hand-over sweep did not read the walker on both of its entries");
    end
    count_check("ring: walker fields swept over a hand-over");
    noisy_headers = 1'b0;
    strict_races = 1'b0;
  endtask

  // host traffic during conversions
  task automatic test_host_traffic();
    int entry;
    int second;
    int worst;
    int shortest;
    int held[6];
    int others[$];
    int outstanding_held;
    findings = "R4 R5";

    enter_range(0, 6000, 48, entry);
    start_conversion(0, entry, 1'b0);
    for (int k = 0; k < 16; k++) begin
      for (int c = 0; c < 4; c++) begin
        void'(read_line(c, 23'(24'h4000 + 8 * k + c)));
      end
      if (k == 2) begin
        for (int w = 0; w < 12; w++) begin
          void'(write_line(2, 23'(24'h5000 + w), random_line()));
        end
      end
      cycles(40);
    end
    wait_conversion(entry);
    wait_hosts();
    worst = scoreboard::worst_host_wait(conversion_start_ps[entry], conversion_end_ps[entry]);
    $display("host traffic: worst wait at the head of a queue during the conversion: %0d cycles", worst);
    if (worst > 256 + 8 + 16) begin
      fail($sformatf("a host request waited %0d cycles during a conversion, over 256 + 8 and 16 of pipeline", worst));
    end
    count_check("host wait during a conversion");
    shortest = scoreboard::shortest_read_wait(conversion_start_ps[entry] + 200 * period_ps,
                                              conversion_end_ps[entry] - 400 * period_ps);
    $display("hosttraffic: shortest wait of a host READ inside the conversion: %0d cycles", shortest);
    if (shortest >= 0 && shortest < 200) begin
      fail($sformatf("a host READ was issued %0d cycles after acceptance while the walker had priority", shortest));
    end
    count_check("walker priority over host reads");

    // one host holds its responses
    enter_range(1, 7000, 32, second);
    start_conversion(1, second, 1'b0);
    hold_ready_low[1] = 1'b1;
    for (int k = 0; k < 6; k++) begin
      held[k] = read_line(1, 23'(24'h6000 + 2 * k));
    end
    for (int k = 0; k < 8; k++) begin
      others.push_back(read_line(0, 23'(24'h6100 + k)));
      others.push_back(read_line(2, 23'(24'h6200 + k)));
      others.push_back(read_line(3, 23'(24'h6300 + k)));
      cycles(30);
    end
    wait_conversion(second, 32 * 64 + 4000);
    foreach (others[k]) begin
      wait_done(others[k], 2000);
    end
    outstanding_held = 0;
    for (int k = 0; k < 6; k++) begin
      if (accepted_cycle.exists(held[k]) && !done.exists(held[k])) begin
        outstanding_held++;
      end
    end
    $display("host traffic: %0d reads of host 1 outstanding with its responses held", outstanding_held);
    if (outstanding_held < 4) begin
      fail($sformatf("only %0d reads of the held host were outstanding", outstanding_held));
    end
    count_check("conversion and other hosts complete under a held host");
    hold_ready_low[1] = 1'b0;
    wait_hosts();
    start_conversion(2, entry, 1'b1);
    start_conversion(3, second, 1'b1);
    wait_conversion(entry);
    wait_conversion(second);

    // held host before a FLUSH_DONE
    held_before_flush(4, 1'b0, 7100);
    held_before_flush(10, 1'b0, 7200);
    held_before_flush(4, 1'b1, 7300);
  endtask

  // host 0 holds its responses, with three reads issued and the fourth waiting for a line of the read return buffer
  task automatic held_before_flush(int reads, bit inside_range, int first_tile);
    int ids[$];
    int entry;
    int limit;
    longint flushed_ps;
    string what;
    what = $sformatf("host 0 holding %0d reads with the fourth %s the range", reads, choose(inside_range, "inside", "outside"));
    hold_ready_low[0] = 1'b1;
    for (int k = 0; k < reads; k++) begin
      ids.push_back(read_line(0, k == 3 && inside_range ? tile_line(first_tile + 17, 0) : 23'(24'h6800 + 2 * k)));
    end
    wait_accepted(ids[3]);
    cycles(40);
    if (read_issued_ps(ids[2]) < 0 || read_issued_ps(ids[3]) >= 0) begin
      fail($sformatf("%s: the fourth READ did not wait for a line of the read return buffer", what));
    end

    // 40 tiles flushed from another host
    enter_range(1, first_tile, 40, entry);
    start_conversion(2, entry, 1'b0);
    flushed_ps = now_ps();

    // the drain waits for a held READ inside the range, not for reads outside it
    if (inside_range) begin
      cycles(16 * 40 + 200);
      ring_read();
      if (ring_state(entry) != 3'(ENTRY_DRAINING) || scoreboard::walker_writes(entry, 1'b0) >= 0 || done.exists(ids[3])) begin
        fail($sformatf("%s: entry %0d shows state %0d and was written before host 0 took its responses", what, entry,
                       ring_state(entry)));
      end
      hold_ready_low[0] = 1'b0;
      wait_conversion(entry);
    end else begin
      // the walker has one line of channel 0's read return buffer left, so a tile may take 64 cycles
      limit = 64 * 40 + 200;
      fork
        begin
          cycles(100);
          ring_read();
          if (!(ring_state(entry) inside {3'(ENTRY_CONVERTING), 3'(ENTRY_VERTICAL)})) begin
            fail($sformatf("%s: entry %0d shows state %0d on the ring after its FLUSH_DONE", what, entry, ring_state(entry)));
          end
        end
        wait_conversion(entry, limit);
      join
      if (conversion_end_ps[entry] > flushed_ps) begin
        $display("host traffic: with %s, the last tile of entry %0d was written %0.1f cycles after its FLUSH_DONE was answered",
                 what, entry, cycles_between(flushed_ps, conversion_end_ps[entry]));
      end
      if (done.exists(ids[0])) begin
        fail($sformatf("%s: host 0 took a response before the conversion ended", what));
      end
      hold_ready_low[0] = 1'b0;
    end

    foreach (ids[k]) begin
      wait_done(ids[k], 2000);
    end
    count_check(inside_range ? "drain waits for a held access in its range" : "conversion under a host holding accesses outside the range");
    start_conversion(3, entry, 1'b1);
    wait_conversion(entry, 0, 1'b0);
  endtask

  // error counters by capture
  task automatic read_counters_after(longint fault_ps, string what);
    while (now_ps() < fault_ps + scoreboard::status_age_ps()) begin
      cycles(4);
    end
    ring_read();
    for (int c = 0; c < 4; c++) begin
      if (ring_bits[SEGMENT_BITS * (3 - c) + 25 +: 16] != 16'(faults_before(c, 1'b0, ring_capture_ps))
          || ring_bits[SEGMENT_BITS * (3 - c) + 41 +: 16] != 16'(faults_before(c, 1'b1, ring_capture_ps))) begin
        fail($sformatf("%s: partition %0d counters read %0d and %0d, expected %0d and %0d", what, c,
                       ring_bits[SEGMENT_BITS * (3 - c) + 25 +: 16], ring_bits[SEGMENT_BITS * (3 - c) + 41 +: 16],
                       faults_before(c, 1'b0, ring_capture_ps), faults_before(c, 1'b1, ring_capture_ps)));
      end
    end
    $display("%s: captured %0.1f ns after the last fault", what, real'(ring_capture_ps - fault_ps) / 1000.0);
    count_check(what);
  endtask

  // errors
  task automatic test_errors();
    int entry;
    int id;
    int positions[8];
    logic [22:0] line;
    findings = "R6 R12";
    positions = '{3, 29, 45, 70, 1, 16, 64, 0};

    // single flips on host reads
    for (int k = 0; k < 8; k++) begin
      line = 23'(24'h2000 + 2 * k);
      inject(k % 4, line, k, scoreboard::flip(positions[k]));
      id = read_line(k % 4, line);
      wait_done(id);
    end
    count_check("single-bit errors on host reads");

    // double flips on host reads
    inject(1, 23'h2100, 7, scoreboard::flip(5) | scoreboard::flip(40));
    id = read_line(1, 23'h2100);
    inject(2, 23'h2102, 0, scoreboard::flip(9) | scoreboard::flip(66));
    inject(2, 23'h2102, 3, scoreboard::flip(12));
    void'(read_line(2, 23'h2102));
    wait_hosts();
    count_check("double-bit error in beat 7");

    // three flips whose syndrome points past position 71
    inject(3, 23'h2104, 4, scoreboard::flip(0) | scoreboard::flip(8) | scoreboard::flip(64));
    void'(read_line(3, 23'h2104));
    wait_hosts();
    count_check("syndrome beyond the codeword");

    // more than 256 corrected and uncorrectable words on one channel each
    for (int k = 0; k < 36; k++) begin
      for (int beat = 0; beat < 8; beat++) begin
        inject(0, 23'(24'h2200 + k), beat, scoreboard::flip((k + 9 * beat) % 72));
        inject(1, 23'(24'h2300 + k), beat, scoreboard::flip(1 + beat) | scoreboard::flip(20 + k));
      end
      void'(read_line(0, 23'(24'h2200 + k)));
      void'(read_line(1, 23'(24'h2300 + k)));
    end
    wait_hosts();
    read_counters_after(scoreboard::last_fault_ps(), "counters soon after host-read errors");

    // faults on walker reads at entry
    enter_range(0, 8000, 16, entry);
    inject(3, tile_line(8003, 3), 5, scoreboard::flip(7) | scoreboard::flip(30));
    inject(0, tile_line(8007, 4), 2, scoreboard::flip(50));
    start_conversion(1, entry, 1'b0);
    wait_conversion(entry);
    count_check("poisoned column after entry");
    read_counters_after(scoreboard::last_fault_ps(), "counters after an entry with errors");

    // faults on walker reads at exit
    inject(1, tile_line(8010, 1), 3, scoreboard::flip(33) | scoreboard::flip(34));
    start_conversion(2, entry, 1'b1);
    wait_conversion(entry);
    count_check("poisoned column after exit");
    read_counters_after(scoreboard::last_fault_ps(), "counters after an exit with errors");

    // host reads of poisoned words
    void'(read_line(0, tile_line(8003, 0)));
    void'(read_line(1, tile_line(8010, 5)));
    wait_hosts();

    // counters after a core reset
    core_reset();
    cycles(20);
    read_counters_after(now_ps(), "counters cleared by a core reset");
  endtask

  // core reset
  task automatic test_core_reset();
    int entry;
    int busy;
    int backlog;
    int write_id;
    int read_id;
    int locked_read;
    int release_cycle;
    int offsets[8];
    int ids[3];
    int id;
    int cut;
    int start;
    int boundary;
    logic [511:0] data;
    findings = "R7 M1 C1";
    offsets = '{-300, -20, -1, 1, 20, 300, -150, 150};
    traffic_channels = '{1'b0, 1'b0, 1'b1, 1'b1};
    ready_percent[3] = 70;
    traffic_first_tile = 21000;
    traffic_on = 1'b1;

    // resets during entry
    enter_range(0, 9000, 32, entry);
    start_conversion(0, entry, 1'b0);
    cycles(6);
    core_reset(offsets[0], offsets[3]);
    cycles(120);
    core_reset(offsets[1], offsets[4]);
    cycles(300);
    core_reset(offsets[2], offsets[5]);
    wait_conversion(entry);
    count_check("core reset during entry");

    // reset with a range VERTICAL
    fork
      core_reset(offsets[3], offsets[0]);
      begin
        cycles(40);
        locked_read = read_line(0, tile_line(9010, 0));
      end
    join
    release_cycle = cycle;
    expect_status(locked_read, STATUS_LOCKED, "READ of a VERTICAL range first after a core reset");
    $display("core reset: first access taken %0d cycles after the release", accepted_cycle[locked_read] - release_cycle);

    // resets during exit
    start_conversion(1, entry, 1'b1);
    cycles(10);
    core_reset(offsets[4], offsets[1]);
    cycles(200);
    core_reset(offsets[5], offsets[2]);
    wait_conversion(entry);
    count_check("core reset during exit");

    // reset while DRAINING
    enter_range(0, 9100, 64, busy);
    enter_range(1, 9300, 2, backlog);
    start_conversion(0, busy, 1'b0);
    for (int k = 0; k < 10; k++) begin
      void'(write_line(1, tile_line(9400 + k, 1), random_line()));
    end
    data = random_line();
    write_id = write_line(1, tile_line(9301, 5), data);
    wait_accepted(write_id);
    expect_status(table_command(0, OP_FLUSH_DONE, backlog), STATUS_OK, "FLUSH_DONE before a reset while DRAINING");
    if (done.exists(write_id)) begin
      fail("the flush write was answered before the reset, so DRAINING was not reset");
    end
    core_reset(offsets[6], offsets[7]);
    wait_settled();
    wait_done(write_id);
    if (locks.state[backlog] == ENTRY_PENDING) begin
      conversion_start_ps[backlog] = now_ps();
      expect_status(table_command(0, OP_FLUSH_DONE, backlog), STATUS_OK, "repeated FLUSH_DONE after a reset while DRAINING");
    end
    wait_conversion(busy);
    wait_conversion(backlog);
    count_check("reset while DRAINING");

    // resets in host transfers
    traffic_on = 1'b0;
    wait_hosts();
    write_id = write_line(2, tile_line(21100, 2), random_line());
    wait_accepted(write_id);
    cycles(3);
    core_reset(offsets[7], offsets[6]);
    ready_percent[3] = 30;
    read_id = read_line(3, tile_line(21101, 3));
    while (!done.exists(read_id) && !first_response_flit_seen(3)) begin
      cycles(1);
    end
    if (first_response_flit_seen(3)) begin
      count_check("core reset in a read response");
    end
    core_reset(offsets[1], offsets[3]);
    wait_done(write_id);
    wait_done(read_id);
    count_check("core reset in a write transfer");
    ready_percent[3] = 100;
    start_conversion(2, busy, 1'b1);
    start_conversion(3, backlog, 1'b1);
    wait_conversion(busy);
    wait_conversion(backlog);

    // host reads queued on idle channels, each READ waiting for its spacing when the reset is asserted
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 4; c++) begin
        for (int r = 0; r < 3; r++) begin
          id = read_line(c, tile_line(21400 + 4 * k + r, c));
        end
      end
      start = commands[3].size();
      while (commands[3].size() == start) begin
        cycles(1);
      end
      cycles(k);
      core_reset(offsets[k], offsets[k + 4]);
      wait_hosts();
    end
    count_check("core reset with host reads queued");

    // a READ issued by the sequencer on the synchronized assertion edge leaves the pins on the next edge, and no
    // READ follows it; the sweep puts the spaced second READ of channel 3 on each edge around the assertion
    boundary = 0;
    for (int k = 0; k < 10; k++) begin
      for (int r = 0; r < 2; r++) begin
        id = read_line(3, tile_line(21600 + 2 * k + r, 3));
      end
      start = commands[3].size();
      while (commands[3].size() == start) begin
        cycles(1);
      end
      cycles(k);
      core_reset(200, 200);
      boundary += last_read_in_reset[3];
      wait_hosts();
    end
    if (boundary == 0) begin
      fail("core reset: no READ left the pins on the edge after the synchronized assertion");
    end else begin
      count_check("core reset with a READ issued on the synchronized assertion");
    end

    // host writes waiting for write FIFO space must not enter it in the drain
    enter_range(0, 9700, 32, busy);
    start_conversion(0, busy, 1'b0);
    cycles(200);
    for (int k = 0; k < 12; k++) begin
      for (int c = 0; c < 4; c++) begin
        id = write_line(c, tile_line(21500 + 4 * k + c, c), random_line());
      end
    end
    wait_accepted(id);
    cycles(20);
    core_reset(offsets[6], offsets[1]);
    wait_hosts();
    wait_conversion(busy);
    count_check("core reset with host writes waiting for the write FIFO");
    start_conversion(1, busy, 1'b1);
    wait_conversion(busy);

    // answered writes behind walker lines in the write FIFO
    enter_range(0, 9500, 32, busy);
    start_conversion(0, busy, 1'b0);
    for (int k = 0; k < 3; k++) begin
      ids[k] = write_line(2, tile_line(21200 + k, 2), random_line());
    end
    wait_done(ids[0]);

    // host reads still queued behind the walker must not issue in the drain
    for (int c = 0; c < 4; c++) begin
      id = read_line(c, tile_line(21300 + c, c));
    end
    wait_accepted(id);
    cycles(8);
    core_reset(offsets[2], offsets[3]);
    wait_hosts();
    wait_conversion(busy);
    count_check("core reset with answered writes in the write FIFO");

    // commands cut off by a core reset, which the host settles over the ring
    for (int k = 0; k < 6; k++) begin
      start = cycle + 6;
      case (k % 3)
        0: id = enter_tiles(k % 4, 9600 + 4 * k, 2, start);
        1: begin
          conversion_start_ps[cut] = now_ps();
          id = table_command(1, OP_FLUSH_DONE, cut, start);
        end
        default: begin
          conversion_start_ps[cut] = now_ps();
          id = table_command(2, OP_EXIT, cut, start);
        end
      endcase
      cycles(start - cycle + 2 * (k / 3) - 2);
      core_reset(offsets[k], offsets[7 - k]);
      wait_done(id);
      if (status_of(id) != STATUS_OK) begin
        fail($sformatf("command %0d cut off by a core reset ended with status %0d", k, status_of(id)));
      end
      if (k % 3 == 0) begin
        cut = result_entry[id];
      end else begin
        wait_conversion(cut);
      end
    end
    count_check("core reset in table commands");
    start_conversion(1, busy, 1'b1);
    wait_conversion(busy);
  endtask

  function automatic void train(int seed_offset);
    for (int c = 0; c < 4; c++) begin
      shift_trl[c] = 5'(9 + (c + seed_offset) % 7);
      for (int l = 0; l < 4; l++) begin
        shift_trim[c][l] = 5'(8 + random_below(16));
      end
    end
  endfunction

  // ring
  task automatic test_ring();
    int entry;
    int id;
    int held;
    int gap;
    longint read_ps;
    longint change_ps;
    logic [19:0] trim_before;
    logic [19:0] trims_before[4];
    findings = "R8 R12";

    train(0);
    ring_write();
    wait_trims();
    ring_read();

    // ring reset under traffic
    traffic_first_tile = 22000;
    traffic_percent = 30;
    traffic_on = 1'b1;
    cycles(300);
    for (int c = 0; c < 4; c++) begin
      trims_before[c] = rd_trim[c];
    end
    ring_reset();
    cycles(600);
    for (int c = 0; c < 4; c++) begin
      if (rd_trim[c] != trims_before[c]) begin
        fail($sformatf("channel %0d rd_trim moved from %h to %h across a ring reset", c, trims_before[c], rd_trim[c]));
      end
    end
    count_check("configuration kept through a ring reset");
    ring_read();
    traffic_on = 1'b0;
    wait_hosts();

    // trim update during reads
    ring_write();
    traffic_channels = '{1'b1, 1'b0, 1'b0, 1'b0};
    traffic_percent = 100;
    for (int k = 0; k < 40; k++) begin
      void'(read_line(0, 23'(24'h7000 + k)));
    end
    traffic_on = 1'b1;
    cycles(100);
    for (int l = 0; l < 4; l++) begin
      shift_trim[0][l] = 5'(shift_trim[0][l] ^ 5'h0b);
    end
    ring_write();
    traffic_on = 1'b0;
    wait_hosts();
    wait_trims();
    traffic_channels = '{1'b1, 1'b1, 1'b1, 1'b1};

    // trim update right after a READ, with the READ swept across the update's arrival in the core
    held = 0;
    for (int k = 0; k < 12; k++) begin
      for (int l = 0; l < 4; l++) begin
        shift_trim[0][l] = 5'(shift_trim[0][l] ^ 5'h05);
      end
      trim_before = rd_trim[0];
      read_ps = -1;
      change_ps = -1;
      fork
        ring_write();
        begin
          @(ring_last_shift);
          cycles(2 * k);
          id = read_line(0, 23'(24'h7300 + k));
        end
        begin
          @(ring_last_shift);
          for (int t = 0; t < 600 && change_ps < 0; t++) begin
            @(posedge core_clk);
            #0.001;
            if (rd_trim[0] != trim_before) begin
              change_ps = now_ps() - 1;
            end
          end
        end
      join
      wait_hosts();
      wait_trims();
      for (int i = 0; i < commands[0].size(); i++) begin
        if (commands[0][i].command == CA_READ && commands[0][i].line == 23'(24'h7300 + k)) begin
          read_ps = longint'(commands[0][i].time_ps) - high_ps;
        end
      end
      if (read_ps >= 0 && change_ps > read_ps) begin
        gap = int'((change_ps - read_ps + period_ps / 2) / period_ps);
        $display("ring: trim of channel 0 applied %0d cycles after a READ at the pins (trl %0d)", gap, trl[0]);
        if (gap <= (trl[0] > 16 ? 16 : trl[0] < 8 ? 8 : trl[0]) + 14) begin
          held++;
        end
      end
    end
    if (held == 0) begin
      fail("ring: no trim update was held behind a READ");
    end else begin
      count_check("trim update held behind a READ");
    end

    // ring reset, then core reset
    ring_reset();
    cycles(10);
    enter_range(0, 10000, 24, entry);
    start_conversion(1, entry, 1'b0);
    cycles(150);
    core_reset();
    wait_conversion(entry);
    wait_trims(10);
    count_check("trained values through ring and core resets");
    start_conversion(2, entry, 1'b1);
    wait_conversion(entry);

    // trl outside 8 to 16 is taken at the nearest bound
    shift_trl[0] = 5'd24;
    shift_trl[1] = 5'd3;
    ring_write();
    for (int k = 0; k < 8; k++) begin
      void'(read_line(k % 2, 23'(24'h7100 + k)));
      void'(write_line(k % 2, 23'(24'h7200 + k), random_line()));
    end
    wait_hosts();
    count_check("trl out of range");

    // lanes of one channel far apart in trim, so their pointers cross on different core edges
    train(2);
    for (int l = 0; l < 4; l++) begin
      shift_trim[2][l] = l == 3 ? 5'd31 : 5'd0;
    end
    ring_write();
    wait_trims();
    latency_floor = 1'b1;
    for (int k = 0; k < 8; k++) begin
      phase_ps[2] = int'(period_ps) * k / 8;
      void'(read_line(2, 23'(24'h7300 + k)));
      wait_hosts();
    end
    latency_floor = 1'b0;
    count_check("lane trims far apart");
  endtask

  // resets alone and together
  task automatic test_resets();
    int id;
    int ids[4];
    int release_cycle;
    logic [19:0] codes_before;
    bit old_codes;
    bit new_codes;
    int taken;
    findings = "R7 R8 R12";
    traffic_channels = '{1'b0, 1'b1, 1'b1, 1'b1};
    traffic_first_tile = 23000;
    traffic_percent = 30;
    traffic_on = 1'b1;
    cycles(200);

    // core reset alone
    fork
      core_reset(-20, 20);
      begin
        cycles(30);
        ids[0] = read_line(0, 23'h3000);
      end
    join
    release_cycle = cycle;
    wait_done(ids[0]);
    $display("resets: first READ after a core reset taken %0d cycles after the release", accepted_cycle[ids[0]] - release_cycle);
    cycles(200);

    // ring reset alone
    ring_reset(1500, 1'b0);
    ring_peek();
    taken = 0;
    for (int c = 0; c < 4; c++) begin
      if (ring_bits[SEGMENT_BITS * (3 - c) +: 25] == 25'h108_4210) begin
        taken++;
      end else if (ring_bits[SEGMENT_BITS * (3 - c) +: 25] != 25'h0) begin
        fail($sformatf("ring: partition %0d configuration right after a ring reset reads %h", c,
                       ring_bits[SEGMENT_BITS * (3 - c) +: 25]));
      end
    end
    $display("resets: the ring %s a capture in the first cycle after its reset", choose(taken == 4, "took", "did not take"));
    count_check("ring capture in the first cycle after a ring reset");
    ring_read();
    cycles(200);

    // power-on reset alone
    fork
      power_on_reset(300);
      begin
        cycles(30);
        ids[1] = read_line(0, 23'h3002);
      end
    join
    release_cycle = cycle;
    wait_done(ids[1]);
    $display("resets: first READ after a power-on reset taken %0d cycles after the release", accepted_cycle[ids[1]] - release_cycle);
    wait_trims(60);
    ring_read();
    cycles(200);

    // all three together
    fork
      power_on_reset(-1);
      core_reset(-1, 1, por_cycles());
      ring_reset(200);
      begin
        cycles(30);
        ids[2] = read_line(0, 23'h3004);
      end
    join
    wait_done(ids[2]);
    wait_trims(60);
    ring_read();
    traffic_on = 1'b0;
    wait_hosts();

    // core reset across the update toggle
    train(3);
    ring_write();
    wait_trims();
    for (int k = 0; k < 6; k++) begin
      codes_before = rd_trim[2];
      for (int l = 0; l < 4; l++) begin
        shift_trim[2][l] = 5'(shift_trim[2][l] + 5'd3);
      end
      fork
        ring_write();
        begin
          @(posedge ring_clk iff ring_update);
          cycles(k);
          core_reset(int'(period_ps) * k / 6 - int'(period_ps) / 2 + 10, 100);
        end
      join
      cycles(60);
      old_codes = rd_trim[2] == codes_before;
      new_codes = 1'b1;
      for (int l = 0; l < 4; l++) begin
        new_codes &= rd_trim[2][5 * l +: 5] == shift_trim[2][l];
      end
      if (!old_codes && !new_codes) begin
        fail($sformatf("a core reset %0d cycles after a ring update left channel 2 trims at %h, neither %h nor the update",
                       k, rd_trim[2], codes_before));
      end
      if (old_codes) begin
        for (int l = 0; l < 4; l++) begin
          core_trim[2][l] = codes_before[5 * l +: 5];
        end
      end
      $display("resets: core reset %0d cycles after a ring update kept the %s trim codes", k, choose(old_codes, "old", "new"));
      id = read_line(2, 23'(24'h3100 + k));
      wait_done(id);
    end
    count_check("core reset across the ring update crossing");

    // core reset across a read return
    for (int k = 0; k < 10; k++) begin
      id = read_line(3, 23'(24'h3200 + k));
      while (commands[3].size() == 0 || longint'(commands[3][commands[3].size() - 1].time_ps) < now_ps() - 3 * period_ps
             || commands[3][commands[3].size() - 1].line != 23'(24'h3200 + k)) begin
        cycles(1);
      end
      cycles(3 * k);
      core_reset(int'(period_ps) * (k % 8) / 8 - int'(period_ps) / 2 + 10, 40);
      wait_done(id);
    end
    count_check("core reset across the read return");

    // ring reset across the status handshake
    for (int k = 0; k < 4; k++) begin
      inject(0, 23'(24'h3300 + k), 2, scoreboard::flip(11));
      id = read_line(0, 23'(24'h3300 + k));
      wait_done(id);
      ring_reset(1000 * k + 500, 1'b0);
      ring_not_before_ps = now_ps() + 60_000;
      ring_read();
    end
    count_check("ring reset across the status handshake");

    // scan_mode raised and lowered in a power-on reset, then traffic on every channel
    scan_mode_in_reset();
    wait_trims(60);
    for (int c = 0; c < 4; c++) begin
      void'(write_line(c, 23'(24'h3400 + c), random_line()));
      void'(read_line(c, 23'(24'h3400 + c)));
    end
    wait_hosts();
    ring_read();
    count_check("traffic after scan_mode in a power-on reset");

    // shift mode after traffic, then a write and reads on every channel
    traffic_on = 1'b1;
    cycles(300);
    traffic_on = 1'b0;
    wait_hosts();
    cycles(100);
    shift_mode(512);
    wait_trims(60);
    for (int c = 0; c < 4; c++) begin
      void'(write_line(c, 23'(24'h3500 + c), random_line()));
      void'(read_line(c, 23'(24'h3500 + c)));
      void'(read_line(c, 23'(24'h3400 + c)));
    end
    wait_hosts();
    ring_read();
    count_check("traffic after the shift mode");
  endtask

  // ordering and depth
  task automatic test_ordering();
    int entry;
    logic [22:0] line;
    findings = "R4 R5";
    ready_percent = '{60, 70, 50, 80};
    gap_percent = '{10, 5, 0, 20};

    enter_range(0, 11000, 32, entry);
    start_conversion(0, entry, 1'b0);
    for (int k = 0; k < 24; k++) begin
      void'(write_line(0, 23'(24'h8000 + k), random_line()));
    end
    for (int k = 0; k < 3; k++) begin
      void'(write_line(0, 23'h8100, random_line()));
      void'(read_line(0, 23'h8100));
    end
    for (int k = 0; k < 5; k++) begin
      void'(write_line(1, 23'h8200, random_line()));
      void'(read_line(1, 23'h8200));
    end
    for (int k = 0; k < 20; k++) begin
      void'(write_line(2, 23'(24'h8300 + k), random_line()));
    end
    for (int k = 0; k < 20; k++) begin
      void'(read_line(2, 23'(24'h8300 + k)));
      void'(read_line(3, 23'(24'h8400 + k)));
    end
    wait_conversion(entry, 32 * 80 + 6000);
    wait_hosts();
    count_check("reads behind queued writes");

    // without a conversion
    for (int k = 0; k < 20; k++) begin
      line = 23'(24'h8500 + k % 6);
      void'(write_line(k % 4, line, random_line()));
      void'(read_line(k % 4, line));
    end
    wait_hosts();
    ready_percent = '{100, 100, 100, 100};
    gap_percent = '{0, 0, 0, 0};
    start_conversion(1, entry, 1'b1);
    wait_conversion(entry);
  endtask

  // random traffic
  task automatic test_random();
    int entry;
    int first_tile;
    int tiles;
    int phase;
    int phase_end;
    int injected;
    logic [22:0] line;
    int tile;
    findings = "R3 R6";
    injected = 0;
    noisy_headers = 1'b1;
    for (int c = 0; c < 4; c++) begin
      ready_percent[c] = 50 + random_below(51);
      gap_percent[c] = random_below(15);
      phase_ps[c] = random_below(int'(period_ps));
    end

    for (int round = 0; round < 2; round++) begin
      first_tile = 12000 + random_below(40);
      tiles = 4 + random_below(12);
      enter_range(random_below(4), first_tile, tiles, entry);
      phase_end = cycle + 300 + random_below(300);
      phase = 0;
      while (phase < 4) begin
        for (int c = 0; c < 4; c++) begin
          if (requests[c].size() < 3 && chance(25)) begin
            tile = 12000 + random_below(64);
            line = 23'(2 * tile + random_below(2));
            if (phase == 3 && tile >= first_tile && tile < first_tile + tiles) begin
              continue;
            end
            if (chance(5)) begin
              line = 23'(24'h9000 + injected);
              injected++;
              inject(c, line, random_below(8), chance(50) ? scoreboard::flip(random_below(72)) : scoreboard::flip(3) | scoreboard::flip(random_below(60) + 5));
              void'(read_line(c, line));
            end else if (chance(50)) begin
              void'(read_line(c, line));
            end else begin
              void'(write_line(c, line, random_line()));
            end
          end
        end
        cycles(1);
        if (phase == 0 && cycle > phase_end) begin
          conversion_start_ps[entry] = now_ps();
          void'(table_command(random_below(4), OP_FLUSH_DONE, entry));
          phase = 1;
          phase_end = cycle + tiles * 40 + 400;
        end else if (phase == 1 && scoreboard::range_written_ps(first_tile, tiles, conversion_start_ps[entry]) >= 0) begin
          fork
            wait_conversion(entry);
          join_none
          phase = 2;
          phase_end = cycle + 4000;
        end else if (phase == 2 && locks.state[entry] == ENTRY_VERTICAL) begin
          conversion_start_ps[entry] = now_ps();
          void'(table_command(random_below(4), OP_EXIT, entry));
          phase = 3;
        end else if (phase == 3 && locks.state[entry] == ENTRY_RESTORING && scoreboard::range_written_ps(first_tile, tiles, conversion_start_ps[entry]) >= 0) begin
          wait_hosts();
          wait_conversion(entry);
          phase = 4;
        end
        if (phase > 0 && phase < 3 && cycle > phase_end + 8000) begin
          fail("random: the conversion did not finish");
          phase = 4;
        end
      end
      wait_hosts();
    end
    noisy_headers = 1'b0;
  endtask

  // one process per test
  bit powered = 1'b0;
  bit test_over = 1'b0;

  function automatic bit known_test(string name);
    return name inside {"workload", "latency", "roundtrip", "lock", "hosttraffic", "errors", "core_reset", "ring", "resets", "ordering", "random"};
  endfunction

  task automatic selected(string name, output bit chosen);
    while (!powered) begin
      @(posedge sample_clk);
    end
    chosen = test_name == name;
  endtask

  initial begin
    bit chosen;
    selected("workload", chosen);
    if (chosen) begin
      test_workload();
      test_over = 1'b1;
    end
  end

  initial begin
    bit chosen;
    selected("latency", chosen);
    if (chosen) begin
      test_latency();
      test_over = 1'b1;
    end
  end

  initial begin
    bit chosen;
    selected("roundtrip", chosen);
    if (chosen) begin
      test_round_trip();
      test_over = 1'b1;
    end
  end

  initial begin
    bit chosen;
    selected("lock", chosen);
    if (chosen) begin
      test_lock_table();
      test_over = 1'b1;
    end
  end

  initial begin
    bit chosen;
    selected("hosttraffic", chosen);
    if (chosen) begin
      test_host_traffic();
      test_over = 1'b1;
    end
  end

  initial begin
    bit chosen;
    selected("errors", chosen);
    if (chosen) begin
      test_errors();
      test_over = 1'b1;
    end
  end

  initial begin
    bit chosen;
    selected("core_reset", chosen);
    if (chosen) begin
      test_core_reset();
      test_over = 1'b1;
    end
  end

  initial begin
    bit chosen;
    selected("ring", chosen);
    if (chosen) begin
      test_ring();
      test_over = 1'b1;
    end
  end

  initial begin
    bit chosen;
    selected("resets", chosen);
    if (chosen) begin
      test_resets();
      test_over = 1'b1;
    end
  end

  initial begin
    bit chosen;
    selected("ordering", chosen);
    if (chosen) begin
      test_ordering();
      test_over = 1'b1;
    end
  end

  initial begin
    bit chosen;
    selected("random", chosen);
    if (chosen) begin
      test_random();
      test_over = 1'b1;
    end
  end

  initial begin
    int seed;
    int slowest_wait;
    int slowest_read;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = mix64(64'(seed) ^ 64'h5eed_0000_0000_0001);
    content_seed = mix64(64'(seed) * 64'd7 + 64'd3);
    scoreboard::self_test_model();
    fork
      traffic();
    join_none

    // power-on reset at its minimum length
    repeat (por_cycles()) @(posedge core_clk);
    #0.2;
    por_rst_n = 1'b1;
    core_domain_released();
    cycles(8);
    wait_trims(40);

    powered = 1'b1;
    if (!known_test(test_name)) begin
      fail($sformatf("no test named %s", test_name));
    end else begin
      while (!test_over) begin
        @(posedge sample_clk);
      end
    end

    traffic_on = 1'b0;
    wait_hosts();
    scoreboard::check_everything();

    // host reads at the head of a queue
    slowest_wait = scoreboard::slowest_host_read(slowest_read);
    if (slowest_wait >= 0) begin
      $display("host reads: longest wait from the head of a queue to ca: %0d cycles (request %0d)", slowest_wait, slowest_read);
      if (slowest_wait > 256 + 8) begin
        fail($sformatf("host READ %0h on channel %0d issued %0d cycles after it reached the head of its queue, over 256 + 8",
                       header_of[slowest_read][22:0], channel_of[slowest_read], slowest_wait));
      end
      count_check("host READ issued within 256 + 8 cycles of the head");
    end
    finish_run();
  end

  // the lock run has twice the time, for the 34 ring reads of its hand-over sweep
  initial begin
    string name;
    name = "";
    void'($value$plusargs("test=%s", name));
    if (name == "lock") begin
      run_limit_ns = 300_000;
    end
    void'($value$plusargs("limit_ns=%d", run_limit_ns));
    #(real'(run_limit_ns));
    fail($sformatf("watchdog: the run did not end within %0d ns", run_limit_ns));
    finish_run();
  end

endmodule
