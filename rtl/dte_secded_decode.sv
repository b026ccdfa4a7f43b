module dte_secded_decode (
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] corrected_data,
  output logic [1:0]  status
);

  import dte_pkg::*;

  function automatic logic [6:0] data_position(int data_index);
    int count;
    logic [6:0] found;
    count = 0;
    found = '0;
    for (int position = 3; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == data_index) begin
          found = 7'(position);
        end
        count++;
      end
    end
    return found;
  endfunction

  logic [7:0] expected;
  logic [6:0] syndrome;
  logic       odd;

  dte_secded_encode u_parity (
    .data  (data),
    .poison(1'b0),
    .check (expected)
  );

  assign syndrome = expected[6:0] ^ check[6:0];
  assign odd = expected[7] ^ check[7] ^ ^syndrome;

  // single-bit flip at the syndrome's position
  for (genvar i = 0; i < 64; i++) begin : g_correct
    localparam logic [6:0] POSITION = data_position(i);
    assign corrected_data[i] = data[i] ^ (odd && syndrome == POSITION);
  end

  always_comb begin
    if (!odd) begin
      status = (syndrome == 7'd0) ? WORD_CLEAN : WORD_UNCORRECTABLE;
    end else if (syndrome > 7'd71) begin
      status = WORD_UNCORRECTABLE;
    end else begin
      status = WORD_CORRECTED;
    end
  end

endmodule
