// GF(2^8) arithmetic and Reed-Solomon constants, as constant functions.
package gf_pkg;

  import ibecc_pkg::*;

  // FIELD

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int k = 0; k < 8; k++) begin
      if (b[k]) begin
        product = product ^ shifted;
      end
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? FIELD_POLY[7:0] : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_alpha(input int exponent);
    logic [7:0] value;
    logic [7:0] power;
    int reduced;
    reduced = exponent % 255;
    if (reduced < 0) begin
      reduced = reduced + 255;
    end
    value = 8'h01;
    power = 8'h02;
    for (int k = 0; k < 8; k++) begin
      if (reduced[k]) begin
        value = gf_mul(value, power);
      end
      power = gf_mul(power, power);
    end
    return value;
  endfunction

  // Multiplication by a constant as a bit matrix, input bit k to output bit m at bit 8m+k
  function automatic logic [63:0] gf_matrix(input logic [7:0] c);
    logic [7:0] column;
    for (int k = 0; k < 8; k++) begin
      column = gf_mul(8'(1 << k), c);
      for (int m = 0; m < 8; m++) begin
        gf_matrix[8 * m + k] = column[m];
      end
    end
  endfunction

  // Product with a bit matrix from gf_matrix, one parity tree per output bit
  function automatic logic [7:0] gf_apply(input logic [7:0] x, input logic [63:0] matrix);
    for (int m = 0; m < 8; m++) begin
      gf_apply[m] = ^(x & matrix[8 * m +: 8]);
    end
  endfunction

  // Table of inverses, entry a at bits [8a+7:8a], zero maps to zero
  function automatic logic [2047:0] gf_inverse_table();
    logic [2047:0] table_bits;
    logic [7:0] value;
    logic [7:0] inverse;
    logic [7:0] alpha_inverse;
    table_bits = '0;
    value = 8'h01;
    inverse = 8'h01;
    alpha_inverse = gf_alpha(254);
    for (int n = 0; n < 255; n++) begin
      table_bits[8 * int'(value) +: 8] = inverse;
      value = gf_mul(value, 8'h02);
      inverse = gf_mul(inverse, alpha_inverse);
    end
    return table_bits;
  endfunction

  // CODE

  // Generator g(x) = prod (x + alpha^i), i = 0..7, with the coefficient of x^k at bits [8k+7:8k]
  function automatic logic [71:0] rs_generator();
    logic [71:0] poly;
    logic [71:0] next;
    logic [7:0] root;
    poly = 72'h01;
    root = 8'h01;
    for (int i = 0; i < CHECK_BYTES; i++) begin
      next = '0;
      for (int k = 0; k <= CHECK_BYTES; k++) begin
        next[8 * k +: 8] = gf_mul(poly[8 * k +: 8], root);
        if (k > 0) begin
          next[8 * k +: 8] = next[8 * k +: 8] ^ poly[8 * (k - 1) +: 8];
        end
      end
      poly = next;
      root = gf_mul(root, 8'h02);
    end
    return poly;
  endfunction

  // x^n mod g(x) for n = 0..71 at bits [64n+63:64n], each in check-byte order
  // (coefficient of x^(7-j) at bits [8j+7:8j])
  function automatic logic [CODE_BYTES*64-1:0] rs_remainders();
    logic [71:0] generator;
    logic [63:0] rem;
    logic [7:0] top;
    generator = rs_generator();
    rem = 64'h01;
    for (int n = 0; n < CODE_BYTES; n++) begin
      for (int j = 0; j < CHECK_BYTES; j++) begin
        rs_remainders[64 * n + 8 * j +: 8] = rem[8 * (CHECK_BYTES - 1 - j) +: 8];
      end
      top = rem[63:56];
      rem = {rem[55:0], 8'h00};
      for (int k = 0; k < CHECK_BYTES; k++) begin
        rem[8 * k +: 8] = rem[8 * k +: 8] ^ gf_mul(top, generator[8 * k +: 8]);
      end
    end
  endfunction

endpackage
