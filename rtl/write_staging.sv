// Write line assembly, encoding, staging banks, read-modify-write and DFI write data.
module write_staging
  import ibecc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // WRITE ACCESS HEADERS
  input  logic                    whdr_valid,
  output logic                    whdr_ready,
  input  logic [LINE_W-1:0]       whdr_line,
  input  logic [2:0]              whdr_btag,

  // WRITE BEATS
  input  logic                    wbeat_valid,
  output logic                    wbeat_ready,
  input  logic                    wbeat_half,
  input  logic [255:0]            wbeat_data,
  input  logic [31:0]             wbeat_strb,
  input  logic                    wbeat_last,

  // WRITE ACCESS COMPLETIONS
  output logic                    wdone_valid,
  output logic [2:0]              wdone_btag0,
  output logic                    wdone_two,
  output logic [2:0]              wdone_btag1,
  output logic                    wdone_error,

  // READ-AFTER-WRITE LOOKUP
  input  logic                    raw_valid,
  input  logic [BURST_ADDR_W-1:0] raw_addr,
  output logic                    raw_hit,

  // WRITE REQUESTS
  output logic                    wcand_valid,
  output logic [BURST_ADDR_W-1:0] wcand_addr,
  output logic [TAG_W-1:0]        wcand_tag,
  input  logic                    wcommit,

  // READ-MODIFY-WRITE READS
  output logic                    mreq_valid,
  output logic [BURST_ADDR_W-1:0] mreq_addr,
  input  logic                    mreq_done,
  input  logic                    rmw_slots_free,
  output logic                    rdesc_valid,
  input  logic                    rdesc_ready,
  output logic [2:0]              rdesc_pos,
  output logic [LINE_W-1:0]       rdesc_line,
  output logic [RMW_ID_W-1:0]     rdesc_id,
  input  logic                    rmw_ret_valid,
  input  logic [511:0]            rmw_ret_data,
  input  logic                    rmw_ret_uncorrectable,
  input  logic [RMW_ID_W-1:0]     rmw_ret_id,

  // SCHEDULER WRITE DATA AND DFI
  input  logic                    sch_wdata_valid,
  input  logic [TAG_W-1:0]        sch_wdata_tag,
  output logic [255:0]            dfi_wrdata,
  output logic [31:0]             dfi_wrdata_mask,
  output logic                    dfi_wrdata_en,

  output logic                    busy
);

  localparam int SLOTS = STAGING_SLOTS_PER_BANK;
  localparam int BUFFERS = 4;
  localparam int ISSUE_DEPTH = 64;
  localparam logic [3:0] MERGE_WAIT = 4'd12;     // cycles a second burst waits for its neighbour

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_RAW = 2'd1;        // line in a buffer, not encoded
  localparam logic [1:0] SLOT_IMAGE = 2'd2;      // encoded image being written to the bank
  localparam logic [1:0] SLOT_ENCODED = 2'd3;

  // SLOT TABLE
  logic [1:0]              slot_state [2][SLOTS];
  logic [BURST_ADDR_W-1:0] slot_addr [2][SLOTS];
  logic [2:0]              slot_pos [2][SLOTS];
  logic [1:0]              slot_buffer [2][SLOTS];
  logic [1:0]              slot_issued [2][SLOTS];
  logic [1:0]              slot_fetched [2][SLOTS];
  logic                    slot_old_out [2][SLOTS];      // old-line read not yet returned
  logic [1:0]              merge_valid [2][SLOTS];       // per burst of the pair
  logic [4:0]              merge_slot [2][SLOTS][2];

  // LINE BUFFERS
  logic [7:0]              buffer_data [BUFFERS][64];
  logic [63:0]             buffer_strobe [BUFFERS];
  logic                    buffer_used [BUFFERS];
  logic                    buffer_encoding [BUFFERS];
  logic [1:0]              buffer_fill [BUFFERS];        // accesses still sending beats
  logic [1:0]              buffer_writes [BUFFERS];      // accesses merged into the line
  logic [2:0]              buffer_btag [BUFFERS][2];
  logic                    buffer_old_requested [BUFFERS];
  logic                    buffer_old_bad [BUFFERS];
  logic                    buffer_bank [BUFFERS];
  logic [4:0]              buffer_slot [BUFFERS];
  logic [2:0]              buffer_pos [BUFFERS];
  logic [LINE_W-1:0]       buffer_line [BUFFERS];
  logic [BURST_ADDR_W-1:0] buffer_addr [BUFFERS];

  logic                    buffer_full [BUFFERS];
  logic                    buffer_ready [BUFFERS];       // complete line, waiting for the encoder
  logic                    buffer_waiting [BUFFERS];     // partial line, needs the old line
  logic                    buffer_failed [BUFFERS];      // partial line over an uncorrectable one

  always_comb begin
    for (int n = 0; n < BUFFERS; n++) begin
      logic idle;
      idle = buffer_used[n] & ~buffer_encoding[n] & (buffer_fill[n] == 2'd0);
      buffer_full[n] = &buffer_strobe[n];
      buffer_ready[n] = idle & buffer_full[n];
      buffer_waiting[n] = idle & ~buffer_full[n] & ~buffer_old_bad[n];
      buffer_failed[n] = idle & ~buffer_full[n] & buffer_old_bad[n];
    end
  end

  logic                    encode_start;
  logic [1:0]              encode_select;

  // HEADER REMAP
  logic                    remap_enable;
  logic                    remap_valid;
  logic [BURST_ADDR_W-1:0] remap_addr;
  logic [LINE_W-1:0]       remap_line;
  logic [2:0]              remap_btag;
  logic                    place_load;

  line_remap #(.PAYLOAD_W(3)) remap (
    .clk         (clk),
    .rst         (rst),
    .enable      (remap_enable),
    .in_valid    (whdr_valid),
    .in_line     (whdr_line),
    .in_payload  (whdr_btag),
    .out_valid   (remap_valid),
    .out_addr    (remap_addr),
    .out_line    (remap_line),
    .out_payload (remap_btag)
  );

  assign remap_enable = ~remap_valid | place_load;
  assign whdr_ready = remap_enable;

  // PLACEMENT
  // A header spends one cycle matching its burst address against the slots and decides in the
  // next one. Only this stage allocates slots, so the match stays valid while it waits.
  logic                    place_valid;
  logic                    place_decide;
  logic [BURST_ADDR_W-1:0] place_addr;
  logic [LINE_W-1:0]       place_line;
  logic [2:0]              place_btag;
  logic [SLOTS-1:0]        place_match [2];
  logic                    place_hit;
  logic                    place_hit_bank;
  logic [4:0]              place_hit_slot;
  logic                    place_merge;
  logic                    place_new;
  logic                    place_done;
  logic                    free_slot_found;
  logic [4:0]              free_slot;
  logic                    free_buffer_found;
  logic [1:0]              free_buffer;
  logic                    access_space;
  logic                    new_bank;

  logic [1:0]              access_buffer [4];
  logic [1:0]              access_head;
  logic [1:0]              access_tail;
  logic [2:0]              access_used;
  logic                    access_push;
  logic                    access_pop;
  logic [1:0]              access_push_buffer;

  assign new_bank = place_line[0];
  assign access_space = (access_used != 3'd4);

  always_comb begin
    place_hit = 1'b0;
    place_hit_bank = 1'b0;
    place_hit_slot = 5'd0;
    for (int b = 0; b < 2; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (place_match[b][s] && (slot_state[b][s] != SLOT_FREE)) begin
          place_hit = 1'b1;
          place_hit_bank = 1'(b);
          place_hit_slot = 5'(s);
        end
      end
    end
  end

  always_comb begin
    free_slot_found = 1'b0;
    free_slot = 5'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_state[new_bank][s] == SLOT_FREE) begin
        free_slot_found = 1'b1;
        free_slot = 5'(s);
      end
    end
    free_buffer_found = 1'b0;
    free_buffer = 2'd0;
    for (int n = BUFFERS - 1; n >= 0; n--) begin
      if (!buffer_used[n]) begin
        free_buffer_found = 1'b1;
        free_buffer = 2'(n);
      end
    end
  end

  // A write to a line whose slot still holds raw data is merged into its buffer. A write to a
  // line that is already encoded waits until its slot is free.
  logic [1:0]              hit_buffer;

  assign hit_buffer = slot_buffer[place_hit_bank][place_hit_slot];
  assign place_merge = place_valid & place_decide & place_hit & access_space
                       & (slot_state[place_hit_bank][place_hit_slot] == SLOT_RAW)
                       & ~buffer_encoding[hit_buffer] & ~buffer_failed[hit_buffer]
                       & ~(encode_start & (encode_select == hit_buffer))
                       & (buffer_writes[hit_buffer] != 2'd2);
  assign place_new = place_valid & place_decide & ~place_hit & access_space & free_slot_found
                     & free_buffer_found;
  assign place_done = place_merge | place_new;
  assign place_load = remap_valid & (~place_valid | place_done);
  assign access_push = place_done;
  assign access_push_buffer = place_merge ? hit_buffer : free_buffer;

  always_ff @(posedge clk) begin
    if (rst) begin
      place_valid <= 1'b0;
      place_decide <= 1'b0;
    end else begin
      if (place_load) begin
        place_valid <= 1'b1;
      end else if (place_done) begin
        place_valid <= 1'b0;
      end
      place_decide <= place_valid & ~place_load & ~place_done;
    end
  end

  always_ff @(posedge clk) begin
    if (place_load) begin
      place_addr <= remap_addr;
      place_line <= remap_line;
      place_btag <= remap_btag;
    end
    for (int b = 0; b < 2; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        place_match[b][s] <= (slot_addr[b][s] == place_addr);
      end
    end
  end

  // ACCESS QUEUE
  assign wbeat_ready = (access_used != 3'd0);
  assign access_pop = wbeat_valid & wbeat_ready & wbeat_last;

  always_ff @(posedge clk) begin
    if (access_push) begin
      access_buffer[access_tail] <= access_push_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      access_head <= 2'd0;
      access_tail <= 2'd0;
      access_used <= 3'd0;
    end else begin
      if (access_push) begin
        access_tail <= access_tail + 2'd1;
      end
      if (access_pop) begin
        access_head <= access_head + 2'd1;
      end
      access_used <= access_used + {2'd0, access_push} - {2'd0, access_pop};
    end
  end

  // ENCODER
  logic                    encode_second;      // second beat of the line goes in this cycle
  logic [1:0]              encode_buffer;
  logic                    encode_found;
  logic                    image_free [2];
  logic                    check_bank [2];        // banks waiting for check bytes, oldest first
  logic                    check_head;
  logic                    check_tail;
  logic                    check_target;
  logic                    encoder_in_valid;
  logic [255:0]            encoder_in_data;
  logic                    encoder_out_valid;
  logic [63:0]             encoder_out_check;

  // Lines are encoded oldest first, so a line is never passed over for long by later ones.
  logic                    buffer_older [BUFFERS][BUFFERS];   // row buffer placed before column
  logic                    encode_eligible [BUFFERS];

  always_comb begin
    for (int n = 0; n < BUFFERS; n++) begin
      encode_eligible[n] = buffer_ready[n] & image_free[buffer_bank[n]];
    end
    encode_found = 1'b0;
    encode_select = 2'd0;
    for (int n = 0; n < BUFFERS; n++) begin
      logic oldest;
      oldest = encode_eligible[n];
      for (int m = 0; m < BUFFERS; m++) begin
        if (m != n && encode_eligible[m] && buffer_older[m][n]) begin
          oldest = 1'b0;
        end
      end
      if (oldest) begin
        encode_found = 1'b1;
        encode_select = 2'(n);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < BUFFERS; n++) begin
      for (int m = 0; m < BUFFERS; m++) begin
        if (place_new && (free_buffer == 2'(n))) begin
          buffer_older[n][m] <= 1'b0;
        end else if (place_new && (free_buffer == 2'(m))) begin
          buffer_older[n][m] <= 1'b1;
        end
      end
    end
  end

  assign encode_start = ~encode_second & encode_found;
  assign encoder_in_valid = encode_start | encode_second;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      if (encode_second) begin
        encoder_in_data[8*i +: 8] = buffer_data[encode_buffer][32 + i];
      end else begin
        encoder_in_data[8*i +: 8] = buffer_data[encode_select][i];
      end
    end
  end

  rs_encoder encoder (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (encoder_in_valid),
    .in_data   (encoder_in_data),
    .in_half   (encode_second),
    .in_first  (encode_start),
    .in_last   (encode_second),
    .out_valid (encoder_out_valid),
    .out_check (encoder_out_check)
  );

  // The encoder latency is not assumed here. Each finished line queues its bank, and the check
  // bytes go to the oldest queued bank when the encoder presents them.
  assign check_target = check_bank[check_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      encode_second <= 1'b0;
      check_head <= 1'b0;
      check_tail <= 1'b0;
    end else begin
      encode_second <= encode_start;
      if (encode_second) begin
        check_tail <= ~check_tail;
      end
      if (encoder_out_valid) begin
        check_head <= ~check_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (encode_start) begin
      encode_buffer <= encode_select;
    end
    if (encode_second) begin
      check_bank[check_tail] <= buffer_bank[encode_buffer];
    end
  end

  // IMAGE REGISTERS
  // Codeword k sits at byte 8 (k mod 4) of a three-beat window of its burst pair, so the window
  // is built from the line bytes once and the check bytes are added when the encoder has them.
  logic [7:0]              window [96];
  logic [7:0]              image [2][96];
  logic [2:0]              image_pending [2];
  logic                    image_checked [2];
  logic [4:0]              image_slot [2];
  logic [1:0]              image_offset [2];
  logic                    bank_read [2];                 // DFI fetch owns the bank this cycle
  logic                    image_write [2];
  logic [1:0]              image_beat [2];
  logic                    image_done [2];
  logic [5:0]              image_addr [2];
  logic [255:0]            image_data [2];

  always_comb begin
    for (int n = 0; n < 96; n++) begin
      window[n] = 8'd0;
      for (int o = 0; o < 4; o++) begin
        if ((buffer_pos[encode_select][1:0] == 2'(o)) && (n >= 8 * o) && (n < 8 * o + 64)) begin
          window[n] = buffer_data[encode_select][n - 8 * o];
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic [1:0] beat;
      logic       writable;
      beat = 2'd0;
      writable = 1'b0;
      if (image_pending[b][0]) begin
        beat = 2'd0;
        writable = 1'b1;
      end else if (image_pending[b][1]) begin
        beat = 2'd1;
        writable = 1'b1;
      end else if (image_pending[b][2] && image_checked[b]) begin
        beat = 2'd2;
        writable = 1'b1;
      end
      image_beat[b] = beat;
      image_write[b] = writable & ~bank_read[b];
      image_done[b] = image_write[b] & ((image_pending[b] & ~(3'd1 << beat)) == 3'd0);
      image_addr[b] = 6'({image_slot[b], 1'b0}) + 6'(image_slot[b]) + 6'(beat);
      image_free[b] = (image_pending[b] == 3'd0);
      for (int i = 0; i < 32; i++) begin
        image_data[b][8*i +: 8] = image[b][32 * int'(beat) + i];
      end
    end
    // Only one slot enters the issue queue per cycle.
    if (image_done[0]) begin
      image_write[1] = image_write[1] & ~image_done[1];
      image_done[1] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst) begin
        image_pending[b] <= 3'd0;
      end else if (encode_start && (buffer_bank[encode_select] == 1'(b))) begin
        image_pending[b] <= 3'b111;
      end else if (image_write[b]) begin
        image_pending[b] <= image_pending[b] & ~(3'd1 << image_beat[b]);
      end

      if (encode_start && (buffer_bank[encode_select] == 1'(b))) begin
        image[b] <= window;
        image_slot[b] <= buffer_slot[encode_select];
        image_offset[b] <= buffer_pos[encode_select][1:0];
        image_checked[b] <= 1'b0;
      end else if (encoder_out_valid && (check_target == 1'(b))) begin
        for (int j = 0; j < 8; j++) begin
          image[b][64 + 8 * int'(image_offset[b]) + j] <= encoder_out_check[8*j +: 8];
        end
        image_checked[b] <= 1'b1;
      end
    end
  end

  // ISSUE QUEUE
  logic [5:0]              issue_slot [ISSUE_DEPTH];
  logic [5:0]              issue_head;
  logic [5:0]              issue_tail;
  logic                    issue_push;
  logic [5:0]              issue_push_slot;
  logic                    issue_pop;

  assign issue_push = image_done[0] | image_done[1];
  assign issue_push_slot = image_done[0] ? {1'b0, image_slot[0]} : {1'b1, image_slot[1]};

  always_ff @(posedge clk) begin
    if (issue_push) begin
      issue_slot[issue_tail] <= issue_push_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_head <= 6'd0;
      issue_tail <= 6'd0;
    end else begin
      if (issue_push) begin
        issue_tail <= issue_tail + 6'd1;
      end
      if (issue_pop) begin
        issue_head <= issue_head + 6'd1;
      end
    end
  end

  // WRITE CANDIDATE
  // The head slot and the one behind it are read into registers each cycle, and the slot's
  // neighbour is looked up in the next cycle. After a pop the registered second entry is used,
  // so a new candidate follows every other cycle. A second burst waits a few cycles for the
  // next line to be encoded so that the shared burst is written once with both lines.
  logic                    current_valid;
  logic                    current_bank;
  logic [4:0]              current_slot;
  logic [BURST_ADDR_W-1:0] current_addr;
  logic [2:0]              current_pos;
  logic                    next_valid;
  logic                    next_bank;
  logic [4:0]              next_slot;
  logic [BURST_ADDR_W-1:0] next_addr;
  logic [2:0]              next_pos;
  logic                    popped;
  logic [5:0]              issue_count;
  logic [5:0]              issue_second;

  logic                    head_valid;
  logic                    head_bank;
  logic [4:0]              head_slot;
  logic [BURST_ADDR_W-1:0] head_addr;
  logic [2:0]              head_pos;
  logic [3:0]              head_wait;
  logic                    head_need0;
  logic                    head_need1;
  logic                    head_ready;
  logic                    head_empty;
  logic                    head_which;
  logic [BURST_ADDR_W-1:0] neighbour_addr;
  logic                    neighbour_found;
  logic [4:0]              neighbour_slot;
  logic                    head_hold;
  logic                    head_candidate;
  logic                    candidate_merge;
  logic [4:0]              candidate_partner;
  logic                    candidate_finish;

  assign issue_count = issue_tail - issue_head;
  assign issue_second = issue_head + 6'd1;
  assign head_valid = popped ? next_valid : current_valid;
  assign head_bank = popped ? next_bank : current_bank;
  assign head_slot = popped ? next_slot : current_slot;
  assign head_addr = popped ? next_addr : current_addr;
  assign head_pos = popped ? next_pos : current_pos;

  assign head_need0 = ~slot_issued[head_bank][head_slot][0];
  assign head_need1 = ~slot_issued[head_bank][head_slot][1];
  assign head_ready = head_valid & (slot_state[head_bank][head_slot] == SLOT_ENCODED);
  // Both bursts of a slot can be placed by its neighbours, and the slot can then be freed before
  // its queue entry comes up, so such an entry is dropped.
  assign head_empty = head_valid & (~head_ready | (~head_need0 & ~head_need1));
  assign head_which = ~head_need0;
  assign neighbour_addr = head_which ? {head_addr[BURST_ADDR_W-1:6], head_addr[5:0] + 6'd1}
                                     : {head_addr[BURST_ADDR_W-1:6], head_addr[5:0] - 6'd1};

  always_comb begin
    neighbour_found = 1'b0;
    neighbour_slot = 5'd0;
    for (int s = 0; s < SLOTS; s++) begin
      if ((slot_state[~head_bank][s] == SLOT_ENCODED) && (slot_addr[~head_bank][s] == neighbour_addr)
          && !slot_issued[~head_bank][s][~head_which]) begin
        neighbour_found = 1'b1;
        neighbour_slot = 5'(s);
      end
    end
  end

  assign head_hold = head_which & (head_pos != 3'd7) & ~neighbour_found & (head_wait != MERGE_WAIT);
  assign head_candidate = head_ready & (head_need0 | head_need1) & ~head_hold
                          & ~(mreq_valid & (mreq_addr == head_addr));

  assign issue_pop = head_empty | (wcommit & candidate_finish);

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      next_valid <= 1'b0;
      popped <= 1'b0;
      head_wait <= 4'd0;
      wcand_valid <= 1'b0;
    end else begin
      current_valid <= (issue_count != 6'd0);
      next_valid <= (issue_count > 6'd1);
      popped <= issue_pop;
      if (issue_pop || !head_valid) begin
        head_wait <= 4'd0;
      end else if (head_hold) begin
        head_wait <= head_wait + 4'd1;
      end
      wcand_valid <= head_candidate & ~wcommit;
    end
  end

  always_ff @(posedge clk) begin
    current_bank <= issue_slot[issue_head][5];
    current_slot <= issue_slot[issue_head][4:0];
    current_addr <= slot_addr[issue_slot[issue_head][5]][issue_slot[issue_head][4:0]];
    current_pos <= slot_pos[issue_slot[issue_head][5]][issue_slot[issue_head][4:0]];
    next_bank <= issue_slot[issue_second][5];
    next_slot <= issue_slot[issue_second][4:0];
    next_addr <= slot_addr[issue_slot[issue_second][5]][issue_slot[issue_second][4:0]];
    next_pos <= slot_pos[issue_slot[issue_second][5]][issue_slot[issue_second][4:0]];
    wcand_addr <= head_which ? {head_addr[BURST_ADDR_W-1:6], head_addr[5:0] + 6'd1} : head_addr;
    wcand_tag <= {head_which, head_bank, head_slot};
    candidate_merge <= neighbour_found;
    candidate_partner <= neighbour_slot;
    candidate_finish <= head_which | ~head_need1;
  end

  // FETCH FOR DFI WRITE DATA
  // Write data request in cycle n is captured at its end, decoded in n+1, beat 0 is read in
  // n+2 and beat 1 in n+3, and the port registers drive the beats in n+4 and n+5.
  logic                    fetch_valid;
  logic [TAG_W-1:0]        fetch_tag;
  logic                    fetch_which;
  logic                    fetch_bank;
  logic [4:0]              fetch_slot;
  logic [2:0]              fetch_pos;
  logic                    fetch_merge;
  logic [4:0]              fetch_partner;
  logic                    fetch_partner_upper;   // partner window starts at pair beat 1
  logic [3:0]              fetch_burst;
  logic                    fetch_read [2][2];         // [beat][bank]
  logic [5:0]              fetch_addr [2][2];
  logic [31:0]             fetch_from_odd [2];        // byte comes from bank 1
  logic [31:0]             fetch_mask [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= sch_wdata_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_tag <= sch_wdata_tag;
  end

  assign fetch_which = fetch_tag[6];
  assign fetch_bank = fetch_tag[5];
  assign fetch_slot = fetch_tag[4:0];
  assign fetch_pos = slot_pos[fetch_bank][fetch_slot];
  assign fetch_merge = merge_valid[fetch_bank][fetch_slot][fetch_which];
  assign fetch_partner = merge_slot[fetch_bank][fetch_slot][fetch_which];
  assign fetch_partner_upper = fetch_which ? (fetch_pos >= 3'd3) : (fetch_pos >= 3'd5);
  assign fetch_burst = {1'b0, fetch_pos} + {3'd0, fetch_which};

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic       own_any;
      logic       partner_any;
      logic [1:0] own_beat;
      logic [1:0] partner_beat;
      logic [5:0] own_addr;
      logic [5:0] partner_addr;
      own_any = 1'b0;
      partner_any = 1'b0;
      for (int n = 0; n < 32; n++) begin
        logic low;
        logic own;
        logic partner;
        low = ((32 * h + n) < 8 * int'(fetch_burst));
        own = fetch_which ? low : ~low;
        partner = ~own & fetch_merge;
        own_any = own_any | own;
        partner_any = partner_any | partner;
        fetch_mask[h][n] = ~(own | partner);
        fetch_from_odd[h][n] = own ? fetch_bank : ~fetch_bank;
      end
      own_beat = 2'({fetch_which, 1'(h)}) - 2'(fetch_pos[2]);
      partner_beat = 2'({~fetch_which, 1'(h)}) - 2'(fetch_partner_upper);
      own_addr = 6'({fetch_slot, 1'b0}) + 6'(fetch_slot) + 6'(own_beat);
      partner_addr = 6'({fetch_partner, 1'b0}) + 6'(fetch_partner) + 6'(partner_beat);
      fetch_read[h][fetch_bank] = fetch_valid & own_any;
      fetch_read[h][~fetch_bank] = fetch_valid & partner_any;
      fetch_addr[h][fetch_bank] = own_addr;
      fetch_addr[h][~fetch_bank] = partner_addr;
    end
  end

  logic                    beat0_valid;
  logic                    beat0_read [2];
  logic [5:0]              beat0_addr [2];
  logic [31:0]             beat0_from_odd;
  logic [31:0]             beat0_mask;
  logic                    beat1_valid;
  logic                    beat1_read [2];
  logic [5:0]              beat1_addr [2];
  logic [31:0]             beat1_from_odd;
  logic [31:0]             beat1_mask;
  logic                    late_read [2];
  logic [5:0]              late_addr [2];
  logic                    data0_valid;
  logic [31:0]             data0_from_odd;
  logic [31:0]             data0_mask;
  logic                    data1_valid;
  logic [31:0]             data1_from_odd;
  logic [31:0]             data1_mask;
  logic [255:0]            bank_rdata [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      beat0_valid <= 1'b0;
      beat1_valid <= 1'b0;
      data0_valid <= 1'b0;
      data1_valid <= 1'b0;
    end else begin
      beat0_valid <= fetch_valid;
      beat1_valid <= beat0_valid;
      data0_valid <= beat0_valid;
      data1_valid <= beat1_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      late_read[b] <= beat0_valid & beat1_read[b];
    end
    if (fetch_valid) begin
      for (int b = 0; b < 2; b++) begin
        beat0_read[b] <= fetch_read[0][b];
        beat0_addr[b] <= fetch_addr[0][b];
        beat1_read[b] <= fetch_read[1][b];
        beat1_addr[b] <= fetch_addr[1][b];
      end
      beat0_from_odd <= fetch_from_odd[0];
      beat0_mask <= fetch_mask[0];
      beat1_from_odd <= fetch_from_odd[1];
      beat1_mask <= fetch_mask[1];
    end
    if (beat0_valid) begin
      for (int b = 0; b < 2; b++) begin
        late_addr[b] <= beat1_addr[b];
      end
      data0_from_odd <= beat0_from_odd;
      data0_mask <= beat0_mask;
    end
    if (beat1_valid) begin
      data1_from_odd <= beat1_from_odd;
      data1_mask <= beat1_mask;
    end
  end

  // late_* repeat the beat 1 read one cycle after beat 0; the bank that serves the DFI fetch
  // skips its encoder write in that cycle.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_read[b] = (beat0_valid & beat0_read[b]) | late_read[b];
    end
  end

  // STAGING BANKS
  for (genvar b = 0; b < 2; b++) begin : bank
    sram_64x256 memory (
      .clk   (clk),
      .ce    (bank_read[b] | image_write[b]),
      .we    (~bank_read[b] & image_write[b]),
      .addr  (bank_read[b] ? ((beat0_valid & beat0_read[b]) ? beat0_addr[b] : late_addr[b])
                           : image_addr[b]),
      .wdata (image_data[b]),
      .rdata (bank_rdata[b])
    );
  end

  // DFI PORT REGISTERS
  logic [31:0]             out_from_odd;
  logic [31:0]             out_mask;
  logic                    out_valid;
  logic [255:0]            out_data;

  assign out_valid = data0_valid | data1_valid;
  assign out_from_odd = data0_valid ? data0_from_odd : data1_from_odd;
  assign out_mask = data0_valid ? data0_mask : data1_mask;

  always_comb begin
    for (int n = 0; n < 32; n++) begin
      if (out_mask[n]) begin
        out_data[8*n +: 8] = 8'd0;
      end else if (out_from_odd[n]) begin
        out_data[8*n +: 8] = bank_rdata[1][8*n +: 8];
      end else begin
        out_data[8*n +: 8] = bank_rdata[0][8*n +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dfi_wrdata_en <= 1'b0;
    end else begin
      dfi_wrdata_en <= out_valid;
    end
  end

  always_ff @(posedge clk) begin
    dfi_wrdata <= out_data;
    dfi_wrdata_mask <= out_valid ? out_mask : 32'hFFFF_FFFF;
  end

  // READ-MODIFY-WRITE
  logic                    old_found;
  logic [1:0]              old_select;
  logic                    old_start;
  logic [1:0]              old_buffer;

  always_comb begin
    old_found = 1'b0;
    old_select = 2'd0;
    for (int n = BUFFERS - 1; n >= 0; n--) begin
      if (buffer_waiting[n] && !buffer_old_requested[n]) begin
        old_found = 1'b1;
        old_select = 2'(n);
      end
    end
  end

  assign old_start = old_found & ~rdesc_valid & ~mreq_valid & rmw_slots_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      rdesc_valid <= 1'b0;
      mreq_valid <= 1'b0;
    end else begin
      if (old_start) begin
        rdesc_valid <= 1'b1;
      end else if (rdesc_ready) begin
        rdesc_valid <= 1'b0;
      end
      if (rdesc_valid && rdesc_ready) begin
        mreq_valid <= 1'b1;
      end else if (mreq_done) begin
        mreq_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (old_start) begin
      old_buffer <= old_select;
      rdesc_pos <= buffer_pos[old_select];
      rdesc_line <= buffer_line[old_select];
      rdesc_id <= {buffer_bank[old_select], buffer_slot[old_select]};
    end
    if (rdesc_valid && rdesc_ready) begin
      mreq_addr <= buffer_addr[old_buffer];
    end
  end

  // COMPLETIONS
  logic                    fail_found;
  logic [1:0]              fail_select;
  logic                    fail_now;
  logic [1:0]              done_buffer;

  always_comb begin
    fail_found = 1'b0;
    fail_select = 2'd0;
    for (int n = BUFFERS - 1; n >= 0; n--) begin
      if (buffer_failed[n]) begin
        fail_found = 1'b1;
        fail_select = 2'(n);
      end
    end
  end

  assign fail_now = fail_found & ~encode_second;
  assign done_buffer = encode_second ? encode_buffer : fail_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      wdone_valid <= 1'b0;
    end else begin
      wdone_valid <= encode_second | fail_now;
    end
  end

  always_ff @(posedge clk) begin
    wdone_btag0 <= buffer_btag[done_buffer][0];
    wdone_btag1 <= buffer_btag[done_buffer][1];
    wdone_two <= (buffer_writes[done_buffer] == 2'd2);
    wdone_error <= ~encode_second;
  end

  // BUFFER UPDATE
  logic                    beat_take;
  logic [1:0]              beat_buffer;

  assign beat_take = wbeat_valid & wbeat_ready;
  assign beat_buffer = access_buffer[access_head];

  always_ff @(posedge clk) begin
    for (int n = 0; n < BUFFERS; n++) begin
      logic allocate;
      logic merge;
      logic beat;
      logic returned;
      logic [1:0] fill;

      allocate = place_new & (free_buffer == 2'(n));
      merge = place_merge & (hit_buffer == 2'(n));
      beat = beat_take & (beat_buffer == 2'(n));
      returned = rmw_ret_valid & buffer_used[n] & ~buffer_encoding[n]
                 & ({buffer_bank[n], buffer_slot[n]} == rmw_ret_id);

      if (rst) begin
        buffer_used[n] <= 1'b0;
      end else if (allocate) begin
        buffer_used[n] <= 1'b1;
      end else if ((encode_second && (encode_buffer == 2'(n)))
                   || (fail_now && (fail_select == 2'(n)))) begin
        buffer_used[n] <= 1'b0;
      end

      fill = buffer_fill[n] + {1'b0, merge} - {1'b0, beat & wbeat_last};
      if (allocate) begin
        buffer_encoding[n] <= 1'b0;
        buffer_fill[n] <= 2'd1;
        buffer_writes[n] <= 2'd1;
        buffer_btag[n][0] <= place_btag;
        buffer_old_requested[n] <= 1'b0;
        buffer_old_bad[n] <= 1'b0;
        buffer_bank[n] <= new_bank;
        buffer_slot[n] <= free_slot;
        buffer_pos[n] <= place_line[2:0];
        buffer_line[n] <= place_line;
        buffer_addr[n] <= place_addr;
        buffer_strobe[n] <= 64'd0;
      end else begin
        buffer_fill[n] <= fill;
        if (merge) begin
          buffer_writes[n] <= buffer_writes[n] + 2'd1;
          buffer_btag[n][buffer_writes[n][0]] <= place_btag;
        end
        if (encode_start && (encode_select == 2'(n))) begin
          buffer_encoding[n] <= 1'b1;
        end
        if (old_start && (old_select == 2'(n))) begin
          buffer_old_requested[n] <= 1'b1;
        end
        if (returned) begin
          buffer_old_requested[n] <= 1'b0;
          if (rmw_ret_uncorrectable) begin
            buffer_old_bad[n] <= 1'b1;
          end
        end
        for (int i = 0; i < 64; i++) begin
          logic host;
          host = beat & (wbeat_half == 1'(i / 32)) & wbeat_strb[i % 32];
          if (host) begin
            buffer_data[n][i] <= wbeat_data[8 * (i % 32) +: 8];
          end else if (returned && !rmw_ret_uncorrectable && !buffer_strobe[n][i]) begin
            buffer_data[n][i] <= rmw_ret_data[8*i +: 8];
          end
          buffer_strobe[n][i] <= buffer_strobe[n][i] | host
                                 | (returned & ~rmw_ret_uncorrectable);
        end
      end
    end
  end

  // SLOT UPDATE
  logic                    commit_which;
  logic                    commit_bank;
  logic [4:0]              commit_slot;

  assign commit_which = wcand_tag[6];
  assign commit_bank = wcand_tag[5];
  assign commit_slot = wcand_tag[4:0];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        logic allocate;
        logic image_start;
        logic image_end;
        logic failed;
        logic commit_own;
        logic commit_partner;
        logic fetch_own;
        logic fetch_other;

        allocate = place_new & (new_bank == 1'(b)) & (free_slot == 5'(s));
        image_start = encode_start & (buffer_bank[encode_select] == 1'(b))
                      & (buffer_slot[encode_select] == 5'(s));
        image_end = image_done[b] & (image_slot[b] == 5'(s));
        failed = fail_now & (buffer_bank[fail_select] == 1'(b)) & (buffer_slot[fail_select] == 5'(s));
        commit_own = wcommit & (commit_bank == 1'(b)) & (commit_slot == 5'(s));
        commit_partner = wcommit & candidate_merge & (commit_bank != 1'(b))
                         & (candidate_partner == 5'(s));
        fetch_own = fetch_valid & (fetch_bank == 1'(b)) & (fetch_slot == 5'(s));
        fetch_other = fetch_valid & fetch_merge & (fetch_bank != 1'(b)) & (fetch_partner == 5'(s));

        if (rst) begin
          slot_state[b][s] <= SLOT_FREE;
        end else if (allocate) begin
          slot_state[b][s] <= SLOT_RAW;
        end else if (image_start) begin
          slot_state[b][s] <= SLOT_IMAGE;
        end else if (image_end) begin
          slot_state[b][s] <= SLOT_ENCODED;
        end else if (failed) begin
          slot_state[b][s] <= SLOT_FREE;
        end else if ((slot_state[b][s] == SLOT_ENCODED) && (slot_fetched[b][s] == 2'b11)
                     && !slot_old_out[b][s]) begin
          slot_state[b][s] <= SLOT_FREE;
        end

        if (rst) begin
          slot_old_out[b][s] <= 1'b0;
        end else if (old_start && (buffer_bank[old_select] == 1'(b))
                     && (buffer_slot[old_select] == 5'(s))) begin
          slot_old_out[b][s] <= 1'b1;
        end else if (rmw_ret_valid && (rmw_ret_id == {1'(b), 5'(s)})) begin
          slot_old_out[b][s] <= 1'b0;
        end

        if (allocate) begin
          slot_addr[b][s] <= place_addr;
          slot_pos[b][s] <= place_line[2:0];
          slot_buffer[b][s] <= free_buffer;
          slot_issued[b][s] <= 2'b00;
          slot_fetched[b][s] <= 2'b00;
          merge_valid[b][s] <= 2'b00;
        end else begin
          if (commit_own) begin
            slot_issued[b][s][commit_which] <= 1'b1;
            merge_valid[b][s][commit_which] <= candidate_merge;
            merge_slot[b][s][commit_which] <= candidate_partner;
          end
          if (commit_partner) begin
            slot_issued[b][s][~commit_which] <= 1'b1;
          end
          if (fetch_own) begin
            slot_fetched[b][s][fetch_which] <= 1'b1;
          end
          if (fetch_other) begin
            slot_fetched[b][s][~fetch_which] <= 1'b1;
          end
        end
      end
    end
  end

  // READ-AFTER-WRITE LOOKUP
  always_comb begin
    raw_hit = 1'b0;
    for (int b = 0; b < 2; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if ((slot_state[b][s] != SLOT_FREE) && (slot_issued[b][s] != 2'b11)
            && (slot_addr[b][s] == raw_addr)) begin
          raw_hit = raw_valid;
        end
      end
    end
  end

  // ACTIVITY
  always_comb begin
    busy = remap_valid | place_valid | (access_used != 3'd0) | encode_second
           | (issue_head != issue_tail) | current_valid | wcand_valid | fetch_valid | beat0_valid
           | beat1_valid | data0_valid | data1_valid | dfi_wrdata_en | rdesc_valid | mreq_valid
           | wdone_valid;
    for (int b = 0; b < 2; b++) begin
      busy = busy | (image_pending[b] != 3'd0);
      for (int s = 0; s < SLOTS; s++) begin
        busy = busy | (slot_state[b][s] != SLOT_FREE);
      end
    end
  end

endmodule
