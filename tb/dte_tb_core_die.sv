module dte_tb_core_die #(
  parameter int CHANNEL = 0
) (
  input  logic [24:0] ca,
  input  logic [71:0] wr_dq,
  input  logic [3:0]  wr_clk,
  input  logic [19:0] rd_trim,
  output logic [71:0] rd_dq,
  output logic [3:0]  strobe
);

  timeunit 1ns;
  timeprecision 1ps;

  import dte_pkg::*;
  import dte_ref_pkg::*;
  import dte_tb_pkg::*;

  typedef struct packed {
    logic [63:0]  command_ps;
    logic [22:0]  line;
    logic [31:0]  seen;
    logic [575:0] beats;
  } burst_t;

  typedef struct packed {
    logic [31:0]  id;
    logic [63:0]  command_ps;
    logic [22:0]  line;
    logic [575:0] beats;
  } read_t;

  burst_t bursts[$];
  read_t reads[$];
  int read_count = 0;
  longint last_read_ps = -1;
  longint last_write_ps_any = -1;
  logic [19:0] trim_seen = 20'd0;
  bit trim_known = 1'b0;
  bit verbose = 1'b0;

  initial begin
    verbose = $test$plusargs("verbose");
  end

  initial begin
    rd_dq = '0;
    strobe = '0;
  end

  function automatic string where();
    return $sformatf("channel %0d", CHANNEL);
  endfunction

  function automatic int effective_trl();
    if (trl[CHANNEL] < 8) begin
      return 8;
    end
    if (trl[CHANNEL] > 16) begin
      return 16;
    end
    return trl[CHANNEL];
  endfunction

  function automatic logic [4:0] latest_code();
    logic [4:0] code;
    code = 5'd0;
    for (int lane = 0; lane < 4; lane++) begin
      if (rd_trim[5 * lane +: 5] > code) begin
        code = rd_trim[5 * lane +: 5];
      end
    end
    return code;
  endfunction

  // returned beats
  task automatic return_beat(int id, int beat, longint at_ps);
    logic [71:0] value;
    logic [63:0] data;
    word_status_t status;
    logic [22:0] line;
    int index;

    #(real'(at_ps - now_ps()) / 1000.0);
    index = -1;
    for (int i = 0; i < reads.size(); i++) begin
      if (reads[i].id == id) begin
        index = i;
      end
    end
    if (index < 0) begin
      fail($sformatf("%s: read %0d lost in the die model", where(), id));
      return;
    end
    line = reads[index].line;
    value = reads[index].beats[72 * beat +: 72] ^ take_injection(CHANNEL, line, beat);
    status = ecc_decode(value, data);
    count_fault(CHANNEL, status);
    if (beat == 0) begin
      first_beat_pin_ps[line_key(CHANNEL, line)] = now_ps() + 124 + 20 * longint'(rd_trim[4:0]);
      last_lane_pin_ps[line_key(CHANNEL, line)] = now_ps() + 124 + 20 * longint'(latest_code());
    end
    if (beat == 7) begin
      reads.delete(index);
    end

    if (verbose) begin
      $display("%0.3f ns: %s returns beat %0d of line %0h: %h", $realtime, where(), beat, line, value);
    end
    rd_dq = value;
    strobe = 4'hf;
    #(real'(high_ps) / 1000.0);
    strobe = 4'h0;
  endtask

  // commands in a reset
  // A core reset stops READs at its synchronized assertion (the third edge). A READ that the sequencer issues on
  // that edge reaches the pins through the top's launch stage on the next one, and none may follow it. Write launch
  // still issues every line of the write FIFO, so WRITEs may follow for 8 lines of 8 cycles. A power-on reset
  // stops both at once.
  function automatic void check_command_in_reset(logic [1:0] command, logic [22:0] line, longint time_ps);
    if (power_on_in_reset) begin
      if (time_ps > core_reset_fall_ps + 5 * period_ps) begin
        fail($sformatf("%s: command %0d to line %0h %0.1f cycles after por_rst_n fell", where(), command, line,
                       cycles_between(core_reset_fall_ps, time_ps)));
      end
      return;
    end
    if (core_reset_assert_ps < 0 || time_ps < core_reset_assert_ps + 2 * period_ps) begin
      if (core_reset_assert_ps >= 0 && time_ps > core_reset_assert_ps + period_ps && command == CA_READ) begin
        last_read_in_reset[CHANNEL]++;
        count_check("die: last READ on the edge after the synchronized core reset");
      end
      return;
    end
    if (command != CA_WRITE) begin
      fail($sformatf("%s: command %0d to line %0h %0.1f cycles after the synchronized core reset", where(), command, line,
                     cycles_between(core_reset_assert_ps, time_ps)));
      return;
    end
    drain_writes[CHANNEL]++;
    if (time_ps > core_reset_assert_ps + 64 * period_ps) begin
      fail($sformatf("%s: WRITE to line %0h %0.1f cycles after the synchronized core reset, later than the drain of a full write FIFO",
                     where(), line, cycles_between(core_reset_assert_ps, time_ps)));
    end else if (drain_writes[CHANNEL] > 8) begin
      fail($sformatf("%s: WRITE %0d to line %0h in one core reset, more than the write FIFO holds", where(),
                     drain_writes[CHANNEL], line));
    end else begin
      count_check("die: WRITE drained in a core reset");
    end
  endfunction

  // command bus, sampled in the middle of its cycle
  always @(posedge wr_clk[0]) begin
    longint time_ps;
    logic [22:0] line;
    time_ps = now_ps();
    line = ca[22:0];

    // a random start state shows on ca until the power-on reset has passed the synchronizer, the traffic clear,
    // the command register and the top's launch stage, on the fourth core edge. The shift mode clocks the same
    // flops with scan_clk, so ca is not judged then either.
    if (cycle > 3 && !scan_shift) begin
      if ($isunknown(ca)) begin
        if (!core_domain_in_reset) begin
          fail($sformatf("%s: ca is unknown", where()));
        end
      end else if (ca[24:23] != CA_NOP) begin
        command_record_t record;
        if (verbose) begin
          $display("%0.3f ns: %s takes command %0d for line %0h", $realtime, where(), ca[24:23], line);
        end
        record.time_ps = time_ps;
        record.command = ca[24:23];
        record.line = line;
        commands[CHANNEL].push_back(record);
        if (core_domain_in_reset) begin
          check_command_in_reset(ca[24:23], line, time_ps);
        end
      end

      if (!$isunknown(ca) && ca[24:23] == CA_READ) begin
        read_t record;
        if (last_read_ps >= 0 && time_ps - last_read_ps < 8 * period_ps - period_ps / 2) begin
          fail($sformatf("%s: READ %0.1f cycles after the previous READ", where(), cycles_between(last_read_ps, time_ps)));
        end
        last_read_ps = time_ps;
        count_check("die: read spacing");
        record.id = read_count;
        record.command_ps = time_ps;
        record.line = line;
        for (int beat = 0; beat < 8; beat++) begin
          record.beats[72 * beat +: 72] = dram_beat(CHANNEL, line, beat);
        end
        reads.push_back(record);
        for (int beat = 0; beat < 8; beat++) begin
          automatic int beat_index = beat;
          automatic int id = read_count;
          automatic longint at_ps = time_ps + longint'(effective_trl() + beat) * period_ps + phase_ps[CHANNEL];
          fork
            return_beat(id, beat_index, at_ps);
          join_none
        end
        read_count++;
      end

      if (!$isunknown(ca) && ca[24:23] == CA_WRITE) begin
        burst_t burst;
        if (last_write_ps_any >= 0 && time_ps - last_write_ps_any < 8 * period_ps - period_ps / 2) begin
          fail($sformatf("%s: WRITE %0.1f cycles after the previous WRITE", where(), cycles_between(last_write_ps_any, time_ps)));
        end
        last_write_ps_any = time_ps;
        count_check("die: write spacing");
        last_write_ps[line_key(CHANNEL, line)] = time_ps;
        burst.command_ps = time_ps;
        burst.line = line;
        burst.seen = '0;
        burst.beats = '0;
        bursts.push_back(burst);
      end

      if (!$isunknown(ca) && ca[24:23] == 2'd3) begin
        fail($sformatf("%s: command code 3 on ca", where()));
      end

      while (bursts.size() > 0 && time_ps > longint'(bursts[0].command_ps) + 9 * period_ps + period_ps / 2) begin
        if (bursts[0].seen != 32'hffff_ffff) begin
          fail($sformatf("%s: WRITE to line %0h is missing lane beats (seen %h)", where(), bursts[0].line, bursts[0].seen));
        end else begin
          count_check("die: write beats present");
        end
        void'(bursts.pop_front());
      end
    end
  end

  // write lanes
  function automatic void commit_beat(int index, int beat);
    logic [71:0] value;
    logic [63:0] data;
    logic [7:0] expected_check;
    value = bursts[index].beats[72 * beat +: 72];
    data = beat_data(value);
    expected_check = ecc_encode(data);
    if (beat_check(value) != expected_check && beat_check(value) != (expected_check ^ POISON_MASK)) begin
      fail($sformatf("%s: WRITE beat %0d of line %0h has check bits %h, not %h or the poison pattern", where(), beat,
                     bursts[index].line, beat_check(value), expected_check));
    end
    dram_store(CHANNEL, bursts[index].line, beat, value);
    for (int i = 0; i < reads.size(); i++) begin
      if (reads[i].line == bursts[index].line && reads[i].command_ps > bursts[index].command_ps) begin
        reads[i].beats[72 * beat +: 72] = value;
      end
    end
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    // the lane's data, and ca with lane 0, change only on the core edge that makes the lane's forwarded clock
    // fall; the constraints' setup multicycle of 0 and hold multicycle of -1 on these ports rest on it. The
    // value at a rising edge must still stand just ahead of the next fall, where the launch flops' update follows.
    logic [42:0] lane_value;
    logic [42:0] rise_value;
    bit rise_taken = 1'b0;

    assign lane_value = {lane == 0 ? ca : 25'd0, wr_dq[18 * lane +: 18]};

    always @(posedge wr_clk[lane]) begin
      rise_value = lane_value;
      rise_taken = cycle > 3 && !power_on_in_reset && !scan_shift;
    end

    always @(negedge wr_clk[lane]) begin
      if (rise_taken && !scan_shift) begin
        if (lane_value !== rise_value) begin
          fail($sformatf("%s: write lane %0d changed between the rise of its clock and its fall, not with the fall",
                         where(), lane));
        end else begin
          count_check("die: write lane changes with its clock's fall");
        end
      end
    end

    always @(posedge wr_clk[lane]) begin
      longint elapsed;
      int beat;
      for (int i = 0; i < bursts.size() && !scan_shift; i++) begin
        elapsed = now_ps() - longint'(bursts[i].command_ps);
        beat = int'((elapsed + period_ps / 2) / period_ps) - 1;
        if (beat >= 0 && beat < 8 && !bursts[i].seen[4 * beat + lane]) begin
          bursts[i].beats[72 * beat + 18 * lane +: 18] = wr_dq[18 * lane +: 18];
          bursts[i].seen[4 * beat + lane] = 1'b1;
          if (bursts[i].seen[4 * beat +: 4] == 4'hf) begin
            commit_beat(i, beat);
          end
        end
      end
    end
  end

  // a trim code may change only once its lane is idle
  always @(rd_trim) begin
    longint launch_ps;
    for (int lane = 0; lane < 4; lane++) begin
      if (trim_known && !scan_shift && !$isunknown(rd_trim[5 * lane +: 5])
          && rd_trim[5 * lane +: 5] != trim_seen[5 * lane +: 5]) begin
        count_check("die: trim change while idle");
        if (last_read_ps >= 0) begin
          launch_ps = last_read_ps - high_ps;
          if (now_ps() - launch_ps < longint'(effective_trl() + 12) * period_ps - 20) begin
            fail($sformatf("%s: rd_trim of lane %0d changed %0.2f cycles after a READ command (trl %0d)", where(), lane,
                           cycles_between(launch_ps, now_ps()), effective_trl()));
          end
        end
      end
    end
    trim_known = !$isunknown(rd_trim);
    trim_seen = rd_trim;
  end

endmodule
