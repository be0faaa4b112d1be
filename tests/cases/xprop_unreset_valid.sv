// Stand-in top whose read valid comes from a register that no reset reaches.
module ibecc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic [7:0]   axi_awid,
  input  logic [33:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_wlast,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [7:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [7:0]   axi_arid,
  input  logic [33:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [7:0]   axi_rid,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic         sch_req_valid,
  input  logic         sch_req_ready,
  output logic         sch_req_write,
  output logic [28:0]  sch_req_addr,
  output logic [6:0]   sch_req_tag,
  input  logic         sch_wdata_valid,
  input  logic [6:0]   sch_wdata_tag,
  input  logic         sch_rtag_valid,
  input  logic [6:0]   sch_rtag,
  output logic [255:0] dfi_wrdata,
  output logic [31:0]  dfi_wrdata_mask,
  output logic         dfi_wrdata_en,
  input  logic [255:0] dfi_rddata,
  input  logic         dfi_rddata_valid,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,
  input  logic [7:0]   ring_node_id
);

  logic idle;
  logic held;

  always_ff @(posedge clk) begin
    idle <= !rst_n;
    held <= held | axi_arvalid;
  end

  assign scan_out = '0;
  assign axi_awready = idle;
  assign axi_wready = idle;
  assign axi_bvalid = idle;
  assign axi_arready = idle;
  assign axi_rvalid = held;
  assign sch_req_valid = idle;
  assign dfi_wrdata_en = idle;
  assign ring_out_valid = idle;
  assign axi_bid = '0;
  assign axi_bresp = '0;
  assign axi_rid = '0;
  assign axi_rdata = '0;
  assign axi_rresp = '0;
  assign axi_rlast = 1'b0;
  assign sch_req_write = 1'b0;
  assign sch_req_addr = '0;
  assign sch_req_tag = '0;
  assign dfi_wrdata = '0;
  assign dfi_wrdata_mask = '0;
  assign ring_out_data = '0;

endmodule
