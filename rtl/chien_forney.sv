// Chien search over the 72 positions and Forney error values, P positions a cycle.
module chien_forney
  import ibecc_pkg::*;
  import gf_pkg::*;
#(
  parameter int META_W = CMETA_W,
  parameter int P = CHIEN_POSITIONS
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_mode,
  input  logic              clock_enable,      // unit clock enable, high in reset

  input  logic              sol_valid,
  output logic              sol_ready,
  output logic              sol_ready_next,   // sol_ready of the next cycle, outside reset
  input  logic [39:0]       sol_lambda,
  input  logic [31:0]       sol_omega,
  input  logic [3:0]        sol_length,
  input  logic [575:0]      sol_data,
  input  logic              sol_rmw,
  input  logic [META_W-1:0] sol_meta,

  output logic              cf_valid,
  input  logic              cf_ready,
  output logic [575:0]      cf_data,
  output logic [575:0]      cf_errors,
  output logic              cf_uncorrectable,
  output logic [2:0]        cf_nerrors,
  output logic              cf_rmw,
  output logic [META_W-1:0] cf_meta,

  output logic              busy
);

  localparam int T = CHECK_BYTES / 2;
  localparam int CHUNKS = CODE_BYTES / P;
  localparam int CHUNK_W = $clog2(CHUNKS);
  localparam int GROUPS = (P + 3) / 4;
  localparam int START = 255 - (CODE_BYTES - 1);      // position 0 has X^-1 = alpha^184
  localparam int OMEGA_SHIFT = 2 * T;                  // Forney factor X^-8 of this omega

  // UNIT CLOCK
  logic unit_clk;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_mode),
    .gclk        (unit_clk)
  );

  // SEARCH CONTEXT
  // The output register takes the codeword when its last chunk is searched, so the next
  // solver result can enter while the Forney stages finish the previous codeword.
  logic                 search_active;
  logic [CHUNK_W-1:0]   chunk;
  logic                 last_chunk;        // chunk is CHUNKS - 1
  logic                 output_held;
  logic                 fire;
  logic                 accept;
  logic [7:0]           lambda_zero;
  logic [8*T-1:0]       lambda_terms;      // term j at [8(j-1)+7:8(j-1)], j = 1..4
  logic [8*T-1:0]       omega_terms;       // term j at [8j+7:8j], j = 0..3
  logic [3:0]           search_length;
  logic [575:0]         search_data;
  logic                 search_rmw;
  logic [META_W-1:0]    search_meta;
  logic                 pending;
  logic                 stage1_valid;
  logic                 active_next;
  logic                 last_next;
  logic                 fire_next;
  logic                 pending_next;
  logic                 cf_valid_next;
  logic                 result_load;

  assign output_held = pending || cf_valid;
  assign accept = sol_valid && sol_ready;

  // last_chunk and fire are set a cycle ahead, so the gate enables start from flops
  always_comb begin
    active_next = search_active;
    last_next = last_chunk;
    if (accept) begin
      active_next = 1'b1;
      last_next = 1'b0;
    end else if (fire) begin
      last_next = (chunk == CHUNK_W'(CHUNKS - 2));
      if (last_chunk) begin
        active_next = 1'b0;
      end
    end
  end

  assign fire_next = active_next && (!last_next || !(pending_next || cf_valid_next));

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      search_active <= 1'b0;
      last_chunk <= 1'b0;
      fire <= 1'b0;
      chunk <= '0;
    end else begin
      search_active <= active_next;
      last_chunk <= last_next;
      fire <= fire_next;
      if (accept) begin
        chunk <= '0;
      end else if (fire) begin
        chunk <= chunk + CHUNK_W'(1);
      end
    end
  end

  // CLOCK GATES
  // The hand-off enables depend on the output stage and reach wide register groups, so
  // they enable clock gates rather than a buffer tree of load enables. Each enable implies
  // the unit enable, which is therefore left out.
  logic accept_clk;
  logic term_clk;
  logic stage1_clk;
  logic stage2_clk;
  logic handoff_clk;
  logic result_clk;

  clock_gate u_accept_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_mode),
    .gclk        (accept_clk)
  );

  clock_gate u_term_gate (
    .clk         (clk),
    .enable      (accept | fire),
    .test_enable (scan_mode),
    .gclk        (term_clk)
  );

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (fire),
    .test_enable (scan_mode),
    .gclk        (stage1_clk)
  );

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_mode),
    .gclk        (stage2_clk)
  );

  clock_gate u_handoff_gate (
    .clk         (clk),
    .enable      (fire & last_chunk),
    .test_enable (scan_mode),
    .gclk        (handoff_clk)
  );

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_mode),
    .gclk        (result_clk)
  );

  always_ff @(posedge accept_clk) begin
    lambda_zero <= sol_lambda[7:0];
    search_length <= sol_length;
    search_data <= sol_data;
    search_rmw <= sol_rmw;
    search_meta <= sol_meta;
  end

  // Term registers start at position 0 and step by P positions a cycle. They load whenever
  // the search is not stepping, because a step after the last chunk is never used.
  logic stepping;

  assign stepping = search_active && !last_chunk;

  for (genvar j = 1; j <= T; j++) begin : g_lambda_term
    localparam logic [63:0] START_MATRIX = gf_matrix(gf_alpha(j * START));
    localparam logic [63:0] STEP_MATRIX = gf_matrix(gf_alpha(j * P));

    always_ff @(posedge term_clk) begin
      if (stepping) begin
        lambda_terms[8 * (j - 1) +: 8] <= gf_apply(lambda_terms[8 * (j - 1) +: 8], STEP_MATRIX);
      end else begin
        lambda_terms[8 * (j - 1) +: 8] <= gf_apply(sol_lambda[8 * j +: 8], START_MATRIX);
      end
    end
  end

  for (genvar j = 0; j < T; j++) begin : g_omega_term
    localparam logic [63:0] START_MATRIX = gf_matrix(gf_alpha((j + OMEGA_SHIFT) * START));
    localparam logic [63:0] STEP_MATRIX = gf_matrix(gf_alpha((j + OMEGA_SHIFT) * P));

    always_ff @(posedge term_clk) begin
      if (stepping) begin
        omega_terms[8 * j +: 8] <= gf_apply(omega_terms[8 * j +: 8], STEP_MATRIX);
      end else begin
        omega_terms[8 * j +: 8] <= gf_apply(sol_omega[8 * j +: 8], START_MATRIX);
      end
    end
  end

  // EVALUATE P POSITIONS
  logic [P-1:0]   root_next;
  logic [8*P-1:0] numerator_next;
  logic [16*P-1:0] high_next;
  logic [16*P-1:0] low_next;

  for (genvar p = 0; p < P; p++) begin : g_position
    logic [8*T-1:0] lambda_at;
    logic [8*T-1:0] omega_at;
    logic [7:0]     even;
    logic [7:0]     odd;
    logic [7:0]     numerator;

    for (genvar j = 1; j <= T; j++) begin : g_lambda
      localparam logic [63:0] MATRIX = gf_matrix(gf_alpha(j * p));
      assign lambda_at[8 * (j - 1) +: 8] = gf_apply(lambda_terms[8 * (j - 1) +: 8], MATRIX);
    end

    for (genvar j = 0; j < T; j++) begin : g_omega
      localparam logic [63:0] MATRIX = gf_matrix(gf_alpha((j + OMEGA_SHIFT) * p));
      assign omega_at[8 * j +: 8] = gf_apply(omega_terms[8 * j +: 8], MATRIX);
    end

    always_comb begin
      even = lambda_zero;
      odd = 8'h00;
      numerator = 8'h00;
      for (int j = 1; j <= T; j++) begin
        if (j % 2 == 0) begin
          even = even ^ lambda_at[8 * (j - 1) +: 8];
        end else begin
          odd = odd ^ lambda_at[8 * (j - 1) +: 8];
        end
      end
      for (int j = 0; j < T; j++) begin
        numerator = numerator ^ omega_at[8 * j +: 8];
      end
    end

    assign root_next[p] = ((even ^ odd) == 8'h00);
    assign numerator_next[8 * p +: 8] = numerator;
    for (genvar n = 0; n < 16; n++) begin : g_nibble
      assign high_next[16 * p + n] = (odd[7:4] == 4'(n));
      assign low_next[16 * p + n] = (odd[3:0] == 4'(n));
    end
  end

  // FORNEY INVERSE
  logic [CHUNK_W-1:0] stage1_chunk;
  logic               stage1_first;
  logic               stage1_last;
  logic [3:0]         stage1_length;
  logic [P-1:0]       stage1_root;
  logic [8*P-1:0]     stage1_numerator;
  logic [16*P-1:0]    stage1_high;       // denominator nibbles, one-hot
  logic [16*P-1:0]    stage1_low;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= fire;
    end
  end

  always_ff @(posedge stage1_clk) begin
    stage1_chunk <= chunk;
    stage1_first <= (chunk == '0);
    stage1_last <= last_chunk;
    stage1_length <= search_length;
    stage1_root <= root_next;
    stage1_numerator <= numerator_next;
    stage1_high <= high_next;
    stage1_low <= low_next;
  end

  logic [8*P-1:0]     inverse_next;
  logic [4*GROUPS-1:0] padded_roots;
  logic [3:0]         chunk_roots;
  logic [4:0]         roots_sum;
  logic               chunk_zero;
  logic [2:0]         roots_seen;
  logic               zero_seen;
  logic [2:0]         roots_total;
  logic               zero_total;

  for (genvar p = 0; p < P; p++) begin : g_inverse
    gf_inv u_inverse (
      .high    (stage1_high[16 * p +: 16]),
      .low     (stage1_low[16 * p +: 16]),
      .inverse (inverse_next[8 * p +: 8])
    );
  end

  // Roots are counted in groups of four to keep the adders shallow. The running count
  // saturates at 7, which is enough to tell it from a length of at most 4.
  assign padded_roots = (4 * GROUPS)'(stage1_root);

  always_comb begin
    chunk_roots = '0;
    for (int g = 0; g < GROUPS; g++) begin
      chunk_roots = chunk_roots + 4'(padded_roots[4 * g]) + 4'(padded_roots[4 * g + 1])
                  + 4'(padded_roots[4 * g + 2]) + 4'(padded_roots[4 * g + 3]);
    end
  end

  assign roots_sum = (stage1_first ? 5'd0 : 5'(roots_seen)) + 5'(chunk_roots);

  // A root with a zero numerator or a repeated root gives a zero error value
  always_comb begin
    chunk_zero = 1'b0;
    for (int p = 0; p < P; p++) begin
      chunk_zero = chunk_zero || (stage1_root[p] && (stage1_numerator[8 * p +: 8] == 8'h00 || (stage1_high[16 * p] && stage1_low[16 * p])));
    end
  end

  // The L rule is settled here from the running totals, so the mask on the error bits
  // at the output comes straight from a register.
  assign roots_total = (roots_sum > 5'd7) ? 3'd7 : roots_sum[2:0];
  assign zero_total = (!stage1_first && zero_seen) || chunk_zero;

  // FORNEY PRODUCT
  logic               stage2_valid;
  logic               stage2_last;
  logic [CHUNK_W-1:0] stage2_chunk;
  logic [2:0]         stage2_length;
  logic [P-1:0]       stage2_root;
  logic [8*P-1:0]     stage2_numerator;
  logic [8*P-1:0]     stage2_inverse;
  logic               uncorrectable;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge stage2_clk) begin
    stage2_chunk <= stage1_chunk;
    stage2_last <= stage1_last;
    stage2_length <= stage1_length[2:0];
    stage2_root <= stage1_root;
    stage2_numerator <= stage1_numerator;
    stage2_inverse <= inverse_next;
    roots_seen <= roots_total;
    zero_seen <= zero_total;
    uncorrectable <= zero_total || (4'(roots_total) != stage1_length) || (stage1_length > 4'(T));
  end

  logic [8*P-1:0] values;

  for (genvar p = 0; p < P; p++) begin : g_value
    logic [7:0] product;

    gf_mul u_value (
      .a       (stage2_numerator[8 * p +: 8]),
      .b       (stage2_inverse[8 * p +: 8]),
      .product (product)
    );

    assign values[8 * p +: 8] = stage2_root[p] ? product : 8'h00;
  end

  // ERROR ACCUMULATION
  // Every chunk but the last is held here; the last chunk goes straight to the output.
  logic [8*P*(CHUNKS-1)-1:0] errors_held;

  always_ff @(posedge unit_clk) begin
    if (stage2_valid) begin
      for (int c = 0; c < CHUNKS - 1; c++) begin
        if (stage2_chunk == CHUNK_W'(c)) begin
          errors_held[8 * P * c +: 8 * P] <= values;
        end
      end
    end
  end

  // OUTPUT CONTEXT
  logic busy_next;

  assign result_load = stage2_valid && stage2_last;
  assign pending_next = (fire && last_chunk) || (pending && !result_load);
  assign cf_valid_next = result_load || (cf_valid && !cf_ready);

  // sol_ready is a flop set from the next state of the search, so the solver load enable
  // and the clock gates behind it start from flops rather than from pending and cf_valid.
  // The same value goes to the solver as sol_ready_next, from which it announces its
  // own ready to the syndrome unit.
  assign sol_ready_next = !active_next || (last_next && !pending_next && !cf_valid_next);

  // busy is a flop as well, so the unit enable at the top level is a short OR of flops.
  assign busy_next = active_next || fire || stage1_valid || pending_next || cf_valid_next;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      pending <= 1'b0;
      cf_valid <= 1'b0;
      sol_ready <= 1'b1;
      busy <= 1'b0;
    end else begin
      pending <= pending_next;
      cf_valid <= cf_valid_next;
      sol_ready <= sol_ready_next;
      busy <= busy_next;
    end
  end

  always_ff @(posedge handoff_clk) begin
    cf_data <= search_data;
    cf_rmw <= search_rmw;
    cf_meta <= search_meta;
  end

  always_ff @(posedge result_clk) begin
    cf_errors <= uncorrectable ? '0 : {values, errors_held};
    cf_uncorrectable <= uncorrectable;
    cf_nerrors <= uncorrectable ? 3'd0 : stage2_length;
  end

endmodule
