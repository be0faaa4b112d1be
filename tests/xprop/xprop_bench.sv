`timescale 1ns/1ps

module xprop_bench;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.4445 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  // INPUTS
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [7:0]   axi_awid = '0;
  logic [33:0]  axi_awaddr = '0;
  logic [7:0]   axi_awlen = '0;
  logic [2:0]   axi_awsize = 3'd5;
  logic [1:0]   axi_awburst = 2'd1;
  logic         axi_awvalid = 1'b0;
  logic [255:0] axi_wdata = '0;
  logic [31:0]  axi_wstrb = '0;
  logic         axi_wlast = 1'b0;
  logic         axi_wvalid = 1'b0;
  logic         axi_bready = 1'b1;
  logic [7:0]   axi_arid = '0;
  logic [33:0]  axi_araddr = '0;
  logic [7:0]   axi_arlen = '0;
  logic [2:0]   axi_arsize = 3'd5;
  logic [1:0]   axi_arburst = 2'd1;
  logic         axi_arvalid = 1'b0;
  logic         axi_rready = 1'b1;
  logic         sch_req_ready = 1'b1;
  logic         sch_wdata_valid = 1'b0;
  logic [6:0]   sch_wdata_tag = '0;
  logic         sch_rtag_valid = 1'b0;
  logic [6:0]   sch_rtag = '0;
  logic [255:0] dfi_rddata = '0;
  logic         dfi_rddata_valid = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  logic [7:0]   ring_node_id = 8'h05;

  // OUTPUTS
  wire [15:0]  scan_out;
  wire         axi_awready;
  wire         axi_wready;
  wire [7:0]   axi_bid;
  wire [1:0]   axi_bresp;
  wire         axi_bvalid;
  wire         axi_arready;
  wire [7:0]   axi_rid;
  wire [255:0] axi_rdata;
  wire [1:0]   axi_rresp;
  wire         axi_rlast;
  wire         axi_rvalid;
  wire         sch_req_valid;
  wire         sch_req_write;
  wire [28:0]  sch_req_addr;
  wire [6:0]   sch_req_tag;
  wire [255:0] dfi_wrdata;
  wire [31:0]  dfi_wrdata_mask;
  wire         dfi_wrdata_en;
  wire         ring_out_valid;
  wire [47:0]  ring_out_data;

  ibecc dut (.*);

  // RESET AND IDLE
  localparam int RESET_RING_CYCLES = 8;
  localparam int IDLE_CYCLES = 600;

  logic checking = 1'b0;
  int   unknown_count = 0;
  int   idle_cycles = 0;

  initial begin
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    #0.1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    $display("XPROP reset released at %0.3f ns", $realtime);
    repeat (IDLE_CYCLES) @(posedge clk);
    checking = 1'b0;
    $display("XPROP END %0d idle cycles, %0d unknown samples", IDLE_CYCLES, unknown_count);
    if (unknown_count == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
    end
    $finish;
  end

  // CONTROL OUTPUTS
  // Sampled mid-cycle on the core clock, which also catches the ring
  // output at more than five samples per ring cycle.
  task automatic report_unknown(input string name, input logic [15:0] value);
    unknown_count++;
    if (unknown_count <= 20) begin
      $display("XPROP unknown %s = %b at %0.3f ns", name, value, $realtime);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(axi_awready)) report_unknown("axi_awready", 16'(axi_awready));
      if ($isunknown(axi_wready)) report_unknown("axi_wready", 16'(axi_wready));
      if ($isunknown(axi_bvalid)) report_unknown("axi_bvalid", 16'(axi_bvalid));
      if ($isunknown(axi_arready)) report_unknown("axi_arready", 16'(axi_arready));
      if ($isunknown(axi_rvalid)) report_unknown("axi_rvalid", 16'(axi_rvalid));
      if ($isunknown(sch_req_valid)) report_unknown("sch_req_valid", 16'(sch_req_valid));
      if ($isunknown(dfi_wrdata_en)) report_unknown("dfi_wrdata_en", 16'(dfi_wrdata_en));
      if ($isunknown(ring_out_valid)) report_unknown("ring_out_valid", 16'(ring_out_valid));
`ifndef SCAN_STITCHED
      // A stitched scan_out is the last chain flop's QN, often a data
      // register with no reset, so it is judged only before stitching.
      if ($isunknown(scan_out)) report_unknown("scan_out", scan_out);
`endif
    end
  end

endmodule
