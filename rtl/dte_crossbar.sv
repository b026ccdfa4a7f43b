module dte_crossbar
  import dte_pkg::*;
(
  input  logic clk,
  input  logic traffic_rst_n,
  input  logic quiesce,
  input  logic tile_exit,

  // write phase
  input  logic                                write_enable,
  input  logic [3:0]                          write_slot,
  input  logic [3:0]                          write_index,
  input  logic [CHANNELS-1:0][WORD_BITS-1:0]  write_data,

  // read phase
  input  logic                read_enable,
  input  logic [3:0]          read_slot,
  input  logic [3:0]          read_index,
  input  logic [CHANNELS-1:0] read_poison,
  output logic                read_space,

  // words to the partitions
  output logic [CHANNELS-1:0]                tile_in_valid,
  input  logic [CHANNELS-1:0]                tile_in_ready,
  output logic [CHANNELS-1:0][WORD_BITS-1:0] tile_in_data,
  output logic [CHANNELS-1:0]                tile_in_poison
);

  localparam int FIFO_DEPTH = 4;

  // channel c meets bank (c + 4h + i) mod 8 for step index {h, i}
  logic [2:0] write_offset;
  logic [2:0] read_offset;

  assign write_offset = {write_index[3] ^ write_index[2], write_index[1:0]};
  assign read_offset = {read_index[3] ^ read_index[2], read_index[1:0]};

  // write rotation, registered before the rotation and not after it to save flops
  logic [BANKS-1:0]                      bank_write_enable;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0]  bank_write_address;
  logic [BANKS-1:0][WORD_BITS-1:0]       bank_write_data;
  logic [BANKS-1:0][2:0]                 write_source;
  logic [BANKS-1:0][2:0]                 write_row;
  logic [BANKS-1:0][1:0]                 bank_write_source;
  logic [CHANNELS-1:0][WORD_BITS-1:0]    channel_word;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_source[b] = 3'(b) - write_offset;
      if (tile_exit) begin
        write_row[b] = write_index[2:0];
      end else begin
        write_row[b] = {write_index[3], write_source[b][1:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!traffic_rst_n) begin
      bank_write_enable <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_write_enable[b] <= write_enable && !write_source[b][2];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      bank_write_address[b] <= {write_slot, write_row[b]};
      bank_write_source[b] <= write_source[b][1:0];
    end
    channel_word <= write_data;
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_write_data[b] = channel_word[bank_write_source[b]];
    end
  end

  // read rotation of the addresses
  logic [BANKS-1:0]                     bank_read_enable;
  logic [BANKS-1:0][BANK_ADDR_BITS-1:0] bank_read_address;
  logic [BANKS-1:0][WORD_BITS-1:0]      bank_read_data;
  logic [BANKS-1:0][2:0]                read_source;
  logic [BANKS-1:0][2:0]                read_row;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_source[b] = 3'(b) - read_offset;
      if (tile_exit) begin
        read_row[b] = {read_index[3], read_source[b][1:0]};
      end else begin
        read_row[b] = read_index[2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!traffic_rst_n) begin
      bank_read_enable <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_read_enable[b] <= read_enable && !read_source[b][2];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read_address[b] <= {read_slot, read_row[b]};
    end
  end

  // transpose buffer
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    dte_sram_bank u_bank (
      .clk          (clk),
      .write_enable (bank_write_enable[b]),
      .write_address(bank_write_address[b]),
      .write_data   (bank_write_data[b]),
      .read_enable  (bank_read_enable[b]),
      .read_address (bank_read_address[b]),
      .read_data    (bank_read_data[b])
    );
  end

  // read pipeline: address register, then macro output
  logic                      address_valid;
  logic [2:0]                address_offset;
  logic [CHANNELS-1:0]       address_poison;
  logic                      data_valid;
  logic [2:0]                data_offset;
  logic [CHANNELS-1:0]       data_poison;

  always_ff @(posedge clk) begin
    if (!traffic_rst_n) begin
      address_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      address_valid <= read_enable;
      data_valid <= address_valid;
    end
  end

  always_ff @(posedge clk) begin
    address_offset <= read_offset;
    address_poison <= read_poison;
    data_offset <= address_offset;
    data_poison <= address_poison;
  end

  // read rotation of the data into a small queue per channel
  logic [CHANNELS-1:0][WORD_BITS-1:0] rotated_data;
  logic [CHANNELS-1:0][FIFO_DEPTH-1:0][WORD_BITS-1:0] fifo_data;
  logic [CHANNELS-1:0][FIFO_DEPTH-1:0]                fifo_poison;
  logic [CHANNELS-1:0][1:0]                           fifo_write_pointer;
  logic [CHANNELS-1:0][1:0]                           fifo_read_pointer;
  logic [CHANNELS-1:0][2:0]                           fifo_count;
  logic [CHANNELS-1:0]                                fifo_pop;
  logic [2:0]                                         in_flight;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      rotated_data[c] = bank_read_data[3'(c) + data_offset];
    end
  end

  // words in the pipeline are counted against the queue, so lockstep reads stop before it overflows
  assign in_flight = {2'd0, address_valid} + {2'd0, data_valid};

  always_comb begin
    read_space = 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      if (fifo_count[c] + in_flight >= 3'(FIFO_DEPTH)) begin
        read_space = 1'b0;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      tile_in_valid[c] = (fifo_count[c] != 3'd0) && !quiesce;
      tile_in_data[c] = fifo_data[c][fifo_read_pointer[c]];
      tile_in_poison[c] = fifo_poison[c][fifo_read_pointer[c]];
      fifo_pop[c] = tile_in_valid[c] && tile_in_ready[c];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!traffic_rst_n) begin
        fifo_write_pointer[c] <= '0;
        fifo_read_pointer[c] <= '0;
        fifo_count[c] <= '0;
      end else begin
        fifo_write_pointer[c] <= fifo_write_pointer[c] + {1'b0, data_valid};
        fifo_read_pointer[c] <= fifo_read_pointer[c] + {1'b0, fifo_pop[c]};
        fifo_count[c] <= fifo_count[c] + {2'd0, data_valid} - {2'd0, fifo_pop[c]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (data_valid) begin
        fifo_data[c][fifo_write_pointer[c]] <= rotated_data[c];
        fifo_poison[c][fifo_write_pointer[c]] <= data_poison[c];
      end
    end
  end

endmodule
