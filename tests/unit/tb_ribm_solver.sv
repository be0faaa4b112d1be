// Testbench of ribm_solver: syndromes and codewords from a vector file.
module tb_ribm_solver;
  import ibecc_pkg::*;

  localparam int META_W = CMETA_W;

  logic              clk = 1'b0;
  logic              rst = 1'b1;
  logic              scan_mode = 1'b0;
  logic              clock_enable;
  logic              slow_valid = 1'b0;
  logic              slow_ready;
  logic              slow_ready_next;
  logic              slow_ready_expect = 1'b0;
  logic              ready_check = 1'b0;
  logic [575:0]      slow_data = '0;
  logic [63:0]       slow_synd = '0;
  logic              slow_rmw = 1'b0;
  logic [META_W-1:0] slow_meta = '0;
  logic              sol_valid;
  logic              sol_ready = 1'b0;
  logic              sol_ready_next = 1'b0;
  logic [39:0]       sol_lambda;
  logic [31:0]       sol_omega;
  logic [3:0]        sol_length;
  logic [575:0]      sol_data;
  logic              sol_rmw;
  logic [META_W-1:0] sol_meta;
  logic              busy;
  int                cycle = 0;
  int                stall = 0;
  int                result_file;

  ribm_solver dut (.*);

  // Unit enable as the top level forms it, without the search
  assign clock_enable = busy | slow_valid | rst;

  always #5 clk = ~clk;

  // Inputs change on the falling edge, away from the sampling edge. The
  // solver takes the ready a cycle ahead too, so it is drawn a cycle early.
  always @(negedge clk) begin
    sol_ready = sol_ready_next;
    sol_ready_next = ($urandom_range(99) >= stall);
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (ready_check && slow_ready != slow_ready_expect) begin
      $fdisplay(result_file, "E %0d slow_ready %0d, announced %0d", cycle, slow_ready, slow_ready_expect);
    end
    slow_ready_expect <= slow_ready_next;
    ready_check <= !rst;
    if (!rst && slow_valid && slow_ready) begin
      $fdisplay(result_file, "I %0d %0d", cycle, slow_meta);
    end
    if (!rst && sol_valid && sol_ready) begin
      $fdisplay(result_file, "R %0d %0d %0d %h %h %h %h", cycle, sol_meta, sol_rmw, sol_lambda, sol_omega, sol_length, sol_data);
    end
  end

  initial begin
    string        vector_name;
    string        result_name;
    int           vector_file;
    int           index;
    logic [63:0]  synd;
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
    while ($fscanf(vector_file, "%h %h\n", synd, word) == 2) begin
      @(negedge clk);
      while (stall > 0 && $urandom_range(99) < stall / 2) begin
        slow_valid = 1'b0;
        @(negedge clk);
      end
      slow_valid = 1'b1;
      slow_synd = synd;
      slow_data = word;
      slow_rmw = index[0];
      slow_meta = META_W'(index);
      #4;
      while (!slow_ready) begin
        @(negedge clk);
        #4;
      end
      index++;
    end
    @(negedge clk);
    slow_valid = 1'b0;
    while (busy) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    $fclose(result_file);
    $finish;
  end

endmodule
