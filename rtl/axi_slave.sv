// AXI write and read address handling, write beats and write responses.
module axi_slave
  import ibecc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // AXI WRITE ADDRESS
  input  logic [AXI_ID_W-1:0]   axi_awid,
  input  logic [AXI_ADDR_W-1:0] axi_awaddr,
  input  logic [7:0]            axi_awlen,
  input  logic [2:0]            axi_awsize,
  input  logic [1:0]            axi_awburst,
  input  logic                  axi_awvalid,
  output logic                  axi_awready,

  // AXI WRITE DATA
  input  logic [255:0]          axi_wdata,
  input  logic [31:0]           axi_wstrb,
  input  logic                  axi_wvalid,
  output logic                  axi_wready,

  // AXI WRITE RESPONSE
  output logic [AXI_ID_W-1:0]   axi_bid,
  output logic [1:0]            axi_bresp,
  output logic                  axi_bvalid,
  input  logic                  axi_bready,

  // AXI READ ADDRESS
  input  logic [AXI_ID_W-1:0]   axi_arid,
  input  logic [AXI_ADDR_W-1:0] axi_araddr,
  input  logic [7:0]            axi_arlen,
  input  logic [2:0]            axi_arsize,
  input  logic [1:0]            axi_arburst,
  input  logic                  axi_arvalid,
  output logic                  axi_arready,

  // WRITE ACCESS HEADERS TO STAGING
  output logic                  whdr_valid,
  input  logic                  whdr_ready,
  output logic [LINE_W-1:0]     whdr_line,
  output logic [2:0]            whdr_btag,

  // WRITE BEATS TO STAGING
  output logic                  wbeat_valid,
  output logic                  wbeat_held,                 // copy of wbeat_valid for the clock gate
  input  logic                  wbeat_ready,
  output logic                  wbeat_half,
  output logic [255:0]          wbeat_data,
  output logic [31:0]           wbeat_strb,
  output logic                  wbeat_last,

  // WRITE ACCESS COMPLETIONS FROM STAGING
  input  logic                  wdone_valid,
  input  logic [2:0]            wdone_btag0,
  input  logic                  wdone_two,
  input  logic [2:0]            wdone_btag1,
  input  logic                  wdone_error,

  // READ ACCESSES TO REMAP
  output logic                  racc_valid,
  input  logic                  racc_ready,
  output logic [LINE_W-1:0]     racc_line,
  output logic [RMETA_W-1:0]    racc_meta
);

  localparam int AX_W = AXI_ID_W + AXI_ADDR_W + 8 + 3 + 2;
  localparam int B_ENTRIES = 8;
  localparam int WDESC_ENTRIES = 4;
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // ADDRESS AND DATA QUEUES
  logic                  aw_valid;
  logic                  aw_ready;
  logic [AXI_ID_W-1:0]   aw_id;
  logic [AXI_ADDR_W-1:0] aw_addr;
  logic [7:0]            aw_len;
  logic [2:0]            aw_size;
  logic [1:0]            aw_burst;

  input_skid #(.WIDTH(AX_W)) aw_queue (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (axi_awvalid),
    .in_ready  (axi_awready),
    .in_data   ({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst}),
    .out_valid (aw_valid),
    .out_ready (aw_ready),
    .out_data  ({aw_id, aw_addr, aw_len, aw_size, aw_burst})
  );

  logic                  w_valid;
  logic                  w_ready;
  logic [255:0]          w_data;
  logic [31:0]           w_strb;

  input_skid #(.WIDTH(288)) w_queue (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (axi_wvalid),
    .in_ready  (axi_wready),
    .in_data   ({axi_wdata, axi_wstrb}),
    .out_valid (w_valid),
    .out_ready (w_ready),
    .out_data  ({w_data, w_strb})
  );

  logic                  ar_valid;
  logic                  ar_ready;
  logic [AXI_ID_W-1:0]   ar_id;
  logic [AXI_ADDR_W-1:0] ar_addr;
  logic [7:0]            ar_len;
  logic [2:0]            ar_size;
  logic [1:0]            ar_burst;

  input_skid #(.WIDTH(AX_W)) ar_queue (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (axi_arvalid),
    .in_ready  (axi_arready),
    .in_data   ({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst}),
    .out_valid (ar_valid),
    .out_ready (ar_ready),
    .out_data  ({ar_id, ar_addr, ar_len, ar_size, ar_burst})
  );

  // WRITE BURST SPLIT
  logic                  wacc_valid;
  logic                  wacc_ready;
  logic [LINE_W-1:0]     wacc_line;
  logic [5:0]            wacc_lo;
  logic [2:0]            wacc_size;
  logic [8:0]            wacc_count;
  logic [5:0]            wacc_mask;
  logic                  wacc_first;
  logic                  wacc_last;
  logic                  wacc_fixed;
  logic [AXI_ID_W-1:0]   wacc_id;

  burst_split #(.PAYLOAD_W(AXI_ID_W)) aw_split (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (aw_valid),
    .in_ready    (aw_ready),
    .in_addr     (aw_addr),
    .in_len      (aw_len),
    .in_size     (aw_size),
    .in_burst    (aw_burst),
    .in_payload  (aw_id),
    .acc_valid   (wacc_valid),
    .acc_ready   (wacc_ready),
    .acc_line    (wacc_line),
    .acc_lo      (wacc_lo),
    .acc_size    (wacc_size),
    .acc_count   (wacc_count),
    .acc_mask    (wacc_mask),
    .acc_last    (wacc_last),
    .acc_fixed   (wacc_fixed),
    .acc_payload (wacc_id)
  );

  // The split aligns the start address, so the byte offset of an unaligned first beat is kept here.
  logic [4:0]            aw_offset;

  always_ff @(posedge clk) begin
    if (aw_valid && aw_ready) begin
      aw_offset <= aw_addr[4:0];
    end
  end

  // RESPONSE TABLE
  logic                  entry_valid [B_ENTRIES];
  logic                  entry_error [B_ENTRIES];
  logic                  entry_issued [B_ENTRIES];     // every access of the burst is out
  logic [6:0]            entry_pending [B_ENTRIES];    // accesses not yet completed
  logic [AXI_ID_W-1:0]   entry_id [B_ENTRIES];
  logic [2:0]            b_tail;
  logic [2:0]            b_head;
  logic [3:0]            b_count;

  // WRITE DESCRIPTOR QUEUE
  logic [5:0]            wdesc_lo [WDESC_ENTRIES];
  logic [2:0]            wdesc_size [WDESC_ENTRIES];
  logic [8:0]            wdesc_count [WDESC_ENTRIES];
  logic [5:0]            wdesc_mask [WDESC_ENTRIES];
  logic [4:0]            wdesc_offset [WDESC_ENTRIES];    // first beat starts at this lane
  logic                  wdesc_discard [WDESC_ENTRIES];
  logic [2:0]            wdesc_btag [WDESC_ENTRIES];
  logic [1:0]            wdesc_head;
  logic [1:0]            wdesc_tail;
  logic [2:0]            wdesc_used;

  logic                  whdr_free;
  logic                  wacc_take;
  logic                  wdesc_push;
  logic                  wdesc_pop;

  assign whdr_free = ~whdr_valid | whdr_ready;
  assign wacc_ready = (wacc_fixed | whdr_free)
                      & (wdesc_used != 3'(WDESC_ENTRIES))
                      & (~wacc_first | (b_count != 4'(B_ENTRIES)));
  assign wacc_take = wacc_valid & wacc_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      wacc_first <= 1'b1;
    end else if (wacc_take) begin
      wacc_first <= wacc_last;
    end
  end
  assign wdesc_push = wacc_take;

  // HEADER REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      whdr_valid <= 1'b0;
    end else if (whdr_free) begin
      whdr_valid <= wacc_take & ~wacc_fixed;
    end
  end

  always_ff @(posedge clk) begin
    if (whdr_free) begin
      whdr_line <= wacc_line;
      whdr_btag <= b_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (wdesc_push) begin
      wdesc_lo[wdesc_tail] <= wacc_lo;
      wdesc_size[wdesc_tail] <= wacc_size;
      wdesc_count[wdesc_tail] <= wacc_count;
      wdesc_mask[wdesc_tail] <= wacc_mask;
      wdesc_offset[wdesc_tail] <= wacc_first ? aw_offset : 5'd0;
      wdesc_discard[wdesc_tail] <= wacc_fixed;
      wdesc_btag[wdesc_tail] <= b_tail;
    end
  end

  // WRITE BEATS
  logic [5:0]            beat_lo_saved;
  logic [8:0]            beat_index;
  logic [5:0]            beat_lo;
  logic [5:0]            beat_lo_next;
  logic [2:0]            beat_size;
  logic [31:0]           beat_lanes;
  logic [31:0]           beat_start;
  logic                  beat_final;
  logic                  beat_discard;
  logic                  wbeat_free;
  logic                  beat_take;

  assign beat_size = wdesc_size[wdesc_head];
  assign beat_discard = wdesc_discard[wdesc_head];
  assign beat_lo = (beat_index == 9'd0) ? wdesc_lo[wdesc_head] : beat_lo_saved;
  assign beat_lo_next = (beat_lo & ~wdesc_mask[wdesc_head])
                        | ((beat_lo + (6'd1 << beat_size)) & wdesc_mask[wdesc_head]);
  assign beat_final = (beat_index == wdesc_count[wdesc_head] - 9'd1);
  assign wbeat_free = ~wbeat_valid | wbeat_ready;
  assign beat_take = (wdesc_used != 3'd0) & w_valid & (beat_discard | wbeat_free);
  assign w_ready = beat_take;
  assign wdesc_pop = beat_take & beat_final;

  // Narrow beats keep only the lanes that their address and size select.
  always_comb begin
    case (beat_size)
      3'd0: beat_lanes = 32'h0000_0001 << beat_lo[4:0];
      3'd1: beat_lanes = 32'h0000_0003 << {beat_lo[4:1], 1'b0};
      3'd2: beat_lanes = 32'h0000_000F << {beat_lo[4:2], 2'b0};
      3'd3: beat_lanes = 32'h0000_00FF << {beat_lo[4:3], 3'b0};
      3'd4: beat_lanes = 32'h0000_FFFF << {beat_lo[4], 4'b0};
      default: beat_lanes = 32'hFFFF_FFFF;
    endcase
  end

  // unaligned first beat
  assign beat_start = (beat_index == 9'd0) ? (32'hFFFF_FFFF << wdesc_offset[wdesc_head]) : 32'hFFFF_FFFF;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_index <= 9'd0;
    end else if (beat_take) begin
      beat_index <= beat_final ? 9'd0 : beat_index + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      beat_lo_saved <= beat_lo_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wbeat_valid <= 1'b0;
    end else if (wbeat_free) begin
      wbeat_valid <= beat_take & ~beat_discard;
    end
  end

  // wbeat_valid also selects the hold of about 300 beat flops, and that load sat on the
  // staging clock gate's enable. The gate reads a copy, kept as a complement so that
  // synthesis does not merge the two registers.
  logic wbeat_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      wbeat_empty <= 1'b1;
    end else if (wbeat_free) begin
      wbeat_empty <= ~(beat_take & ~beat_discard);
    end
  end

  assign wbeat_held = ~wbeat_empty;

  always_ff @(posedge clk) begin
    if (wbeat_free) begin
      wbeat_half <= beat_lo[5];
      wbeat_data <= w_data;
      wbeat_strb <= w_strb & beat_lanes & beat_start;
      wbeat_last <= beat_final;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wdesc_head <= 2'd0;
      wdesc_tail <= 2'd0;
      wdesc_used <= 3'd0;
    end else begin
      if (wdesc_push) begin
        wdesc_tail <= wdesc_tail + 2'd1;
      end
      if (wdesc_pop) begin
        wdesc_head <= wdesc_head + 2'd1;
      end
      if (wdesc_push) begin
        wdesc_used <= wdesc_used + 3'd1 - {2'd0, wdesc_pop};
      end else begin
        wdesc_used <= wdesc_used - {2'd0, wdesc_pop};
      end
    end
  end

  // RESPONSE TABLE UPDATE
  logic                  b_load;
  logic                  b_allocate;
  logic                  b_close;

  assign b_allocate = wacc_take & wacc_first;
  assign b_close = wacc_take & wacc_last;
  assign b_load = ~axi_bvalid & entry_valid[b_head] & entry_issued[b_head]
                  & (entry_pending[b_head] == 7'd0);

  // The access handshake depends on the staging header ready and comes late, so each count
  // is formed with and without the access and the handshake picks one.
  always_ff @(posedge clk) begin
    for (int e = 0; e < B_ENTRIES; e++) begin
      logic       own_tail;
      logic       done0;
      logic       done1;
      logic [6:0] held;
      logic [6:0] taken;

      own_tail = (b_tail == 3'(e));
      done0 = wdone_valid & (wdone_btag0 == 3'(e));
      done1 = wdone_valid & wdone_two & (wdone_btag1 == 3'(e));
      held = entry_pending[e] - {6'd0, done0} - {6'd0, done1};
      taken = (wacc_first && own_tail) ? 7'd0 : entry_pending[e];
      taken = taken + {6'd0, ~wacc_fixed & own_tail} - {6'd0, done0} - {6'd0, done1};

      if (rst) begin
        entry_valid[e] <= 1'b0;
      end else if (b_allocate && own_tail) begin
        entry_valid[e] <= 1'b1;
      end else if (b_load && (b_head == 3'(e))) begin
        entry_valid[e] <= 1'b0;
      end

      entry_pending[e] <= wacc_take ? taken : held;

      if (b_allocate && own_tail) begin
        entry_id[e] <= wacc_id;
        entry_error[e] <= wacc_fixed;
        entry_issued[e] <= wacc_last & ~wacc_fixed;
      end else begin
        if ((b_close && own_tail && !wacc_fixed)
            || (wdesc_pop && beat_discard && (wdesc_btag[wdesc_head] == 3'(e)))) begin
          entry_issued[e] <= 1'b1;
        end
        if (wdone_error && (done0 || done1)) begin
          entry_error[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      b_tail <= 3'd0;
      b_head <= 3'd0;
      b_count <= 4'd0;
    end else begin
      if (b_close) begin
        b_tail <= b_tail + 3'd1;
      end
      if (b_load) begin
        b_head <= b_head + 3'd1;
      end
      if (b_allocate) begin
        b_count <= b_count + 4'd1 - {3'd0, b_load};
      end else begin
        b_count <= b_count - {3'd0, b_load};
      end
    end
  end

  // RESPONSE REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      axi_bvalid <= 1'b0;
    end else if (b_load) begin
      axi_bvalid <= 1'b1;
    end else if (axi_bready) begin
      axi_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (b_load) begin
      axi_bid <= entry_id[b_head];
      axi_bresp <= entry_error[b_head] ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // READ BURST SPLIT
  logic                  racc_take;
  logic                  racc_free;
  logic                  rsplit_valid;
  logic [LINE_W-1:0]     rsplit_line;
  logic [5:0]            rsplit_lo;
  logic [2:0]            rsplit_size;
  logic [8:0]            rsplit_count;
  logic [5:0]            rsplit_mask;
  logic                  rsplit_last;
  logic                  rsplit_fixed;
  logic [AXI_ID_W-1:0]   rsplit_id;

  assign racc_free = ~racc_valid | racc_ready;
  assign racc_take = rsplit_valid & racc_free;

  burst_split #(.PAYLOAD_W(AXI_ID_W)) ar_split (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (ar_valid),
    .in_ready    (ar_ready),
    .in_addr     (ar_addr),
    .in_len      (ar_len),
    .in_size     (ar_size),
    .in_burst    (ar_burst),
    .in_payload  (ar_id),
    .acc_valid   (rsplit_valid),
    .acc_ready   (racc_free),
    .acc_line    (rsplit_line),
    .acc_lo      (rsplit_lo),
    .acc_size    (rsplit_size),
    .acc_count   (rsplit_count),
    .acc_mask    (rsplit_mask),
    .acc_last    (rsplit_last),
    .acc_fixed   (rsplit_fixed),
    .acc_payload (rsplit_id)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      racc_valid <= 1'b0;
    end else if (racc_free) begin
      racc_valid <= racc_take;
    end
  end

  // R meta: noaccess, last, wrap mask, count, size, addr_lo, id
  always_ff @(posedge clk) begin
    if (racc_free) begin
      racc_line <= rsplit_line;
      racc_meta <= {rsplit_fixed, rsplit_last, rsplit_mask, rsplit_count, rsplit_size, rsplit_lo,
                    rsplit_id};
    end
  end

endmodule
