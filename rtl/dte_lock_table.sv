module dte_lock_table
  import dte_pkg::*;
(
  input  logic clk,
  input  logic por_rst_n,
  input  logic traffic_rst_n,
  input  logic quiesce,

  // commands from the host ports
  input  logic [CHANNELS-1:0]                command_valid,
  input  logic [CHANNELS-1:0][3:0]           command_op,
  input  logic [CHANNELS-1:0][TABLE_ENTRIES-1:0] command_entry,
  input  logic [CHANNELS-1:0][TILE_BITS-1:0] command_base,
  input  logic [CHANNELS-1:0][TILE_BITS-1:0] command_end,
  input  logic [CHANNELS-1:0]                command_invalid,
  input  logic [CHANNELS-1:0]                command_overlap,
  output logic [CHANNELS-1:0]                command_take,
  output logic [CHANNELS-1:0][3:0]           command_status,
  output logic [3:0]                         command_result_entry,

  // allocation of the previous cycle, seen by requests in flight
  output logic                 candidate_valid,
  output logic [3:0]           candidate_entry,
  output logic [TILE_BITS-1:0] candidate_base,
  output logic [TILE_BITS-1:0] candidate_end,

  // host requests checked and served
  input  logic [CHANNELS-1:0]                passed,
  input  logic [CHANNELS-1:0][TILE_BITS-1:0] passed_tile,
  input  logic [CHANNELS-1:0]                served,

  // table contents
  output logic [TABLE_ENTRIES-1:0][2:0]           entry_state,
  output logic [TABLE_ENTRIES-1:0][TILE_BITS-1:0] entry_base,
  output logic [TABLE_ENTRIES-1:0][TILE_BITS-1:0] entry_end,
  output logic [TABLE_ENTRIES-1:0]                entry_valid,
  output logic [TABLE_ENTRIES-1:0]                entry_locked,

  // walker queue
  output logic       queue_valid,
  output logic [3:0] queue_entry,
  input  logic       walk_start,
  input  logic       walk_done,
  input  logic [3:0] walk_entry
);

  // passed and not yet served requests of a channel are held in its order queue of 4 entries, so a
  // 4-bit difference keeps its sign
  localparam int COUNT_BITS = 4;

  always_comb begin
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      entry_valid[i] = entry_state[i] != ENTRY_FREE;
      entry_locked[i] = (entry_state[i] != ENTRY_FREE) && (entry_state[i] != ENTRY_PENDING);
    end
  end

  // nothing is taken in the cycle after an allocation, so an ENTER in stage 2 finds the new entry in
  // its registered match instead of comparing against it in this cycle
  logic hold;

  assign hold = quiesce || candidate_valid;

  // command batch
  logic [CHANNELS-1:0] batch;
  logic [CHANNELS-1:0] batch_now;

  assign batch_now = ((batch == '0) ? command_valid : batch) & command_valid;

  always_comb begin
    command_take = '0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (batch_now[c] && !hold) begin
        command_take = '0;
        command_take[c] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!traffic_rst_n) begin
      batch <= '0;
    end else if (!hold) begin
      batch <= batch_now & ~command_take;
    end
  end

  // lowest free entry
  logic       any_free;
  logic [3:0] free_entry;

  always_comb begin
    any_free = 1'b0;
    free_entry = 4'd0;
    for (int i = TABLE_ENTRIES - 1; i >= 0; i--) begin
      if (entry_state[i] == ENTRY_FREE) begin
        any_free = 1'b1;
        free_entry = 4'(i);
      end
    end
  end

  // outcome of each channel's command, found before the take picks one
  logic [CHANNELS-1:0]                    enter_ok;
  logic [CHANNELS-1:0][TABLE_ENTRIES-1:0] flush_hit;
  logic [CHANNELS-1:0][TABLE_ENTRIES-1:0] exit_hit;
  logic [TABLE_ENTRIES-1:0]               entry_pending;
  logic [TABLE_ENTRIES-1:0]               entry_vertical;

  always_comb begin
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      entry_pending[i] = entry_state[i] == ENTRY_PENDING;
      entry_vertical[i] = entry_state[i] == ENTRY_VERTICAL;
    end
  end

  // command_entry is one-hot
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      command_status[c] = STATUS_INVALID;
      enter_ok[c] = 1'b0;
      flush_hit[c] = '0;
      exit_hit[c] = '0;
      if (command_op[c] == OP_ENTER) begin
        if (command_invalid[c]) begin
          command_status[c] = STATUS_INVALID;
        end else if (command_overlap[c]) begin
          command_status[c] = STATUS_OVERLAP;
        end else if (!any_free) begin
          command_status[c] = STATUS_FULL;
        end else begin
          command_status[c] = STATUS_OK;
          enter_ok[c] = 1'b1;
        end
      end else if (command_op[c] == OP_FLUSH_DONE) begin
        flush_hit[c] = command_entry[c] & entry_pending;
        if (flush_hit[c] != '0) begin
          command_status[c] = STATUS_OK;
        end
      end else if (command_op[c] == OP_EXIT) begin
        exit_hit[c] = command_entry[c] & entry_vertical;
        if (exit_hit[c] != '0) begin
          command_status[c] = STATUS_OK;
        end
      end
    end
  end

  assign command_result_entry = free_entry;

  // the taken command
  logic                     allocate;
  logic [TABLE_ENTRIES-1:0] flush;
  logic [TABLE_ENTRIES-1:0] exit_range;
  logic [TILE_BITS-1:0]     taken_base;
  logic [TILE_BITS-1:0]     taken_end;

  always_comb begin
    allocate = 1'b0;
    flush = '0;
    exit_range = '0;
    taken_base = '0;
    taken_end = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      allocate = allocate | (command_take[c] & enter_ok[c]);
      flush = flush | (flush_hit[c] & {TABLE_ENTRIES{command_take[c]}});
      exit_range = exit_range | (exit_hit[c] & {TABLE_ENTRIES{command_take[c]}});
      taken_base = taken_base | (command_base[c] & {TILE_BITS{command_take[c]}});
      taken_end = taken_end | (command_end[c] & {TILE_BITS{command_take[c]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!por_rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      candidate_entry <= free_entry;
      candidate_base <= taken_base;
      candidate_end <= taken_end;
    end
  end

  // host requests passed and served, counted modulo 16
  logic [CHANNELS-1:0][COUNT_BITS-1:0] passed_count;
  logic [CHANNELS-1:0][COUNT_BITS-1:0] passed_count_next;
  logic [CHANNELS-1:0][COUNT_BITS-1:0] served_count;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      passed_count_next[c] = passed_count[c] + COUNT_BITS'(passed[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!traffic_rst_n) begin
      passed_count <= '0;
      served_count <= '0;
    end else begin
      passed_count <= passed_count_next;
      for (int c = 0; c < CHANNELS; c++) begin
        served_count[c] <= served_count[c] + COUNT_BITS'(served[c]);
      end
    end
  end

  // tiles of the last four passed requests of each channel, by passed count
  logic [CHANNELS-1:0][3:0][TILE_BITS-1:0] passed_tiles;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (passed[c]) begin
        passed_tiles[c][passed_count[c][1:0]] <= passed_tile[c];
      end
    end
  end

  // drain tracking
  logic [TABLE_ENTRIES-1:0][CHANNELS-1:0][COUNT_BITS-1:0] snapshot;
  logic [TABLE_ENTRIES-1:0][CHANNELS-1:0]                 drained;
  logic [TABLE_ENTRIES-1:0][CHANNELS-1:0]                 drained_next;
  logic [TABLE_ENTRIES-1:0]                               drain_complete;

  logic [TABLE_ENTRIES-1:0][CHANNELS-1:0][COUNT_BITS-1:0] difference;

  always_comb begin
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        difference[i][c] = served_count[c] - snapshot[i][c];
        drained_next[i][c] = drained[i][c] | !difference[i][c][COUNT_BITS-1];
      end
      drain_complete[i] = (entry_state[i] == ENTRY_DRAINING) && (&drained_next[i]) && !quiesce;
    end
  end

  // A FLUSH_DONE first snapshots every request passed on each channel. In the next cycle the snapshot
  // is cut back to the youngest unserved request in the entry's range, since requests outside it can
  // wait on a host that holds its responses. Channels serve in pass order, so the older ones still end first.
  logic                                 trim_valid;
  logic [3:0]                           trim_entry;
  logic [CHANNELS-1:0][COUNT_BITS-1:0]  trim_snapshot;
  logic [TILE_BITS-1:0]                 trim_base;
  logic [TILE_BITS-1:0]                 trim_end;
  logic [CHANNELS-1:0]                  trim_found;
  logic [CHANNELS-1:0][COUNT_BITS-1:0]  trim_count;
  logic [CHANNELS-1:0][COUNT_BITS-1:0]  unserved;

  always_ff @(posedge clk) begin
    if (!traffic_rst_n) begin
      trim_valid <= 1'b0;
    end else begin
      trim_valid <= flush != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (flush != '0) begin
      trim_snapshot <= passed_count_next;
      for (int i = 0; i < TABLE_ENTRIES; i++) begin
        if (flush[i]) begin
          trim_entry <= 4'(i);
        end
      end
    end
  end

  assign trim_base = entry_base[trim_entry];
  assign trim_end = entry_end[trim_entry];

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      logic [COUNT_BITS-1:0] position;
      logic [TILE_BITS-1:0]  tile;

      unserved[c] = trim_snapshot[c] - served_count[c];
      trim_found[c] = 1'b0;
      trim_count[c] = trim_snapshot[c];
      for (int k = 4; k >= 1; k--) begin
        position = trim_snapshot[c] - COUNT_BITS'(k);
        tile = passed_tiles[c][position[1:0]];
        if (COUNT_BITS'(k) <= unserved[c] && trim_base <= tile && tile <= trim_end) begin
          trim_found[c] = 1'b1;
          trim_count[c] = position + COUNT_BITS'(1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      if (flush[i]) begin
        snapshot[i] <= passed_count_next;
        drained[i] <= '0;
      end else if (trim_valid && trim_entry == 4'(i)) begin
        for (int c = 0; c < CHANNELS; c++) begin
          snapshot[i][c] <= trim_count[c];
          drained[i][c] <= drained_next[i][c] | !trim_found[c];
        end
      end else begin
        drained[i] <= drained_next[i];
      end
    end
  end

  // entry states
  logic [TABLE_ENTRIES-1:0] queue_arrival;

  assign queue_arrival = drain_complete | exit_range;

  always_ff @(posedge clk) begin
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      if (!por_rst_n) begin
        entry_state[i] <= ENTRY_FREE;
      end else if (!traffic_rst_n) begin
        if (entry_state[i] == ENTRY_DRAINING) begin
          entry_state[i] <= ENTRY_PENDING;
        end
      end else if (!quiesce) begin
        if (allocate && (free_entry == 4'(i))) begin
          entry_state[i] <= ENTRY_PENDING;
        end else if (flush[i]) begin
          entry_state[i] <= ENTRY_DRAINING;
        end else if (exit_range[i]) begin
          entry_state[i] <= ENTRY_RESTORING;
        end else if (drain_complete[i]) begin
          entry_state[i] <= ENTRY_CONVERTING;
        end else if (walk_done && (walk_entry == 4'(i))) begin
          if (entry_state[i] == ENTRY_CONVERTING) begin
            entry_state[i] <= ENTRY_VERTICAL;
          end else begin
            entry_state[i] <= ENTRY_FREE;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      if (allocate && (free_entry == 4'(i))) begin
        entry_base[i] <= taken_base;
        entry_end[i] <= taken_end;
      end
    end
  end

  // walker queue, where older[i][j] (i < j) is set when i queued before j. Entries that queue in the
  // same cycle are taken in entry order.
  logic [TABLE_ENTRIES-1:0]                    waiting;
  logic [TABLE_ENTRIES-1:0][TABLE_ENTRIES-1:0] older;
  logic [TABLE_ENTRIES-1:0]                    queue_head;

  always_comb begin
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      queue_head[i] = waiting[i];
      for (int j = 0; j < TABLE_ENTRIES; j++) begin
        if (j < i && waiting[j] && older[j][i]) begin
          queue_head[i] = 1'b0;
        end
        if (j > i && waiting[j] && !older[i][j]) begin
          queue_head[i] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      for (int j = i + 1; j < TABLE_ENTRIES; j++) begin
        if (!quiesce && (queue_arrival[i] || queue_arrival[j])) begin
          older[i][j] <= queue_arrival[j];
        end
      end
    end
  end

  // the head is registered, which is safe because the walker reads it only while idle
  logic       head_found;
  logic [3:0] head_entry;

  always_comb begin
    head_found = 1'b0;
    head_entry = 4'd0;
    for (int i = TABLE_ENTRIES - 1; i >= 0; i--) begin
      if (queue_head[i]) begin
        head_found = 1'b1;
        head_entry = 4'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!por_rst_n) begin
      waiting <= '0;
      queue_valid <= 1'b0;
      queue_entry <= 4'd0;
    end else begin
      queue_valid <= head_found;
      queue_entry <= head_entry;
      if (!quiesce) begin
        for (int i = 0; i < TABLE_ENTRIES; i++) begin
          if (queue_arrival[i]) begin
            waiting[i] <= 1'b1;
          end else if (walk_start && (queue_entry == 4'(i))) begin
            waiting[i] <= 1'b0;
          end
        end
      end
    end
  end

endmodule
