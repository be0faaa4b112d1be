// Syndrome pipeline with the zero test that splits clean lines from lines to correct.
module syndrome
  import ibecc_pkg::*;
  import gf_pkg::*;
#(
  parameter int META_W = CMETA_W
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_mode,
  input  logic              clock_enable,      // unit clock enable, high in reset

  input  logic              cw_valid,
  output logic              cw_ready,
  input  logic [575:0]      cw_data,
  input  logic              cw_rmw,
  input  logic [META_W-1:0] cw_meta,

  output logic              fast_valid,
  input  logic              fast_ready_next,   // consumer's ready one cycle ahead
  output logic [575:0]      fast_data,
  output logic              fast_rmw,
  output logic [META_W-1:0] fast_meta,

  output logic              slow_valid,
  input  logic              slow_ready_next,   // consumer's ready one cycle ahead
  output logic [575:0]      slow_data,
  output logic [63:0]       slow_synd,
  output logic              slow_rmw,
  output logic [META_W-1:0] slow_meta,

  output logic              order_valid,
  output logic              order_slow,
  output logic              busy
);

  localparam int GROUPS = 4;
  localparam int GROUP_BYTES = CODE_BYTES / GROUPS;

  // Codeword byte i is the coefficient of x^(71-i), so S_j takes it times alpha^(j(71-i)).
  // Bit 144m + 8b + k selects bit k of group byte b for bit m of the partial S_j.
  function automatic logic [8*GROUP_BYTES*8-1:0] partial_masks(input int group, input int j);
    logic [63:0] matrix;
    int i;
    partial_masks = '0;
    for (int b = 0; b < GROUP_BYTES; b++) begin
      i = group * GROUP_BYTES + b;
      matrix = gf_matrix(gf_alpha(j * (CODE_BYTES - 1 - i)));
      for (int m = 0; m < 8; m++) begin
        for (int k = 0; k < 8; k++) begin
          partial_masks[8 * GROUP_BYTES * m + 8 * b + k] = matrix[8 * m + k];
        end
      end
    end
  endfunction

  // UNIT CLOCK
  logic unit_clk;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_mode),
    .gclk        (unit_clk)
  );

  // STALL
  // The three stages move together, so a line waits only behind a line the
  // consumer refuses. The stall is a register loaded from the outputs' next
  // valid and the consumers' next ready, so cw_ready comes from a flop.
  logic advance;
  logic advance_next;
  logic fast_valid_next;
  logic slow_valid_next;
  logic stage1_valid;
  logic stage2_valid;
  logic stage2_clean;

  assign fast_valid_next = advance ? stage2_valid && stage2_clean : fast_valid;
  assign slow_valid_next = advance ? stage2_valid && !stage2_clean : slow_valid;
  assign advance_next = !(fast_valid_next || slow_valid_next)
                     || (fast_valid_next && fast_ready_next)
                     || (slow_valid_next && slow_ready_next);

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      advance <= 1'b1;
    end else begin
      advance <= advance_next;
    end
  end

  assign cw_ready = advance;

  // STAGE CLOCKS
  // Each data stage is clocked through its own gate, so the late stall enable
  // has a single load per stage instead of a buffer tree over 2,300 flops.
  // The gates run on the free clock, because a gate clocked by another gate
  // makes the tree builder delay every ungated flop to match. A stage's valid
  // implies the unit enable, which is therefore left out of its gate.
  logic stage1_clk;
  logic stage2_clk;
  logic out_clk;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (advance && cw_valid),
    .test_enable (scan_mode),
    .gclk        (stage1_clk)
  );

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (advance && stage1_valid),
    .test_enable (scan_mode),
    .gclk        (stage2_clk)
  );

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (advance && stage2_valid),
    .test_enable (scan_mode),
    .gclk        (out_clk)
  );

  // PARTIAL SYNDROMES OF FOUR BYTE GROUPS
  logic [GROUPS*64-1:0] partial_next;
  logic [GROUPS*64-1:0] stage1_partial;
  logic [575:0]         stage1_data;
  logic                 stage1_rmw;
  logic [META_W-1:0]    stage1_meta;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar j = 0; j < CHECK_BYTES; j++) begin : g_syndrome
      localparam logic [8*GROUP_BYTES*8-1:0] MASKS = partial_masks(g, j);
      for (genvar m = 0; m < 8; m++) begin : g_bit
        assign partial_next[64 * g + 8 * j + m] = ^(cw_data[8 * GROUP_BYTES * g +: 8 * GROUP_BYTES] & MASKS[8 * GROUP_BYTES * m +: 8 * GROUP_BYTES]);
      end
    end
  end

  always_ff @(posedge stage1_clk) begin
    stage1_partial <= partial_next;
    stage1_data <= cw_data;
    stage1_rmw <= cw_rmw;
    stage1_meta <= cw_meta;
  end

  // SYNDROMES AND ZERO TEST
  logic [63:0]       synd_next;
  logic              clean_next;
  logic [63:0]       stage2_synd;
  logic [575:0]      stage2_data;
  logic              stage2_rmw;
  logic [META_W-1:0] stage2_meta;

  always_comb begin
    synd_next = '0;
    for (int g = 0; g < GROUPS; g++) begin
      synd_next = synd_next ^ stage1_partial[64 * g +: 64];
    end
  end

  assign clean_next = synd_next == 64'h0;

  always_ff @(posedge stage2_clk) begin
    stage2_synd <= synd_next;
    stage2_clean <= clean_next;
    stage2_data <= stage1_data;
    stage2_rmw <= stage1_rmw;
    stage2_meta <= stage1_meta;
  end

  // OUTPUT REGISTER
  always_ff @(posedge out_clk) begin
    fast_data <= stage2_data;
    fast_rmw <= stage2_rmw;
    fast_meta <= stage2_meta;
    slow_synd <= stage2_synd;
  end

  assign slow_data = fast_data;
  assign slow_rmw = fast_rmw;
  assign slow_meta = fast_meta;

  // VALID AND ORDER
  // The order entry is sent as the line enters the zero test stage, a cycle
  // before the line can reach an output, so that the output stage holds it in
  // a register by the time the line is offered.
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      fast_valid <= 1'b0;
      slow_valid <= 1'b0;
      order_valid <= 1'b0;
      order_slow <= 1'b0;
    end else begin
      if (advance) begin
        stage1_valid <= cw_valid;
        stage2_valid <= stage1_valid;
      end
      fast_valid <= fast_valid_next;
      slow_valid <= slow_valid_next;
      order_valid <= advance && stage1_valid;
      order_slow <= advance && stage1_valid && !clean_next;
    end
  end

  assign busy = stage1_valid || stage2_valid || fast_valid || slow_valid;

endmodule
