// Reset synchronizers and reset pipelines of the core and ring clock domains.
module reset_control
  import ibecc_pkg::*;
(
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic scan_mode,
  output logic [CORE_RESET_COPIES-1:0] core_rst,  // on clk, one copy per unit and port group
  output logic ring_rst,           // on ring_clk
  output logic core_rst_in_ring,   // on ring_clk
  output logic ring_rst_in_core    // on clk
);

  logic core_sync_n;
  logic ring_sync_n;
  logic core_in_ring_sync_n;
  logic ring_in_core_sync_n;
  logic core_rst_stage;
  logic ring_rst_stage;
  logic core_in_ring_stage;
  logic ring_in_core_stage;
  logic ring_view_in_core;         // core_rst_in_ring, back on clk
  logic ring_registered;

  // SYNCHRONIZERS
  // Each domain has its own synchronizer for each reset pin, so a short
  // pulse on either pin is seen in both domains.
  reset_sync u_core_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_sync_n)
  );

  reset_sync u_ring_in_core_sync (
    .clk       (clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_in_core_sync_n)
  );

  reset_sync u_ring_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_sync_n)
  );

  reset_sync u_core_in_ring_sync (
    .clk       (ring_clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_in_ring_sync_n)
  );

  // RING VIEW OF THE CORE RESET
  // The core leaves reset only once the ring domain has registered the core
  // reset. After a pulse shorter than about two ring_clk cycles the ring node
  // would otherwise raise a request that the core, already out of reset,
  // serves, and then answer it with the reset error.
  sync_cell u_ring_view_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (core_rst_in_ring),
    .q   (ring_view_in_core)
  );

  always_ff @(posedge clk) begin
    if (ring_view_in_core) begin
      ring_registered <= 1'b1;
    end else if (!core_sync_n) begin
      ring_registered <= 1'b0;
    end
  end

  // CORE CLOCK PIPELINE
  // Two plain flops behind each synchronizer. Their output is the
  // synchronous reset of the logic and also gates the handshake outputs, so
  // the logic and its ports enter reset on the same edge.
  always_ff @(posedge clk) begin
    core_rst_stage <= ~core_sync_n | ~ring_registered;
    ring_in_core_stage <= ~ring_in_core_sync_n;
    ring_rst_in_core <= ring_in_core_stage;
  end

  // CORE RESET COPIES
  // Every copy loads the same stage, so all units and ports enter and leave
  // reset on the same edge. Each drives one unit's reset tree from next to
  // that unit; keep stops synthesis from merging them back into one net
  // that spans the block.
  for (genvar copy = 0; copy < CORE_RESET_COPIES; copy++) begin : g_core_rst
    (* keep *)
    always_ff @(posedge clk) begin
      core_rst[copy] <= core_rst_stage;
    end
  end

  // RING CLOCK PIPELINE
  always_ff @(posedge ring_clk) begin
    ring_rst_stage <= ~ring_sync_n;
    ring_rst <= ring_rst_stage;
    core_in_ring_stage <= ~core_in_ring_sync_n;
    core_rst_in_ring <= core_in_ring_stage;
  end

endmodule
