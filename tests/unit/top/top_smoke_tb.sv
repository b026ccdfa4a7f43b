`timescale 1ns / 1ps

module top_smoke_tb;

  import dte_pkg::*;

  localparam int RANGE_TILE = 2;
  localparam int RANGE_TILES = 12;
  localparam int RING_BITS = 64 + 4 * 57;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic por_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_si = 1'b0;
  logic ring_so;
  logic ring_capture = 1'b0;
  logic ring_shift = 1'b0;
  logic [3:0]       host_req_valid = '0;
  logic [3:0]       host_req_ready;
  logic [3:0][63:0] host_req_data = '0;
  logic [3:0]       host_rsp_valid;
  logic [3:0]       host_rsp_ready = '1;
  logic [3:0][63:0] host_rsp_data;
  logic [35:0]      scan_out;
  int errors = 0;
  longint cycle = 0;

  always #0.4445 core_clk = !core_clk;
  always #5 ring_clk = !ring_clk;
  always @(posedge core_clk) cycle <= cycle + 1;

  dte dut (
    .ch0_rd_dq('0), .ch0_rd_dqs('0), .ch0_rd_trim(), .ch0_wr_dq(), .ch0_wr_clk(), .ch0_ca(),
    .ch1_rd_dq('0), .ch1_rd_dqs('0), .ch1_rd_trim(), .ch1_wr_dq(), .ch1_wr_clk(), .ch1_ca(),
    .ch2_rd_dq('0), .ch2_rd_dqs('0), .ch2_rd_trim(), .ch2_wr_dq(), .ch2_wr_clk(), .ch2_ca(),
    .ch3_rd_dq('0), .ch3_rd_dqs('0), .ch3_rd_trim(), .ch3_wr_dq(), .ch3_wr_clk(), .ch3_ca(),
    .host0_req_valid(host_req_valid[0]), .host0_req_ready(host_req_ready[0]), .host0_req_data(host_req_data[0]),
    .host0_rsp_valid(host_rsp_valid[0]), .host0_rsp_ready(host_rsp_ready[0]), .host0_rsp_data(host_rsp_data[0]),
    .host1_req_valid(host_req_valid[1]), .host1_req_ready(host_req_ready[1]), .host1_req_data(host_req_data[1]),
    .host1_rsp_valid(host_rsp_valid[1]), .host1_rsp_ready(host_rsp_ready[1]), .host1_rsp_data(host_rsp_data[1]),
    .host2_req_valid(host_req_valid[2]), .host2_req_ready(host_req_ready[2]), .host2_req_data(host_req_data[2]),
    .host2_rsp_valid(host_rsp_valid[2]), .host2_rsp_ready(host_rsp_ready[2]), .host2_rsp_data(host_rsp_data[2]),
    .host3_req_valid(host_req_valid[3]), .host3_req_ready(host_req_ready[3]), .host3_req_data(host_req_data[3]),
    .host3_rsp_valid(host_rsp_valid[3]), .host3_rsp_ready(host_rsp_ready[3]), .host3_rsp_data(host_rsp_data[3]),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .ring_si(ring_si), .ring_so(ring_so),
    .ring_capture(ring_capture), .ring_shift(ring_shift), .ring_update(1'b0),
    .scan_clk(1'b0), .scan_mode(1'b0), .scan_en(1'b0), .scan_in('0), .scan_out(scan_out),
    .core_clk(core_clk), .core_rst_n(core_rst_n), .por_rst_n(por_rst_n)
  );

`ifdef DTE_CHANNEL_STUB
  bind dte_channel dte_channel_stub u_stub (.*);
`endif

  // conversion time from the table state
  longint state_cycle [8];

  logic [2:0] last_state = '0;

  always @(posedge core_clk) begin
    last_state <= dut.u_lock_table.entry_state[0];
    if (dut.u_lock_table.entry_state[0] != last_state) begin
      state_cycle[dut.u_lock_table.entry_state[0]] <= cycle;
    end
  end

  // response flits per host channel
  logic [63:0] response [4][$];

  always @(posedge core_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (host_rsp_valid[c] && host_rsp_ready[c]) begin
        response[c].push_back(host_rsp_data[c]);
      end
    end
  end

  task automatic send(input int c, input logic [63:0] flit);
    @(negedge core_clk);
    host_req_valid[c] = 1'b1;
    host_req_data[c] = flit;
    @(posedge core_clk);
    while (!host_req_ready[c]) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
    host_req_valid[c] = 1'b0;
  endtask

  function automatic logic [63:0] header(input logic [3:0] op, input logic [7:0] tag);
    return {op, tag, 52'd0};
  endfunction

  task automatic expect_header(input int c, input logic [3:0] op, input logic [7:0] tag, input logic [3:0] status, output logic [63:0] flit);
    int wait_cycles = 0;
    while (response[c].size() == 0) begin
      @(posedge core_clk);
      wait_cycles++;
      if (wait_cycles > 2000) begin
        $display("FAIL host %0d: no response to tag %0d", c, tag);
        errors++;
        flit = '0;
        return;
      end
    end
    flit = response[c].pop_front();
    if (flit[63:60] != op || flit[59:52] != tag || flit[51:48] != status) begin
      $display("FAIL host %0d: header %h, expected op %0d tag %0d status %0d", c, flit, op, tag, status);
      errors++;
    end
  endtask

  task automatic expect_read(input int c, input logic [7:0] tag, input logic [63:0] line [8]);
    logic [63:0] flit;
    expect_header(c, OP_READ, tag, STATUS_OK, flit);
    for (int w = 0; w < 9; w++) begin
      int wait_cycles = 0;
      while (response[c].size() == 0 && wait_cycles < 2000) begin
        @(posedge core_clk);
        wait_cycles++;
      end
      flit = response[c].pop_front();
      if (w < 8 && flit != line[w]) begin
        $display("FAIL host %0d: read word %0d is %h, expected %h", c, w, flit, line[w]);
        errors++;
      end
      if (w == 8 && flit != 64'd0) begin
        $display("FAIL host %0d: trailer %h", c, flit);
        errors++;
      end
    end
  endtask

  task automatic write_line(input int c, input logic [7:0] tag, input int address, input logic [63:0] line [8]);
    send(c, header(OP_WRITE, tag) | 64'(address));
    for (int w = 0; w < 8; w++) begin
      send(c, line[w]);
    end
  endtask

  // ring status: the top segment leaves last
  task automatic read_status(output logic [63:0] status);
    logic [RING_BITS-1:0] captured;
    @(negedge ring_clk);
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    ring_shift = 1'b1;
    for (int i = 0; i < RING_BITS; i++) begin
      @(posedge ring_clk);
      captured = {ring_so, captured[RING_BITS-1:1]};
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    status = captured[RING_BITS-1 -: 64];
  endtask

  task automatic wait_state(input int entry, input logic [2:0] state, input int limit);
    logic [63:0] status;
    for (int i = 0; i < limit; i++) begin
      read_status(status);
      if (status[3*entry +: 3] == state) begin
        return;
      end
    end
    $display("FAIL entry %0d never reached state %0d (status %h)", entry, state, status);
    errors++;
  endtask

  // original and transposed images of the range
  logic [63:0] original [4][256][8];

  function automatic logic [63:0] memory_word(input int c, input int address, input int w);
    case (c)
      0: return dut.u_channel0.u_stub.memory[address][w];
      1: return dut.u_channel1.u_stub.memory[address][w];
      2: return dut.u_channel2.u_stub.memory[address][w];
      default: return dut.u_channel3.u_stub.memory[address][w];
    endcase
  endfunction

  // vertical: line w of a tile holds plane b of column w in word b
  task automatic check_image(input bit vertical);
    for (int t = RANGE_TILE; t < RANGE_TILE + RANGE_TILES; t++) begin
      for (int r = 0; r < 8; r++) begin
        for (int w = 0; w < 8; w++) begin
          logic [63:0] expected;
          logic [63:0] actual;
          expected = vertical ? transpose_word(t, r, w) : original[r % 4][2*t + r / 4][w];
          actual = memory_word(r % 4, 2*t + r / 4, w);
          if (actual != expected) begin
            $display("FAIL tile %0d line %0d word %0d: %h, expected %h", t, r, w, actual, expected);
            errors++;
          end
        end
      end
    end
  endtask

  // V[w][b] bit (8r + k) = W[r][w] bit (8k + b)
  function automatic logic [63:0] transpose_word(input int t, input int w, input int b);
    logic [63:0] plane;
    for (int r = 0; r < 8; r++) begin
      for (int k = 0; k < 8; k++) begin
        plane[8*r+k] = original[r % 4][2*t + r / 4][w][8*k+b];
      end
    end
    return plane;
  endfunction

  initial begin
    logic [63:0] line [8];
    logic [63:0] flit;
    logic [63:0] status;

    repeat (80) @(posedge core_clk);
    por_rst_n = 1'b1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (10) @(posedge core_clk);

    // fill the range and one line outside it on every channel
    for (int c = 0; c < 4; c++) begin
      for (int a = 2 * RANGE_TILE; a < 2 * (RANGE_TILE + RANGE_TILES) + 1; a++) begin
        for (int w = 0; w < 8; w++) begin
          original[c][a][w] = {$urandom, $urandom};
          line[w] = original[c][a][w];
        end
        write_line(c, 8'(a), a, line);
        expect_header(c, OP_WRITE, 8'(a), STATUS_OK, flit);
      end
    end
    for (int c = 0; c < 4; c++) begin
      line = original[c][2 * RANGE_TILE + 1];
      send(c, header(OP_READ, 8'h40) | 64'(2 * RANGE_TILE + 1));
      expect_read(c, 8'h40, line);
    end

    // table commands and refusals
    send(0, header(OP_ENTER, 8'h50) | (64'(RANGE_TILES * 512) << 32) | 64'(RANGE_TILE * 512));
    expect_header(0, OP_ENTER, 8'h50, STATUS_OK, flit);
    if (flit[3:0] != 4'd0) begin
      $display("FAIL ENTER allocated entry %0d", flit[3:0]);
      errors++;
    end
    send(1, header(OP_ENTER, 8'h51) | (64'd512 << 32) | 64'((RANGE_TILE + 2) * 512));
    expect_header(1, OP_ENTER, 8'h51, STATUS_OVERLAP, flit);
    send(1, header(OP_ENTER, 8'h52) | (64'd512 << 32) | 64'd100);
    expect_header(1, OP_ENTER, 8'h52, STATUS_INVALID, flit);
    send(1, header(OP_ENTER, 8'h53) | (64'd0 << 32) | 64'd4096);
    expect_header(1, OP_ENTER, 8'h53, STATUS_INVALID, flit);
    send(1, header(OP_ENTER, 8'h54) | (64'd1024 << 32) | 64'h7FFF_FE00);
    expect_header(1, OP_ENTER, 8'h54, STATUS_INVALID, flit);
    send(3, header(OP_EXIT, 8'h55));
    expect_header(3, OP_EXIT, 8'h55, STATUS_INVALID, flit);
    send(3, header(4'd7, 8'h56));
    expect_header(3, 4'd7, 8'h56, STATUS_INVALID, flit);

    // a pending range still allows access
    send(2, header(OP_READ, 8'h57) | 64'(2 * RANGE_TILE));
    expect_read(2, 8'h57, original[2][2 * RANGE_TILE]);

    // slow the partitions down so that the locks are seen during the conversion
    dut.u_channel0.u_stub.walk_read_gap = 40;
    send(2, header(OP_FLUSH_DONE, 8'h60));
    expect_header(2, OP_FLUSH_DONE, 8'h60, STATUS_OK, flit);
    send(2, header(OP_FLUSH_DONE, 8'h61));
    expect_header(2, OP_FLUSH_DONE, 8'h61, STATUS_INVALID, flit);
    send(1, header(OP_READ, 8'h62) | 64'(2 * RANGE_TILE + 3));
    expect_header(1, OP_READ, 8'h62, STATUS_LOCKED, flit);
    line = original[3][2 * RANGE_TILE];
    write_line(3, 8'h63, 2 * RANGE_TILE, line);
    expect_header(3, OP_WRITE, 8'h63, STATUS_LOCKED, flit);
    send(3, header(OP_READ, 8'h64) | 64'(2 * (RANGE_TILE + RANGE_TILES)));
    expect_read(3, 8'h64, original[3][2 * (RANGE_TILE + RANGE_TILES)]);

    wait_state(0, ENTRY_VERTICAL, 200);
    $display("entry: %0d tiles converted in %0d cycles", RANGE_TILES, state_cycle[ENTRY_VERTICAL] - state_cycle[ENTRY_CONVERTING]);
    check_image(1'b1);
    send(0, header(OP_READ, 8'h65) | 64'(2 * RANGE_TILE));
    expect_header(0, OP_READ, 8'h65, STATUS_LOCKED, flit);

    // exit at full rate
    dut.u_channel0.u_stub.walk_read_gap = 0;
    send(0, header(OP_EXIT, 8'h70));
    expect_header(0, OP_EXIT, 8'h70, STATUS_OK, flit);
    wait_state(0, ENTRY_FREE, 200);
    $display("exit: %0d tiles restored in %0d cycles", RANGE_TILES, state_cycle[ENTRY_FREE] - state_cycle[ENTRY_RESTORING]);
    check_image(1'b0);
    send(0, header(OP_READ, 8'h71) | 64'(2 * RANGE_TILE + 1));
    expect_read(0, 8'h71, original[0][2 * RANGE_TILE + 1]);

    if (errors == 0) begin
      $display("PASS top smoke");
    end else begin
      $display("FAIL top smoke: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL top smoke: time-out");
    $finish;
  end

endmodule
