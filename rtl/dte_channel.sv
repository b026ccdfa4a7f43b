module dte_channel (
  // read lanes
  input  logic [71:0] rd_dq,
  input  logic [3:0]  rd_dqs,
  output logic [19:0] rd_trim,

  // write lanes and command bus
  output logic [71:0] wr_dq,
  output logic [3:0]  wr_clk,
  output logic [24:0] ca,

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
  output logic        req_walk_written,

  // host write words
  input  logic        wdata_valid,
  output logic        wdata_ready,
  input  logic [63:0] wdata_data,

  // host responses
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic        rsp_ack,
  output logic [63:0] rsp_data,
  output logic [1:0]  rsp_status,

  // walker words out to the crossbar and in from it
  input  logic        tile_exit,
  output logic        tile_out_valid,
  input  logic        tile_out_ready,
  output logic [63:0] tile_out_data,
  output logic        tile_out_poison,
  input  logic        tile_in_valid,
  output logic        tile_in_ready,
  input  logic [63:0] tile_in_data,
  input  logic        tile_in_poison,
  output logic        tile_idle,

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
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // core clock and resets
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        por_rst_n
);

endmodule
