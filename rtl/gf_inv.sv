// GF(2^8) inverse by table lookup on a value given as two one-hot nibbles, zero maps to zero.
module gf_inv
  import gf_pkg::*;
(
  input  logic [15:0] high,            // bit h set when value[7:4] == h
  input  logic [15:0] low,             // bit l set when value[3:0] == l
  output logic [7:0]  inverse
);

  localparam logic [2047:0] TABLE = gf_inverse_table();

  // Bit 16m + l of row h is set when inverse bit m of value 16h + l is set
  function automatic logic [127:0] row_masks(input int h);
    row_masks = '0;
    for (int l = 0; l < 16; l++) begin
      for (int m = 0; m < 8; m++) begin
        row_masks[16 * m + l] = TABLE[8 * (16 * h + l) + m];
      end
    end
  endfunction

  for (genvar m = 0; m < 8; m++) begin : g_bit
    logic [15:0] row_hits;

    for (genvar h = 0; h < 16; h++) begin : g_row
      localparam logic [127:0] MASKS = row_masks(h);

      assign row_hits[h] = high[h] & (|(low & MASKS[16 * m +: 16]));
    end

    assign inverse[m] = |row_hits;
  end

endmodule
