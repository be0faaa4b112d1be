// Testbench of syndrome: codewords from a vector file under random valid and ready.
module tb_syndrome;
  import ibecc_pkg::*;

  localparam int META_W = CMETA_W;

  logic              clk = 1'b0;
  logic              rst = 1'b1;
  logic              scan_mode = 1'b0;
  logic              clock_enable;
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
  logic              slow_ready = 1'b0;
  logic              slow_ready_next = 1'b0;
  logic [575:0]      slow_data;
  logic [63:0]       slow_synd;
  logic              slow_rmw;
  logic [META_W-1:0] slow_meta;
  logic              order_valid;
  logic              order_slow;
  logic              busy;
  int                cycle = 0;
  int                stall = 0;
  int                result_file;

  syndrome dut (.*);

  // Unit enable as the top level forms it
  assign clock_enable = busy | cw_valid | rst;

  always #5 clk = ~clk;

  // Random ready with the given percentage of refused cycles
  // Inputs change on the falling edge, away from the sampling edge. The unit
  // takes each ready a cycle ahead, so it is drawn a cycle before it applies.
  always @(negedge clk) begin
    fast_ready = fast_ready_next;
    slow_ready = slow_ready_next;
    fast_ready_next = ($urandom_range(99) >= stall);
    slow_ready_next = ($urandom_range(99) >= stall);
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && cw_valid && cw_ready) begin
      $fdisplay(result_file, "I %0d %0d", cycle, cw_meta);
    end
    if (!rst && fast_valid && fast_ready) begin
      $fdisplay(result_file, "F %0d %0d %0d %h", cycle, fast_meta, fast_rmw, fast_data);
    end
    if (!rst && slow_valid && slow_ready) begin
      $fdisplay(result_file, "S %0d %0d %0d %h %h", cycle, slow_meta, slow_rmw, slow_synd, slow_data);
    end
    if (!rst && order_valid) begin
      $fdisplay(result_file, "O %0d %0d", cycle, order_slow);
    end
    if (!rst && fast_valid && slow_valid) begin
      $fdisplay(result_file, "E %0d both outputs valid", cycle);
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
    while (busy) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    $fclose(result_file);
    $finish;
  end

endmodule
