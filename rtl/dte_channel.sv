module dte_channel (
  // read lanes
  input  logic [71:0] rd_dq,
  input  logic [3:0]  rd_dqs,
  output logic [19:0] rd_trim,

  // write lanes and command bus
  output logic [71:0] wr_dq,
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

  import dte_pkg::*;

  localparam int WRITE_FIFO_DEPTH = 8;

  // clock roots, each muxed to the scan clock
  logic       clk;
  logic [3:0] strobe_clk;
  logic       ring_clock;

  dte_clock_mux u_core_clock_mux (
    .func_clk (core_clk),
    .scan_clk (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (clk)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_strobe
    dte_clock_mux u_strobe_mux (
      .func_clk (rd_dqs[l]),
      .scan_clk (scan_clk),
      .scan_mode(scan_mode),
      .clk_out  (strobe_clk[l])
    );
  end

  dte_clock_mux u_ring_clock_mux (
    .func_clk (ring_clk),
    .scan_clk (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (ring_clock)
  );

  // resets
  // the synchronizer wrappers and the strobe-side pointers clear asynchronously, control flops synchronously
  logic por_sync_rst_n;
  logic quiesce;
  logic write_drain_busy;
  logic traffic_rst_n;
  logic ring_sync_rst_n;
  logic ring_por_sync_rst_n;

  dte_reset_sync u_por_sync (
    .clk        (clk),
    .async_rst_n(por_rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (por_sync_rst_n)
  );

  dte_core_reset u_core_reset (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .por_sync_rst_n(por_sync_rst_n),
    .scan_mode     (scan_mode),
    .drain_busy    (write_drain_busy),
    .quiesce       (quiesce),
    .traffic_rst_n (traffic_rst_n)
  );

  dte_reset_sync u_ring_sync (
    .clk        (ring_clock),
    .async_rst_n(por_rst_n && ring_rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (ring_sync_rst_n)
  );

  dte_reset_sync u_ring_por_sync (
    .clk        (ring_clock),
    .async_rst_n(por_rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (ring_por_sync_rst_n)
  );

  // scan chains are stitched after the floorplan
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

  // the assertions wait for the raw power-on reset to end, since from a random start state the traffic
  // reset reaches them only on the third edge, through the synchronizer and the clear flop. They are off
  // in the shift mode, where every flop takes scan_clk and the synchronized resets are held released.
  logic checks_on;

  assign checks_on = por_rst_n && !scan_mode;

  // read lanes
  logic [3:0]  lane_not_empty;
  logic [71:0] lane_beat;
  logic        lane_pop;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    dte_read_lane u_lane (
      .strobe_clk  (strobe_clk[l]),
      .strobe_rst_n(traffic_rst_n),
      .lane_dq     (rd_dq[LANE_BITS*l +: LANE_BITS]),
      .checks_on   (checks_on),
      .clk         (clk),
      .rst_n       (traffic_rst_n),
      .pop         (lane_pop),
      .not_empty   (lane_not_empty[l]),
      .head_beat   (lane_beat[LANE_BITS*l +: LANE_BITS])
    );
  end

  // read return
  logic        reserve_host;
  logic        reserve_walker;
  logic        ack_push;
  logic        host_line_free;
  logic        walker_line_free;
  logic        response_space;
  logic        reads_idle;
  logic        corrected_word;
  logic        uncorrectable_word;
  logic        walker_word_valid;
  logic [63:0] walker_word_data;
  logic        walker_word_poison;
  logic        walker_word_take;
  logic        walker_lines_idle;

  dte_read_return u_read_return (
    .clk               (clk),
    .scan_en           (scan_en),
    .rst_n             (traffic_rst_n),
    .quiesce           (quiesce),
    .checks_on         (checks_on),
    .lane_not_empty    (lane_not_empty),
    .lane_beat         (lane_beat),
    .lane_pop          (lane_pop),
    .reserve_host      (reserve_host),
    .reserve_walker    (reserve_walker),
    .ack_push          (ack_push),
    .host_line_free    (host_line_free),
    .walker_line_free  (walker_line_free),
    .response_space    (response_space),
    .reads_idle        (reads_idle),
    .corrected_word    (corrected_word),
    .uncorrectable_word(uncorrectable_word),
    .rsp_valid         (rsp_valid),
    .rsp_ready         (rsp_ready),
    .rsp_ack           (rsp_ack),
    .rsp_data          (rsp_data),
    .rsp_status        (rsp_status),
    .walker_word_valid (walker_word_valid),
    .walker_word_data  (walker_word_data),
    .walker_word_poison(walker_word_poison),
    .walker_word_take  (walker_word_take),
    .walker_lines_idle (walker_lines_idle)
  );

  // host write staging line
  logic         host_line_ready;
  logic         host_line_take;
  logic [511:0] host_line_data;
  logic [7:0]   host_line_poison;
  logic         host_stage_ready;
  logic         unused_host_stage_empty;

  dte_line_stage u_host_stage (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_n      (traffic_rst_n),
    .word_valid (wdata_valid && !quiesce),
    .word_data  (wdata_data),
    .word_poison(1'b0),
    .word_ready (host_stage_ready),
    .line_ready (host_line_ready),
    .line_data  (host_line_data),
    .line_poison(host_line_poison),
    .line_take  (host_line_take),
    .empty      (unused_host_stage_empty)
  );

  assign wdata_ready = host_stage_ready && !quiesce;

  // walker path
  logic         walker_line_ready;
  logic [511:0] walker_line_data;
  logic [7:0]   walker_line_poison;
  logic         walker_line_take;
  logic         walker_path_idle;

  dte_walker_path u_walker_path (
    .clk               (clk),
    .scan_en           (scan_en),
    .rst_n             (traffic_rst_n),
    .quiesce           (quiesce),
    .checks_on         (checks_on),
    .tile_exit         (tile_exit),
    .walker_word_valid (walker_word_valid),
    .walker_word_data  (walker_word_data),
    .walker_word_poison(walker_word_poison),
    .walker_word_take  (walker_word_take),
    .tile_out_valid    (tile_out_valid),
    .tile_out_ready    (tile_out_ready),
    .tile_out_data     (tile_out_data),
    .tile_out_poison   (tile_out_poison),
    .tile_in_valid     (tile_in_valid),
    .tile_in_ready     (tile_in_ready),
    .tile_in_data      (tile_in_data),
    .tile_in_poison    (tile_in_poison),
    .walker_line_ready (walker_line_ready),
    .walker_line_data  (walker_line_data),
    .walker_line_poison(walker_line_poison),
    .walker_line_take  (walker_line_take),
    .idle              (walker_path_idle)
  );

  // sequencer
  logic        fifo_space;
  logic        host_conflict;
  logic        walker_conflict;
  logic        write_start;
  logic [4:0]  trl;
  logic [22:0] host_head_addr;
  logic [22:0] walker_head_addr;
  logic        read_issue;
  logic [22:0] read_addr;
  logic        push;
  logic        push_walker;
  logic [22:0] push_addr;
  logic        read_idle;
  logic        walker_requests_idle;

  dte_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (traffic_rst_n),
    .quiesce             (quiesce),
    .checks_on           (checks_on),
    .req_host_valid      (req_host_valid),
    .req_host_ready      (req_host_ready),
    .req_host_write      (req_host_write),
    .req_host_addr       (req_host_addr),
    .req_host_served     (req_host_served),
    .req_walk_valid      (req_walk_valid),
    .req_walk_ready      (req_walk_ready),
    .req_walk_write      (req_walk_write),
    .req_walk_addr       (req_walk_addr),
    .walker_requests_idle(walker_requests_idle),
    .host_line_free      (host_line_free),
    .walker_line_free    (walker_line_free),
    .response_space      (response_space),
    .fifo_space          (fifo_space),
    .host_conflict       (host_conflict),
    .walker_conflict     (walker_conflict),
    .host_line_ready     (host_line_ready),
    .walker_line_ready   (walker_line_ready),
    .write_start         (write_start),
    .reads_idle          (reads_idle),
    .trl                 (trl),
    .host_head_addr      (host_head_addr),
    .walker_head_addr    (walker_head_addr),
    .read_issue          (read_issue),
    .read_addr           (read_addr),
    .reserve_host        (reserve_host),
    .reserve_walker      (reserve_walker),
    .ack_push            (ack_push),
    .push                (push),
    .push_walker         (push_walker),
    .push_addr           (push_addr),
    .host_line_take      (host_line_take),
    .walker_line_take    (walker_line_take),
    .read_idle           (read_idle)
  );

  // write FIFO
  logic [511:0] push_data;
  logic [7:0]   push_poison;
  logic         fifo_not_empty;

  // a core reset clears traffic only once every answered write line has left
  assign write_drain_busy = fifo_not_empty;
  logic [7:0]   word_select;
  logic [63:0]  head_word;
  logic         head_poison;
  logic [22:0]  head_addr;
  logic         head_walker;
  logic         issue;
  logic         pop;
  logic         walker_pending;

  assign push_data = push_walker ? walker_line_data : host_line_data;
  assign push_poison = push_walker ? walker_line_poison : host_line_poison;

  dte_write_fifo #(.DEPTH(WRITE_FIFO_DEPTH)) u_write_fifo (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst_n          (traffic_rst_n),
    .push           (push),
    .push_data      (push_data),
    .push_poison    (push_poison),
    .push_addr      (push_addr),
    .push_walker    (push_walker),
    .space          (fifo_space),
    .not_empty      (fifo_not_empty),
    .word_select    (word_select),
    .head_word      (head_word),
    .head_poison    (head_poison),
    .head_addr      (head_addr),
    .head_walker    (head_walker),
    .issue          (issue),
    .pop            (pop),
    .host_addr      (host_head_addr),
    .walker_addr    (walker_head_addr),
    .host_conflict  (host_conflict),
    .walker_conflict(walker_conflict),
    .walker_pending (walker_pending)
  );

  // write launch and command bus
  dte_write_launch u_write_launch (
    .clk             (clk),
    .rst_n           (traffic_rst_n),
    .fifo_not_empty  (fifo_not_empty),
    .head_addr       (head_addr),
    .head_walker     (head_walker),
    .head_word       (head_word),
    .head_poison     (head_poison),
    .word_select     (word_select),
    .issue           (issue),
    .pop             (pop),
    .read_issue      (read_issue),
    .read_addr       (read_addr),
    .write_start     (write_start),
    .ca              (ca),
    .wr_dq           (wr_dq),
    .req_walk_written(req_walk_written)
  );

  assign tile_idle = walker_requests_idle && walker_lines_idle && walker_path_idle && !walker_pending;

  // register ring segment
  dte_channel_ring u_ring (
    .ring_clk          (ring_clock),
    .ring_rst_n        (ring_sync_rst_n),
    .ring_por_rst_n    (ring_por_sync_rst_n),
    .ring_si           (ring_si),
    .ring_so           (ring_so),
    .ring_capture      (ring_capture),
    .ring_shift        (ring_shift),
    .ring_update       (ring_update),
    .clk               (clk),
    .por_rst_n         (por_sync_rst_n),
    .traffic_rst_n     (traffic_rst_n),
    .corrected_word    (corrected_word),
    .uncorrectable_word(uncorrectable_word),
    .read_idle         (read_idle),
    .trl               (trl),
    .rd_trim           (rd_trim)
  );

endmodule
