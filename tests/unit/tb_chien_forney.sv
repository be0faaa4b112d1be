// Testbench of chien_forney: solver results from a vector file.
module tb_chien_forney #(
  parameter int P = ibecc_pkg::CHIEN_POSITIONS
);
  import ibecc_pkg::*;

  localparam int META_W = CMETA_W;

  logic              clk = 1'b0;
  logic              rst = 1'b1;
  logic              scan_mode = 1'b0;
  logic              clock_enable;
  logic              sol_valid = 1'b0;
  logic              sol_ready;
  logic              sol_ready_next;
  logic              sol_ready_expect = 1'b0;
  logic              ready_check = 1'b0;
  logic [39:0]       sol_lambda = '0;
  logic [31:0]       sol_omega = '0;
  logic [3:0]        sol_length = '0;
  logic [575:0]      sol_data = '0;
  logic              sol_rmw = 1'b0;
  logic [META_W-1:0] sol_meta = '0;
  logic              cf_valid;
  logic              cf_ready = 1'b0;
  logic [575:0]      cf_data;
  logic [575:0]      cf_errors;
  logic              cf_uncorrectable;
  logic [2:0]        cf_nerrors;
  logic              cf_rmw;
  logic [META_W-1:0] cf_meta;
  logic              busy;
  int                cycle = 0;
  int                stall = 0;
  int                result_file;

  chien_forney #(.P(P)) dut (.*);

  // Unit enable as the top level forms it, with sol_valid for the solver's busy flag
  assign clock_enable = busy | sol_valid | rst;

  always #5 clk = ~clk;

  // Inputs change on the falling edge, away from the sampling edge
  always @(negedge clk) begin
    cf_ready = ($urandom_range(99) >= stall);
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (ready_check && sol_ready != sol_ready_expect) begin
      $fdisplay(result_file, "E %0d sol_ready %0d, announced %0d", cycle, sol_ready, sol_ready_expect);
    end
    sol_ready_expect <= sol_ready_next;
    ready_check <= !rst;
    if (!rst && sol_valid && sol_ready) begin
      $fdisplay(result_file, "I %0d %0d", cycle, sol_meta);
    end
    if (!rst && cf_valid && cf_ready) begin
      $fdisplay(result_file, "R %0d %0d %0d %0d %0d %h %h", cycle, cf_meta, cf_rmw, cf_uncorrectable, cf_nerrors, cf_errors, cf_data);
    end
  end

  initial begin
    string        vector_name;
    string        result_name;
    int           vector_file;
    int           index;
    logic [39:0]  lambda;
    logic [31:0]  omega;
    logic [3:0]   length;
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
    while ($fscanf(vector_file, "%h %h %h %h\n", lambda, omega, length, word) == 4) begin
      @(negedge clk);
      while (stall > 0 && $urandom_range(99) < stall / 2) begin
        sol_valid = 1'b0;
        @(negedge clk);
      end
      sol_valid = 1'b1;
      sol_lambda = lambda;
      sol_omega = omega;
      sol_length = length;
      sol_data = word;
      sol_rmw = index[0];
      sol_meta = META_W'(index);
      #4;
      while (!sol_ready) begin
        @(negedge clk);
        #4;
      end
      index++;
    end
    @(negedge clk);
    sol_valid = 1'b0;
    while (busy) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    $fclose(result_file);
    $finish;
  end

endmodule
