// Bucket index of a record key, from its remainder modulo x^11 + x^2 + 1.
module frc_hash #(
  parameter int BANKS = 8
) (
  input  logic [79:0] key,
  output logic [10:0] index
);

  // Key bits whose power of x leaves bit `position` set in the remainder
  function automatic logic [79:0] remainder_mask(logic [3:0] position);
    logic [10:0] power;
    logic [79:0] mask;
    power = 11'd1;
    mask = '0;
    for (int i = 0; i < 80; i++) begin
      mask[i] = power[position];
      power = {power[9:0], 1'b0} ^ (power[10] ? 11'h005 : 11'h000);
    end
    return mask;
  endfunction

  // XOR NETWORK
  logic [10:0] remainder;

  for (genvar position = 0; position < 11; position++) begin : g_remainder
    localparam logic [79:0] MASK = remainder_mask(4'(position));
    assign remainder[position] = ^(key & MASK);
  end

  // INDEX SCALING
  if (BANKS == 8) begin : g_direct
    assign index = remainder;
  end else begin : g_scaled
    logic [13:0] product;
    assign product = 14'(remainder) * 14'(BANKS);
    assign index = product[13:3];
  end

endmodule
