// Register ring unit: ring node on the ring clock and registers on the core clock.
module register_ring
  import ibecc_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              ring_clk,
  input  logic              ring_rst,
  input  logic              core_rst_in_ring,
  input  logic              ring_rst_in_core,
  input  logic              err_valid,
  input  logic              err_uncorrectable,
  input  logic [2:0]        err_nbytes,
  input  logic [LINE_W-1:0] err_line,
  input  logic              ring_in_valid,
  input  logic [RING_W-1:0] ring_in_data,
  output logic              ring_out_valid,
  output logic [RING_W-1:0] ring_out_data,
  input  logic [7:0]        ring_node_id
);

  logic request;
  logic request_write;
  logic [2:0] request_address;
  logic [15:0] request_data;
  logic acknowledge;
  logic [31:0] read_data;

  // RING CLOCK
  ring_node u_node (
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .core_rst_in_ring (core_rst_in_ring),
    .ring_node_id     (ring_node_id),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .acknowledge      (acknowledge),
    .read_data        (read_data)
  );

  // CORE CLOCK
  ring_core_regs u_core (
    .clk               (clk),
    .rst               (rst),
    .ring_rst_in_core  (ring_rst_in_core),
    .err_valid         (err_valid),
    .err_uncorrectable (err_uncorrectable),
    .err_nbytes        (err_nbytes),
    .err_line          (err_line),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .read_data         (read_data)
  );

endmodule
