module dte_channel_ring (
  // ring side
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_por_rst_n,
  input  logic        ring_si,
  output logic        ring_so,
  input  logic        ring_capture,
  input  logic        ring_shift,
  input  logic        ring_update,

  // core side
  input  logic        clk,
  input  logic        por_rst_n,
  input  logic        traffic_rst_n,
  input  logic        corrected_word,
  input  logic        uncorrectable_word,
  input  logic        read_idle,
  output logic [4:0]  trl,
  output logic [19:0] rd_trim
);

  localparam int SEGMENT_BITS = 57;
  localparam logic [4:0] CONFIG_RESET = 5'd16;

  // ring side: shift, update and status holding registers
  logic [SEGMENT_BITS-1:0] shift;
  logic [24:0]             update;
  logic                    update_toggle;
  logic [31:0]             holding;
  logic [31:0]             snapshot;
  logic                    request;
  logic                    request_synced;
  logic                    acknowledge;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      shift <= '0;
    end else if (ring_capture) begin
      shift <= {holding, update};
    end else if (ring_shift) begin
      shift <= {ring_si, shift[SEGMENT_BITS-1:1]};
    end
  end

  assign ring_so = shift[0];

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      update <= {5{CONFIG_RESET}};
    end else if (ring_update) begin
      update <= shift[24:0];
    end
  end

  // a ring reset alone sends no toggle, so the core keeps its configuration
  always_ff @(posedge ring_clk) begin
    if (!ring_por_rst_n) begin
      update_toggle <= 1'b0;
    end else if (ring_update) begin
      update_toggle <= !update_toggle;
    end
  end

  // the handshake resets with power-on only, so it agrees with the core side through a ring reset and
  // the holding register reloads within one round trip of its release
  dte_sync #(.WIDTH(1)) u_request_sync (
    .clk     (ring_clk),
    .rst_n   (ring_por_rst_n),
    .async_in(request),
    .sync_out(request_synced)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_por_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_synced;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      holding <= '0;
    end else if (request_synced != acknowledge) begin
      holding <= snapshot;
    end
  end

  // core side: configuration copies, loaded on the update toggle
  logic       toggle_synced;
  logic       toggle_seen;
  logic [4:0] trim [4];

  dte_sync #(.WIDTH(1)) u_toggle_sync (
    .clk     (clk),
    .rst_n   (por_rst_n),
    .async_in(update_toggle),
    .sync_out(toggle_synced)
  );

  always_ff @(posedge clk) begin
    if (!por_rst_n) begin
      toggle_seen <= 1'b0;
      trl <= CONFIG_RESET;
    end else begin
      toggle_seen <= toggle_synced;
      if (toggle_synced != toggle_seen) begin
        trl <= update[4:0];
      end
    end
  end

  // a trim code moves only while no strobe can be in the trim cell
  for (genvar l = 0; l < 4; l++) begin : g_trim
    always_ff @(posedge clk) begin
      if (!por_rst_n) begin
        trim[l] <= CONFIG_RESET;
      end else if (toggle_synced != toggle_seen) begin
        trim[l] <= update[5*l + 5 +: 5];
      end
    end

    always_ff @(posedge clk) begin
      if (!por_rst_n) begin
        rd_trim[5*l +: 5] <= CONFIG_RESET;
      end else if (read_idle) begin
        rd_trim[5*l +: 5] <= trim[l];
      end
    end
  end

  // error counters, saturating, each in two bytes; the low byte's carry and the saturation are
  // kept as flags, so no 16-bit carry chain lies in front of the counter
  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;
  logic        corrected_carry;
  logic        uncorrectable_carry;
  logic        corrected_full;
  logic        uncorrectable_full;

  always_ff @(posedge clk) begin
    if (!traffic_rst_n) begin
      corrected_count <= '0;
      corrected_carry <= 1'b0;
      corrected_full <= 1'b0;
    end else if (corrected_word && !corrected_full) begin
      corrected_count[7:0] <= corrected_count[7:0] + 8'd1;
      if (corrected_carry) begin
        corrected_count[15:8] <= corrected_count[15:8] + 8'd1;
      end
      corrected_carry <= corrected_count[7:0] == 8'hfe;
      corrected_full <= corrected_count == 16'hfffe;
    end
  end

  always_ff @(posedge clk) begin
    if (!traffic_rst_n) begin
      uncorrectable_count <= '0;
      uncorrectable_carry <= 1'b0;
      uncorrectable_full <= 1'b0;
    end else if (uncorrectable_word && !uncorrectable_full) begin
      uncorrectable_count[7:0] <= uncorrectable_count[7:0] + 8'd1;
      if (uncorrectable_carry) begin
        uncorrectable_count[15:8] <= uncorrectable_count[15:8] + 8'd1;
      end
      uncorrectable_carry <= uncorrectable_count[7:0] == 8'hfe;
      uncorrectable_full <= uncorrectable_count == 16'hfffe;
    end
  end

  // status snapshot: a new one is taken each time the ring side acknowledges the last
  logic acknowledge_synced;

  dte_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk     (clk),
    .rst_n   (por_rst_n),
    .async_in(acknowledge),
    .sync_out(acknowledge_synced)
  );

  always_ff @(posedge clk) begin
    if (!por_rst_n) begin
      request <= 1'b0;
    end else if (acknowledge_synced == request) begin
      request <= !request;
    end
  end

  always_ff @(posedge clk) begin
    if (acknowledge_synced == request) begin
      snapshot <= {uncorrectable_count, corrected_count};
    end
  end

endmodule
