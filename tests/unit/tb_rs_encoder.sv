// Testbench of rs_encoder: lines from a vector file, halves in the listed order.
module tb_rs_encoder;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         in_valid = 1'b0;
  logic [255:0] in_data = '0;
  logic         in_half = 1'b0;
  logic         in_first = 1'b0;
  logic         in_last = 1'b0;
  logic         out_valid;
  logic [63:0]  out_check;
  int           cycle = 0;
  int           result_file;

  rs_encoder dut (.*);

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && in_valid && in_last) begin
      $fdisplay(result_file, "L %0d", cycle);
    end
    if (!rst && out_valid) begin
      $fdisplay(result_file, "C %0d %h", cycle, out_check);
    end
  end

  initial begin
    string        vector_name;
    string        result_name;
    int           vector_file;
    int           upper_first;
    int           gap;
    logic [511:0] line;

    if (!$value$plusargs("vectors=%s", vector_name) || !$value$plusargs("results=%s", result_name)) begin
      $fatal(1, "missing +vectors= or +results=");
    end
    vector_file = $fopen(vector_name, "r");
    result_file = $fopen(result_name, "w");
    if (vector_file == 0 || result_file == 0) begin
      $fatal(1, "cannot open the vector or result file");
    end

    repeat (3) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    while ($fscanf(vector_file, "%d %d %h\n", upper_first, gap, line) == 3) begin
      for (int beat = 0; beat < 2; beat++) begin
        @(negedge clk);
        in_valid = 1'b1;
        in_half = (beat == 0) == (upper_first != 0);
        in_data = ((beat == 0) == (upper_first != 0)) ? line[511:256] : line[255:0];
        in_first = (beat == 0);
        in_last = (beat == 1);
      end
      for (int idle = 0; idle < gap; idle++) begin
        @(negedge clk);
        in_valid = 1'b0;
        in_data = {8{32'hDEADBEEF}};
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (8) @(negedge clk);
    $fclose(result_file);
    $finish;
  end

endmodule
