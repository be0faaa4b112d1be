// Key-equation solver, reformulated inversionless Berlekamp-Massey over 13 elements.
module ribm_solver
  import ibecc_pkg::*;
  import gf_pkg::*;
#(
  parameter int META_W = CMETA_W
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_mode,
  input  logic              clock_enable,      // unit clock enable, high in reset

  input  logic              slow_valid,
  output logic              slow_ready,
  output logic              slow_ready_next,   // slow_ready of the next cycle, outside reset
  input  logic [575:0]      slow_data,
  input  logic [63:0]       slow_synd,
  input  logic              slow_rmw,
  input  logic [META_W-1:0] slow_meta,

  output logic              sol_valid,
  input  logic              sol_ready,
  input  logic              sol_ready_next,
  output logic [39:0]       sol_lambda,
  output logic [31:0]       sol_omega,
  output logic [3:0]        sol_length,
  output logic [575:0]      sol_data,
  output logic              sol_rmw,
  output logic [META_W-1:0] sol_meta,

  output logic              busy
);

  localparam int T = CHECK_BYTES / 2;
  localparam int ELEMENTS = 3 * T + 1;
  localparam int STEPS = 2 * T;

  // UNIT CLOCK
  logic unit_clk;

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_mode),
    .gclk        (unit_clk)
  );

  // CONTROL
  // The first step is taken while loading, from the syndrome flops, so a codeword
  // needs seven more steps and the solver turns over every eight cycles.
  logic       active;
  logic       active_next;
  logic       inactive;        // complement of active for the clock gates
  logic       sol_valid_next;
  logic [2:0] step;
  logic       load;

  assign load = slow_valid && slow_ready;

  always_comb begin
    active_next = active;
    sol_valid_next = sol_valid;
    if (load) begin
      active_next = 1'b1;
      sol_valid_next = 1'b0;
    end else if (active) begin
      if (step == 3'(STEPS - 1)) begin
        active_next = 1'b0;
        sol_valid_next = 1'b1;
      end
    end else if (sol_ready) begin
      sol_valid_next = 1'b0;
    end
  end

  // The syndrome unit registers its stall from this. slow_ready is a flop loaded from
  // it as well, so load and the gate enables start from flops.
  assign slow_ready_next = !active_next && (!sol_valid_next || sol_ready_next);

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      active <= 1'b0;
      inactive <= 1'b1;
      sol_valid <= 1'b0;
      slow_ready <= 1'b1;
    end else begin
      active <= active_next;
      inactive <= !active_next;
      sol_valid <= sol_valid_next;
      slow_ready <= slow_ready_next;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      step <= '0;
    end else if (load) begin
      step <= 3'd1;
    end else if (active) begin
      step <= step + 3'd1;
    end
  end

  assign busy = active || sol_valid;

  // FIRST STEP
  // With gamma = 1 and theta = delta = syndromes, step 0 gives S[i+1] + S[0] * S[i].
  logic [7:0] start [ELEMENTS + 1];
  logic [7:0] first_delta [ELEMENTS];
  logic [7:0] first_theta [ELEMENTS];
  logic       first_swap;

  for (genvar i = 0; i <= ELEMENTS; i++) begin : g_start
    if (i < STEPS) begin : g_syndrome
      assign start[i] = slow_synd[8 * i +: 8];
    end else if (i == 3 * T) begin : g_one
      assign start[i] = 8'h01;
    end else begin : g_zero
      assign start[i] = 8'h00;
    end
  end

  for (genvar i = 0; i < ELEMENTS; i++) begin : g_first
    if (i < STEPS) begin : g_product
      logic [7:0] removed;

      gf_mul u_remove (
        .a       (start[0]),
        .b       (start[i]),
        .product (removed)
      );

      assign first_delta[i] = start[i + 1] ^ removed;
    end else if (i == 3 * T) begin : g_one
      assign first_delta[i] = start[0];
    end else begin : g_shift
      assign first_delta[i] = start[i + 1];
    end

    assign first_theta[i] = first_swap ? start[i + 1] : start[i];
  end

  assign first_swap = (start[0] != 8'h00);

  // PROCESSING ELEMENTS
  // Element i computes gamma * delta[i+1] + delta[0] * theta[i], with both broadcast
  // operands straight from flops.
  logic [7:0]        delta [ELEMENTS];
  logic [7:0]        theta [ELEMENTS];
  logic [7:0]        delta_next [ELEMENTS];
  logic [7:0]        gamma;
  logic signed [5:0] order;            // k = r - 2L of the ordinary algorithm
  logic              swap;             // delta[0] != 0 and k >= 0
  logic [7:0]        discrepancy_copy; // complement of delta[0]
  logic signed [5:0] order_next;
  logic [3:0]        length;

  // CLOCK GATES
  // The hand-off enable and the swap decision come late and would reach every element
  // through a buffer tree, so they enable clock gates instead. A load only happens while
  // the solver is idle, so !active selects the load on these clocks. Each enable implies
  // the unit enable, which is therefore left out. The gates read their own copy of active,
  // because active itself selects the first step in every element and arrives late.
  logic iterate_clk;
  logic swap_clk;
  logic context_clk;

  clock_gate u_iterate_gate (
    .clk         (clk),
    .enable      (load | !inactive),
    .test_enable (scan_mode),
    .gclk        (iterate_clk)
  );

  clock_gate u_swap_gate (
    .clk         (clk),
    .enable      (load | (!inactive & swap)),
    .test_enable (scan_mode),
    .gclk        (swap_clk)
  );

  clock_gate u_context_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_mode),
    .gclk        (context_clk)
  );

  for (genvar i = 0; i < ELEMENTS; i++) begin : g_element
    logic [7:0] shifted;
    logic [7:0] scaled;
    logic [7:0] removed;

    if (i < ELEMENTS - 1) begin : g_inner
      assign shifted = delta[i + 1];
    end else begin : g_last
      assign shifted = 8'h00;
    end

    gf_mul u_scale (
      .a       (gamma),
      .b       (shifted),
      .product (scaled)
    );

    gf_mul u_remove (
      .a       (delta[0]),
      .b       (theta[i]),
      .product (removed)
    );

    assign delta_next[i] = scaled ^ removed;

    always_ff @(posedge iterate_clk) begin
      delta[i] <= active ? delta_next[i] : first_delta[i];
    end

    always_ff @(posedge swap_clk) begin
      theta[i] <= active ? shifted : first_theta[i];
    end
  end

  // The zero test reads its own complemented copy of delta[0], so it does not wait behind
  // the broadcast tree. The complement keeps synthesis from merging the two registers.
  always_ff @(posedge iterate_clk) begin
    discrepancy_copy <= ~(active ? delta_next[0] : first_delta[0]);
  end

  assign swap = (discrepancy_copy != 8'hff) && (order >= 0);
  assign order_next = swap ? -order - 6'sd1 : order + 6'sd1;

  always_ff @(posedge iterate_clk) begin
    order <= active ? order_next : (first_swap ? -6'sd1 : 6'sd1);
  end

  always_ff @(posedge swap_clk) begin
    if (active) begin
      gamma <= delta[0];
      length <= 4'(step) + 4'd1 - length;
    end else begin
      gamma <= first_swap ? start[0] : 8'h01;
      length <= first_swap ? 4'd1 : 4'd0;
    end
  end

  // RESULT
  for (genvar i = 0; i <= T; i++) begin : g_lambda
    assign sol_lambda[8 * i +: 8] = delta[T + i];
  end

  for (genvar i = 0; i < T; i++) begin : g_omega
    assign sol_omega[8 * i +: 8] = delta[i];
  end

  assign sol_length = length;

  // CODEWORD CONTEXT
  always_ff @(posedge context_clk) begin
    sol_data <= slow_data;
    sol_rmw <= slow_rmw;
    sol_meta <= slow_meta;
  end

endmodule
