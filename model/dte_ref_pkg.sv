package dte_ref_pkg;

  import dte_pkg::*;

  // a tile holds word w of line r at bits 64 * (8r + w)
  typedef logic [4095:0] tile_t;

  function automatic int tile_bit(int line, int word, int bit_index);
    return 64 * (8 * line + word) + bit_index;
  endfunction

  // transform, one loop over the 4096 bits: r, w, b, k are the octal digits of i
  function automatic tile_t entry_map(tile_t horizontal);
    tile_t vertical;
    int r;
    int w;
    int b;
    int k;
    for (int i = 0; i < 4096; i++) begin
      r = i / 512;
      w = (i / 64) % 8;
      b = (i / 8) % 8;
      k = i % 8;
      vertical[tile_bit(w, b, 8 * r + k)] = horizontal[tile_bit(r, w, 8 * k + b)];
    end
    return vertical;
  endfunction

  function automatic tile_t exit_map(tile_t vertical);
    tile_t horizontal;
    int r;
    int w;
    int b;
    int k;
    for (int i = 0; i < 4096; i++) begin
      r = i / 512;
      w = (i / 64) % 8;
      b = (i / 8) % 8;
      k = i % 8;
      horizontal[tile_bit(r, w, 8 * k + b)] = vertical[tile_bit(w, b, 8 * r + k)];
    end
    return horizontal;
  endfunction

  // codeword position of data bit i
  function automatic int data_position(int index);
    int position;
    int count;
    position = 2;
    count = -1;
    while (count < index) begin
      position++;
      if ((position & (position - 1)) != 0) begin
        count++;
      end
    end
    return position;
  endfunction

  function automatic logic [447:0] parity_groups();
    logic [447:0] groups;
    int position;
    groups = '0;
    for (int i = 0; i < 64; i++) begin
      position = data_position(i);
      for (int j = 0; j < 7; j++) begin
        groups[64 * j + i] = position[j];
      end
    end
    return groups;
  endfunction

  // data bit at each position, bit 6 set where there is none
  function automatic logic [895:0] position_index();
    logic [895:0] table_bits;
    table_bits = '1;
    for (int i = 0; i < 64; i++) begin
      table_bits[7 * data_position(i) +: 7] = 7'(i);
    end
    return table_bits;
  endfunction

  // data bits covered by check bit j, at bits 64j to 64j+63
  localparam logic [447:0] PARITY_GROUPS = parity_groups();
  localparam logic [895:0] POSITION_INDEX = position_index();

  function automatic logic [7:0] ecc_encode(logic [63:0] data);
    logic [7:0] check;
    for (int j = 0; j < 7; j++) begin
      check[j] = ^(data & PARITY_GROUPS[64 * j +: 64]);
    end
    check[7] = ^data ^ ^check[6:0];
    return check;
  endfunction

  // beat layout on the lanes
  function automatic logic [71:0] beat_pack(logic [63:0] data, logic [7:0] check);
    logic [71:0] beat;
    for (int lane = 0; lane < 4; lane++) begin
      beat[18 * lane +: 16] = data[16 * lane +: 16];
      beat[18 * lane + 16] = check[2 * lane];
      beat[18 * lane + 17] = check[2 * lane + 1];
    end
    return beat;
  endfunction

  function automatic logic [63:0] beat_data(logic [71:0] beat);
    logic [63:0] data;
    for (int lane = 0; lane < 4; lane++) begin
      data[16 * lane +: 16] = beat[18 * lane +: 16];
    end
    return data;
  endfunction

  function automatic logic [7:0] beat_check(logic [71:0] beat);
    logic [7:0] check;
    for (int lane = 0; lane < 4; lane++) begin
      check[2 * lane] = beat[18 * lane + 16];
      check[2 * lane + 1] = beat[18 * lane + 17];
    end
    return check;
  endfunction

  function automatic logic [71:0] encode_beat(logic [63:0] data, bit poisoned);
    logic [7:0] check;
    check = ecc_encode(data);
    if (poisoned) begin
      check ^= POISON_MASK;
    end
    return beat_pack(data, check);
  endfunction

  // decode
  function automatic word_status_t ecc_decode(logic [71:0] beat, output logic [63:0] data);
    logic [63:0] received;
    logic [7:0] check;
    logic [7:0] recomputed;
    logic [6:0] syndrome;
    logic parity;
    logic [6:0] index;
    received = beat_data(beat);
    check = beat_check(beat);
    recomputed = ecc_encode(received);
    syndrome = recomputed[6:0] ^ check[6:0];
    parity = ^received ^ ^check;
    data = received;
    if (syndrome == 0 && parity == 0) begin
      return WORD_CLEAN;
    end
    if (parity == 0 || syndrome > 71) begin
      return WORD_UNCORRECTABLE;
    end
    index = POSITION_INDEX[7 * syndrome +: 7];
    if (!index[6]) begin
      data[index[5:0]] = ~received[index[5:0]];
    end
    return WORD_CORRECTED;
  endfunction

  // beat bit that carries codeword position p (0 is p[7])
  function automatic int beat_bit_of_position(int position);
    logic [6:0] index;
    int check_index;
    index = POSITION_INDEX[7 * position +: 7];
    if (position != 0 && !index[6]) begin
      return 18 * (int'(index) / 16) + int'(index) % 16;
    end
    check_index = position == 0 ? 7 : $clog2(position);
    return 18 * (check_index / 2) + 16 + check_index % 2;
  endfunction

  // host flits
  function automatic logic [63:0] access_header(host_op_t op, logic [7:0] tag, logic [22:0] line);
    return {op, tag, 29'd0, line};
  endfunction

  function automatic logic [63:0] enter_header(logic [7:0] tag, logic [30:0] base, logic [19:0] size);
    return {OP_ENTER, tag, size, 1'b0, base};
  endfunction

  function automatic logic [63:0] entry_header(host_op_t op, logic [7:0] tag, logic [3:0] entry);
    return {op, tag, 48'd0, entry};
  endfunction

  function automatic logic [63:0] response_header(logic [3:0] op, logic [7:0] tag, host_status_t status, logic [3:0] entry);
    return {op, tag, status, 44'd0, entry};
  endfunction

  function automatic logic [63:0] read_trailer(logic [15:0] statuses);
    return {48'd0, statuses};
  endfunction

  function automatic logic [21:0] line_tile(logic [22:0] line);
    return line[22:1];
  endfunction

  // range-lock table
  class lock_table;
    entry_state_t state[TABLE_ENTRIES];
    logic [21:0] first_tile[TABLE_ENTRIES];
    logic [21:0] tiles[TABLE_ENTRIES];

    function new();
      clear();
    endfunction

    function void clear();
      for (int e = 0; e < TABLE_ENTRIES; e++) begin
        state[e] = ENTRY_FREE;
        first_tile[e] = '0;
        tiles[e] = '0;
      end
    endfunction

    function bit covers(int entry, logic [21:0] tile);
      return state[entry] != ENTRY_FREE && tile >= first_tile[entry] && tile - first_tile[entry] < tiles[entry];
    endfunction

    function bit locked(entry_state_t entry_state);
      return entry_state inside {ENTRY_DRAINING, ENTRY_CONVERTING, ENTRY_VERTICAL, ENTRY_RESTORING};
    endfunction

    function host_status_t access(logic [22:0] line);
      for (int e = 0; e < TABLE_ENTRIES; e++) begin
        if (covers(e, line_tile(line)) && locked(state[e])) begin
          return STATUS_LOCKED;
        end
      end
      return STATUS_OK;
    endfunction

    function host_status_t enter(logic [30:0] base, logic [19:0] size, output int entry);
      logic [31:0] range_end;
      int first;
      int count;
      entry = -1;
      range_end = {1'b0, base} + {12'd0, size};
      if (base[8:0] != 0 || size[8:0] != 0 || size == 0 || range_end > 32'h8000_0000) begin
        return STATUS_INVALID;
      end
      first = int'(base[30:9]);
      count = int'(size[19:9]);
      for (int e = 0; e < TABLE_ENTRIES; e++) begin
        if (state[e] != ENTRY_FREE && first < int'(first_tile[e]) + int'(tiles[e]) && int'(first_tile[e]) < first + count) begin
          return STATUS_OVERLAP;
        end
      end
      for (int e = 0; e < TABLE_ENTRIES; e++) begin
        if (state[e] == ENTRY_FREE) begin
          state[e] = ENTRY_PENDING;
          first_tile[e] = first[21:0];
          tiles[e] = count[21:0];
          entry = e;
          return STATUS_OK;
        end
      end
      return STATUS_FULL;
    endfunction

    function host_status_t flush_done(int entry);
      if (state[entry] != ENTRY_PENDING) begin
        return STATUS_INVALID;
      end
      state[entry] = ENTRY_DRAINING;
      return STATUS_OK;
    endfunction

    function host_status_t exit_range(int entry);
      if (state[entry] != ENTRY_VERTICAL) begin
        return STATUS_INVALID;
      end
      state[entry] = ENTRY_RESTORING;
      return STATUS_OK;
    endfunction

    function void drained(int entry);
      if (state[entry] == ENTRY_DRAINING) begin
        state[entry] = ENTRY_CONVERTING;
      end
    endfunction

    function void converted(int entry);
      state[entry] = ENTRY_VERTICAL;
    endfunction

    function void restored(int entry);
      state[entry] = ENTRY_FREE;
    endfunction

    function void core_reset();
      for (int e = 0; e < TABLE_ENTRIES; e++) begin
        if (state[e] == ENTRY_DRAINING) begin
          state[e] = ENTRY_PENDING;
        end
      end
    endfunction
  endclass

endpackage
