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
  logic core_sync_q;               // core_sync_n one edge late
  logic assertion_start;
  logic ack_request;               // toggle to the ring domain
  logic ack_return_ring;           // the toggle, returned on ring_clk
  logic ack_return;                // the returned toggle, back on clk
  logic ack_idle;
  logic ack_pending;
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

  // RING DOMAIN'S ACKNOWLEDGE OF THE CORE RESET
  // The core leaves reset only once the ring domain has registered this
  // assertion of rst_n. Else the ring node, reading its view of an earlier
  // or no reset, raises a request that the core serves after its own reset,
  // and then answers it with the reset error once its view rises.
  // At the first edge at which the synchronizer reads a new assertion, the
  // core toggles ack_request; the ring domain returns it through two
  // ring_clk flops, by which time its own synchronizer, asserted at the fall,
  // has registered the reset. Each new assertion needs a toggle sent at or
  // after its first edge, also one that comes while the ring domain's view of
  // an earlier pulse is still high. A fall before the 3rd edge after a rise
  // finds core_sync_q low and continues the reset: rst_n was then high for
  // less than one ring_clk cycle, so the ring domain's view has no gap either.
  // One toggle is on its way at a time, since the ring side would miss two
  // toggles between its edges. Assertions that wait in ack_pending share one.
  // While the ring reset is seen on clk the core side is cleared and no
  // return is needed: the ring node takes a request only from the 5th
  // ring_clk edge after its own release, some 20 ns after this one, when its
  // view holds every core reset that fell before. A toggle still on its way
  // then returns within that time too, so a return that it stands in for
  // can release no core reset that the node could meet. The clearing also
  // sets the handshake at power-up, which asserts both resets.
  sync_cell u_ack_ring_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (ack_request),
    .q   (ack_return_ring)
  );

  sync_cell u_ack_core_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (ack_return_ring),
    .q   (ack_return)
  );

  assign assertion_start = ~core_sync_n & core_sync_q;
  assign ack_idle = ack_return == ack_request;

  always_ff @(posedge clk) begin
    core_sync_q <= core_sync_n;
    if (ring_rst_in_core) begin
      ack_request <= 1'b0;
      ack_pending <= 1'b0;
      ring_registered <= 1'b1;
    end else begin
      if ((assertion_start | ack_pending) & ack_idle) begin
        ack_request <= ~ack_request;
      end
      ack_pending <= (assertion_start | ack_pending) & ~ack_idle;
      if (assertion_start) begin
        ring_registered <= 1'b0;
      end else if (ack_idle & ~ack_pending) begin
        ring_registered <= 1'b1;
      end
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
