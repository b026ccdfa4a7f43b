`timescale 1ps / 1ps

module channel_smoke_tb;

  localparam int PERIOD = 888;
  localparam int RING_PERIOD = 10000;
  localparam int TRL = 12;

  logic [71:0] rd_dq;
  logic [3:0]  rd_dqs;
  logic [19:0] rd_trim;
  logic [71:0] wr_dq;
  logic [24:0] ca;
  logic        req_host_valid;
  logic        req_host_ready;
  logic        req_host_write;
  logic [22:0] req_host_addr;
  logic        req_host_served;
  logic        req_walk_valid;
  logic        req_walk_ready;
  logic        req_walk_write;
  logic [22:0] req_walk_addr;
  logic        req_walk_written;
  logic        wdata_valid;
  logic        wdata_ready;
  logic [63:0] wdata_data;
  logic        rsp_valid;
  logic        rsp_ready;
  logic        rsp_ack;
  logic [63:0] rsp_data;
  logic [1:0]  rsp_status;
  logic        tile_exit;
  logic        tile_out_valid;
  logic        tile_out_ready;
  logic [63:0] tile_out_data;
  logic        tile_out_poison;
  logic        tile_in_valid;
  logic        tile_in_ready;
  logic [63:0] tile_in_data;
  logic        tile_in_poison;
  logic        tile_idle;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_si;
  logic        ring_so;
  logic        ring_capture;
  logic        ring_shift;
  logic        ring_update;
  logic        scan_clk;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        core_clk;
  logic        core_rst_n;
  logic        por_rst_n;

  dte_channel dut (.*);

  int errors = 0;

  // clocks
  initial begin
    core_clk = 1'b0;
    forever #(PERIOD / 2) core_clk = !core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  // reference SEC-DED encoder, written from the code's definition
  function automatic logic [71:0] encode_word(logic [63:0] data, logic poison);
    logic [71:0] codeword;
    logic [7:0]  check;
    int          index;
    codeword = '0;
    index = 0;
    for (int position = 1; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        codeword[position] = data[index];
        index++;
      end
    end
    check = '0;
    for (int j = 0; j < 7; j++) begin
      for (int position = 1; position < 72; position++) begin
        if (((position >> j) & 1) == 1 && (position & (position - 1)) != 0) begin
          check[j] ^= codeword[position];
        end
      end
    end
    check[7] = ^data ^ ^check[6:0];
    if (poison) begin
      check ^= 8'h03;
    end
    return {check, data};
  endfunction

  function automatic logic [71:0] to_beat(logic [71:0] word);
    logic [71:0] beat;
    for (int l = 0; l < 4; l++) begin
      beat[18*l +: 16] = word[16*l +: 16];
      beat[18*l + 16 +: 2] = word[64 + 2*l +: 2];
    end
    return beat;
  endfunction

  function automatic logic [71:0] from_beat(logic [71:0] beat);
    logic [71:0] word;
    for (int l = 0; l < 4; l++) begin
      word[16*l +: 16] = beat[18*l +: 16];
      word[64 + 2*l +: 2] = beat[18*l + 16 +: 2];
    end
    return word;
  endfunction

  function automatic logic [63:0] pattern(int line, int word);
    return {32'(line * 977 + 13), 32'(word * 40503 + line)} ^ 64'h5a5a_0f0f_3c3c_9696;
  endfunction

  // DRAM model: {check, data} words by line address
  logic [8*72-1:0] memory [logic [22:0]];

  function automatic logic [71:0] memory_word(logic [22:0] addr, int word);
    if (memory.exists(addr)) begin
      return memory[addr][72*word +: 72];
    end
    return encode_word(pattern(int'(addr), word), 1'b0);
  endfunction

  int read_commands = 0;
  time first_strobe;
  int write_commands = 0;

  task automatic return_beats(logic [22:0] addr);
    #((TRL - 1) * PERIOD + 137);
    for (int i = 0; i < 8; i++) begin
      rd_dq = to_beat(memory_word(addr, i));
      #(PERIOD / 4);
      rd_dqs = 4'hf;
      if (i == 0) begin
        first_strobe = $time;
      end
      #(PERIOD / 2);
      rd_dqs = 4'h0;
      #(PERIOD - PERIOD / 4 - PERIOD / 2);
    end
  endtask

  task automatic take_write(logic [22:0] addr);
    logic [8*72-1:0] words;
    for (int i = 0; i < 8; i++) begin
      @(negedge core_clk);
      words[72*i +: 72] = from_beat(wr_dq);
    end
    memory[addr] = words;
  endtask

  always @(negedge core_clk) begin
    if (por_rst_n) begin
      case (ca[24:23])
        2'd1: begin
          read_commands++;
          fork
            return_beats(ca[22:0]);
          join_none
        end
        2'd2: begin
          write_commands++;
          fork
            take_write(ca[22:0]);
          join_none
        end
        default: begin
        end
      endcase
    end
  end

  // host responses and walker words, collected as they leave
  logic [66:0] responses [$];
  logic [64:0] tile_words [$];
  int          served = 0;
  int          walked = 0;

  always @(posedge core_clk) begin
    if (!por_rst_n) begin
      responses.delete();
      tile_words.delete();
      served = 0;
      walked = 0;
    end else begin
      if (rsp_valid && rsp_ready) begin
        responses.push_back({rsp_ack, rsp_status, rsp_data});
      end
      if (tile_out_valid && tile_out_ready) begin
        tile_words.push_back({tile_out_poison, tile_out_data});
      end
      if (req_host_served) begin
        served++;
      end
      if (req_walk_written) begin
        walked++;
      end
    end
  end

  task automatic host_request(logic write, logic [22:0] addr);
    @(negedge core_clk);
    req_host_valid = 1'b1;
    req_host_write = write;
    req_host_addr = addr;
    @(posedge core_clk);
    while (!req_host_ready) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
    req_host_valid = 1'b0;
  endtask

  task automatic host_words(int line);
    for (int i = 0; i < 8; i++) begin
      @(negedge core_clk);
      wdata_valid = 1'b1;
      wdata_data = pattern(line + 1000, i);
      @(posedge core_clk);
      while (!wdata_ready) begin
        @(posedge core_clk);
      end
    end
    @(negedge core_clk);
    wdata_valid = 1'b0;
  endtask

  task automatic walker_request(logic write, logic [22:0] addr);
    @(negedge core_clk);
    req_walk_valid = 1'b1;
    req_walk_write = write;
    req_walk_addr = addr;
    @(posedge core_clk);
    while (!req_walk_ready) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
    req_walk_valid = 1'b0;
  endtask

  task automatic tile_word(logic [63:0] data, logic poison);
    @(negedge core_clk);
    tile_in_valid = 1'b1;
    tile_in_data = data;
    tile_in_poison = poison;
    @(posedge core_clk);
    while (!tile_in_ready) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
    tile_in_valid = 1'b0;
  endtask

  // column words back to back, one a cycle while tile_in_ready allows
  task automatic tile_stream(logic [63:0] words [8]);
    for (int r = 0; r < 8; r++) begin
      @(negedge core_clk);
      tile_in_valid = 1'b1;
      tile_in_data = words[r];
      tile_in_poison = 1'b0;
      @(posedge core_clk);
      while (!tile_in_ready) begin
        @(posedge core_clk);
      end
    end
    @(negedge core_clk);
    tile_in_valid = 1'b0;
  endtask

  // ready inputs held low at random, then high again
  task automatic random_ready(int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      rsp_ready = $urandom_range(0, 2) != 0;
      tile_out_ready = $urandom_range(0, 2) != 0;
    end
    @(negedge core_clk);
    rsp_ready = 1'b1;
    tile_out_ready = 1'b1;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // ring access: 57 bits a segment, lowest bit out first
  task automatic ring_cycle(logic capture, logic shift_bit, logic shift, logic update);
    @(negedge ring_clk);
    ring_capture = capture;
    ring_shift = shift;
    ring_update = update;
    ring_si = shift_bit;
    @(posedge ring_clk);
    #1;
    ring_capture = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
  endtask

  task automatic ring_exchange(logic [56:0] shift_in, output logic [56:0] shift_out);
    ring_cycle(1'b1, 1'b0, 1'b0, 1'b0);
    for (int i = 0; i < 57; i++) begin
      shift_out[i] = ring_so;
      ring_cycle(1'b0, shift_in[i], 1'b1, 1'b0);
    end
  endtask

  logic [63:0] columns [8];
  logic [63:0] planes [8];
  logic [71:0] word;
  logic [56:0] ring_out;
  logic [56:0] ring_in;
  int          latency;

  initial begin
    rd_dq = '0;
    rd_dqs = '0;
    req_host_valid = 1'b0;
    req_host_write = 1'b0;
    req_host_addr = '0;
    req_walk_valid = 1'b0;
    req_walk_write = 1'b0;
    req_walk_addr = '0;
    wdata_valid = 1'b0;
    wdata_data = '0;
    rsp_ready = 1'b1;
    tile_exit = 1'b0;
    tile_out_ready = 1'b1;
    tile_in_valid = 1'b0;
    tile_in_data = '0;
    tile_in_poison = 1'b0;
    ring_rst_n = 1'b0;
    ring_si = 1'b0;
    ring_capture = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    por_rst_n = 1'b0;

    repeat (64) @(posedge core_clk);
    #(4 * RING_PERIOD);
    por_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_cycles(20);
    check(ca == '0 && !rsp_valid && !tile_out_valid && tile_idle, "outputs after reset");
    check(rd_trim == {4{5'd16}} && scan_out == '0, "trim and scan after reset");

    // host writes, then reads of the same lines
    for (int line = 0; line < 6; line++) begin
      fork
        host_request(1'b1, 23'(100 + line));
        host_words(line);
      join
    end
    wait_cycles(80);
    check(responses.size() == 6, $sformatf("write acknowledgements: %0d", responses.size()));
    for (int i = 0; i < responses.size(); i++) begin
      check(responses[i][66] == 1'b1, "write answered with rsp_ack");
    end
    check(write_commands == 6 && served == 6, $sformatf("writes issued %0d served %0d", write_commands, served));
    for (int line = 0; line < 6; line++) begin
      for (int i = 0; i < 8; i++) begin
        check(memory_word(23'(100 + line), i) == encode_word(pattern(line + 1000, i), 1'b0), "written beat in memory");
      end
    end
    responses.delete();

    for (int line = 0; line < 6; line++) begin
      host_request(1'b0, 23'(100 + line));
    end
    wait_cycles(120);
    check(responses.size() == 48, $sformatf("read words: %0d", responses.size()));
    for (int i = 0; i < responses.size(); i++) begin
      check(responses[i][65:0] == {2'd0, pattern(i / 8 + 1000, i % 8)}, $sformatf("read word %0d", i));
    end
    responses.delete();

    // a read right behind a write to its line returns the new data
    fork
      host_request(1'b1, 23'd300);
      host_words(300);
    join
    host_request(1'b0, 23'd300);
    wait_cycles(80);
    check(responses.size() == 9 && responses[0][66], "write then read responses");
    for (int i = 1; i < responses.size(); i++) begin
      check(responses[i][63:0] == pattern(1300, i - 1), "read after write");
    end
    responses.delete();

    // single and double bit errors in memory
    word = encode_word(pattern(400, 0), 1'b0);
    memory[23'd400] = {8{word}};
    memory[23'd400][72*3 +: 72] = word ^ (72'd1 << 17);
    memory[23'd400][72*7 +: 72] = word ^ (72'd3 << 40);
    memory[23'd400][72*5 +: 72] = word ^ (72'd1 << 66);
    host_request(1'b0, 23'd400);
    @(posedge rsp_valid);
    latency = int'(($time - first_strobe + PERIOD - 1) / PERIOD);
    $display("read_latency_cycles %0d (strobe edge to rsp_valid, %0d ps)", latency, $time - first_strobe);
    check(latency <= 6, "partition read latency");
    wait_cycles(60);
    check(responses.size() == 8, "error read words");
    for (int i = 0; i < 8; i++) begin
      if (i == 3 || i == 5) begin
        check(responses[i][65:64] == 2'd1 && responses[i][63:0] == pattern(400, 0), $sformatf("corrected word %0d", i));
      end else if (i == 7) begin
        check(responses[i][65:64] == 2'd2, "uncorrectable word");
      end else begin
        check(responses[i][65:64] == 2'd0, "clean word");
      end
    end
    responses.delete();

    // walker entry: two line reads leave on tile_out, one column becomes a line of planes
    for (int r = 0; r < 8; r++) begin
      columns[r] = {$urandom, $urandom};
    end
    walker_request(1'b0, 23'd500);
    walker_request(1'b0, 23'd501);
    wait_cycles(60);
    check(tile_words.size() == 16, $sformatf("entry read words: %0d", tile_words.size()));
    for (int i = 0; i < tile_words.size(); i++) begin
      check(tile_words[i] == {1'b0, pattern(500 + i / 8, i % 8)}, "entry read word");
    end
    tile_words.delete();
    fork
      walker_request(1'b1, 23'd500);
      for (int r = 0; r < 8; r++) begin
        tile_word(columns[r], 1'b0);
      end
    join
    for (int r = 0; r < 8; r++) begin
      tile_word(columns[7 - r], r == 2);
    end
    walker_request(1'b1, 23'd501);
    wait_cycles(40);
    check(walked == 2, $sformatf("walker writes issued: %0d", walked));
    check(tile_idle, "idle after entry column");
    for (int b = 0; b < 8; b++) begin
      for (int r = 0; r < 8; r++) begin
        for (int k = 0; k < 8; k++) begin
          planes[b][8 * r + k] = columns[r][8 * k + b];
        end
      end
      check(memory_word(23'd500, b) == encode_word(planes[b], 1'b0), $sformatf("entry plane %0d", b));
      check(memory_word(23'd501, b)[71:64] == (encode_word(memory_word(23'd501, b)[63:0], 1'b0)[71:64] ^ 8'h03), "poisoned plane");
    end

    // walker exit: the planes read back leave as the original columns
    @(negedge core_clk);
    tile_exit = 1'b1;
    walker_request(1'b0, 23'd500);
    wait_cycles(60);
    check(tile_words.size() == 8, $sformatf("exit column words: %0d", tile_words.size()));
    for (int r = 0; r < tile_words.size(); r++) begin
      check(tile_words[r] == {1'b0, columns[r]}, $sformatf("exit column word %0d", r));
    end
    tile_words.delete();
    fork
      walker_request(1'b1, 23'd502);
      for (int r = 0; r < 8; r++) begin
        tile_word(columns[r], r == 5);
      end
    join
    wait_cycles(40);
    for (int r = 0; r < 8; r++) begin
      check(memory_word(23'd502, r) == encode_word(columns[r], r == 5), $sformatf("exit row %0d", r));
    end
    check(tile_idle, "idle after exit");
    @(negedge core_clk);
    tile_exit = 1'b0;

    // back-pressure on both response paths: host and walker reads stay whole and in order
    fork
      for (int line = 0; line < 4; line++) begin
        host_request(1'b0, 23'(100 + line));
      end
      begin
        walker_request(1'b0, 23'd104);
        walker_request(1'b0, 23'd105);
      end
      random_ready(300);
    join
    wait_cycles(40);
    check(responses.size() == 32, $sformatf("read words under back-pressure: %0d", responses.size()));
    for (int i = 0; i < responses.size(); i++) begin
      check(responses[i][65:0] == {2'd0, pattern(i / 8 + 1000, i % 8)}, $sformatf("host word %0d under back-pressure", i));
    end
    check(tile_words.size() == 16, $sformatf("walker words under back-pressure: %0d", tile_words.size()));
    for (int i = 0; i < tile_words.size(); i++) begin
      check(tile_words[i] == {1'b0, pattern(i / 8 + 1004, i % 8)}, $sformatf("walker word %0d under back-pressure", i));
    end
    responses.delete();
    tile_words.delete();

    // a column arriving at full rate becomes one line of planes
    for (int r = 0; r < 8; r++) begin
      columns[r] = {$urandom, $urandom};
    end
    fork
      walker_request(1'b1, 23'd503);
      tile_stream(columns);
    join
    wait_cycles(40);
    for (int b = 0; b < 8; b++) begin
      for (int r = 0; r < 8; r++) begin
        for (int k = 0; k < 8; k++) begin
          planes[b][8 * r + k] = columns[r][8 * k + b];
        end
      end
      check(memory_word(23'd503, b) == encode_word(planes[b], 1'b0), $sformatf("streamed plane %0d", b));
    end
    check(tile_idle, "idle after streamed column");

    // ring: set trl and trims, then read the error counters
    ring_in = '0;
    ring_in[4:0] = 5'(TRL);
    ring_in[9:5] = 5'd3;
    ring_in[14:10] = 5'd7;
    ring_in[19:15] = 5'd11;
    ring_in[24:20] = 5'd30;
    ring_exchange(ring_in, ring_out);
    check(ring_out[24:0] == {5{5'd16}}, $sformatf("ring update reset values %h", ring_out[24:0]));
    ring_cycle(1'b0, 1'b0, 1'b0, 1'b1);
    #(4 * RING_PERIOD);
    check(rd_trim == {5'd30, 5'd11, 5'd7, 5'd3}, $sformatf("trim applied %h", rd_trim));
    ring_exchange('0, ring_out);
    check(ring_out[24:0] == ring_in[24:0], "ring update readback");
    check(ring_out[40:25] == 16'd2, $sformatf("corrected count %0d", ring_out[40:25]));
    check(ring_out[56:41] == 16'd1, $sformatf("uncorrectable count %0d", ring_out[56:41]));

    // core reset alone keeps configuration and clears counters
    core_rst_n = 1'b0;
    wait_cycles(64);
    core_rst_n = 1'b1;
    wait_cycles(10);
    check(rd_trim == {5'd30, 5'd11, 5'd7, 5'd3}, "trim kept over core reset");
    #(6 * RING_PERIOD);
    ring_exchange('0, ring_out);
    check(ring_out[56:25] == '0, "counters cleared by core reset");
    host_request(1'b0, 23'd100);
    wait_cycles(40);
    check(responses.size() == 8 && responses[0][63:0] == pattern(1000, 0), "read after core reset");
    responses.delete();

    // ring reset just after a corrected word, at several phases of the status handshake. A capture
    // 60 ns after the release must show the new count.
    for (int k = 0; k < 24; k++) begin
      word = encode_word(pattern(600 + k, 0), 1'b0);
      memory[23'(600 + k)] = {8{word}};
      memory[23'(600 + k)][72*2 +: 72] = word ^ (72'd1 << (5 + k));
      #(k * 2500);
      host_request(1'b0, 23'(600 + k));
      wait (responses.size() == 3);
      ring_rst_n = 1'b0;
      #(4 * RING_PERIOD);
      ring_rst_n = 1'b1;
      #(55_000);
      ring_exchange('0, ring_out);
      check(ring_out[40:25] == 16'(k + 1), $sformatf("corrected count %0d 60 ns after a ring reset, expected %0d",
                                                     ring_out[40:25], k + 1));
      wait_cycles(20);
      responses.delete();
    end

    $display("smoke: reads %0d writes %0d errors %0d", read_commands, write_commands, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL");
    end
    $finish;
  end

  initial begin
    #(40_000_000);
    $error("timeout");
    $finish;
  end

endmodule
