// General GF(2^8) multiplier with operand a applied last.
module gf_mul
  import gf_pkg::*;
(
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] product
);

  // MULTIPLES OF B
  // b * alpha^i is a fixed parity network on b, so a broadcast operand on a meets only
  // an AND and one parity tree of eight terms.
  logic [7:0] multiples [8];

  for (genvar i = 0; i < 8; i++) begin : g_multiple
    localparam logic [63:0] MATRIX = gf_matrix(gf_alpha(i));

    assign multiples[i] = gf_apply(b, MATRIX);
  end

  // SUM OF SELECTED MULTIPLES
  for (genvar m = 0; m < 8; m++) begin : g_bit
    logic [7:0] terms;

    for (genvar i = 0; i < 8; i++) begin : g_term
      assign terms[i] = a[i] & multiples[i][m];
    end

    assign product[m] = ^terms;
  end

endmodule
