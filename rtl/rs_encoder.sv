// Beat-serial parity encoder for the (72,64) line code.
module rs_encoder
  import ibecc_pkg::*;
  import gf_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic         in_half,
  input  logic         in_first,
  input  logic         in_last,
  output logic         out_valid,
  output logic [63:0]  out_check
);

  localparam int BEAT_BYTES = 32;

  // WEIGHTS
  // Beat byte n of the upper half is the coefficient of x^(31-n) in m(x), so x^(39-n) after
  // the shift by x^8. The lower half is the upper-half remainder times x^32.
  localparam logic [CODE_BYTES*64-1:0] REMAINDERS = rs_remainders();

  function automatic logic [BEAT_BYTES*64-1:0] upper_weights();
    for (int n = 0; n < BEAT_BYTES; n++) begin
      upper_weights[64 * n +: 64] = REMAINDERS[64 * (CHECK_BYTES + BEAT_BYTES - 1 - n) +: 64];
    end
  endfunction

  function automatic logic [CHECK_BYTES*64-1:0] shift_weights();
    for (int j = 0; j < CHECK_BYTES; j++) begin
      shift_weights[64 * j +: 64] = REMAINDERS[64 * (CHECK_BYTES - 1 - j + BEAT_BYTES) +: 64];
    end
  endfunction

  localparam logic [BEAT_BYTES*64-1:0] UPPER_WEIGHTS = upper_weights();
  localparam logic [CHECK_BYTES*64-1:0] SHIFT_WEIGHTS = shift_weights();

  // Bit 256m + 8n + k selects beat bit 8n+k for bit m of check byte j
  function automatic logic [8*256-1:0] upper_masks(input int j);
    logic [63:0] matrix;
    for (int n = 0; n < BEAT_BYTES; n++) begin
      matrix = gf_matrix(UPPER_WEIGHTS[64 * n + 8 * j +: 8]);
      for (int m = 0; m < 8; m++) begin
        for (int k = 0; k < 8; k++) begin
          upper_masks[256 * m + 8 * n + k] = matrix[8 * m + k];
        end
      end
    end
  endfunction

  // Bit 64m + 8n + k selects bit k of remainder byte n for bit m of check byte j
  function automatic logic [8*64-1:0] shift_masks(input int j);
    logic [63:0] matrix;
    for (int n = 0; n < CHECK_BYTES; n++) begin
      matrix = gf_matrix(SHIFT_WEIGHTS[64 * n + 8 * j +: 8]);
      for (int m = 0; m < 8; m++) begin
        for (int k = 0; k < 8; k++) begin
          shift_masks[64 * m + 8 * n + k] = matrix[8 * m + k];
        end
      end
    end
  endfunction

  // BEAT REMAINDER
  logic [63:0] upper_part;

  for (genvar j = 0; j < CHECK_BYTES; j++) begin : g_upper
    localparam logic [8*256-1:0] MASKS = upper_masks(j);
    for (genvar m = 0; m < 8; m++) begin : g_bit
      assign upper_part[8 * j + m] = ^(in_data & MASKS[256 * m +: 256]);
    end
  end

  // The 256-input tree and the x^32 map do not fit one cycle together, so the
  // beat remainder is registered and out_valid follows the last beat by two cycles.
  // The beat registers load every cycle and are read only with beat_valid, which keeps the
  // load enable off the end of the tree.
  logic        beat_valid;
  logic        beat_half;
  logic        beat_first;
  logic        beat_last;
  logic [63:0] beat_upper;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_half <= in_half;
    beat_first <= in_first;
    beat_last <= in_last;
    beat_upper <= upper_part;
  end

  // PLACE WEIGHT
  logic [63:0] lower_part;
  logic [63:0] beat_part;

  for (genvar j = 0; j < CHECK_BYTES; j++) begin : g_lower
    localparam logic [8*64-1:0] MASKS = shift_masks(j);
    for (genvar m = 0; m < 8; m++) begin : g_bit
      assign lower_part[8 * j + m] = ^(beat_upper & MASKS[64 * m +: 64]);
    end
  end

  assign beat_part = beat_half ? beat_upper : lower_part;

  // ACCUMULATE
  logic [63:0] state;
  logic [63:0] state_next;

  assign state_next = beat_first ? beat_part : state ^ beat_part;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      state <= state_next;
    end
    if (beat_valid && beat_last) begin
      out_check <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= beat_valid && beat_last;
    end
  end

endmodule
