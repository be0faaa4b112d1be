// General GF(2^8) multiplier, one parity tree of partial products per output bit.
module gf_mul
  import gf_pkg::*;
(
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] product
);

  // Bit 64m + 8i + j is set when a[i] & b[j] reaches output bit m
  function automatic logic [511:0] product_masks();
    logic [7:0] term;
    product_masks = '0;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        term = gf_mul(8'(1 << i), 8'(1 << j));
        for (int m = 0; m < 8; m++) begin
          product_masks[64 * m + 8 * i + j] = term[m];
        end
      end
    end
  endfunction

  localparam logic [511:0] MASKS = product_masks();

  logic [63:0] partial;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      partial[8 * i +: 8] = b & {8{a[i]}};
    end
    for (int m = 0; m < 8; m++) begin
      product[m] = ^(partial & MASKS[64 * m +: 64]);
    end
  end

endmodule
