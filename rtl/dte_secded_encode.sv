module dte_secded_encode (
  input  logic [63:0] data,
  input  logic        poison,
  output logic [7:0]  check
);

  import dte_pkg::*;

  // data bits that feed check bit j: those whose codeword position has bit j set
  function automatic logic [63:0] parity_mask(int check_index);
    logic [63:0] mask;
    int data_index;
    mask = '0;
    data_index = 0;
    for (int position = 3; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        mask[data_index] = ((position >> check_index) & 1) == 1;
        data_index++;
      end
    end
    return mask;
  endfunction

  logic [6:0] hamming;

  for (genvar j = 0; j < 7; j++) begin : g_parity
    localparam logic [63:0] MASK = parity_mask(j);
    assign hamming[j] = ^(data & MASK);
  end

  assign check = {^data ^ ^hamming, hamming} ^ (poison ? POISON_MASK : 8'h00);

endmodule
