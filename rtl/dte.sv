module dte (
  // TSV lanes, channels 0 to 3
  input  logic [71:0] ch0_rd_dq,
  input  logic [3:0]  ch0_rd_dqs,
  output logic [19:0] ch0_rd_trim,
  output logic [71:0] ch0_wr_dq,
  output logic [3:0]  ch0_wr_clk,
  output logic [24:0] ch0_ca,

  input  logic [71:0] ch1_rd_dq,
  input  logic [3:0]  ch1_rd_dqs,
  output logic [19:0] ch1_rd_trim,
  output logic [71:0] ch1_wr_dq,
  output logic [3:0]  ch1_wr_clk,
  output logic [24:0] ch1_ca,

  input  logic [71:0] ch2_rd_dq,
  input  logic [3:0]  ch2_rd_dqs,
  output logic [19:0] ch2_rd_trim,
  output logic [71:0] ch2_wr_dq,
  output logic [3:0]  ch2_wr_clk,
  output logic [24:0] ch2_ca,

  input  logic [71:0] ch3_rd_dq,
  input  logic [3:0]  ch3_rd_dqs,
  output logic [19:0] ch3_rd_trim,
  output logic [71:0] ch3_wr_dq,
  output logic [3:0]  ch3_wr_clk,
  output logic [24:0] ch3_ca,

  // host channels
  input  logic        host0_req_valid,
  output logic        host0_req_ready,
  input  logic [63:0] host0_req_data,
  output logic        host0_rsp_valid,
  input  logic        host0_rsp_ready,
  output logic [63:0] host0_rsp_data,

  input  logic        host1_req_valid,
  output logic        host1_req_ready,
  input  logic [63:0] host1_req_data,
  output logic        host1_rsp_valid,
  input  logic        host1_rsp_ready,
  output logic [63:0] host1_rsp_data,

  input  logic        host2_req_valid,
  output logic        host2_req_ready,
  input  logic [63:0] host2_req_data,
  output logic        host2_rsp_valid,
  input  logic        host2_rsp_ready,
  output logic [63:0] host2_rsp_data,

  input  logic        host3_req_valid,
  output logic        host3_req_ready,
  input  logic [63:0] host3_req_data,
  output logic        host3_rsp_valid,
  input  logic        host3_rsp_ready,
  output logic [63:0] host3_rsp_data,

  // register ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_si,
  output logic        ring_so,
  input  logic        ring_capture,
  input  logic        ring_shift,
  input  logic        ring_update,

  // scan
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [35:0] scan_in,
  output logic [35:0] scan_out,

  // core clock and resets
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        por_rst_n
);

endmodule
