`timescale 1ns/1ps

module scan_bench;

  localparam int PATTERN_BITS = 32;
  localparam logic [PATTERN_BITS-1:0] PATTERN = 32'b0111_1111_1011_0000_0001_0000_0101_0101;

  // CLOCKS
  // Both clocks run in phase at the shift rate, since no chain crosses domains.
  logic shift_clock = 1'b0;
  always #5 shift_clock = ~shift_clock;

  // Generated for each netlist: the DUT instance, the chain count, and each
  // chain's length and inversion from scan_in to scan_out (0 for a chain
  // that does not trace).
  `include "scan_setup.svh"

  function automatic logic stream_bit(input int cycle);
    if (cycle < 0 || cycle >= PATTERN_BITS) return 1'b0;
    return PATTERN[cycle];
  endfunction

  // SHIFT
  int cycle = 0;
  int errors = 0;
  int compared = 0;
  int last_cycle = 0;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      if (chain_length(c) + PATTERN_BITS + 8 > last_cycle) last_cycle = chain_length(c) + PATTERN_BITS + 8;
    end
    scan_in = '0;
    drive(0);
    while (cycle < last_cycle) begin
      @(posedge shift_clock);
      #2;
      for (int c = 0; c < CHAINS; c++) begin
        int source;
        logic expected;
        if (chain_length(c) == 0) continue;
        source = cycle - chain_length(c) + 1;
        if (source >= 0 && source < PATTERN_BITS + 8) begin
          expected = stream_bit(source) ^ chain_flip(c);
          compared++;
          if (scan_out[c] !== expected) begin
            errors++;
            if (errors <= 20) begin
              $display("SCAN chain %0d cycle %0d: scan_out %b, expected %b", c, cycle, scan_out[c], expected);
            end
          end
        end
      end
      cycle++;
      drive(cycle);
    end
    $display("SCAN END %0d comparisons, %0d mismatches", compared, errors);
    if (errors == 0 && compared > 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

  task automatic drive(input int at);
    scan_in = {CHAINS{stream_bit(at)}};
  endtask

endmodule
