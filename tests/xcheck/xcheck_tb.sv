module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 0.8889;
  localparam real RING_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 5.0;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 200;
  localparam int WRITE_BEATS = 8;
  localparam logic [1:0] COMMAND_WRITE = 2'd2;
  localparam int REPORT_LIMIT = 20;

  // clocks
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  // resets, asserted from the start
  logic core_rst_n = 1'b0;
  logic por_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // idle inputs
  logic [3:0][71:0] rd_dq = '0;
  logic [3:0][3:0]  rd_dqs = '0;
  logic [3:0]       req_valid = '0;
  logic [3:0][63:0] req_data = '0;
  logic [3:0]       rsp_ready = '1;
  logic             ring_si = 1'b0;
  logic             ring_capture = 1'b0;
  logic             ring_shift = 1'b0;
  logic             ring_update = 1'b0;
  logic             scan_mode = 1'b0;
  logic             scan_en = 1'b0;
  logic [35:0]      scan_in = '0;

  // outputs
  logic [3:0][19:0] rd_trim;
  logic [3:0][71:0] wr_dq;
  logic [3:0][3:0]  wr_clk;
  logic [3:0][24:0] ca;
  logic [3:0]       req_ready;
  logic [3:0]       rsp_valid;
  logic [3:0][63:0] rsp_data;
  logic             ring_so;
  logic [35:0]      scan_out;

  dte dut (
    .ch0_rd_dq       (rd_dq[0]),
    .ch0_rd_dqs      (rd_dqs[0]),
    .ch0_rd_trim     (rd_trim[0]),
    .ch0_wr_dq       (wr_dq[0]),
    .ch0_wr_clk      (wr_clk[0]),
    .ch0_ca          (ca[0]),

    .ch1_rd_dq       (rd_dq[1]),
    .ch1_rd_dqs      (rd_dqs[1]),
    .ch1_rd_trim     (rd_trim[1]),
    .ch1_wr_dq       (wr_dq[1]),
    .ch1_wr_clk      (wr_clk[1]),
    .ch1_ca          (ca[1]),

    .ch2_rd_dq       (rd_dq[2]),
    .ch2_rd_dqs      (rd_dqs[2]),
    .ch2_rd_trim     (rd_trim[2]),
    .ch2_wr_dq       (wr_dq[2]),
    .ch2_wr_clk      (wr_clk[2]),
    .ch2_ca          (ca[2]),

    .ch3_rd_dq       (rd_dq[3]),
    .ch3_rd_dqs      (rd_dqs[3]),
    .ch3_rd_trim     (rd_trim[3]),
    .ch3_wr_dq       (wr_dq[3]),
    .ch3_wr_clk      (wr_clk[3]),
    .ch3_ca          (ca[3]),

    .host0_req_valid (req_valid[0]),
    .host0_req_ready (req_ready[0]),
    .host0_req_data  (req_data[0]),
    .host0_rsp_valid (rsp_valid[0]),
    .host0_rsp_ready (rsp_ready[0]),
    .host0_rsp_data  (rsp_data[0]),

    .host1_req_valid (req_valid[1]),
    .host1_req_ready (req_ready[1]),
    .host1_req_data  (req_data[1]),
    .host1_rsp_valid (rsp_valid[1]),
    .host1_rsp_ready (rsp_ready[1]),
    .host1_rsp_data  (rsp_data[1]),

    .host2_req_valid (req_valid[2]),
    .host2_req_ready (req_ready[2]),
    .host2_req_data  (req_data[2]),
    .host2_rsp_valid (rsp_valid[2]),
    .host2_rsp_ready (rsp_ready[2]),
    .host2_rsp_data  (rsp_data[2]),

    .host3_req_valid (req_valid[3]),
    .host3_req_ready (req_ready[3]),
    .host3_req_data  (req_data[3]),
    .host3_rsp_valid (rsp_valid[3]),
    .host3_rsp_ready (rsp_ready[3]),
    .host3_rsp_data  (rsp_data[3]),

    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_si         (ring_si),
    .ring_so         (ring_so),
    .ring_capture    (ring_capture),
    .ring_shift      (ring_shift),
    .ring_update     (ring_update),

    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),

    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .por_rst_n       (por_rst_n)
  );

  // checks
  int errors = 0;
  int checks = 0;
  int cycle = 0;
  bit released = 1'b0;
  int write_beats_left [4] = '{default: 0};

  task automatic expect_known(string name, logic [71:0] value);
    checks++;
    if ($isunknown(value)) begin
      errors++;
      if (errors <= REPORT_LIMIT) begin
        $display("xcheck: %0.1f ns, cycle %0d after release: %s is unknown (%h)", $realtime, cycle, name, value);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (released && cycle < RUN_CYCLES) begin
      cycle++;
      expect_known("ring_so", 72'(ring_so));
      for (int channel = 0; channel < 4; channel++) begin
        expect_known($sformatf("ch%0d_ca", channel), 72'(ca[channel]));
        expect_known($sformatf("ch%0d_wr_clk", channel), 72'(wr_clk[channel]));
        expect_known($sformatf("ch%0d_rd_trim", channel), 72'(rd_trim[channel]));
        expect_known($sformatf("host%0d_req_ready", channel), 72'(req_ready[channel]));
        expect_known($sformatf("host%0d_rsp_valid", channel), 72'(rsp_valid[channel]));

        // data is checked only where its valid or command says it is carried
        if (rsp_valid[channel] === 1'b1) begin
          expect_known($sformatf("host%0d_rsp_data", channel), 72'(rsp_data[channel]));
        end
        if (write_beats_left[channel] > 0) begin
          expect_known($sformatf("ch%0d_wr_dq", channel), wr_dq[channel]);
          write_beats_left[channel]--;
        end
        if (ca[channel][24:23] === COMMAND_WRITE) begin
          write_beats_left[channel] = WRITE_BEATS;
        end
      end
    end
  end

  // reset sequence
  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(CORE_PERIOD / 4);
        core_rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        #(RING_PERIOD / 4);
        ring_rst_n = 1'b1;
      end
      begin
        fork
          repeat (CORE_RESET_CYCLES) @(posedge core_clk);
          repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        join
        #(CORE_PERIOD / 4);
        por_rst_n = 1'b1;
      end
    join
    $display("xcheck: resets released at %0.1f ns", $realtime);
    released = 1'b1;

`ifdef XCHECK_FORCE_X
    // known-bad run: the ring output is forced unknown halfway, and the check must fail
    repeat (RUN_CYCLES / 2) @(posedge core_clk);
    force ring_so = 1'bx;
`endif

    wait (cycle == RUN_CYCLES);
    if (errors == 0) begin
      $display("xcheck: PASS, %0d cycles after release, %0d values checked", RUN_CYCLES, checks);
      $finish;
    end
    $display("xcheck: FAIL, %0d of %0d values unknown", errors, checks);
    $fatal(1, "xcheck failed");
  end

endmodule
