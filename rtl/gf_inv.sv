// GF(2^8) inverse by table lookup, zero maps to zero.
module gf_inv
  import gf_pkg::*;
(
  input  logic [7:0] value,
  output logic [7:0] inverse
);

  localparam logic [2047:0] TABLE = gf_inverse_table();

  assign inverse = TABLE[8 * value +: 8];

endmodule
