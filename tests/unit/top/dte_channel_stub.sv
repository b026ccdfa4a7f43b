// behavioural partition for the top smoke bench, bound into an empty dte_channel
module dte_channel_stub (
  input  logic [71:0] rd_dq,
  input  logic [3:0]  rd_dqs,
  output logic [19:0] rd_trim,
  output logic [71:0] wr_dq,
  output logic [24:0] ca,
  input  logic        req_host_valid,
  output logic        req_host_ready,
  input  logic        req_host_write,
  input  logic [22:0] req_host_addr,
  output logic        req_host_served,
  input  logic        req_walk_valid,
  output logic        req_walk_ready,
  input  logic        req_walk_write,
  input  logic [22:0] req_walk_addr,
  output logic        req_walk_written,
  input  logic        wdata_valid,
  output logic        wdata_ready,
  input  logic [63:0] wdata_data,
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic        rsp_ack,
  output logic [63:0] rsp_data,
  output logic [1:0]  rsp_status,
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
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_si,
  output logic        ring_so,
  input  logic        ring_capture,
  input  logic        ring_shift,
  input  logic        ring_update,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        por_rst_n
);

  // local lines 0 to 255 only
  logic [63:0] memory [256][8];

  // the bench sets these to slow one side down
  int walk_read_gap = 0;
  int tile_out_stall = 0;

  assign rd_trim = '0;
  assign wr_dq = '0;
  assign ca = '0;
  assign scan_out = '0;

  // host side
  logic        host_queue_write [$];
  logic [22:0] host_queue_addr [$];
  int          host_word;
  logic [63:0] host_line [8];

  assign req_host_ready = host_queue_addr.size() < 4;
  assign wdata_ready = (host_queue_addr.size() != 0) && host_queue_write[0] && (host_word < 8);
  assign rsp_valid = (host_queue_addr.size() != 0) && (host_queue_write[0] ? (host_word == 8) : 1'b1);
  assign rsp_ack = (host_queue_addr.size() != 0) && host_queue_write[0];
  assign rsp_data = ((host_queue_addr.size() != 0) && !host_queue_write[0] && (host_word < 8)) ? memory[host_queue_addr[0][7:0]][host_word] : 64'd0;
  assign rsp_status = 2'd0;

  always @(posedge core_clk) begin
    req_host_served <= 1'b0;
    if (!core_rst_n || !por_rst_n) begin
      host_queue_write.delete();
      host_queue_addr.delete();
      host_word <= 0;
    end else begin
      if (rsp_valid && rsp_ready) begin
        if (!host_queue_write[0]) begin
          if (host_word == 7) begin
            void'(host_queue_write.pop_front());
            void'(host_queue_addr.pop_front());
            host_word <= 0;
          end else begin
            host_word <= host_word + 1;
          end
        end else begin
          void'(host_queue_write.pop_front());
          void'(host_queue_addr.pop_front());
          host_word <= 0;
        end
      end
      if (wdata_valid && wdata_ready) begin
        memory[host_queue_addr[0][7:0]][host_word] <= wdata_data;
        host_word <= host_word + 1;
        if (host_word == 7) begin
          req_host_served <= 1'b1;
        end
      end
      if (req_host_valid && req_host_ready) begin
        host_queue_write.push_back(req_host_write);
        host_queue_addr.push_back(req_host_addr);
        if (!req_host_write) begin
          req_host_served <= 1'b1;
        end
      end
    end
  end

  // walker side, READs and WRITEs in separate queues so that reads overlap write-back
  logic [22:0] walk_read_addr [$];
  logic [22:0] walk_write_addr [$];
  int          read_word;
  int          write_word;
  int          walk_wait;
  logic [63:0] walk_words [8];

  function automatic logic [63:0] planes_to_word(input logic [63:0] planes [8], input int row);
    logic [63:0] word;
    for (int k = 0; k < 8; k++) begin
      for (int b = 0; b < 8; b++) begin
        word[8*k+b] = planes[b][8*row+k];
      end
    end
    return word;
  endfunction

  function automatic logic [63:0] column_to_plane(input logic [63:0] column [8], input int plane);
    logic [63:0] word;
    for (int r = 0; r < 8; r++) begin
      for (int k = 0; k < 8; k++) begin
        word[8*r+k] = column[r][8*k+plane];
      end
    end
    return word;
  endfunction

  logic [63:0] read_line [8];

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      read_line[w] = (walk_read_addr.size() != 0) ? memory[walk_read_addr[0][7:0]][w] : 64'd0;
    end
  end

  assign req_walk_ready = (walk_read_addr.size() < 4) && (walk_write_addr.size() < 4);
  assign tile_out_valid = (walk_read_addr.size() != 0) && (walk_wait == 0);
  assign tile_out_data = tile_exit ? planes_to_word(read_line, read_word) : read_line[read_word];
  assign tile_out_poison = 1'b0;
  assign tile_in_ready = (walk_write_addr.size() != 0) && (write_word < 8);
  assign tile_idle = (walk_read_addr.size() == 0) && (walk_write_addr.size() == 0);

  always @(posedge core_clk) begin
    req_walk_written <= 1'b0;
    if (!core_rst_n || !por_rst_n) begin
      walk_read_addr.delete();
      walk_write_addr.delete();
      read_word <= 0;
      write_word <= 0;
      walk_wait <= 0;
    end else begin
      if (walk_wait != 0) begin
        walk_wait <= walk_wait - 1;
      end
      if (tile_out_valid && tile_out_ready) begin
        walk_wait <= tile_out_stall;
        if (read_word == 7) begin
          void'(walk_read_addr.pop_front());
          read_word <= 0;
          walk_wait <= walk_read_gap;
        end else begin
          read_word <= read_word + 1;
        end
      end
      if (tile_in_valid && tile_in_ready) begin
        walk_words[write_word] = tile_in_data;
        write_word <= write_word + 1;
      end
      if (walk_write_addr.size() != 0 && write_word == 8) begin
        for (int w = 0; w < 8; w++) begin
          memory[walk_write_addr[0][7:0]][w] <= tile_exit ? walk_words[w] : column_to_plane(walk_words, w);
        end
        void'(walk_write_addr.pop_front());
        write_word <= 0;
        req_walk_written <= 1'b1;
      end
      if (req_walk_valid && req_walk_ready) begin
        if (req_walk_write) begin
          walk_write_addr.push_back(req_walk_addr);
        end else begin
          walk_read_addr.push_back(req_walk_addr);
        end
      end
    end
  end

  // 57-bit ring segment, captured as zero
  logic [56:0] segment;

  always @(posedge ring_clk) begin
    if (!ring_rst_n || !por_rst_n) begin
      segment <= '0;
    end else if (ring_capture) begin
      segment <= '0;
    end else if (ring_shift) begin
      segment <= {ring_si, segment[56:1]};
    end
  end

  assign ring_so = segment[0];

endmodule
