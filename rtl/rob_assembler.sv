// Codeword assembly: gathers the three beats of a line and aligns the codeword.
module rob_assembler
  import ibecc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_mode,

  // HOST LINES
  input  logic                  host_valid,
  output logic                  host_pop,
  input  logic                  host_share,
  input  logic [TAG_W-1:0]      host_slot0,
  input  logic [TAG_W-1:0]      host_slot1,
  input  logic [LINE_W-1:0]     host_line,
  input  logic [RMETA_W-1:0]    host_meta,

  // READ-MODIFY-WRITE LINES
  input  logic                  rmw_valid,
  output logic                  rmw_pop,
  input  logic [LINE_W-1:0]     rmw_line,
  input  logic [RMW_ID_W-1:0]   rmw_id,

  // R BUFFER CREDITS
  input  logic                  credit_return,

  // DFI INPUT STAGE
  input  logic                  dfi_valid,
  input  logic [TAG_W:0]        dfi_beat,
  input  logic [TAG_W:0]        dfi_beat_next,  // dfi_beat one cycle ahead
  input  logic [255:0]          dfi_data,

  // BANKS
  input  logic [2*ROB_SLOTS-1:0] arrived,
  output logic                  read_valid,
  output logic [1:0]            read_bank,
  output logic [5:0]            read_entry,
  input  logic [1023:0]         bank_rdata,

  // SLOT RELEASE
  output logic                  drop_valid,
  output logic                  drop_rmw,
  output logic [TAG_W-1:0]      drop_slot0,
  output logic [TAG_W-1:0]      drop_slot1,

  // CODEWORD
  output logic                  cw_valid,
  input  logic                  cw_ready,
  output logic [575:0]          cw_data,
  output logic                  cw_rmw,
  output logic [CMETA_W-1:0]    cw_meta
);

  localparam int CREDIT_W = $clog2(R_LINES + 1);

  // HEAD LINE
  logic                  head_valid;
  logic                  head_rmw;
  logic                  head_zero;
  logic [LINE_W-1:0]     head_line;
  logic [RMETA_W-1:0]    head_meta;
  logic [TAG_W-1:0]      head_slot0;
  logic [TAG_W-1:0]      head_slot1;
  logic [2:0][TAG_W:0]   head_tag;      // beat of each window position
  logic [2:0]            head_arrived;
  logic [2:0]            head_filled;
  logic [2:0]            head_pending;  // bank read issued last cycle
  logic                  head_copy;     // position 0 repeats the last window beat
  logic [2:0]            head_match;    // dfi_beat equals the position's tag

  // WINDOW AND CODEWORD REGISTERS
  logic [255:0]          window [3];
  logic                  window_full;
  logic                  window_zero;
  logic                  window_rmw;
  logic [1:0]            window_shift;
  logic [CMETA_W-1:0]    window_meta;
  logic                  last_valid;
  logic [TAG_W:0]        last_tag;

  logic [CREDIT_W-1:0]   credits;

  // HANDOFF
  logic cw_take;
  logic handoff;
  logic fill_enable;

  assign cw_take = !cw_valid || cw_ready;
  assign handoff = window_full && cw_take;
  assign fill_enable = !window_full || cw_take;

  // FILL SOURCES
  logic [2:0]          dfi_hit;
  logic [2:0]          copy_now;
  logic [2:0]          fill_ready;   // beat at hand, before the window check
  logic [2:0]          fill_now;
  logic [2:0][255:0]   fill_data;
  logic                head_done;
  logic [1:0]          read_bank_q;
  logic [255:0]        read_data;

  assign read_data = bank_rdata[256*read_bank_q +: 256];

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      dfi_hit[p] = dfi_valid && head_match[p];
      copy_now[p] = p == 0 && head_copy;
      fill_ready[p] = head_valid && !head_filled[p]
                   && (copy_now[p] || head_pending[p] || dfi_hit[p]);
      fill_now[p] = fill_ready[p] && fill_enable;
      if (copy_now[p]) begin
        fill_data[p] = window[2];
      end else if (head_pending[p]) begin
        fill_data[p] = read_data;
      end else begin
        fill_data[p] = dfi_data;
      end
    end
  end

  // The window check is kept to the last gate of the line decision and of
  // both pops.
  logic line_ready;

  assign line_ready = head_valid && &(head_filled | fill_ready);
  assign head_done = line_ready && fill_enable;

  // POP WINDOW CHECK
  // fill_enable selects the hold of several hundred window and field flops,
  // and its buffered net led the pops into the descriptor queues. The pops
  // read their own copy from window_open and cw_idle, which are complements
  // of window_full and cw_valid so that synthesis keeps them apart.
  logic window_open;
  logic cw_idle;
  logic pop_enable;

  assign pop_enable = window_open || cw_idle || cw_ready;

  // BANK READ
  // One read a cycle for the lowest position whose beat is stored, never into
  // the bank that the DFI stage writes in the same cycle.
  logic [2:0] read_ok;
  logic [2:0] read_pick;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      read_ok[p] = head_valid && head_arrived[p] && !head_filled[p] && !head_pending[p]
                && !copy_now[p]
                && !(dfi_valid && dfi_beat[1:0] == 2'(head_tag[p]));
    end
    read_pick[0] = read_ok[0];
    read_pick[1] = read_ok[1] && !read_ok[0];
    read_pick[2] = read_ok[2] && !read_ok[1] && !read_ok[0];
  end

  assign read_valid = |read_ok;

  always_comb begin
    read_bank = head_tag[0][1:0];
    read_entry = head_tag[0][TAG_W:2];
    if (read_pick[1]) begin
      read_bank = head_tag[1][1:0];
      read_entry = head_tag[1][TAG_W:2];
    end else if (read_pick[2]) begin
      read_bank = head_tag[2][1:0];
      read_entry = head_tag[2][TAG_W:2];
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_bank_q <= read_bank;
    end
  end

  // NEXT LINE
  // Read-modify-write lines go first and need no credit.
  logic                  pick_rmw;
  logic                  pick_host;
  logic                  load;
  logic                  new_zero;
  logic                  new_share;
  logic [TAG_W-1:0]      new_slot0;
  logic [TAG_W-1:0]      new_slot1;
  logic [LINE_W-1:0]     new_line;
  logic [RMETA_W-1:0]    new_meta;
  logic [2:0][TAG_W:0]   new_tag;
  logic [2:0]            new_arrived;
  logic                  copy_done;
  logic                  copy_last;
  logic                  new_copy;

  assign pick_rmw = rmw_valid;
  assign pick_host = !rmw_valid && host_valid && credits != '0;
  assign rmw_pop = pick_rmw && !head_valid || pick_rmw && line_ready && pop_enable;
  assign host_pop = pick_host && !head_valid || pick_host && line_ready && pop_enable;
  assign load = rmw_pop || host_pop;

  assign new_zero = !pick_rmw && host_meta[RMETA_W-1];
  assign new_share = !pick_rmw && host_share;
  assign new_slot0 = pick_rmw ? TAG_W'(ROB_RMW_SLOT0) : host_slot0;
  assign new_slot1 = pick_rmw ? TAG_W'(ROB_RMW_SLOT1) : host_slot1;
  assign new_line = pick_rmw ? rmw_line : host_line;
  assign new_meta = pick_rmw ? RMETA_W'(rmw_id) : host_meta;

  // Positions: k < 4 takes beats 0, 1 of burst k and beat 0 of burst k+1,
  // k >= 4 takes beat 1 of burst k and both beats of burst k+1.
  assign new_tag[0] = {new_slot0, new_line[2]};
  assign new_tag[1] = new_line[2] ? {new_slot1, 1'b0} : {new_slot0, 1'b1};
  assign new_tag[2] = {new_slot1, new_line[2]};

  // Arrival flags of the next line are looked up for both sources before pick_rmw chooses,
  // and a slot's two flags are read as a pair before line bit 2 picks one. The queue head
  // then drives the select lines of the flag multiplexers without the source multiplexer
  // in front of them.
  logic [ROB_SLOTS-1:0][1:0] arrived_pairs;
  logic [1:0]                host_pair0;
  logic [1:0]                host_pair1;
  logic [1:0]                rmw_pair0;
  logic [1:0]                rmw_pair1;
  logic [2:0][TAG_W:0]       host_tag;
  logic [2:0][TAG_W:0]       rmw_tag;
  logic [2:0]                host_arrived;
  logic [2:0]                rmw_arrived;

  assign arrived_pairs = arrived;
  assign host_pair0 = arrived_pairs[host_slot0];
  assign host_pair1 = arrived_pairs[host_slot1];
  assign rmw_pair0 = arrived_pairs[ROB_RMW_SLOT0];
  assign rmw_pair1 = arrived_pairs[ROB_RMW_SLOT1];

  assign host_tag[0] = {host_slot0, host_line[2]};
  assign host_tag[1] = host_line[2] ? {host_slot1, 1'b0} : {host_slot0, 1'b1};
  assign host_tag[2] = {host_slot1, host_line[2]};
  assign rmw_tag[0] = {TAG_W'(ROB_RMW_SLOT0), rmw_line[2]};
  assign rmw_tag[1] = rmw_line[2] ? {TAG_W'(ROB_RMW_SLOT1), 1'b0} : {TAG_W'(ROB_RMW_SLOT0), 1'b1};
  assign rmw_tag[2] = {TAG_W'(ROB_RMW_SLOT1), rmw_line[2]};

  assign host_arrived[0] = host_pair0[host_line[2]];
  assign host_arrived[1] = host_line[2] ? host_pair1[0] : host_pair0[1];
  assign host_arrived[2] = host_pair1[host_line[2]];
  assign rmw_arrived[0] = rmw_pair0[rmw_line[2]];
  assign rmw_arrived[1] = rmw_line[2] ? rmw_pair1[0] : rmw_pair0[1];
  assign rmw_arrived[2] = rmw_pair1[rmw_line[2]];

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      if (pick_rmw) begin
        new_arrived[p] = rmw_arrived[p] || (dfi_valid && dfi_beat == rmw_tag[p]);
      end else begin
        new_arrived[p] = host_arrived[p] || (dfi_valid && dfi_beat == host_tag[p]);
      end
    end
  end

  // Position 0 repeats the last beat of the line finishing now, or else of
  // the last line finished. Both compares are made before head_done picks one.
  assign copy_done = new_share && !head_zero && head_tag[2] == new_tag[0];
  assign copy_last = new_share && last_valid && last_tag == new_tag[0];
  assign new_copy = head_done && !head_zero ? copy_done : copy_last;

  // HEAD STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_filled <= '0;
      head_pending <= '0;
      head_copy <= 1'b0;
    end else if (load) begin
      head_valid <= 1'b1;
      head_filled <= {3{new_zero}};
      head_pending <= '0;
      head_copy <= new_copy;
    end else begin
      if (head_done) begin
        head_valid <= 1'b0;
      end
      head_filled <= head_filled | fill_now;
      head_pending <= read_pick;
      if (fill_now[0]) begin
        head_copy <= 1'b0;
      end
    end
  end

  // HEAD LINE FIELDS
  // These hold by a multiplexer on load rather than through a clock gate,
  // because a gate is clocked ahead of its flops and load comes too late
  // for its enable.
  always_ff @(posedge clk) begin
    if (load) begin
      head_rmw <= pick_rmw;
      head_zero <= new_zero;
      head_line <= new_line;
      head_meta <= new_meta;
      head_slot0 <= new_slot0;
      head_slot1 <= new_slot1;
      head_tag <= new_tag;
    end
  end

  // DFI TAG MATCH
  // The compare is made a cycle early against the tag that the head holds
  // next, so the window gate enables start at flops. The pick is written as
  // gates, because synthesis otherwise shares the two compares into one
  // behind load.
  logic [2:0] match_new;
  logic [2:0] match_held;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      match_new[p] = dfi_beat_next == new_tag[p];
      match_held[p] = dfi_beat_next == head_tag[p];
    end
  end

  always_ff @(posedge clk) begin
    head_match <= (match_new & {3{load}}) | (match_held & {3{!load}});
  end

  always_ff @(posedge clk) begin
    if (load) begin
      head_arrived <= new_arrived;
    end else begin
      head_arrived <= head_arrived | dfi_hit;
    end
  end

  // CREDITS
  logic [CREDIT_W-1:0] credits_kept;
  logic [CREDIT_W-1:0] credits_taken;

  assign credits_kept = credits + CREDIT_W'(credit_return);
  assign credits_taken = credits_kept - CREDIT_W'(1);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_W'(R_LINES);
    end else begin
      credits <= host_pop ? credits_taken : credits_kept;
    end
  end

  // WINDOW
  // Each window position and the codeword register below run on their own
  // clock gates, because each is several hundred flops wide.
  for (genvar p = 0; p < 3; p++) begin : g_window
    logic         window_clk;
    logic [255:0] beat;

    clock_gate u_window_gate (
      .clk         (clk),
      .enable      (fill_now[p]),
      .test_enable (scan_mode),
      .gclk        (window_clk)
    );

    always_ff @(posedge window_clk) begin
      beat <= fill_data[p];
    end

    assign window[p] = beat;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_full <= 1'b0;
      window_open <= 1'b1;
      last_valid <= 1'b0;
    end else begin
      if (head_done) begin
        window_full <= 1'b1;
        window_open <= 1'b0;
      end else if (handoff) begin
        window_full <= 1'b0;
        window_open <= 1'b1;
      end
      if (head_done && !head_zero) begin
        last_valid <= 1'b1;
      end
    end
  end

  // FINISHED LINE
  // The window fields load whenever the window can take a line, which
  // includes head_done. They are read only at the hand-off, and while the
  // window is full they hold.
  always_ff @(posedge clk) begin
    if (fill_enable) begin
      window_zero <= head_zero;
      window_rmw <= head_rmw;
      window_shift <= head_line[1:0];
      window_meta <= {head_line, head_meta};
    end
  end

  always_ff @(posedge clk) begin
    if (head_done && !head_zero) begin
      last_tag <= head_tag[2];
    end
  end

  // SLOT RELEASE
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_valid <= 1'b0;
    end else begin
      drop_valid <= head_done && !head_zero;
    end
  end

  // The release fields are read only with drop_valid, in the cycle after
  // head_done, so they load every cycle.
  always_ff @(posedge clk) begin
    drop_rmw <= head_rmw;
    drop_slot0 <= head_slot0;
    drop_slot1 <= head_slot1;
  end

  // ALIGNMENT
  // Codeword byte i is window byte 8 x (k mod 4) + i.
  logic [767:0] window_flat;
  logic [575:0] aligned;

  assign window_flat = {window[2], window[1], window[0]};

  always_comb begin
    case (window_shift)
      2'd0: aligned = window_flat[575:0];
      2'd1: aligned = window_flat[639:64];
      2'd2: aligned = window_flat[703:128];
      default: aligned = window_flat[767:192];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cw_valid <= 1'b0;
      cw_idle <= 1'b1;
    end else if (handoff) begin
      cw_valid <= 1'b1;
      cw_idle <= 1'b0;
    end else if (cw_ready) begin
      cw_valid <= 1'b0;
      cw_idle <= 1'b1;
    end
  end

  logic codeword_clk;

  clock_gate u_codeword_gate (
    .clk         (clk),
    .enable      (handoff),
    .test_enable (scan_mode),
    .gclk        (codeword_clk)
  );

  always_ff @(posedge codeword_clk) begin
    cw_data <= window_zero ? '0 : aligned;
    cw_rmw <= window_rmw;
    cw_meta <= window_meta;
  end

endmodule
