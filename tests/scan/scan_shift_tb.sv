`timescale 1ns / 1ps

module scan_shift_tb;

  // chain table and port width, written per level from the chain report
  `include "scan_chains.svh"

  localparam real HALF_PERIOD = 2.5;
  localparam int MARGIN = 256;
  localparam int MAX_LENGTH = 4096;

  logic                  scan_clk = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  wire  [SCAN_WIDTH-1:0] scan_out;

  `include "scan_dut.svh"

  logic [31:0] state [CHAINS];
  logic        sent [CHAINS][MAX_LENGTH + MARGIN];
  int          checked [CHAINS];
  int          errors [CHAINS];
  int          longest;
  int          failed;

  // xorshift per chain, seeded by the chain's port bit
  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  initial begin
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (CHAIN_LENGTH[c] > MAX_LENGTH) begin
        $fatal(1, "scan shift: chain %0d has %0d flops, more than the bench holds", CHAIN_PORT[c], CHAIN_LENGTH[c]);
      end
      longest = CHAIN_LENGTH[c] > longest ? CHAIN_LENGTH[c] : longest;
      state[c] = 32'h9e3779b9 ^ (32'(CHAIN_PORT[c]) * 32'h85ebca6b);
      checked[c] = 0;
      errors[c] = 0;
    end

    // bit k enters before rising edge k + 1 and leaves a chain of length L after edge k + L
    for (int cycle = 0; cycle < longest + MARGIN; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        state[c] = next_state(state[c]);
        sent[c][cycle] = state[c][0];
        scan_in[CHAIN_PORT[c]] = state[c][0];
      end
      #HALF_PERIOD scan_clk = 1'b1;
      #HALF_PERIOD scan_clk = 1'b0;

      for (int c = 0; c < CHAINS; c++) begin
        int entered;
        logic expected;
        entered = cycle + 1 - CHAIN_LENGTH[c];
        if (entered >= 0) begin
          expected = sent[c][entered] ^ CHAIN_INVERTED[c];
          checked[c]++;
          if (scan_out[CHAIN_PORT[c]] !== expected) begin
            if (errors[c] < 3) begin
              $display("scan shift: chain %0d edge %0d: scan_out %b, expected %b", CHAIN_PORT[c], cycle + 1,
                       scan_out[CHAIN_PORT[c]], expected);
            end
            errors[c]++;
          end
        end
      end
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan shift: chain %0d length %0d checked %0d mismatches %0d %s", CHAIN_PORT[c], CHAIN_LENGTH[c],
               checked[c], errors[c], errors[c] == 0 ? "PASS" : "FAIL");
      failed += errors[c] != 0;
    end
    if (failed == 0) begin
      $display("scan shift: PASS, %0d chains", CHAINS);
    end else begin
      $error("scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
