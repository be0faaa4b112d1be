// In-band Reed-Solomon (72,64) ECC engine between one AXI port and one DRAM channel scheduler.
module ibecc
  import ibecc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic [15:0]             scan_in,
  output logic [15:0]             scan_out,

  input  logic [AXI_ID_W-1:0]     axi_awid,
  input  logic [AXI_ADDR_W-1:0]   axi_awaddr,
  input  logic [7:0]              axi_awlen,
  input  logic [2:0]              axi_awsize,
  input  logic [1:0]              axi_awburst,
  input  logic                    axi_awvalid,
  output logic                    axi_awready,
  input  logic [255:0]            axi_wdata,
  input  logic [31:0]             axi_wstrb,
  input  logic                    axi_wlast,
  input  logic                    axi_wvalid,
  output logic                    axi_wready,
  output logic [AXI_ID_W-1:0]     axi_bid,
  output logic [1:0]              axi_bresp,
  output logic                    axi_bvalid,
  input  logic                    axi_bready,
  input  logic [AXI_ID_W-1:0]     axi_arid,
  input  logic [AXI_ADDR_W-1:0]   axi_araddr,
  input  logic [7:0]              axi_arlen,
  input  logic [2:0]              axi_arsize,
  input  logic [1:0]              axi_arburst,
  input  logic                    axi_arvalid,
  output logic                    axi_arready,
  output logic [AXI_ID_W-1:0]     axi_rid,
  output logic [255:0]            axi_rdata,
  output logic [1:0]              axi_rresp,
  output logic                    axi_rlast,
  output logic                    axi_rvalid,
  input  logic                    axi_rready,

  output logic                    sch_req_valid,
  input  logic                    sch_req_ready,
  output logic                    sch_req_write,
  output logic [BURST_ADDR_W-1:0] sch_req_addr,
  output logic [TAG_W-1:0]        sch_req_tag,
  input  logic                    sch_wdata_valid,
  input  logic [TAG_W-1:0]        sch_wdata_tag,
  input  logic                    sch_rtag_valid,
  input  logic [TAG_W-1:0]        sch_rtag,

  output logic [255:0]            dfi_wrdata,
  output logic [31:0]             dfi_wrdata_mask,
  output logic                    dfi_wrdata_en,
  input  logic [255:0]            dfi_rddata,
  input  logic                    dfi_rddata_valid,

  input  logic                    ring_in_valid,
  input  logic [RING_W-1:0]       ring_in_data,
  output logic                    ring_out_valid,
  output logic [RING_W-1:0]       ring_out_data,
  input  logic [7:0]              ring_node_id
);

  // RESETS
  logic [CORE_RESET_COPIES-1:0] core_rst;
  logic ring_rst;
  logic core_rst_in_ring;
  logic ring_rst_in_core;

  reset_control resets (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .scan_mode        (scan_mode),
    .core_rst         (core_rst),
    .ring_rst         (ring_rst),
    .core_rst_in_ring (core_rst_in_ring),
    .ring_rst_in_core (ring_rst_in_core)
  );

  // The flow stitches the scan chains, so scan_in and scan_en have no load in RTL and the write
  // data last flag is implied by the burst length.
  logic unused_inputs;

  assign unused_inputs = ^{scan_en, scan_in, axi_wlast};
  assign scan_out = 16'd0;

  // AXI WRITE AND READ ADDRESS
  logic                    awready;
  logic                    wready;
  logic                    bvalid;
  logic                    arready;
  logic                    rvalid;

  logic                    whdr_valid;
  logic                    whdr_ready;
  logic [LINE_W-1:0]       whdr_line;
  logic [2:0]              whdr_btag;
  logic                    wbeat_valid;
  logic                    wbeat_held;
  logic                    wbeat_ready;
  logic                    wbeat_half;
  logic [255:0]            wbeat_data;
  logic [31:0]             wbeat_strb;
  logic                    wbeat_last;
  logic                    wdone_valid;
  logic [2:0]              wdone_btag0;
  logic                    wdone_two;
  logic [2:0]              wdone_btag1;
  logic                    wdone_error;
  logic                    racc_valid;
  logic                    racc_ready;
  logic [LINE_W-1:0]       racc_line;
  logic [RMETA_W-1:0]      racc_meta;

  axi_slave slave (
    .clk         (clk),
    .rst         (core_rst[RST_SLAVE]),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awvalid (axi_awvalid),
    .axi_awready (awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (bvalid),
    .axi_bready  (axi_bready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arvalid (axi_arvalid),
    .axi_arready (arready),
    .whdr_valid  (whdr_valid),
    .whdr_ready  (whdr_ready),
    .whdr_line   (whdr_line),
    .whdr_btag   (whdr_btag),
    .wbeat_valid (wbeat_valid),
    .wbeat_held  (wbeat_held),
    .wbeat_ready (wbeat_ready),
    .wbeat_half  (wbeat_half),
    .wbeat_data  (wbeat_data),
    .wbeat_strb  (wbeat_strb),
    .wbeat_last  (wbeat_last),
    .wdone_valid (wdone_valid),
    .wdone_btag0 (wdone_btag0),
    .wdone_two   (wdone_two),
    .wdone_btag1 (wdone_btag1),
    .wdone_error (wdone_error),
    .racc_valid  (racc_valid),
    .racc_ready  (racc_ready),
    .racc_line   (racc_line),
    .racc_meta   (racc_meta)
  );

  // READ REMAP
  logic                    raw_valid;
  logic [BURST_ADDR_W-1:0] raw_addr;
  logic                    raw_hit;
  logic                    free_two;
  logic [TAG_W-1:0]        free_slot0;
  logic [TAG_W-1:0]        free_slot1;
  logic                    hdesc_valid;
  logic                    hdesc_ready;
  logic                    hdesc_share;
  logic [TAG_W-1:0]        hdesc_slot0;
  logic [TAG_W-1:0]        hdesc_slot1;
  logic [1:0]              hdesc_alloc;
  logic                    hdesc_noaccess;
  logic [2:0]              hdesc_pos;
  logic [LINE_W-1:0]       hdesc_line;
  logic [RMETA_W-1:0]      hdesc_meta;
  logic                    cand_drop;
  logic                    rreq_valid;
  logic                    rreq_ready;
  logic [BURST_ADDR_W-1:0] rreq_addr;
  logic                    rreq_first;
  logic [TAG_W-1:0]        rreq_slot0;
  logic [TAG_W-1:0]        rreq_slot1;
  logic                    dec_valid;
  logic [BURST_ADDR_W-1:0] dec_addr;
  logic [BURST_ADDR_W-1:0] wcand_addr;
  logic                    wcommit_valid;

  addr_remap remap (
    .clk            (clk),
    .rst            (core_rst[RST_REMAP]),
    .racc_valid     (racc_valid),
    .racc_ready     (racc_ready),
    .racc_line      (racc_line),
    .racc_meta      (racc_meta),
    .raw_valid      (raw_valid),
    .raw_addr       (raw_addr),
    .raw_hit        (raw_hit),
    .free_two       (free_two),
    .free_slot0     (free_slot0),
    .free_slot1     (free_slot1),
    .hdesc_valid    (hdesc_valid),
    .hdesc_ready    (hdesc_ready),
    .hdesc_share    (hdesc_share),
    .hdesc_slot0    (hdesc_slot0),
    .hdesc_slot1    (hdesc_slot1),
    .hdesc_alloc    (hdesc_alloc),
    .hdesc_noaccess (hdesc_noaccess),
    .hdesc_pos      (hdesc_pos),
    .hdesc_line     (hdesc_line),
    .hdesc_meta     (hdesc_meta),
    .cand_drop      (cand_drop),
    .rreq_valid     (rreq_valid),
    .rreq_ready     (rreq_ready),
    .rreq_addr      (rreq_addr),
    .rreq_first     (rreq_first),
    .rreq_slot0     (rreq_slot0),
    .rreq_slot1     (rreq_slot1),
    .dec_valid      (dec_valid),
    .dec_addr       (dec_addr),
    .wcand_addr     (wcand_addr),
    .wcommit_valid  (wcommit_valid)
  );

  // SCHEDULER REQUESTS
  logic                    mreq_valid;
  logic [BURST_ADDR_W-1:0] mreq_addr;
  logic                    mreq_done;
  logic                    wcand_valid;
  logic [TAG_W-1:0]        wcand_tag;
  logic                    wcommit;
  logic                    req_valid;

  sched_request requests (
    .clk           (clk),
    .rst           (core_rst[RST_REQUESTS]),
    .rreq_valid    (rreq_valid),
    .rreq_ready    (rreq_ready),
    .rreq_addr     (rreq_addr),
    .rreq_first    (rreq_first),
    .rreq_slot0    (rreq_slot0),
    .rreq_slot1    (rreq_slot1),
    .dec_valid     (dec_valid),
    .dec_addr      (dec_addr),
    .mreq_valid    (mreq_valid),
    .mreq_addr     (mreq_addr),
    .mreq_done     (mreq_done),
    .wcand_valid   (wcand_valid),
    .wcand_addr    (wcand_addr),
    .wcand_tag     (wcand_tag),
    .wcommit       (wcommit),
    .wcommit_valid (wcommit_valid),
    .sch_req_valid (req_valid),
    .sch_req_ready (sch_req_ready),
    .sch_req_write (sch_req_write),
    .sch_req_addr  (sch_req_addr),
    .sch_req_tag   (sch_req_tag)
  );

  // ENCODER AND STAGING
  logic                    enc_clk;
  logic                    enc_enable;
  logic                    staging_busy;
  logic                    rmw_slots_free;
  logic                    rdesc_valid;
  logic                    rdesc_ready;
  logic [2:0]              rdesc_pos;
  logic [LINE_W-1:0]       rdesc_line;
  logic [RMW_ID_W-1:0]     rdesc_id;
  logic                    rmw_ret_valid;
  logic [511:0]            rmw_ret_data;
  logic                    rmw_ret_uncorrectable;
  logic [RMW_ID_W-1:0]     rmw_ret_id;
  logic                    wrdata_en;

  // Staging holds a slot for every write that the scheduler can still ask data for, so its
  // own busy flag covers write-data requests arriving while the clock is off.
  assign enc_enable = staging_busy | whdr_valid | wbeat_held | rmw_ret_valid | core_rst[RST_STAGING];

  clock_gate enc_gate (
    .clk         (clk),
    .enable      (enc_enable),
    .test_enable (scan_mode),
    .gclk        (enc_clk)
  );

  write_staging staging (
    .clk                   (enc_clk),
    .rst                   (core_rst[RST_STAGING]),
    .whdr_valid            (whdr_valid),
    .whdr_ready            (whdr_ready),
    .whdr_line             (whdr_line),
    .whdr_btag             (whdr_btag),
    .wbeat_valid           (wbeat_valid),
    .wbeat_ready           (wbeat_ready),
    .wbeat_half            (wbeat_half),
    .wbeat_data            (wbeat_data),
    .wbeat_strb            (wbeat_strb),
    .wbeat_last            (wbeat_last),
    .wdone_valid           (wdone_valid),
    .wdone_btag0           (wdone_btag0),
    .wdone_two             (wdone_two),
    .wdone_btag1           (wdone_btag1),
    .wdone_error           (wdone_error),
    .raw_valid             (raw_valid),
    .raw_addr              (raw_addr),
    .raw_hit               (raw_hit),
    .wcand_valid           (wcand_valid),
    .wcand_addr            (wcand_addr),
    .wcand_tag             (wcand_tag),
    .wcommit               (wcommit),
    .mreq_valid            (mreq_valid),
    .mreq_addr             (mreq_addr),
    .mreq_done             (mreq_done),
    .rmw_slots_free        (rmw_slots_free),
    .rdesc_valid           (rdesc_valid),
    .rdesc_ready           (rdesc_ready),
    .rdesc_pos             (rdesc_pos),
    .rdesc_line            (rdesc_line),
    .rdesc_id              (rdesc_id),
    .rmw_ret_valid         (rmw_ret_valid),
    .rmw_ret_data          (rmw_ret_data),
    .rmw_ret_uncorrectable (rmw_ret_uncorrectable),
    .rmw_ret_id            (rmw_ret_id),
    .sch_wdata_valid       (sch_wdata_valid),
    .sch_wdata_tag         (sch_wdata_tag),
    .dfi_wrdata            (dfi_wrdata),
    .dfi_wrdata_mask       (dfi_wrdata_mask),
    .dfi_wrdata_en         (wrdata_en),
    .busy                  (staging_busy)
  );

  // REORDER BUFFER
  // The read return tag and the DFI read data are captured by the port registers inside the
  // reorder buffer.
  logic                    credit_return;
  logic                    cw_valid;
  logic                    cw_ready;
  logic [575:0]            cw_data;
  logic                    cw_rmw;
  logic [CMETA_W-1:0]      cw_meta;

  read_reorder reorder (
    .clk              (clk),
    .rst              (core_rst[RST_REORDER]),
    .scan_mode        (scan_mode),
    .sch_rtag_valid   (sch_rtag_valid),
    .sch_rtag         (sch_rtag),
    .dfi_rddata       (dfi_rddata),
    .dfi_rddata_valid (dfi_rddata_valid),
    .free_two         (free_two),
    .free_slot0       (free_slot0),
    .free_slot1       (free_slot1),
    .hdesc_valid      (hdesc_valid),
    .hdesc_ready      (hdesc_ready),
    .hdesc_share      (hdesc_share),
    .hdesc_slot0      (hdesc_slot0),
    .hdesc_slot1      (hdesc_slot1),
    .hdesc_alloc      (hdesc_alloc),
    .hdesc_noaccess   (hdesc_noaccess),
    .hdesc_pos        (hdesc_pos),
    .hdesc_line       (hdesc_line),
    .hdesc_meta       (hdesc_meta),
    .cand_drop        (cand_drop),
    .rmw_slots_free   (rmw_slots_free),
    .rdesc_valid      (rdesc_valid),
    .rdesc_ready      (rdesc_ready),
    .rdesc_pos        (rdesc_pos),
    .rdesc_line       (rdesc_line),
    .rdesc_id         (rdesc_id),
    .credit_return    (credit_return),
    .cw_valid         (cw_valid),
    .cw_ready         (cw_ready),
    .cw_data          (cw_data),
    .cw_rmw           (cw_rmw),
    .cw_meta          (cw_meta)
  );

  // SYNDROMES
  logic                    syn_enable;
  logic                    syndrome_busy;
  logic                    fast_valid;
  logic                    fast_ready_next;
  logic [575:0]            fast_data;
  logic                    fast_rmw;
  logic [CMETA_W-1:0]      fast_meta;
  logic                    slow_valid;
  logic                    slow_ready_next;
  logic [575:0]            slow_data;
  logic [63:0]             slow_synd;
  logic                    slow_rmw;
  logic [CMETA_W-1:0]      slow_meta;
  logic                    order_valid;
  logic                    order_slow;

  // The correction units gate their own registers from clk, with these enables ANDed into
  // every gate of the unit.
  assign syn_enable = syndrome_busy | cw_valid | core_rst[RST_SYNDROMES];

  syndrome #(.META_W(CMETA_W)) syndromes (
    .clk             (clk),
    .rst             (core_rst[RST_SYNDROMES]),
    .scan_mode       (scan_mode),
    .clock_enable    (syn_enable),
    .cw_valid        (cw_valid),
    .cw_ready        (cw_ready),
    .cw_data         (cw_data),
    .cw_rmw          (cw_rmw),
    .cw_meta         (cw_meta),
    .fast_valid      (fast_valid),
    .fast_ready_next (fast_ready_next),
    .fast_data       (fast_data),
    .fast_rmw        (fast_rmw),
    .fast_meta       (fast_meta),
    .slow_valid      (slow_valid),
    .slow_ready_next (slow_ready_next),
    .slow_data       (slow_data),
    .slow_synd       (slow_synd),
    .slow_rmw        (slow_rmw),
    .slow_meta       (slow_meta),
    .order_valid     (order_valid),
    .order_slow      (order_slow),
    .busy            (syndrome_busy)
  );

  // SOLVER AND SEARCH
  logic                    sol_enable;
  logic                    solver_busy;
  logic                    search_busy;
  logic                    sol_valid;
  logic                    sol_ready;
  logic                    sol_ready_next;
  logic [39:0]             sol_lambda;
  logic [31:0]             sol_omega;
  logic [3:0]              sol_length;
  logic [575:0]            sol_data;
  logic                    sol_rmw;
  logic [CMETA_W-1:0]      sol_meta;
  logic                    cf_valid;
  logic                    cf_ready;
  logic [575:0]            cf_data;
  logic [575:0]            cf_errors;
  logic                    cf_uncorrectable;
  logic [2:0]              cf_nerrors;
  logic                    cf_rmw;
  logic [CMETA_W-1:0]      cf_meta;

  assign sol_enable = solver_busy | search_busy | slow_valid | core_rst[RST_SOLVER];

  ribm_solver #(.META_W(CMETA_W)) solver (
    .clk             (clk),
    .rst             (core_rst[RST_SOLVER]),
    .scan_mode       (scan_mode),
    .clock_enable    (sol_enable),
    .slow_valid      (slow_valid),
    .slow_ready      (),
    .slow_ready_next (slow_ready_next),
    .slow_data       (slow_data),
    .slow_synd       (slow_synd),
    .slow_rmw        (slow_rmw),
    .slow_meta       (slow_meta),
    .sol_valid       (sol_valid),
    .sol_ready       (sol_ready),
    .sol_ready_next  (sol_ready_next),
    .sol_lambda      (sol_lambda),
    .sol_omega       (sol_omega),
    .sol_length      (sol_length),
    .sol_data        (sol_data),
    .sol_rmw         (sol_rmw),
    .sol_meta        (sol_meta),
    .busy            (solver_busy)
  );

  chien_forney #(.META_W(CMETA_W), .P(CHIEN_POSITIONS)) search (
    .clk              (clk),
    .rst              (core_rst[RST_SEARCH]),
    .scan_mode        (scan_mode),
    .clock_enable     (sol_enable),
    .sol_valid        (sol_valid),
    .sol_ready        (sol_ready),
    .sol_ready_next   (sol_ready_next),
    .sol_lambda       (sol_lambda),
    .sol_omega        (sol_omega),
    .sol_length       (sol_length),
    .sol_data         (sol_data),
    .sol_rmw          (sol_rmw),
    .sol_meta         (sol_meta),
    .cf_valid         (cf_valid),
    .cf_ready         (cf_ready),
    .cf_data          (cf_data),
    .cf_errors        (cf_errors),
    .cf_uncorrectable (cf_uncorrectable),
    .cf_nerrors       (cf_nerrors),
    .cf_rmw           (cf_rmw),
    .cf_meta          (cf_meta),
    .busy             (search_busy)
  );

  // READ OUTPUT
  logic                    err_valid;
  logic                    err_uncorrectable;
  logic [2:0]              err_nbytes;
  logic [LINE_W-1:0]       err_line;

  read_output output_stage (
    .clk                   (clk),
    .rst                   (core_rst[RST_OUTPUT]),
    .scan_mode             (scan_mode),
    .fast_valid            (fast_valid),
    .fast_ready            (),
    .fast_ready_next       (fast_ready_next),
    .fast_data             (fast_data),
    .fast_rmw              (fast_rmw),
    .fast_meta             (fast_meta),
    .cf_valid              (cf_valid),
    .cf_ready              (cf_ready),
    .cf_data               (cf_data),
    .cf_errors             (cf_errors),
    .cf_uncorrectable      (cf_uncorrectable),
    .cf_nerrors            (cf_nerrors),
    .cf_rmw                (cf_rmw),
    .cf_meta               (cf_meta),
    .order_valid           (order_valid),
    .order_slow            (order_slow),
    .axi_rvalid            (rvalid),
    .axi_rready            (axi_rready),
    .axi_rdata             (axi_rdata),
    .axi_rid               (axi_rid),
    .axi_rresp             (axi_rresp),
    .axi_rlast             (axi_rlast),
    .rmw_ret_valid         (rmw_ret_valid),
    .rmw_ret_data          (rmw_ret_data),
    .rmw_ret_uncorrectable (rmw_ret_uncorrectable),
    .rmw_ret_id            (rmw_ret_id),
    .err_valid             (err_valid),
    .err_uncorrectable     (err_uncorrectable),
    .err_nbytes            (err_nbytes),
    .err_line              (err_line),
    .credit_return         (credit_return)
  );

  // REGISTER RING
  register_ring ring (
    .clk               (clk),
    .rst               (core_rst[RST_RING]),
    .ring_clk          (ring_clk),
    .ring_rst          (ring_rst),
    .core_rst_in_ring  (core_rst_in_ring),
    .ring_rst_in_core  (ring_rst_in_core),
    .err_valid         (err_valid),
    .err_uncorrectable (err_uncorrectable),
    .err_nbytes        (err_nbytes),
    .err_line          (err_line),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .ring_node_id      (ring_node_id)
  );

  // HANDSHAKE GATING
  // Each handshake output is held low while the core reset is asserted, so no transfer
  // completes on the edge at which the reset clears the queue behind the port.
  assign axi_awready = awready & ~core_rst[RST_AXI_PORTS];
  assign axi_wready = wready & ~core_rst[RST_AXI_PORTS];
  assign axi_bvalid = bvalid & ~core_rst[RST_AXI_PORTS];
  assign axi_arready = arready & ~core_rst[RST_AXI_PORTS];
  assign axi_rvalid = rvalid & ~core_rst[RST_AXI_PORTS];
  assign sch_req_valid = req_valid & ~core_rst[RST_SCH_PORTS];
  assign dfi_wrdata_en = wrdata_en & ~core_rst[RST_DFI_PORTS];

endmodule
