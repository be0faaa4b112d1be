// Testbench of the correction path: syndrome, ribm_solver and chien_forney in a row.
module tb_correction_chain #(
  parameter int P = ibecc_pkg::CHIEN_POSITIONS
);
  import ibecc_pkg::*;

  localparam int META_W = CMETA_W;

  logic              clk = 1'b0;
  logic              rst = 1'b1;
  logic              scan_mode = 1'b0;
  logic              cw_valid = 1'b0;
  logic              cw_ready;
  logic [575:0]      cw_data = '0;
  logic              cw_rmw = 1'b0;
  logic [META_W-1:0] cw_meta = '0;
  logic              fast_valid;
  logic              fast_ready = 1'b0;
  logic              fast_ready_next = 1'b0;
  logic [575:0]      fast_data;
  logic              fast_rmw;
  logic [META_W-1:0] fast_meta;
  logic              slow_valid;
  logic              slow_ready;
  logic              slow_ready_next;
  logic [575:0]      slow_data;
  logic [63:0]       slow_synd;
  logic              slow_rmw;
  logic [META_W-1:0] slow_meta;
  logic              order_valid;
  logic              order_slow;
  logic              sol_valid;
  logic              sol_ready;
  logic              sol_ready_next;
  logic [39:0]       sol_lambda;
  logic [31:0]       sol_omega;
  logic [3:0]        sol_length;
  logic [575:0]      sol_data;
  logic              sol_rmw;
  logic [META_W-1:0] sol_meta;
  logic              cf_valid;
  logic              cf_ready = 1'b0;
  logic [575:0]      cf_data;
  logic [575:0]      cf_errors;
  logic              cf_uncorrectable;
  logic [2:0]        cf_nerrors;
  logic              cf_rmw;
  logic [META_W-1:0] cf_meta;
  logic              syndrome_busy;
  logic              solver_busy;
  logic              search_busy;
  logic              syndrome_enable;
  logic              solver_enable;
  int                cycle = 0;
  int                stall = 0;
  int                result_file;

  syndrome u_syndrome (
    .clk, .rst, .scan_mode, .clock_enable(syndrome_enable), .cw_valid, .cw_ready, .cw_data, .cw_rmw, .cw_meta,
    .fast_valid, .fast_ready_next, .fast_data, .fast_rmw, .fast_meta,
    .slow_valid, .slow_ready_next, .slow_data, .slow_synd, .slow_rmw, .slow_meta,
    .order_valid, .order_slow, .busy(syndrome_busy)
  );

  ribm_solver u_solver (
    .clk, .rst, .scan_mode, .clock_enable(solver_enable), .slow_valid, .slow_ready, .slow_ready_next, .slow_data, .slow_synd, .slow_rmw, .slow_meta,
    .sol_valid, .sol_ready, .sol_ready_next, .sol_lambda, .sol_omega, .sol_length, .sol_data, .sol_rmw, .sol_meta,
    .busy(solver_busy)
  );

  chien_forney #(.P(P)) u_search (
    .clk, .rst, .scan_mode, .clock_enable(solver_enable), .sol_valid, .sol_ready, .sol_ready_next, .sol_lambda, .sol_omega, .sol_length, .sol_data, .sol_rmw, .sol_meta,
    .cf_valid, .cf_ready, .cf_data, .cf_errors, .cf_uncorrectable, .cf_nerrors, .cf_rmw, .cf_meta,
    .busy(search_busy)
  );

  // Unit enables as the top level forms them
  assign syndrome_enable = syndrome_busy | cw_valid | rst;
  assign solver_enable = solver_busy | search_busy | slow_valid | rst;

  always #5 clk = ~clk;

  // Inputs change on the falling edge, away from the sampling edge. The
  // syndrome unit takes the fast ready a cycle ahead.
  always @(negedge clk) begin
    fast_ready = fast_ready_next;
    fast_ready_next = ($urandom_range(99) >= stall);
    cf_ready = ($urandom_range(99) >= stall);
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && cw_valid && cw_ready) begin
      $fdisplay(result_file, "I %0d %0d", cycle, cw_meta);
    end
    if (!rst && fast_valid && fast_ready) begin
      $fdisplay(result_file, "F %0d %0d %0d %h", cycle, fast_meta, fast_rmw, fast_data);
    end
    if (!rst && cf_valid && cf_ready) begin
      $fdisplay(result_file, "C %0d %0d %0d %0d %0d %h %h", cycle, cf_meta, cf_rmw, cf_uncorrectable, cf_nerrors, cf_errors, cf_data);
    end
  end

  initial begin
    string        vector_name;
    string        result_name;
    int           vector_file;
    int           index;
    logic [575:0] word;

    if (!$value$plusargs("vectors=%s", vector_name) || !$value$plusargs("results=%s", result_name)) begin
      $fatal(1, "missing +vectors= or +results=");
    end
    void'($value$plusargs("stall=%d", stall));
    vector_file = $fopen(vector_name, "r");
    result_file = $fopen(result_name, "w");
    if (vector_file == 0 || result_file == 0) begin
      $fatal(1, "cannot open the vector or result file");
    end

    repeat (3) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    index = 0;
    while ($fscanf(vector_file, "%h\n", word) == 1) begin
      @(negedge clk);
      while (stall > 0 && $urandom_range(99) < stall / 2) begin
        cw_valid = 1'b0;
        @(negedge clk);
      end
      cw_valid = 1'b1;
      cw_data = word;
      cw_rmw = index[0];
      cw_meta = META_W'(index);
      #4;
      while (!cw_ready) begin
        @(negedge clk);
        #4;
      end
      index++;
    end
    @(negedge clk);
    cw_valid = 1'b0;
    while (syndrome_busy || solver_busy || search_busy) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    $fclose(result_file);
    $finish;
  end

endmodule
