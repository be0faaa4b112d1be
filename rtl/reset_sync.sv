// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync
  import ibecc_pkg::*;
(
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // The only asynchronous reset of the block. These two flops map to
  // DFFASRHQNx1 and stay out of the scan chains, since no scan flop of the
  // library has an asynchronous reset.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // TEST BYPASS
  assign rst_n_out = scan_mode ? rst_n_in : stage2;

endmodule
