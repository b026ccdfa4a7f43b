module dte_walker
  import dte_pkg::*;
(
  input  logic clk,
  input  logic por_rst_n,
  input  logic traffic_rst_n,
  input  logic quiesce,

  // lock table
  input  logic                                    queue_valid,
  input  logic [3:0]                              queue_entry,
  input  logic [TABLE_ENTRIES-1:0][2:0]           entry_state,
  input  logic [TABLE_ENTRIES-1:0][TILE_BITS-1:0] entry_base,
  input  logic [TABLE_ENTRIES-1:0][TILE_BITS-1:0] entry_end,
  output logic                                    walk_start,
  output logic                                    walk_done,
  output logic [3:0]                              walk_entry,
  output logic [11:0]                             walk_remaining,

  // partition requests and words
  output logic [CHANNELS-1:0]       req_walk_valid,
  input  logic [CHANNELS-1:0]       req_walk_ready,
  output logic [CHANNELS-1:0]       req_walk_write,
  output logic [CHANNELS-1:0][22:0] req_walk_addr,
  input  logic [CHANNELS-1:0]       req_walk_written,
  output logic                      tile_exit,
  input  logic [CHANNELS-1:0]       tile_out_valid,
  output logic [CHANNELS-1:0]       tile_out_ready,
  input  logic [CHANNELS-1:0]       tile_out_poison,
  input  logic [CHANNELS-1:0]       tile_idle,

  // crossbar
  output logic                write_enable,
  output logic [3:0]          write_slot,
  output logic [3:0]          write_index,
  output logic                read_enable,
  output logic [3:0]          read_slot,
  output logic [3:0]          read_index,
  output logic [CHANNELS-1:0] read_poison,
  input  logic                read_space
);

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_LOAD,
    WALK_RUN
  } walk_state_t;

  // range and progress, kept across a core reset
  walk_state_t          walk_state;
  logic [TILE_BITS-1:0] range_base;
  logic [11:0]          range_end;
  logic [11:0]          tile_count;
  logic [11:0]          fill_tile;
  logic [11:0]          retire_tile;
  logic [SLOTS-1:0][7:0] poison_mask;
  logic                 running;

  // progress that a core reset rewinds
  logic [CHANNELS-1:0][11:0] read_tile;
  logic [CHANNELS-1:0]       read_line;
  logic [CHANNELS-1:0][11:0] write_tile;
  logic [CHANNELS-1:0]       write_line;
  logic [11:0]               drain_tile;
  logic [3:0]                drain_index;
  logic [3:0]                fill_index;
  logic [CHANNELS-1:0][5:0]  written_count;
  logic [CHANNELS-1:0]       request_valid;
  logic [CHANNELS-1:0]       can_write;
  logic [CHANNELS-1:0]       can_read;
  logic [CHANNELS-1:0]       request_load;
  logic [CHANNELS-1:0]       request_is_write;
  logic [CHANNELS-1:0][11:0] slots_ahead;
  logic [CHANNELS-1:0]       read_room;
  logic [CHANNELS-1:0]       read_room_next;
  logic [CHANNELS-1:0]       read_more;
  logic [CHANNELS-1:0]       read_more_next;
  logic [CHANNELS-1:0]       read_step;
  logic [CHANNELS-1:0]       write_step;
  logic [CHANNELS-1:0][4:0]  write_backlog;
  logic [CHANNELS-1:0][TILE_BITS-1:0] read_address;
  logic [CHANNELS-1:0][TILE_BITS-1:0] write_address;

  logic                      start;
  logic                      finish;
  logic                      retire;
  logic                      fill_last;
  logic                      drain_last;
  logic [11:0]               span;

  assign running = walk_state == WALK_RUN;
  assign start = (walk_state == WALK_IDLE) && queue_valid && (&tile_idle) && !quiesce;
  assign finish = running && (retire_tile == tile_count) && !quiesce;
  assign walk_start = start;
  assign walk_done = finish;
  // the status names the new range from its load cycle, so its tile count shows from then too
  always_comb begin
    if (running) begin
      walk_remaining = tile_count - retire_tile;
    end else if (walk_state == WALK_LOAD) begin
      walk_remaining = span + 12'd1;
    end else begin
      walk_remaining = 12'd0;
    end
  end
  assign span = range_end - range_base[11:0];

  // lockstep write phase
  assign write_enable = running && (&tile_out_valid) && (fill_tile != tile_count) && !quiesce;
  assign write_slot = fill_tile[3:0];
  assign write_index = fill_index;
  assign tile_out_ready = {CHANNELS{write_enable}};
  assign fill_last = write_enable && (fill_index == 4'd15);

  // lockstep read phase
  assign read_enable = running && (drain_tile != fill_tile) && read_space && !quiesce;
  assign read_slot = drain_tile[3:0];
  assign read_index = drain_index;
  assign drain_last = read_enable && (drain_index == 4'd15);

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (tile_exit) begin
        read_poison[c] = poison_mask[drain_tile[3:0]][drain_index[2:0]];
      end else begin
        read_poison[c] = poison_mask[drain_tile[3:0]][{drain_index[3], 2'(c)}];
      end
    end
  end

  // a tile is written once every partition has issued both of its WRITE commands
  always_comb begin
    retire = running && !quiesce;
    for (int c = 0; c < CHANNELS; c++) begin
      if (written_count[c] < 6'd2) begin
        retire = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!por_rst_n) begin
      walk_state <= WALK_IDLE;
      walk_entry <= 4'd0;
      tile_exit <= 1'b0;
      tile_count <= 12'd0;
      fill_tile <= 12'd0;
      retire_tile <= 12'd0;
    end else if (!quiesce) begin
      case (walk_state)
        WALK_IDLE: begin
          if (start) begin
            walk_state <= WALK_LOAD;
            walk_entry <= queue_entry;
            tile_exit <= entry_state[queue_entry] == ENTRY_RESTORING;
            fill_tile <= 12'd0;
            retire_tile <= 12'd0;
          end
        end
        WALK_LOAD: begin
          walk_state <= WALK_RUN;
          tile_count <= span + 12'd1;
        end
        default: begin
          if (finish) begin
            walk_state <= WALK_IDLE;
          end
          if (fill_last) begin
            fill_tile <= fill_tile + 12'd1;
          end
          if (retire) begin
            retire_tile <= retire_tile + 12'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      range_base <= entry_base[queue_entry];
      range_end <= entry_end[queue_entry][11:0];
    end
  end

  // column poison per slot, cleared by the first word of each fill
  logic [7:0] poison_marks;

  always_comb begin
    poison_marks = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (tile_out_poison[c]) begin
        if (tile_exit) begin
          poison_marks[{fill_index[3], 2'(c)}] = 1'b1;
        end else begin
          poison_marks[fill_index[2:0]] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!por_rst_n) begin
      poison_mask <= '0;
    end else if (write_enable) begin
      if (fill_index == 4'd0) begin
        poison_mask[fill_tile[3:0]] <= poison_marks;
      end else begin
        poison_mask[fill_tile[3:0]] <= poison_mask[fill_tile[3:0]] | poison_marks;
      end
    end
  end

  // a core reset rereads unfilled tiles and rewrites every tile not yet retired
  always_ff @(posedge clk) begin
    if (!traffic_rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        read_tile[c] <= fill_tile;
        write_tile[c] <= retire_tile;
      end
      read_line <= '0;
      write_line <= '0;
      drain_tile <= retire_tile;
      drain_index <= 4'd0;
      fill_index <= 4'd0;
      written_count <= '0;
    end else if (start) begin
      for (int c = 0; c < CHANNELS; c++) begin
        read_tile[c] <= 12'd0;
        write_tile[c] <= 12'd0;
      end
      read_line <= '0;
      write_line <= '0;
      drain_tile <= 12'd0;
      drain_index <= 4'd0;
      fill_index <= 4'd0;
      written_count <= '0;
    end else begin
      if (write_enable) begin
        fill_index <= fill_index + 4'd1;
      end
      if (read_enable) begin
        drain_index <= drain_index + 4'd1;
      end
      if (drain_last) begin
        drain_tile <= drain_tile + 12'd1;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        written_count[c] <= written_count[c] + {5'd0, req_walk_written[c]} - (retire ? 6'd2 : 6'd0);
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (request_load[c]) begin
          if (request_is_write[c]) begin
            write_line[c] <= !write_line[c];
            if (write_line[c]) begin
              write_tile[c] <= write_tile[c] + 12'd1;
            end
          end else begin
            read_line[c] <= !read_line[c];
            if (read_line[c]) begin
              read_tile[c] <= read_tile[c] + 12'd1;
            end
          end
        end
      end
    end
  end

  // walker requests: WRITEs of filled tiles first, READs while a slot is free
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      can_write[c] = running && (write_backlog[c] != 5'd0);
      can_read[c] = running && read_more[c] && read_room[c];
      request_load[c] = (!request_valid[c] || req_walk_ready[c]) && (can_write[c] || can_read[c]) && !quiesce;
      request_is_write[c] = can_write[c];
      read_step[c] = request_load[c] && !request_is_write[c] && read_line[c];
      write_step[c] = request_load[c] && request_is_write[c] && write_line[c];
    end
  end

  // tile addresses kept beside the tile counts, so no adder sits behind the request choice
  logic [TILE_BITS-1:0] fill_address;
  logic [TILE_BITS-1:0] retire_address;

  assign fill_address = range_base + {10'd0, fill_tile};
  assign retire_address = range_base + {10'd0, retire_tile};

  always_ff @(posedge clk) begin
    if (!traffic_rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        read_address[c] <= fill_address;
        write_address[c] <= retire_address;
      end
    end else if (start) begin
      for (int c = 0; c < CHANNELS; c++) begin
        read_address[c] <= entry_base[queue_entry];
        write_address[c] <= entry_base[queue_entry];
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (write_step[c]) begin
          write_address[c] <= write_address[c] + 1'b1;
        end
        if (read_step[c]) begin
          read_address[c] <= read_address[c] + 1'b1;
        end
      end
    end
  end

  // read flags are registered for the tile that read_tile holds after this edge. A retire is seen one
  // cycle late, which only delays a read into a full buffer.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      slots_ahead[c] = read_tile[c] - retire_tile;
      if (read_step[c]) begin
        read_room_next[c] = slots_ahead[c] < 12'd15;
        read_more_next[c] = (read_tile[c] + 12'd1) != tile_count;
      end else begin
        read_room_next[c] = slots_ahead[c] < 12'd16;
        read_more_next[c] = read_tile[c] != tile_count;
      end
    end
  end

  // tile_count is loaded in WALK_LOAD, so read_more starts one cycle into the run
  always_ff @(posedge clk) begin
    if (!traffic_rst_n || start || (walk_state == WALK_LOAD)) begin
      read_room <= '0;
      read_more <= '0;
    end else begin
      read_room <= read_room_next;
      read_more <= read_more_next;
    end
  end

  // filled tiles that a channel has yet to write back
  logic [4:0] unretired;

  assign unretired = fill_tile[4:0] - retire_tile[4:0];

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!traffic_rst_n) begin
        write_backlog[c] <= unretired;
      end else if (start) begin
        write_backlog[c] <= 5'd0;
      end else begin
        write_backlog[c] <= write_backlog[c] + {4'd0, fill_last} - {4'd0, write_step[c]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!traffic_rst_n) begin
        request_valid[c] <= 1'b0;
      end else if (request_load[c]) begin
        request_valid[c] <= 1'b1;
      end else if (req_walk_ready[c]) begin
        request_valid[c] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (request_load[c]) begin
        req_walk_write[c] <= request_is_write[c];
        if (request_is_write[c]) begin
          req_walk_addr[c] <= {write_address[c], write_line[c]};
        end else begin
          req_walk_addr[c] <= {read_address[c], read_line[c]};
        end
      end
    end
  end

  assign req_walk_valid = request_valid & {CHANNELS{!quiesce}};

endmodule
