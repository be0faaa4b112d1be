// Host read lines to burst pairs, read-after-write wait and read burst sharing.
module addr_remap
  import ibecc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // READ ACCESSES
  input  logic                    racc_valid,
  output logic                    racc_ready,
  input  logic [LINE_W-1:0]       racc_line,
  input  logic [RMETA_W-1:0]      racc_meta,

  // STAGING LOOKUP
  output logic                    raw_valid,
  output logic [BURST_ADDR_W-1:0] raw_addr,
  input  logic                    raw_hit,

  // REORDER SLOTS AND DESCRIPTORS
  input  logic                    free_two,
  input  logic [TAG_W-1:0]        free_slot0,
  input  logic [TAG_W-1:0]        free_slot1,
  output logic                    hdesc_valid,
  input  logic                    hdesc_ready,
  output logic                    hdesc_share,
  output logic [TAG_W-1:0]        hdesc_slot0,
  output logic [TAG_W-1:0]        hdesc_slot1,
  output logic [1:0]              hdesc_alloc,
  output logic                    hdesc_noaccess,
  output logic [2:0]              hdesc_pos,
  output logic [LINE_W-1:0]       hdesc_line,
  output logic [RMETA_W-1:0]      hdesc_meta,
  output logic                    cand_drop,

  // READ REQUESTS
  output logic                    rreq_valid,
  input  logic                    rreq_ready,
  output logic [BURST_ADDR_W-1:0] rreq_addr,
  output logic                    rreq_first,      // request burst b as well as b+1
  output logic [TAG_W-1:0]        rreq_slot0,
  output logic [TAG_W-1:0]        rreq_slot1,
  output logic                    dec_valid,       // decision line that can be pushed
  output logic [BURST_ADDR_W-1:0] dec_addr,

  // WRITE REQUESTS
  input  logic [BURST_ADDR_W-1:0] wcand_addr,      // placed when wcommit_valid follows
  input  logic                    wcommit_valid    // write placed in the previous cycle
);

  localparam int NOACCESS_BIT = RMETA_W - 1;

  // REMAP PIPELINE
  logic                    remap_enable;
  logic                    remap_valid;
  logic [BURST_ADDR_W-1:0] remap_addr;
  logic [LINE_W-1:0]       remap_line;
  logic [RMETA_W-1:0]      remap_meta;

  line_remap #(.PAYLOAD_W(RMETA_W)) remap (
    .clk         (clk),
    .rst         (rst),
    .enable      (remap_enable),
    .in_valid    (racc_valid),
    .in_line     (racc_line),
    .in_payload  (racc_meta),
    .out_valid   (remap_valid),
    .out_addr    (remap_addr),
    .out_line    (remap_line),
    .out_payload (remap_meta)
  );

  // WAIT STAGE
  logic                    wait_valid;
  logic [BURST_ADDR_W-1:0] wait_addr;
  logic [LINE_W-1:0]       wait_line;
  logic [RMETA_W-1:0]      wait_meta;
  logic                    wait_checked;     // lookup result belongs to this line
  logic                    wait_hit;
  logic                    wait_go;
  logic                    wait_move;
  logic                    wait_load;

  // DECISION STAGE
  logic                    dec_full;
  logic [BURST_ADDR_W-1:0] dec_burst;
  logic [LINE_W-1:0]       dec_line;
  logic [RMETA_W-1:0]      dec_meta;
  logic                    dec_noaccess;
  logic                    dec_push;
  logic                    dec_free;
  logic                    dec_hold;         // cannot be pushed, looks up staging instead
  logic                    dec_hit;          // its last lookup found a staged line

  // CANDIDATE
  logic                    cand_valid;
  logic [BURST_ADDR_W-1:0] cand_addr;
  logic [TAG_W-1:0]        cand_slot;
  logic [BURST_ADDR_W-1:0] dec_second;       // second burst of the decision line
  logic                    cand_push;
  logic                    cand_fresh;       // candidate loaded in the previous cycle
  logic                    match_fresh;
  logic                    match_kept;
  logic                    cand_match;       // candidate equals the last write candidate
  logic                    share_fresh;
  logic                    share_kept;
  logic                    share_took_fresh;
  logic                    share_match;      // candidate equals the decision burst
  logic                    cand_written;
  logic                    share;

  assign remap_enable = ~remap_valid | wait_load;
  assign racc_ready = remap_enable;

  // A decision line that cannot be pushed holds no write back. It takes the lookup port
  // instead and is pushed only after a lookup has found no staged line, so a write that passed
  // it has placed both bursts before its read.
  assign dec_hold = dec_full & ~dec_noaccess & (~hdesc_ready | dec_hit);
  assign raw_valid = dec_hold | (wait_valid & ~wait_meta[NOACCESS_BIT]);
  assign raw_addr = dec_hold ? dec_burst : wait_addr;

  // A line that hits a staged write waits here until the staging slot has placed both burst
  // requests or was freed, so the scheduler orders the read after the write.
  assign wait_go = wait_valid & (wait_meta[NOACCESS_BIT] | (wait_checked & ~wait_hit));
  assign wait_move = wait_go & dec_free;
  assign wait_load = remap_valid & (~wait_valid | wait_move);

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_valid <= 1'b0;
      wait_checked <= 1'b0;
      wait_hit <= 1'b0;
    end else begin
      if (wait_load) begin
        wait_valid <= 1'b1;
      end else if (wait_move) begin
        wait_valid <= 1'b0;
      end
      wait_checked <= wait_valid & ~wait_load & ~dec_hold;
      wait_hit <= raw_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (wait_load) begin
      wait_addr <= remap_addr;
      wait_line <= remap_line;
      wait_meta <= remap_meta;
    end
  end

  // DECISION
  assign dec_noaccess = dec_meta[NOACCESS_BIT];
  assign dec_second = {dec_burst[BURST_ADDR_W-1:6], dec_burst[5:0] + 6'd1};
  assign cand_written = cand_valid & wcommit_valid & cand_match;
  // The share and slot fields are read only with a push, which a written candidate already
  // holds back, so share leaves the write match out and the slot choice does not wait for it.
  assign share = cand_valid & ~dec_noaccess & share_match;

  assign hdesc_valid = dec_full & ~cand_written & ~dec_hit & (dec_noaccess | (free_two & rreq_ready));
  assign rreq_valid = dec_full & ~cand_written & ~dec_hit & ~dec_noaccess & free_two & hdesc_ready;
  assign dec_push = hdesc_valid & hdesc_ready;
  assign dec_free = ~dec_full | dec_push;
  assign cand_push = dec_push & ~dec_noaccess;

  assign hdesc_share = share;
  assign hdesc_slot0 = share ? cand_slot : free_slot0;
  assign hdesc_slot1 = share ? free_slot0 : free_slot1;
  assign hdesc_alloc = dec_noaccess ? 2'd0 : (share ? 2'd1 : 2'd2);
  assign hdesc_noaccess = dec_noaccess;
  assign hdesc_pos = dec_line[2:0];
  assign hdesc_line = dec_line;
  assign hdesc_meta = dec_meta;

  // A candidate written in the previous cycle is dropped now, and no line is pushed in that
  // cycle so that the drop and a push never meet.
  assign cand_drop = cand_written;

  assign rreq_addr = dec_burst;
  assign rreq_first = ~share;
  assign rreq_slot0 = hdesc_slot0;
  assign rreq_slot1 = hdesc_slot1;
  assign dec_valid = dec_full & ~dec_noaccess & ~dec_hold;
  assign dec_addr = dec_burst;

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_full <= 1'b0;
      dec_hit <= 1'b0;
    end else begin
      if (dec_free) begin
        dec_full <= wait_move;
      end
      dec_hit <= dec_hold & raw_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (dec_free) begin
      dec_burst <= wait_addr;
      dec_line <= wait_line;
      dec_meta <= wait_meta;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_valid <= 1'b0;
    end else if (cand_push) begin
      cand_valid <= 1'b1;
    end else if (cand_written) begin
      cand_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cand_push) begin
      cand_addr <= dec_second;
      cand_slot <= hdesc_slot1;
    end
  end

  // WRITTEN CANDIDATE
  // The write address is compared with both possible next candidates a cycle ahead, so
  // the push decision and the remap stall see a registered match instead of a 29-bit
  // compare. Each compare has its own flop, because synthesis moves a multiplexer in
  // front of two compares that feed it, and the late push would again lead the compare.
  always_ff @(posedge clk) begin
    match_fresh <= (wcand_addr == dec_second);
    match_kept <= (wcand_addr == cand_addr);
    cand_fresh <= cand_push;
  end

  assign cand_match = cand_fresh ? match_fresh : match_kept;

  // SHARED CANDIDATE
  // The candidate is compared with the next decision burst in the same way. Without a
  // move into the decision stage, neither the candidate nor the burst changes and the
  // three flops hold.
  always_ff @(posedge clk) begin
    if (dec_free) begin
      share_fresh <= (dec_second == wait_addr);
      share_kept <= (cand_addr == wait_addr);
      share_took_fresh <= cand_push;
    end
  end

  assign share_match = share_took_fresh ? share_fresh : share_kept;

endmodule
