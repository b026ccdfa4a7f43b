// reservation of a read return line to its last decoded word and to its release, over every READ of the run
module read_return_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       reserve,
  input logic [1:0] new_line,
  input logic       decode_valid,
  input logic [1:0] decode_line,
  input logic [2:0] decode_index,
  input logic [3:0] host_release,
  input logic [3:0] walker_release
);

  longint edge_count = 0;
  longint reserved_at[4] = '{-1, -1, -1, -1};
  longint decoded_min = -1;
  longint decoded_max = -1;
  longint held_max = -1;
  longint reads = 0;

  always @(posedge clk) begin
    edge_count++;
    if (!rst_n) begin
      reserved_at = '{-1, -1, -1, -1};
    end else begin
      if (decode_valid && decode_index == 3'd7 && reserved_at[decode_line] >= 0) begin
        if (decoded_max < 0 || edge_count - reserved_at[decode_line] > decoded_max) begin
          decoded_max = edge_count - reserved_at[decode_line];
        end
        if (decoded_min < 0 || edge_count - reserved_at[decode_line] < decoded_min) begin
          decoded_min = edge_count - reserved_at[decode_line];
        end
      end
      for (int line = 0; line < 4; line++) begin
        if ((host_release[line] || walker_release[line]) && reserved_at[line] >= 0) begin
          if (edge_count - reserved_at[line] > held_max) begin
            held_max = edge_count - reserved_at[line];
          end
          reserved_at[line] = -1;
        end
      end
      if (reserve) begin
        reserved_at[new_line] = edge_count;
        reads++;
      end
    end
  end

  // four lines cover 32 cycles at one READ every 8
  int budget = 32;

  initial begin
    void'($value$plusargs("line_budget=%d", budget));
  end

  final begin
    $display("probe: %m: %0d READs, reservation to last decoded word %0d to %0d cycles, to release at most %0d cycles",
             reads, decoded_min, decoded_max, held_max);
    if (reads == 0 || held_max > budget) begin
      $error("probe: %m: a read return line was held %0d cycles, over %0d", held_max, budget);
    end
  end

endmodule

// host READ header accepted to its response header and first data flit, for runs with one READ at a time
module host_round_trip_probe (
  input logic clk,
  input logic req_valid,
  input logic req_ready,
  input logic rsp_valid,
  input logic rsp_ready
);

  longint edge_count = 0;
  longint request_at = -1;
  int flit = 0;
  longint header_min = -1;
  longint header_max = -1;
  longint data_min = -1;
  longint data_max = -1;

  always @(posedge clk) begin
    edge_count++;
    if (rsp_valid && rsp_ready && request_at >= 0) begin
      flit++;
      if (flit == 1) begin
        header_min = header_min < 0 || edge_count - request_at < header_min ? edge_count - request_at : header_min;
        header_max = edge_count - request_at > header_max ? edge_count - request_at : header_max;
      end else if (flit == 2) begin
        data_min = data_min < 0 || edge_count - request_at < data_min ? edge_count - request_at : data_min;
        data_max = edge_count - request_at > data_max ? edge_count - request_at : data_max;
        request_at = -1;
      end
    end
    if (req_valid && req_ready) begin
      request_at = edge_count;
      flit = 0;
    end
  end

  final begin
    $display("probe: %m: request accepted to response header %0d to %0d cycles, to first data flit %0d to %0d cycles",
             header_min, header_max, data_min, data_max);
  end

endmodule

bind dte_read_return read_return_probe u_round_trip_probe (
  .clk           (clk),
  .rst_n         (rst_n),
  .reserve       (reserve),
  .new_line      (new_line),
  .decode_valid  (decode_valid),
  .decode_line   (decode_line),
  .decode_index  (decode_index),
  .host_release  (host_release),
  .walker_release(walker_release)
);

bind dte host_round_trip_probe u_host0_probe (
  .clk      (core_clk),
  .req_valid(host0_req_valid),
  .req_ready(host0_req_ready),
  .rsp_valid(host0_rsp_valid),
  .rsp_ready(host0_rsp_ready)
);
