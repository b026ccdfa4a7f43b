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
  input  logic [CHANNELS-1:0][3:0]           command_entry,
  input  logic [CHANNELS-1:0][TILE_BITS-1:0] command_base,
  input  logic [CHANNELS-1:0][TILE_BITS-1:0] command_end,
  input  logic [CHANNELS-1:0]                command_invalid,
  input  logic [CHANNELS-1:0]                command_overlap,
  output logic [CHANNELS-1:0]                command_take,
  output logic [3:0]                         command_status,
  output logic [3:0]                         command_result_entry,

  // allocation seen by requests in flight
  output logic                 candidate_write,
  output logic [3:0]           candidate_entry,
  output logic [TILE_BITS-1:0] candidate_base,
  output logic [TILE_BITS-1:0] candidate_end,

  // host requests checked and served
  input  logic [CHANNELS-1:0] passed,
  input  logic [CHANNELS-1:0] served,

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

  localparam int COUNT_BITS = 5;

  always_comb begin
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      entry_valid[i] = entry_state[i] != ENTRY_FREE;
      entry_locked[i] = (entry_state[i] != ENTRY_FREE) && (entry_state[i] != ENTRY_PENDING);
    end
  end

  // command batch
  logic [CHANNELS-1:0] batch;
  logic [CHANNELS-1:0] batch_now;
  logic [1:0]          take_channel;
  logic                taken;

  assign batch_now = ((batch == '0) ? command_valid : batch) & command_valid;

  always_comb begin
    command_take = '0;
    take_channel = 2'd0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (batch_now[c]) begin
        command_take = '0;
        command_take[c] = 1'b1;
        take_channel = 2'(c);
      end
    end
  end

  assign taken = |command_take && !quiesce;

  always_ff @(posedge clk) begin
    if (!traffic_rst_n) begin
      batch <= '0;
    end else if (!quiesce) begin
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

  assign candidate_write = any_free;
  assign candidate_entry = free_entry;
  assign candidate_base = command_base[take_channel];
  assign candidate_end = command_end[take_channel];

  // command outcome
  logic [3:0] selected_op;
  logic [3:0] selected_entry;
  logic [2:0] selected_state;
  logic       allocate;
  logic       flush;
  logic       exit_range;

  assign selected_op = command_op[take_channel];
  assign selected_entry = command_entry[take_channel];
  assign selected_state = entry_state[selected_entry];

  always_comb begin
    command_status = STATUS_INVALID;
    command_result_entry = 4'd0;
    allocate = 1'b0;
    flush = 1'b0;
    exit_range = 1'b0;
    if (selected_op == OP_ENTER) begin
      if (command_invalid[take_channel]) begin
        command_status = STATUS_INVALID;
      end else if (command_overlap[take_channel]) begin
        command_status = STATUS_OVERLAP;
      end else if (!any_free) begin
        command_status = STATUS_FULL;
      end else begin
        command_status = STATUS_OK;
        command_result_entry = free_entry;
        allocate = taken;
      end
    end else if (selected_op == OP_FLUSH_DONE) begin
      if (selected_state == ENTRY_PENDING) begin
        command_status = STATUS_OK;
        flush = taken;
      end
    end else if (selected_op == OP_EXIT) begin
      if (selected_state == ENTRY_VERTICAL) begin
        command_status = STATUS_OK;
        exit_range = taken;
      end
    end
  end

  // host requests passed and served, counted modulo 32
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

  // drain tracking
  logic [TABLE_ENTRIES-1:0][CHANNELS-1:0][COUNT_BITS-1:0] snapshot;
  logic [TABLE_ENTRIES-1:0][CHANNELS-1:0]                 drained;
  logic [TABLE_ENTRIES-1:0][CHANNELS-1:0]                 drained_next;
  logic [TABLE_ENTRIES-1:0]                               drain_complete;

  // at most 8 requests per channel are outstanding, so the sign of the 5-bit difference is exact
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

  always_ff @(posedge clk) begin
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      if (flush && (selected_entry == 4'(i))) begin
        snapshot[i] <= passed_count_next;
        drained[i] <= '0;
      end else begin
        drained[i] <= drained_next[i];
      end
    end
  end

  // entry states
  logic [TABLE_ENTRIES-1:0] queue_arrival;

  always_comb begin
    queue_arrival = drain_complete;
    if (exit_range) begin
      queue_arrival[selected_entry] = 1'b1;
    end
  end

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
        end else if (flush && (selected_entry == 4'(i))) begin
          entry_state[i] <= ENTRY_DRAINING;
        end else if (exit_range && (selected_entry == 4'(i))) begin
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
        entry_base[i] <= command_base[take_channel];
        entry_end[i] <= command_end[take_channel];
      end
    end
  end

  // walker queue as an age matrix: ahead[i][j] is set when j queued before i
  logic [TABLE_ENTRIES-1:0]                    waiting;
  logic [TABLE_ENTRIES-1:0][TABLE_ENTRIES-1:0] ahead;
  logic [TABLE_ENTRIES-1:0]                    queue_head;

  always_comb begin
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      queue_head[i] = waiting[i] && ((ahead[i] & waiting) == '0);
    end
  end

  always_comb begin
    queue_valid = 1'b0;
    queue_entry = 4'd0;
    for (int i = TABLE_ENTRIES - 1; i >= 0; i--) begin
      if (queue_head[i]) begin
        queue_valid = 1'b1;
        queue_entry = 4'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!por_rst_n) begin
      waiting <= '0;
    end else if (!quiesce) begin
      for (int i = 0; i < TABLE_ENTRIES; i++) begin
        if (queue_arrival[i]) begin
          waiting[i] <= 1'b1;
        end else if (walk_start && (queue_entry == 4'(i))) begin
          waiting[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      if (queue_arrival[i] && !quiesce) begin
        for (int j = 0; j < TABLE_ENTRIES; j++) begin
          ahead[i][j] <= waiting[j] || (queue_arrival[j] && (j < i));
        end
      end
    end
  end

endmodule
