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

  import dte_pkg::*;

  // clock roots of the top
  // the partitions take core_clk on their core clock pins, which the shift mode holds low, and core_clock on their
  // scan clock pins through a gate that only the shift mode opens, so that scan_clk reaches the registers of both
  // levels through one tree and a partition's core clock mux never sees its unselected input toggle
  logic       core_clock;
  logic       ring_clock;
  logic [3:0] partition_scan_clock;

  dte_clock_mux u_core_clock_mux (
    .func_clk (core_clk),
    .scan_clk (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (core_clock)
  );

  for (genvar c = 0; c < 4; c++) begin : g_partition_scan_gate
    dte_clock_gate u_gate (
      .clk      (core_clock),
      .enable   (scan_mode),
      .scan_en  (scan_en),
      .gated_clk(partition_scan_clock[c])
    );
  end

  // the ring registers take scan_clk from the core tree as well, so that they are not far ahead of the core
  // registers that their synchronizers feed
  logic ring_scan_clock;

  dte_clock_gate u_ring_scan_gate (
    .clk      (core_clock),
    .enable   (scan_mode),
    .scan_en  (scan_en),
    .gated_clk(ring_scan_clock)
  );

  dte_clock_mux u_ring_clock_mux (
    .func_clk (ring_clk),
    .scan_clk (ring_scan_clock),
    .scan_mode(scan_mode),
    .clk_out  (ring_clock)
  );

  // resets
  logic por_core_rst_n;
  logic por_ring_rst_n;
  logic ring_sync_rst_n;
  logic quiesce;
  logic traffic_rst_n;

  dte_reset_sync u_por_core_sync (
    .clk        (core_clock),
    .async_rst_n(por_rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (por_core_rst_n)
  );

  dte_reset_sync u_por_ring_sync (
    .clk        (ring_clock),
    .async_rst_n(por_rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (por_ring_rst_n)
  );

  dte_reset_sync u_ring_reset_sync (
    .clk        (ring_clock),
    .async_rst_n(por_rst_n & ring_rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (ring_sync_rst_n)
  );

  dte_core_reset u_core_reset (
    .clk           (core_clock),
    .core_rst_n    (core_rst_n),
    .por_sync_rst_n(por_core_rst_n),
    .scan_mode     (scan_mode),
    .drain_busy    (1'b0),
    .quiesce       (quiesce),
    .traffic_rst_n (traffic_rst_n)
  );

  // partition south-edge signals
  logic [CHANNELS-1:0]                req_host_valid;
  logic [CHANNELS-1:0]                req_host_ready;
  logic [CHANNELS-1:0]                req_host_write;
  logic [CHANNELS-1:0][22:0]          req_host_addr;
  logic [CHANNELS-1:0]                req_host_served;
  logic [CHANNELS-1:0]                req_walk_valid;
  logic [CHANNELS-1:0]                req_walk_ready;
  logic [CHANNELS-1:0]                req_walk_write;
  logic [CHANNELS-1:0][22:0]          req_walk_addr;
  logic [CHANNELS-1:0]                req_walk_written;
  logic [CHANNELS-1:0]                wdata_valid;
  logic [CHANNELS-1:0]                wdata_ready;
  logic [CHANNELS-1:0][WORD_BITS-1:0] wdata_data;
  logic [CHANNELS-1:0]                rsp_valid;
  logic [CHANNELS-1:0]                rsp_ready;
  logic [CHANNELS-1:0]                rsp_ack;
  logic [CHANNELS-1:0][WORD_BITS-1:0] rsp_data;
  logic [CHANNELS-1:0][1:0]           rsp_status;
  logic                               tile_exit;
  logic [CHANNELS-1:0]                tile_out_valid;
  logic [CHANNELS-1:0]                tile_out_ready;
  logic [CHANNELS-1:0][WORD_BITS-1:0] tile_out_data;
  logic [CHANNELS-1:0]                tile_out_poison;
  logic [CHANNELS-1:0]                tile_in_valid;
  logic [CHANNELS-1:0]                tile_in_ready;
  logic [CHANNELS-1:0][WORD_BITS-1:0] tile_in_data;
  logic [CHANNELS-1:0]                tile_in_poison;
  logic [CHANNELS-1:0]                tile_idle;
  logic [CHANNELS:0]                  ring_chain;

  // lock table
  logic [TABLE_ENTRIES-1:0][2:0]           entry_state;
  logic [TABLE_ENTRIES-1:0][TILE_BITS-1:0] entry_base;
  logic [TABLE_ENTRIES-1:0][TILE_BITS-1:0] entry_end;
  logic [TABLE_ENTRIES-1:0]                entry_valid;
  logic [TABLE_ENTRIES-1:0]                entry_locked;
  logic                                    candidate_valid;
  logic [3:0]                              candidate_entry;
  logic [TILE_BITS-1:0]                    candidate_base;
  logic [TILE_BITS-1:0]                    candidate_end;
  logic [CHANNELS-1:0]                     command_valid;
  logic [CHANNELS-1:0][3:0]                command_op;
  logic [CHANNELS-1:0][TABLE_ENTRIES-1:0]  command_entry;
  logic [CHANNELS-1:0][TILE_BITS-1:0]      command_base;
  logic [CHANNELS-1:0][TILE_BITS-1:0]      command_end;
  logic [CHANNELS-1:0]                     command_invalid;
  logic [CHANNELS-1:0]                     command_overlap;
  logic [CHANNELS-1:0]                     command_take;
  logic [CHANNELS-1:0][3:0]                command_status;
  logic [3:0]                              command_result_entry;
  logic [CHANNELS-1:0]                     passed;
  logic [CHANNELS-1:0][TILE_BITS-1:0]      passed_tile;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_passed_tile
    assign passed_tile[c] = req_host_addr[c][LINE_ADDR_BITS-1:1];
  end

  logic                                    queue_valid;
  logic [3:0]                              queue_entry;
  logic                                    walk_start;
  logic                                    walk_done;
  logic [3:0]                              walk_entry;
  logic [11:0]                             walk_remaining;

  dte_lock_table u_lock_table (
    .clk                 (core_clock),
    .por_rst_n           (por_core_rst_n),
    .traffic_rst_n       (traffic_rst_n),
    .quiesce             (quiesce),
    .command_valid       (command_valid),
    .command_op          (command_op),
    .command_entry       (command_entry),
    .command_base        (command_base),
    .command_end         (command_end),
    .command_invalid     (command_invalid),
    .command_overlap     (command_overlap),
    .command_take        (command_take),
    .command_status      (command_status),
    .command_result_entry(command_result_entry),
    .candidate_valid     (candidate_valid),
    .candidate_entry     (candidate_entry),
    .candidate_base      (candidate_base),
    .candidate_end       (candidate_end),
    .passed              (passed),
    .passed_tile         (passed_tile),
    .served              (req_host_served),
    .entry_state         (entry_state),
    .entry_base          (entry_base),
    .entry_end           (entry_end),
    .entry_valid         (entry_valid),
    .entry_locked        (entry_locked),
    .queue_valid         (queue_valid),
    .queue_entry         (queue_entry),
    .walk_start          (walk_start),
    .walk_done           (walk_done),
    .walk_entry          (walk_entry)
  );

  // host port 0
  dte_host_port u_host_port0 (
    .clk                 (core_clock),
    .traffic_rst_n       (traffic_rst_n),
    .quiesce             (quiesce),
    .req_valid           (host0_req_valid),
    .req_ready           (host0_req_ready),
    .req_data            (host0_req_data),
    .rsp_valid           (host0_rsp_valid),
    .rsp_ready           (host0_rsp_ready),
    .rsp_data            (host0_rsp_data),
    .entry_base          (entry_base),
    .entry_end           (entry_end),
    .entry_valid         (entry_valid),
    .entry_locked        (entry_locked),
    .candidate_valid     (candidate_valid),
    .candidate_entry     (candidate_entry),
    .candidate_base      (candidate_base),
    .candidate_end       (candidate_end),
    .command_valid       (command_valid[0]),
    .command_op          (command_op[0]),
    .command_entry       (command_entry[0]),
    .command_base        (command_base[0]),
    .command_end         (command_end[0]),
    .command_invalid     (command_invalid[0]),
    .command_overlap     (command_overlap[0]),
    .command_take        (command_take[0]),
    .command_status      (command_status[0]),
    .command_result_entry(command_result_entry),
    .passed              (passed[0]),
    .host_valid          (req_host_valid[0]),
    .host_ready          (req_host_ready[0]),
    .host_write          (req_host_write[0]),
    .host_addr           (req_host_addr[0]),
    .wdata_valid         (wdata_valid[0]),
    .wdata_ready         (wdata_ready[0]),
    .wdata_data          (wdata_data[0]),
    .part_rsp_valid      (rsp_valid[0]),
    .part_rsp_ready      (rsp_ready[0]),
    .part_rsp_ack        (rsp_ack[0]),
    .part_rsp_data       (rsp_data[0]),
    .part_rsp_status     (rsp_status[0])
  );

  // host port 1
  dte_host_port u_host_port1 (
    .clk                 (core_clock),
    .traffic_rst_n       (traffic_rst_n),
    .quiesce             (quiesce),
    .req_valid           (host1_req_valid),
    .req_ready           (host1_req_ready),
    .req_data            (host1_req_data),
    .rsp_valid           (host1_rsp_valid),
    .rsp_ready           (host1_rsp_ready),
    .rsp_data            (host1_rsp_data),
    .entry_base          (entry_base),
    .entry_end           (entry_end),
    .entry_valid         (entry_valid),
    .entry_locked        (entry_locked),
    .candidate_valid     (candidate_valid),
    .candidate_entry     (candidate_entry),
    .candidate_base      (candidate_base),
    .candidate_end       (candidate_end),
    .command_valid       (command_valid[1]),
    .command_op          (command_op[1]),
    .command_entry       (command_entry[1]),
    .command_base        (command_base[1]),
    .command_end         (command_end[1]),
    .command_invalid     (command_invalid[1]),
    .command_overlap     (command_overlap[1]),
    .command_take        (command_take[1]),
    .command_status      (command_status[1]),
    .command_result_entry(command_result_entry),
    .passed              (passed[1]),
    .host_valid          (req_host_valid[1]),
    .host_ready          (req_host_ready[1]),
    .host_write          (req_host_write[1]),
    .host_addr           (req_host_addr[1]),
    .wdata_valid         (wdata_valid[1]),
    .wdata_ready         (wdata_ready[1]),
    .wdata_data          (wdata_data[1]),
    .part_rsp_valid      (rsp_valid[1]),
    .part_rsp_ready      (rsp_ready[1]),
    .part_rsp_ack        (rsp_ack[1]),
    .part_rsp_data       (rsp_data[1]),
    .part_rsp_status     (rsp_status[1])
  );

  // host port 2
  dte_host_port u_host_port2 (
    .clk                 (core_clock),
    .traffic_rst_n       (traffic_rst_n),
    .quiesce             (quiesce),
    .req_valid           (host2_req_valid),
    .req_ready           (host2_req_ready),
    .req_data            (host2_req_data),
    .rsp_valid           (host2_rsp_valid),
    .rsp_ready           (host2_rsp_ready),
    .rsp_data            (host2_rsp_data),
    .entry_base          (entry_base),
    .entry_end           (entry_end),
    .entry_valid         (entry_valid),
    .entry_locked        (entry_locked),
    .candidate_valid     (candidate_valid),
    .candidate_entry     (candidate_entry),
    .candidate_base      (candidate_base),
    .candidate_end       (candidate_end),
    .command_valid       (command_valid[2]),
    .command_op          (command_op[2]),
    .command_entry       (command_entry[2]),
    .command_base        (command_base[2]),
    .command_end         (command_end[2]),
    .command_invalid     (command_invalid[2]),
    .command_overlap     (command_overlap[2]),
    .command_take        (command_take[2]),
    .command_status      (command_status[2]),
    .command_result_entry(command_result_entry),
    .passed              (passed[2]),
    .host_valid          (req_host_valid[2]),
    .host_ready          (req_host_ready[2]),
    .host_write          (req_host_write[2]),
    .host_addr           (req_host_addr[2]),
    .wdata_valid         (wdata_valid[2]),
    .wdata_ready         (wdata_ready[2]),
    .wdata_data          (wdata_data[2]),
    .part_rsp_valid      (rsp_valid[2]),
    .part_rsp_ready      (rsp_ready[2]),
    .part_rsp_ack        (rsp_ack[2]),
    .part_rsp_data       (rsp_data[2]),
    .part_rsp_status     (rsp_status[2])
  );

  // host port 3
  dte_host_port u_host_port3 (
    .clk                 (core_clock),
    .traffic_rst_n       (traffic_rst_n),
    .quiesce             (quiesce),
    .req_valid           (host3_req_valid),
    .req_ready           (host3_req_ready),
    .req_data            (host3_req_data),
    .rsp_valid           (host3_rsp_valid),
    .rsp_ready           (host3_rsp_ready),
    .rsp_data            (host3_rsp_data),
    .entry_base          (entry_base),
    .entry_end           (entry_end),
    .entry_valid         (entry_valid),
    .entry_locked        (entry_locked),
    .candidate_valid     (candidate_valid),
    .candidate_entry     (candidate_entry),
    .candidate_base      (candidate_base),
    .candidate_end       (candidate_end),
    .command_valid       (command_valid[3]),
    .command_op          (command_op[3]),
    .command_entry       (command_entry[3]),
    .command_base        (command_base[3]),
    .command_end         (command_end[3]),
    .command_invalid     (command_invalid[3]),
    .command_overlap     (command_overlap[3]),
    .command_take        (command_take[3]),
    .command_status      (command_status[3]),
    .command_result_entry(command_result_entry),
    .passed              (passed[3]),
    .host_valid          (req_host_valid[3]),
    .host_ready          (req_host_ready[3]),
    .host_write          (req_host_write[3]),
    .host_addr           (req_host_addr[3]),
    .wdata_valid         (wdata_valid[3]),
    .wdata_ready         (wdata_ready[3]),
    .wdata_data          (wdata_data[3]),
    .part_rsp_valid      (rsp_valid[3]),
    .part_rsp_ready      (rsp_ready[3]),
    .part_rsp_ack        (rsp_ack[3]),
    .part_rsp_data       (rsp_data[3]),
    .part_rsp_status     (rsp_status[3])
  );

  // walker and transpose buffer
  logic                write_enable;
  logic [3:0]          write_slot;
  logic [3:0]          write_index;
  logic                read_enable;
  logic [3:0]          read_slot;
  logic [3:0]          read_index;
  logic [CHANNELS-1:0] read_poison;
  logic                read_space;

  dte_walker u_walker (
    .clk             (core_clock),
    .por_rst_n       (por_core_rst_n),
    .traffic_rst_n   (traffic_rst_n),
    .quiesce         (quiesce),
    .queue_valid     (queue_valid),
    .queue_entry     (queue_entry),
    .entry_state     (entry_state),
    .entry_base      (entry_base),
    .entry_end       (entry_end),
    .walk_start      (walk_start),
    .walk_done       (walk_done),
    .walk_entry      (walk_entry),
    .walk_remaining  (walk_remaining),
    .req_walk_valid  (req_walk_valid),
    .req_walk_ready  (req_walk_ready),
    .req_walk_write  (req_walk_write),
    .req_walk_addr   (req_walk_addr),
    .req_walk_written(req_walk_written),
    .tile_exit       (tile_exit),
    .tile_out_valid  (tile_out_valid),
    .tile_out_ready  (tile_out_ready),
    .tile_out_poison (tile_out_poison),
    .tile_idle       (tile_idle),
    .write_enable    (write_enable),
    .write_slot      (write_slot),
    .write_index     (write_index),
    .read_enable     (read_enable),
    .read_slot       (read_slot),
    .read_index      (read_index),
    .read_poison     (read_poison),
    .read_space      (read_space)
  );

  dte_crossbar u_crossbar (
    .clk           (core_clock),
    .traffic_rst_n (traffic_rst_n),
    .quiesce       (quiesce),
    .tile_exit     (tile_exit),
    .write_enable  (write_enable),
    .write_slot    (write_slot),
    .write_index   (write_index),
    .write_data    (tile_out_data),
    .read_enable   (read_enable),
    .read_slot     (read_slot),
    .read_index    (read_index),
    .read_poison   (read_poison),
    .read_space    (read_space),
    .tile_in_valid (tile_in_valid),
    .tile_in_ready (tile_in_ready),
    .tile_in_data  (tile_in_data),
    .tile_in_poison(tile_in_poison)
  );

  // top ring segment
  dte_top_ring u_top_ring (
    .core_clk      (core_clock),
    .core_por_rst_n(por_core_rst_n),
    .status        ({walk_remaining, walk_entry, entry_state}),
    .ring_clk      (ring_clock),
    .ring_por_rst_n(por_ring_rst_n),
    .ring_rst_n    (ring_sync_rst_n),
    .ring_si       (ring_si),
    .ring_so       (ring_chain[0]),
    .ring_capture  (ring_capture),
    .ring_shift    (ring_shift)
  );

  assign ring_so = ring_chain[CHANNELS];

  // scan chains 32 to 35 are stitched after synthesis
  assign scan_out[35:32] = 4'd0;

  // write lanes, launched at the top one cycle after the partitions' registered outputs
  logic [3:0][71:0] partition_wr_dq;
  logic [3:0][24:0] partition_ca;

  dte_lane_launch u_lanes0 (
    .clk          (core_clock),
    .partition_dq (partition_wr_dq[0]),
    .partition_ca (partition_ca[0]),
    .wr_dq        (ch0_wr_dq),
    .ca           (ch0_ca),
    .wr_clk       (ch0_wr_clk)
  );

  dte_lane_launch u_lanes1 (
    .clk          (core_clock),
    .partition_dq (partition_wr_dq[1]),
    .partition_ca (partition_ca[1]),
    .wr_dq        (ch1_wr_dq),
    .ca           (ch1_ca),
    .wr_clk       (ch1_wr_clk)
  );

  dte_lane_launch u_lanes2 (
    .clk          (core_clock),
    .partition_dq (partition_wr_dq[2]),
    .partition_ca (partition_ca[2]),
    .wr_dq        (ch2_wr_dq),
    .ca           (ch2_ca),
    .wr_clk       (ch2_wr_clk)
  );

  dte_lane_launch u_lanes3 (
    .clk          (core_clock),
    .partition_dq (partition_wr_dq[3]),
    .partition_ca (partition_ca[3]),
    .wr_dq        (ch3_wr_dq),
    .ca           (ch3_ca),
    .wr_clk       (ch3_wr_clk)
  );

  // partition 0
  dte_channel u_channel0 (
    .rd_dq           (ch0_rd_dq),
    .rd_dqs          (ch0_rd_dqs),
    .rd_trim         (ch0_rd_trim),
    .wr_dq           (partition_wr_dq[0]),
    .ca              (partition_ca[0]),
    .req_host_valid  (req_host_valid[0]),
    .req_host_ready  (req_host_ready[0]),
    .req_host_write  (req_host_write[0]),
    .req_host_addr   (req_host_addr[0]),
    .req_host_served (req_host_served[0]),
    .req_walk_valid  (req_walk_valid[0]),
    .req_walk_ready  (req_walk_ready[0]),
    .req_walk_write  (req_walk_write[0]),
    .req_walk_addr   (req_walk_addr[0]),
    .req_walk_written(req_walk_written[0]),
    .wdata_valid     (wdata_valid[0]),
    .wdata_ready     (wdata_ready[0]),
    .wdata_data      (wdata_data[0]),
    .rsp_valid       (rsp_valid[0]),
    .rsp_ready       (rsp_ready[0]),
    .rsp_ack         (rsp_ack[0]),
    .rsp_data        (rsp_data[0]),
    .rsp_status      (rsp_status[0]),
    .tile_exit       (tile_exit),
    .tile_out_valid  (tile_out_valid[0]),
    .tile_out_ready  (tile_out_ready[0]),
    .tile_out_data   (tile_out_data[0]),
    .tile_out_poison (tile_out_poison[0]),
    .tile_in_valid   (tile_in_valid[0]),
    .tile_in_ready   (tile_in_ready[0]),
    .tile_in_data    (tile_in_data[0]),
    .tile_in_poison  (tile_in_poison[0]),
    .tile_idle       (tile_idle[0]),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_si         (ring_chain[0]),
    .ring_so         (ring_chain[1]),
    .ring_capture    (ring_capture),
    .ring_shift      (ring_shift),
    .ring_update     (ring_update),
    .scan_clk        (partition_scan_clock[0]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:0]),
    .scan_out        (scan_out[7:0]),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .por_rst_n       (por_rst_n)
  );

  // partition 1
  dte_channel u_channel1 (
    .rd_dq           (ch1_rd_dq),
    .rd_dqs          (ch1_rd_dqs),
    .rd_trim         (ch1_rd_trim),
    .wr_dq           (partition_wr_dq[1]),
    .ca              (partition_ca[1]),
    .req_host_valid  (req_host_valid[1]),
    .req_host_ready  (req_host_ready[1]),
    .req_host_write  (req_host_write[1]),
    .req_host_addr   (req_host_addr[1]),
    .req_host_served (req_host_served[1]),
    .req_walk_valid  (req_walk_valid[1]),
    .req_walk_ready  (req_walk_ready[1]),
    .req_walk_write  (req_walk_write[1]),
    .req_walk_addr   (req_walk_addr[1]),
    .req_walk_written(req_walk_written[1]),
    .wdata_valid     (wdata_valid[1]),
    .wdata_ready     (wdata_ready[1]),
    .wdata_data      (wdata_data[1]),
    .rsp_valid       (rsp_valid[1]),
    .rsp_ready       (rsp_ready[1]),
    .rsp_ack         (rsp_ack[1]),
    .rsp_data        (rsp_data[1]),
    .rsp_status      (rsp_status[1]),
    .tile_exit       (tile_exit),
    .tile_out_valid  (tile_out_valid[1]),
    .tile_out_ready  (tile_out_ready[1]),
    .tile_out_data   (tile_out_data[1]),
    .tile_out_poison (tile_out_poison[1]),
    .tile_in_valid   (tile_in_valid[1]),
    .tile_in_ready   (tile_in_ready[1]),
    .tile_in_data    (tile_in_data[1]),
    .tile_in_poison  (tile_in_poison[1]),
    .tile_idle       (tile_idle[1]),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_si         (ring_chain[1]),
    .ring_so         (ring_chain[2]),
    .ring_capture    (ring_capture),
    .ring_shift      (ring_shift),
    .ring_update     (ring_update),
    .scan_clk        (partition_scan_clock[1]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:8]),
    .scan_out        (scan_out[15:8]),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .por_rst_n       (por_rst_n)
  );

  // partition 2
  dte_channel u_channel2 (
    .rd_dq           (ch2_rd_dq),
    .rd_dqs          (ch2_rd_dqs),
    .rd_trim         (ch2_rd_trim),
    .wr_dq           (partition_wr_dq[2]),
    .ca              (partition_ca[2]),
    .req_host_valid  (req_host_valid[2]),
    .req_host_ready  (req_host_ready[2]),
    .req_host_write  (req_host_write[2]),
    .req_host_addr   (req_host_addr[2]),
    .req_host_served (req_host_served[2]),
    .req_walk_valid  (req_walk_valid[2]),
    .req_walk_ready  (req_walk_ready[2]),
    .req_walk_write  (req_walk_write[2]),
    .req_walk_addr   (req_walk_addr[2]),
    .req_walk_written(req_walk_written[2]),
    .wdata_valid     (wdata_valid[2]),
    .wdata_ready     (wdata_ready[2]),
    .wdata_data      (wdata_data[2]),
    .rsp_valid       (rsp_valid[2]),
    .rsp_ready       (rsp_ready[2]),
    .rsp_ack         (rsp_ack[2]),
    .rsp_data        (rsp_data[2]),
    .rsp_status      (rsp_status[2]),
    .tile_exit       (tile_exit),
    .tile_out_valid  (tile_out_valid[2]),
    .tile_out_ready  (tile_out_ready[2]),
    .tile_out_data   (tile_out_data[2]),
    .tile_out_poison (tile_out_poison[2]),
    .tile_in_valid   (tile_in_valid[2]),
    .tile_in_ready   (tile_in_ready[2]),
    .tile_in_data    (tile_in_data[2]),
    .tile_in_poison  (tile_in_poison[2]),
    .tile_idle       (tile_idle[2]),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_si         (ring_chain[2]),
    .ring_so         (ring_chain[3]),
    .ring_capture    (ring_capture),
    .ring_shift      (ring_shift),
    .ring_update     (ring_update),
    .scan_clk        (partition_scan_clock[2]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:16]),
    .scan_out        (scan_out[23:16]),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .por_rst_n       (por_rst_n)
  );

  // partition 3
  dte_channel u_channel3 (
    .rd_dq           (ch3_rd_dq),
    .rd_dqs          (ch3_rd_dqs),
    .rd_trim         (ch3_rd_trim),
    .wr_dq           (partition_wr_dq[3]),
    .ca              (partition_ca[3]),
    .req_host_valid  (req_host_valid[3]),
    .req_host_ready  (req_host_ready[3]),
    .req_host_write  (req_host_write[3]),
    .req_host_addr   (req_host_addr[3]),
    .req_host_served (req_host_served[3]),
    .req_walk_valid  (req_walk_valid[3]),
    .req_walk_ready  (req_walk_ready[3]),
    .req_walk_write  (req_walk_write[3]),
    .req_walk_addr   (req_walk_addr[3]),
    .req_walk_written(req_walk_written[3]),
    .wdata_valid     (wdata_valid[3]),
    .wdata_ready     (wdata_ready[3]),
    .wdata_data      (wdata_data[3]),
    .rsp_valid       (rsp_valid[3]),
    .rsp_ready       (rsp_ready[3]),
    .rsp_ack         (rsp_ack[3]),
    .rsp_data        (rsp_data[3]),
    .rsp_status      (rsp_status[3]),
    .tile_exit       (tile_exit),
    .tile_out_valid  (tile_out_valid[3]),
    .tile_out_ready  (tile_out_ready[3]),
    .tile_out_data   (tile_out_data[3]),
    .tile_out_poison (tile_out_poison[3]),
    .tile_in_valid   (tile_in_valid[3]),
    .tile_in_ready   (tile_in_ready[3]),
    .tile_in_data    (tile_in_data[3]),
    .tile_in_poison  (tile_in_poison[3]),
    .tile_idle       (tile_idle[3]),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_si         (ring_chain[3]),
    .ring_so         (ring_chain[4]),
    .ring_capture    (ring_capture),
    .ring_shift      (ring_shift),
    .ring_update     (ring_update),
    .scan_clk        (partition_scan_clock[3]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:24]),
    .scan_out        (scan_out[31:24]),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .por_rst_n       (por_rst_n)
  );

endmodule
