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
  localparam int QUEUE = 4;                      // encoded lines waiting for their requests
  localparam logic [3:0] MERGE_WAIT = 4'd12;     // cycles a second burst waits for its neighbour

  function automatic logic [4:0] slot_up(input logic [4:0] slot);
    return (slot == 5'(SLOTS - 1)) ? 5'd0 : slot + 5'd1;
  endfunction

  function automatic logic [4:0] slot_down(input logic [4:0] slot);
    return (slot == 5'd0) ? 5'(SLOTS - 1) : slot - 5'd1;
  endfunction

  function automatic logic [5:0] slot_word(input logic [4:0] slot);
    return 6'({slot, 1'b0}) + 6'(slot);
  endfunction

  function automatic logic [BURST_ADDR_W-1:0] burst_step(input logic [BURST_ADDR_W-1:0] addr,
                                                          input logic up);
    return {addr[BURST_ADDR_W-1:6], up ? addr[5:0] + 6'd1 : addr[5:0] - 6'd1};
  endfunction

  // SLOT TABLE
  // Each line has one slot of its bank, chosen by the line number, so a second write to a
  // staged line or to a line sharing its slot finds it busy and waits.
  logic                    slot_used [2][SLOTS];
  logic [1:0]              slot_high [2][SLOTS];      // k[2:1], k[0] is the bank
  logic [1:0]              slot_done [2][SLOTS];      // burst data fetched, own or merged
  logic [1:0]              slot_merged [2][SLOTS];    // neighbour merged into own request

  // LINE BUFFERS
  // One buffer per bank collects the beats of a line and holds a partial line until its old
  // line returns.
  logic [255:0]            buffer_data [2][2];        // [bank][half]
  logic [63:0]             buffer_strobe [2];
  logic                    buffer_used [2];
  logic                    buffer_draining [2];       // image beat 1 of the last line pending
  logic                    first_written [2];         // image beat 0 of the draining line written
  logic [1:0]              buffer_fill [2];           // accesses still sending beats
  logic [1:0]              buffer_writes [2];         // accesses merged into the line
  logic [2:0]              buffer_btag [2][2];
  logic                    buffer_old_requested [2];
  logic                    buffer_old_bad [2];
  logic [4:0]              buffer_slot [2];
  logic [2:0]              buffer_pos [2];
  logic [LINE_W-1:0]       buffer_line [2];
  logic [BURST_ADDR_W-1:0] buffer_addr [2];
  logic                    buffer_older;              // buffer 1 was placed before buffer 0
  logic                    buffer_full [2];           // all 64 strobes set
  logic                    buffer_ready [2];          // complete, full and its tail register free

  logic                    buffer_complete [2];
  logic                    buffer_waiting [2];
  logic                    buffer_failed [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buffer_complete[b] = buffer_used[b] & (buffer_fill[b] == 2'd0);
      buffer_waiting[b] = buffer_complete[b] & ~buffer_full[b] & ~buffer_old_bad[b];
      buffer_failed[b] = buffer_complete[b] & ~buffer_full[b] & buffer_old_bad[b];
    end
  end

  // HEADER REMAP
  logic                    remap_enable;
  logic                    remap_valid;
  logic [BURST_ADDR_W-1:0] remap_addr;
  logic [LINE_W-1:0]       remap_line;
  logic [2:0]              remap_btag;
  logic [8:0]              remap_sum;
  logic                    place_load;

  // SLOT INDEX
  // The slot is (line >> 1) mod 21. Because 64 mod 21 = 1, the sum of the base-64 digits
  // keeps the residue. The sum travels with the header and is reduced when it is placed.
  logic [8:0]              header_sum;
  logic [6:0]              remap_fold;
  logic [4:0]              remap_slot;

  always_comb begin
    logic [26:0] number;
    number = whdr_line[LINE_W-1:1];
    header_sum = 9'(number[5:0]) + 9'(number[11:6]) + 9'(number[17:12]) + 9'(number[23:18])
                 + 9'(number[26:24]);
  end

  line_remap #(.PAYLOAD_W(12)) remap (
    .clk         (clk),
    .rst         (rst),
    .enable      (remap_enable),
    .in_valid    (whdr_valid),
    .in_line     (whdr_line),
    .in_payload  ({whdr_btag, header_sum}),
    .out_valid   (remap_valid),
    .out_addr    (remap_addr),
    .out_line    (remap_line),
    .out_payload ({remap_btag, remap_sum})
  );

  assign remap_enable = ~remap_valid | place_load;
  assign whdr_ready = remap_enable;

  assign remap_fold = 7'(remap_sum[5:0]) + 7'(remap_sum[8:6]);

  always_comb begin
    if (remap_fold >= 7'd63) begin
      remap_slot = 5'(remap_fold - 7'd63);
    end else if (remap_fold >= 7'd42) begin
      remap_slot = 5'(remap_fold - 7'd42);
    end else if (remap_fold >= 7'd21) begin
      remap_slot = 5'(remap_fold - 7'd21);
    end else begin
      remap_slot = 5'(remap_fold);
    end
  end

  // PLACEMENT
  logic                    place_valid;
  logic [BURST_ADDR_W-1:0] place_addr;
  logic [LINE_W-1:0]       place_line;
  logic [2:0]              place_btag;
  logic [4:0]              place_slot;
  logic                    place_bank;
  logic                    place_busy;                // slot of the placed line is in use
  logic                    place_same;                // buffer of its bank holds the same line
  logic                    place_match;
  logic                    place_merge;
  logic                    place_new;
  logic                    place_done;
  logic                    access_space;
  logic                    encode_start [2];

  assign place_bank = place_line[0];
  assign place_match = buffer_used[place_bank] & place_same;

  // A write merges into its line while the line is still in the buffer. Otherwise it waits
  // until the slot is free and the bank buffer is empty.
  assign place_merge = place_valid & access_space & place_match & ~buffer_old_bad[place_bank]
                       & ~encode_start[place_bank] & (buffer_writes[place_bank] != 2'd2);
  assign place_new = place_valid & access_space & ~place_busy
                     & ~buffer_used[place_bank];
  assign place_done = place_merge | place_new;
  assign place_load = remap_valid & (~place_valid | place_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      place_valid <= 1'b0;
    end else begin
      if (place_load) begin
        place_valid <= 1'b1;
      end else if (place_done) begin
        place_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (place_load) begin
      place_addr <= remap_addr;
      place_line <= remap_line;
      place_btag <= remap_btag;
      place_slot <= remap_slot;
    end
  end

  // PLACEMENT LOOKUP
  // The slot state and the buffer address that a placement checks are looked up a cycle
  // ahead, so the header ready does not wait for a 42-way slot select or an address compare.
  // A buffer address changes only when this placement allocates it, which ends the placement.
  logic                    slot_used_next [2][SLOTS];
  logic                    busy_next;
  logic                    same_next;

  always_comb begin
    logic remap_bank;
    remap_bank = remap_line[0];
    if (place_load) begin
      busy_next = slot_used_next[remap_bank][remap_slot];
      if (place_new && (place_bank == remap_bank)) begin
        same_next = (remap_addr == place_addr);
      end else begin
        same_next = (remap_addr == buffer_addr[remap_bank]);
      end
    end else begin
      busy_next = slot_used_next[place_bank][place_slot];
      same_next = place_same;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      place_busy <= 1'b0;
    end else begin
      place_busy <= busy_next;
    end
  end

  always_ff @(posedge clk) begin
    place_same <= same_next;
  end

  // ACCESS QUEUE
  // The bank of the head access is kept in its own register, loaded a cycle ahead, so the beat
  // ready is not behind the queue read. The queue is a packed vector to keep synthesis from
  // folding the head pointer into a memory read port, which drops its name.
  logic [3:0]              access_bank;
  logic [1:0]              access_head;
  logic [1:0]              access_tail;
  logic [2:0]              access_used;
  logic                    access_pop;
  logic                    beat_take;
  logic                    beat_bank;                 // bank of the head access
  logic                    beat_bank_next;

  assign access_space = (access_used != 3'd4);
  assign wbeat_ready = (access_used != 3'd0)
                       & (~buffer_draining[beat_bank] | (first_written[beat_bank] & ~wbeat_half));
  assign beat_take = wbeat_valid & wbeat_ready;
  assign access_pop = beat_take & wbeat_last;

  always_comb begin
    if (access_pop) begin
      beat_bank_next = (access_used == 3'd1) ? place_bank : access_bank[access_head + 2'd1];
    end else if (access_used == 3'd0) begin
      beat_bank_next = place_bank;
    end else begin
      beat_bank_next = beat_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (place_done) begin
      access_bank[access_tail] <= place_bank;
    end
    beat_bank <= beat_bank_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      access_head <= 2'd0;
      access_tail <= 2'd0;
      access_used <= 3'd0;
    end else begin
      if (place_done) begin
        access_tail <= access_tail + 2'd1;
      end
      if (access_pop) begin
        access_head <= access_head + 2'd1;
      end
      access_used <= access_used + {2'd0, place_done} - {2'd0, access_pop};
    end
  end

  // BANK ACCESS SCHEDULE
  // A line is written as three image beats. When it is complete its header moves to the tail
  // register and the encoder takes its two halves in the next two cycles, whatever the bank
  // does, so a DFI read never holds the encoder or delays the check bytes. Image beats 0 and 1
  // follow whenever the bank is free of DFI reads. A beat of the next line may enter half 0 once
  // image beat 0 is written and half 1 once image beat 1 is written. Image beat 2, which holds
  // the check bytes, is written from the tail.
  logic                    bank_read [2];             // DFI fetch owns the bank this cycle
  logic                    encoder_busy;              // half 1 of a line enters the encoder
  logic                    encoder_bank;
  logic                    tail_valid [2];
  logic                    tail_checked [2];
  logic [63:0]             tail_word [2][4];
  logic [1:0]              tail_offset [2];
  logic [4:0]              tail_slot [2];
  logic [2:0]              tail_pos [2];
  logic [BURST_ADDR_W-1:0] tail_addr [2];
  logic [2:0]              tail_btag [2][2];
  logic                    tail_two [2];
  logic                    check_pipe_valid [2];
  logic                    check_pipe_bank [2];
  logic                    encoder_out_valid;
  logic [63:0]             encoder_out_check;
  logic                    queue_space;
  logic                    start_pick;                // bank 1 starts if a line starts
  logic                    pick_next;
  logic                    start_blocked;             // copy of encoder_busy for the starts
  logic                    image_first [2];
  logic                    image_second [2];
  logic                    image_tail [2];
  logic                    check_here [2];

  always_comb begin
    check_here[0] = encoder_out_valid & (check_pipe_bank[1] == 1'b0);
    check_here[1] = encoder_out_valid & (check_pipe_bank[1] == 1'b1);

    image_tail[0] = tail_valid[0] & ~buffer_draining[0] & (tail_checked[0] | check_here[0])
                    & ~bank_read[0] & queue_space;
    image_tail[1] = tail_valid[1] & ~buffer_draining[1] & (tail_checked[1] | check_here[1])
                    & ~bank_read[1] & queue_space & ~image_tail[0];

    encode_start[0] = buffer_ready[0] & ~start_pick & ~start_blocked;
    encode_start[1] = start_pick & ~start_blocked;

    for (int b = 0; b < 2; b++) begin
      image_first[b] = (encode_start[b] | (buffer_draining[b] & ~first_written[b])) & ~bank_read[b];
      image_second[b] = buffer_draining[b] & first_written[b] & ~bank_read[b];
    end
  end

  // ENCODER
  logic                    encoder_in_valid;
  logic [255:0]            encoder_in_data;
  logic                    encode_end;

  assign encode_end = encoder_busy;
  assign encoder_in_valid = encode_start[0] | encode_start[1] | encode_end;

  // ENCODER BEAT SELECT
  // The beat entering the encoder is picked by registered one-hot selects, {bank, half}, with
  // one copy per 32 bits so that no select has to drive the whole beat in front of the tree.
  // The copies are a packed array, because an unpacked one is read as a memory, which drops
  // the keep and lets synthesis merge the copies into one register with 256 loads.
  localparam int SELECT_GROUPS = 8;
  localparam int GROUP_W = 256 / SELECT_GROUPS;

  logic [SELECT_GROUPS-1:0][3:0] beat_select;
  logic [3:0]              beat_select_next;
  logic                    select_bank_next;
  logic                    select_half_next;

  assign select_half_next = encode_start[0] | encode_start[1];
  assign select_bank_next = select_half_next ? encode_start[1] : pick_next;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      beat_select_next[s] = ({select_bank_next, select_half_next} == 2'(s));
    end
  end

  for (genvar g = 0; g < SELECT_GROUPS; g++) begin : g_select
    // keep stops synthesis from merging the copies back into one register
    (* keep *)
    always_ff @(posedge clk) begin
      beat_select[g] <= beat_select_next;
    end

    always_comb begin
      encoder_in_data[GROUP_W*g +: GROUP_W] = '0;
      for (int s = 0; s < 4; s++) begin
        if (beat_select[g][s]) begin
          encoder_in_data[GROUP_W*g +: GROUP_W] = encoder_in_data[GROUP_W*g +: GROUP_W]
                                                  | buffer_data[s / 2][s % 2][GROUP_W*g +: GROUP_W];
        end
      end
    end
  end

  rs_encoder encoder (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (encoder_in_valid),
    .in_data   (encoder_in_data),
    .in_half   (encode_end),
    .in_first  (~encode_end),
    .in_last   (encode_end),
    .out_valid (encoder_out_valid),
    .out_check (encoder_out_check)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      encoder_busy <= 1'b0;
      check_pipe_valid[0] <= 1'b0;
      check_pipe_valid[1] <= 1'b0;
    end else begin
      encoder_busy <= encode_start[0] | encode_start[1];
      check_pipe_valid[0] <= encode_end;
      check_pipe_valid[1] <= check_pipe_valid[0];
    end
  end

  // The starts take their own copy of encoder_busy, which keeps them off the encoder and
  // completion loads.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      start_blocked <= 1'b0;
    end else begin
      start_blocked <= encode_start[0] | encode_start[1];
    end
  end

  always_ff @(posedge clk) begin
    if (encode_start[0] || encode_start[1]) begin
      encoder_bank <= encode_start[1];
    end
    check_pipe_bank[0] <= encoder_bank;
    check_pipe_bank[1] <= check_pipe_bank[0];
  end

  // IMAGE BEATS
  // Codeword word i sits at window word i + q with q = k mod 4, so image beat j takes words
  // 4j - q to 4j + 3 - q of the line. Each of the first two image beats shifts one half up by q
  // words, and the q words shifted out wait in the tail register for the next image beat.
  // Image beat 0 starts with zeros, image beat 1 with the top of half 0.
  logic [255:0]            image_data [2];
  logic [255:0]            shift_data [2];
  logic [63:0]             shift_out [2][4];
  logic [1:0]              shift_offset [2];
  logic                    image_two [2];             // image beat 1, else image beat 0
  logic [5:0]              image_addr [2];
  logic                    image_write [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic [63:0] joined [8];
      image_two[b] = buffer_draining[b] & first_written[b];
      shift_offset[b] = buffer_draining[b] ? tail_offset[b] : buffer_pos[b][1:0];
      for (int p = 0; p < 4; p++) begin
        joined[4 + p] = buffer_data[b][image_two[b]][64*p +: 64];
        joined[p] = image_two[b] ? tail_word[b][p] : 64'd0;
      end
      for (int p = 0; p < 4; p++) begin
        case (shift_offset[b])
          2'd0: shift_data[b][64*p +: 64] = joined[4 + p];
          2'd1: shift_data[b][64*p +: 64] = (p < 1) ? joined[p] : joined[3 + p];
          2'd2: shift_data[b][64*p +: 64] = (p < 2) ? joined[p] : joined[2 + p];
          default: shift_data[b][64*p +: 64] = (p < 3) ? joined[p] : joined[1 + p];
        endcase
        case (shift_offset[b])
          2'd0: shift_out[b][p] = 64'd0;
          2'd1: shift_out[b][p] = (p < 1) ? joined[7 + p] : 64'd0;
          2'd2: shift_out[b][p] = (p < 2) ? joined[6 + p] : 64'd0;
          default: shift_out[b][p] = (p < 3) ? joined[5 + p] : 64'd0;
        endcase
      end
      image_write[b] = image_first[b] | image_second[b] | image_tail[b];
      if (image_tail[b]) begin
        image_addr[b] = slot_word(tail_slot[b]) + 6'd2;
        for (int p = 0; p < 4; p++) begin
          if ((p == int'(tail_offset[b])) && !tail_checked[b]) begin
            image_data[b][64*p +: 64] = encoder_out_check;
          end else begin
            image_data[b][64*p +: 64] = tail_word[b][p];
          end
        end
      end else if (image_two[b]) begin
        image_addr[b] = slot_word(tail_slot[b]) + 6'd1;
        image_data[b] = shift_data[b];
      end else if (buffer_draining[b]) begin
        image_addr[b] = slot_word(tail_slot[b]);
        image_data[b] = shift_data[b];
      end else begin
        image_addr[b] = slot_word(buffer_slot[b]);
        image_data[b] = shift_data[b];
      end
    end
  end

  // TAIL REGISTERS
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst) begin
        tail_valid[b] <= 1'b0;
        buffer_draining[b] <= 1'b0;
        first_written[b] <= 1'b0;
      end else begin
        if (encode_start[b]) begin
          tail_valid[b] <= 1'b1;
        end else if (image_tail[b]) begin
          tail_valid[b] <= 1'b0;
        end
        if (encode_start[b]) begin
          buffer_draining[b] <= 1'b1;
        end else if (image_second[b]) begin
          buffer_draining[b] <= 1'b0;
        end
        if (image_first[b]) begin
          first_written[b] <= 1'b1;
        end else if (encode_start[b]) begin
          first_written[b] <= 1'b0;
        end
      end

      if (encode_start[b]) begin
        tail_offset[b] <= buffer_pos[b][1:0];
        tail_slot[b] <= buffer_slot[b];
        tail_pos[b] <= buffer_pos[b];
        tail_addr[b] <= buffer_addr[b];
        tail_btag[b][0] <= buffer_btag[b][0];
        tail_btag[b][1] <= buffer_btag[b][1];
        tail_two[b] <= (buffer_writes[b] == 2'd2);
      end

      // The check bytes can arrive before image beat 0 or 1 when DFI reads hold the bank, so
      // word q is written only by the encoder.
      if (encode_start[b]) begin
        tail_checked[b] <= 1'b0;
      end else if (check_here[b] && tail_valid[b]) begin
        tail_checked[b] <= 1'b1;
      end
      for (int p = 0; p < 4; p++) begin
        if (check_here[b] && tail_valid[b] && !tail_checked[b] && (p == int'(tail_offset[b]))) begin
          tail_word[b][p] <= encoder_out_check;
        end else if ((image_first[b] || image_second[b]) && (p != int'(shift_offset[b]))) begin
          tail_word[b][p] <= shift_out[b][p];
        end
      end
    end
  end

  // REQUEST QUEUE
  // Encoded lines wait here for their burst requests, oldest at the head.
  logic                    queue_valid [QUEUE];
  logic [BURST_ADDR_W-1:0] queue_addr [QUEUE];
  logic [2:0]              queue_pos [QUEUE];
  logic [4:0]              queue_slot [QUEUE];
  logic [1:0]              queue_issued [QUEUE];
  logic [1:0]              queue_head;
  logic [1:0]              queue_tail;
  logic [2:0]              queue_used;
  logic                    queue_push;
  logic                    queue_pop;
  logic                    push_bank;

  assign queue_space = (queue_used != 3'(QUEUE));
  assign queue_push = image_tail[0] | image_tail[1];
  assign push_bank = image_tail[1];

  // WRITE CANDIDATE
  // The head line requests its bursts in order. Before its second burst it waits a few cycles
  // for line k + 1 to be encoded, so that the shared burst is written once for both lines.
  logic                    head_valid;
  logic [BURST_ADDR_W-1:0] head_addr;
  logic [2:0]              head_pos;
  logic [4:0]              head_slot;
  logic [1:0]              head_issued;
  logic                    head_which;
  logic                    head_empty;
  logic                    head_hold;
  logic                    head_candidate;
  logic [3:0]              head_wait;
  logic [BURST_ADDR_W-1:0] neighbour_addr;
  logic                    neighbour_found;
  logic [1:0]              neighbour_entry;
  logic                    candidate_merge;
  logic [1:0]              candidate_entry;
  logic                    candidate_finish;
  logic                    candidate_bank;
  logic [4:0]              candidate_slot;
  logic                    candidate_which;

  assign head_valid = queue_valid[queue_head];
  assign head_addr = queue_addr[queue_head];
  assign head_pos = queue_pos[queue_head];
  assign head_slot = queue_slot[queue_head];
  assign head_issued = queue_issued[queue_head];
  assign head_which = head_issued[0];
  assign head_empty = head_valid & (head_issued == 2'b11);
  assign neighbour_addr = burst_step(head_addr, head_which);

  always_comb begin
    neighbour_found = 1'b0;
    neighbour_entry = 2'd0;
    for (int e = 0; e < QUEUE; e++) begin
      if (queue_valid[e] && (queue_addr[e] == neighbour_addr) && !queue_issued[e][~head_which]) begin
        neighbour_found = 1'b1;
        neighbour_entry = 2'(e);
      end
    end
  end

  assign head_hold = head_which & (head_pos != 3'd7) & ~neighbour_found & (head_wait != MERGE_WAIT);
  assign head_candidate = head_valid & ~head_empty & ~head_hold;
  assign queue_pop = head_empty | (wcommit & candidate_finish);

  always_ff @(posedge clk) begin
    if (rst) begin
      wcand_valid <= 1'b0;
      head_wait <= 4'd0;
    end else begin
      wcand_valid <= head_candidate & ~wcommit;
      if (queue_pop || !head_valid || wcommit) begin
        head_wait <= 4'd0;
      end else if (head_hold) begin
        head_wait <= head_wait + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    wcand_addr <= head_which ? burst_step(head_addr, 1'b1) : head_addr;
    wcand_tag <= {head_which, head_pos[0], head_slot};
    candidate_merge <= neighbour_found;
    candidate_entry <= neighbour_entry;
    candidate_finish <= head_which | head_issued[1];
    candidate_which <= head_which;
    candidate_bank <= head_pos[0];
    candidate_slot <= head_slot;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE; e++) begin
      if (rst) begin
        queue_valid[e] <= 1'b0;
      end else if (queue_push && (queue_tail == 2'(e))) begin
        queue_valid[e] <= 1'b1;
      end else if (queue_pop && (queue_head == 2'(e))) begin
        queue_valid[e] <= 1'b0;
      end

      if (queue_push && (queue_tail == 2'(e))) begin
        queue_addr[e] <= tail_addr[push_bank];
        queue_pos[e] <= tail_pos[push_bank];
        queue_slot[e] <= tail_slot[push_bank];
        queue_issued[e] <= 2'b00;
      end else if (wcommit) begin
        if (queue_head == 2'(e)) begin
          queue_issued[e][candidate_which] <= 1'b1;
        end
        if (candidate_merge && (candidate_entry == 2'(e))) begin
          queue_issued[e][~candidate_which] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_used <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_used <= queue_used + {2'd0, queue_push} - {2'd0, queue_pop};
    end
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
  logic                    partner_upper;             // neighbour window starts at pair beat 1
  logic [4:0]              partner_slot;
  logic                    fetch_merge;
  logic                    fetch_read [2][2];         // [beat][bank]
  logic [5:0]              fetch_addr [2][2];
  logic [3:0]              fetch_from_odd [2];        // per 8-byte word
  logic [3:0]              fetch_mask [2];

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
  assign fetch_pos = {slot_high[fetch_bank][fetch_slot], fetch_bank};
  assign fetch_merge = slot_merged[fetch_bank][fetch_slot][fetch_which];
  assign partner_upper = fetch_which ? (fetch_pos >= 3'd3) : (fetch_pos >= 3'd5);

  always_comb begin
    if (fetch_which) begin
      partner_slot = fetch_bank ? slot_up(fetch_slot) : fetch_slot;
    end else begin
      partner_slot = fetch_bank ? fetch_slot : slot_down(fetch_slot);
    end
  end

  // Pair word w (8 bytes) belongs to line k when k <= w <= k + 8, and the other words of the
  // burst to the neighbour.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      logic [1:0] pair_beat;
      logic [1:0] partner_beat;
      logic       own_any;
      logic       partner_any;
      logic [5:0] own_addr;
      logic [5:0] partner_addr;
      pair_beat = {fetch_which, 1'(h)};
      partner_beat = {~fetch_which, 1'(h)};
      own_any = 1'b0;
      partner_any = 1'b0;
      for (int p = 0; p < 4; p++) begin
        logic [4:0] word;
        logic       own;
        logic       partner;
        word = 5'({pair_beat, 2'(p)});
        own = (word >= 5'(fetch_pos)) && (word <= 5'(fetch_pos) + 5'd8);
        partner = ~own & fetch_merge;
        own_any = own_any | own;
        partner_any = partner_any | partner;
        fetch_mask[h][p] = ~(own | partner);
        fetch_from_odd[h][p] = own ? fetch_bank : ~fetch_bank;
      end
      own_addr = slot_word(fetch_slot) + 6'(pair_beat) - 6'(fetch_pos[2]);
      partner_addr = slot_word(partner_slot) + 6'(partner_beat) - 6'(partner_upper);
      for (int b = 0; b < 2; b++) begin
        if (fetch_bank == 1'(b)) begin
          fetch_read[h][b] = fetch_valid & own_any;
          fetch_addr[h][b] = own_addr;
        end else begin
          fetch_read[h][b] = fetch_valid & partner_any;
          fetch_addr[h][b] = partner_addr;
        end
      end
    end
  end

  logic                    beat0_valid;
  logic                    beat0_read [2];
  logic [5:0]              beat0_addr [2];
  logic [3:0]              beat0_from_odd;
  logic [3:0]              beat0_mask;
  logic                    beat1_valid;
  logic                    beat1_read [2];
  logic [5:0]              beat1_addr [2];
  logic [3:0]              beat1_from_odd;
  logic [3:0]              beat1_mask;
  logic                    late_read [2];
  logic [5:0]              late_addr [2];
  logic                    data0_valid;
  logic [3:0]              data0_from_odd;
  logic [3:0]              data0_mask;
  logic                    data1_valid;
  logic [3:0]              data1_from_odd;
  logic [3:0]              data1_mask;
  logic [255:0]            bank_rdata [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      beat0_valid <= 1'b0;
      beat1_valid <= 1'b0;
      data0_valid <= 1'b0;
      data1_valid <= 1'b0;
      late_read[0] <= 1'b0;
      late_read[1] <= 1'b0;
    end else begin
      beat0_valid <= fetch_valid;
      beat1_valid <= beat0_valid;
      data0_valid <= beat0_valid;
      data1_valid <= beat1_valid;
      for (int b = 0; b < 2; b++) begin
        late_read[b] <= beat0_valid & beat1_read[b];
      end
    end
  end

  always_ff @(posedge clk) begin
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

  // late_* repeat the beat 1 read one cycle after beat 0. The bank that serves the DFI fetch
  // skips its image write in that cycle.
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
      .we    (~bank_read[b]),
      .addr  (bank_read[b] ? ((beat0_valid & beat0_read[b]) ? beat0_addr[b] : late_addr[b])
                           : image_addr[b]),
      .wdata (image_data[b]),
      .rdata (bank_rdata[b])
    );
  end

  // DFI PORT REGISTERS
  logic [3:0]              out_from_odd;
  logic [3:0]              out_mask;
  logic                    out_valid;
  logic [255:0]            out_data;
  logic [3:0]              port_mask;

  assign out_valid = data0_valid | data1_valid;
  assign out_from_odd = data0_valid ? data0_from_odd : data1_from_odd;
  assign out_mask = data0_valid ? data0_mask : data1_mask;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (out_mask[p]) begin
        out_data[64*p +: 64] = 64'd0;
      end else if (out_from_odd[p]) begin
        out_data[64*p +: 64] = bank_rdata[1][64*p +: 64];
      end else begin
        out_data[64*p +: 64] = bank_rdata[0][64*p +: 64];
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
    port_mask <= out_valid ? out_mask : 4'hF;
  end

  always_comb begin
    for (int n = 0; n < 32; n++) begin
      dfi_wrdata_mask[n] = port_mask[n / 8];
    end
  end

  // READ-MODIFY-WRITE
  // One old-line read is outstanding at a time. Once its descriptor is pushed it is never
  // withdrawn, and its slot stays allocated until the line has returned.
  logic                    old_found;
  logic                    old_select;
  logic                    old_start;
  logic                    old_busy;
  logic [RMW_ID_W-1:0]     old_id;
  logic                    returned [2];

  always_comb begin
    old_found = 1'b0;
    old_select = 1'b0;
    for (int b = 1; b >= 0; b--) begin
      if (buffer_waiting[b] && !buffer_old_requested[b] && !buffer_draining[b]) begin
        old_found = 1'b1;
        old_select = 1'(b);
      end
    end
    for (int b = 0; b < 2; b++) begin
      returned[b] = rmw_ret_valid & buffer_used[b] & buffer_old_requested[b]
                    & (rmw_ret_id == {1'(b), buffer_slot[b]});
    end
  end

  assign old_start = old_found & ~old_busy & ~rdesc_valid & ~mreq_valid & rmw_slots_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      rdesc_valid <= 1'b0;
      mreq_valid <= 1'b0;
      old_busy <= 1'b0;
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
      if (old_start) begin
        old_busy <= 1'b1;
      end else if (rmw_ret_valid) begin
        old_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (old_start) begin
      rdesc_pos <= buffer_pos[old_select];
      rdesc_line <= buffer_line[old_select];
      rdesc_id <= {old_select, buffer_slot[old_select]};
      old_id <= {old_select, buffer_slot[old_select]};
      mreq_addr <= buffer_addr[old_select];
    end
  end

  // COMPLETIONS
  logic                    fail_now;
  logic                    fail_bank;
  logic                    done_bank;

  assign fail_bank = ~buffer_failed[0];
  assign fail_now = (buffer_failed[0] | buffer_failed[1]) & ~encode_end;
  assign done_bank = encode_end ? encoder_bank : fail_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      wdone_valid <= 1'b0;
    end else begin
      wdone_valid <= encode_end | fail_now;
    end
  end

  always_ff @(posedge clk) begin
    if (encode_end) begin
      wdone_btag0 <= tail_btag[done_bank][0];
      wdone_btag1 <= tail_btag[done_bank][1];
      wdone_two <= tail_two[done_bank];
    end else begin
      wdone_btag0 <= buffer_btag[done_bank][0];
      wdone_btag1 <= buffer_btag[done_bank][1];
      wdone_two <= (buffer_writes[done_bank] == 2'd2);
    end
    wdone_error <= ~encode_end;
  end

  // BUFFER NEXT STATE
  // The encoder start and its beat select are registered from the next buffer state, so the
  // 256-bit select in front of the encoder tree is driven straight from flops.
  logic [63:0]             strobe_next [2];
  logic                    full_next [2];
  logic [1:0]              fill_next [2];
  logic                    ready_next [2];
  logic                    older_next;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic allocate;
      logic merge;
      logic beat;
      logic take_old;
      logic used_next;
      logic tail_next;
      logic [63:0] with_beat;

      allocate = place_new & (place_bank == 1'(b));
      merge = place_merge & (place_bank == 1'(b));
      beat = beat_take & (beat_bank == 1'(b));
      take_old = returned[b] & ~rmw_ret_uncorrectable;

      for (int i = 0; i < 64; i++) begin
        logic host;
        host = beat & (wbeat_half == 1'(i / 32)) & wbeat_strb[i % 32];
        strobe_next[b][i] = buffer_strobe[b][i] | host | take_old;
      end

      // The line is checked for full as if the beat were taken, and the beat ready only
      // selects the result, so it stays out of the 64-bit reduction.
      for (int i = 0; i < 64; i++) begin
        with_beat[i] = buffer_strobe[b][i] | ((wbeat_half == 1'(i / 32)) & wbeat_strb[i % 32]);
      end
      full_next[b] = take_old | (beat ? (&with_beat) : buffer_full[b]);
      fill_next[b] = buffer_fill[b] + {1'b0, merge} - {1'b0, beat & wbeat_last};

      used_next = buffer_used[b] & ~encode_start[b] & ~(fail_now & (fail_bank == 1'(b)));
      tail_next = encode_start[b] | (tail_valid[b] & ~image_tail[b]);
      ready_next[b] = ~allocate & used_next & (fill_next[b] == 2'd0) & full_next[b] & ~tail_next;
    end

    if (place_new) begin
      older_next = buffer_used[~place_bank] ? ~place_bank : place_bank;
    end else begin
      older_next = buffer_older;
    end
    pick_next = ready_next[1] & (~ready_next[0] | older_next);
  end

  // BUFFER UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_older <= 1'b0;
      buffer_ready[0] <= 1'b0;
      buffer_ready[1] <= 1'b0;
      start_pick <= 1'b0;
    end else begin
      buffer_older <= older_next;
      buffer_ready[0] <= ready_next[0];
      buffer_ready[1] <= ready_next[1];
      start_pick <= pick_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      logic allocate;
      logic merge;
      logic beat;
      logic take_old;

      allocate = place_new & (place_bank == 1'(b));
      merge = place_merge & (place_bank == 1'(b));
      beat = beat_take & (beat_bank == 1'(b));
      take_old = returned[b] & ~rmw_ret_uncorrectable;

      if (rst) begin
        buffer_used[b] <= 1'b0;
      end else if (allocate) begin
        buffer_used[b] <= 1'b1;
      end else if (encode_start[b] || (fail_now && (fail_bank == 1'(b)))) begin
        buffer_used[b] <= 1'b0;
      end

      if (allocate) begin
        buffer_fill[b] <= 2'd1;
        buffer_writes[b] <= 2'd1;
        buffer_btag[b][0] <= place_btag;
        buffer_old_requested[b] <= 1'b0;
        buffer_old_bad[b] <= 1'b0;
        buffer_slot[b] <= place_slot;
        buffer_pos[b] <= place_line[2:0];
        buffer_line[b] <= place_line;
        buffer_addr[b] <= place_addr;
        buffer_strobe[b] <= 64'd0;
        buffer_full[b] <= 1'b0;
      end else begin
        buffer_fill[b] <= fill_next[b];
        if (merge) begin
          buffer_writes[b] <= buffer_writes[b] + 2'd1;
          buffer_btag[b][buffer_writes[b][0]] <= place_btag;
        end
        if (old_start && (old_select == 1'(b))) begin
          buffer_old_requested[b] <= 1'b1;
        end
        if (returned[b]) begin
          buffer_old_requested[b] <= 1'b0;
          if (rmw_ret_uncorrectable) begin
            buffer_old_bad[b] <= 1'b1;
          end
        end
        buffer_strobe[b] <= strobe_next[b];

        // Full is registered from the merged strobes to keep the 64-bit reduction out of the
        // encoder select. It always equals the AND of buffer_strobe.
        buffer_full[b] <= full_next[b];
      end

      for (int h = 0; h < 2; h++) begin
        for (int n = 0; n < 32; n++) begin
          if (beat && (wbeat_half == 1'(h)) && wbeat_strb[n]) begin
            buffer_data[b][h][8*n +: 8] <= wbeat_data[8*n +: 8];
          end else if (take_old && !buffer_strobe[b][32 * h + n]) begin
            buffer_data[b][h][8*n +: 8] <= rmw_ret_data[256 * h + 8 * n +: 8];
          end
        end
      end
    end
  end

  // SLOT UPDATE
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        logic allocate;
        logic failed;
        logic held;

        allocate = place_new & (place_bank == 1'(b)) & (place_slot == 5'(s));
        failed = fail_now & (fail_bank == 1'(b)) & (buffer_slot[b] == 5'(s));
        held = old_busy & (old_id == {1'(b), 5'(s)});

        if (allocate) begin
          slot_used_next[b][s] = 1'b1;
        end else if (failed || ((slot_done[b][s] == 2'b11) && !held)) begin
          slot_used_next[b][s] = 1'b0;
        end else begin
          slot_used_next[b][s] = slot_used[b][s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        logic allocate;
        logic commit_own;
        logic fetch_own;
        logic fetch_partner;

        allocate = place_new & (place_bank == 1'(b)) & (place_slot == 5'(s));
        commit_own = wcommit & (candidate_bank == 1'(b)) & (candidate_slot == 5'(s));
        fetch_own = fetch_valid & (fetch_bank == 1'(b)) & (fetch_slot == 5'(s));
        fetch_partner = fetch_valid & fetch_merge & (fetch_bank != 1'(b)) & (partner_slot == 5'(s));

        if (rst) begin
          slot_used[b][s] <= 1'b0;
        end else begin
          slot_used[b][s] <= slot_used_next[b][s];
        end

        if (allocate) begin
          slot_high[b][s] <= place_line[2:1];
          slot_done[b][s] <= 2'b00;
          slot_merged[b][s] <= 2'b00;
        end else begin
          if (commit_own) begin
            slot_merged[b][s][candidate_which] <= candidate_merge;
          end
          if (fetch_own) begin
            slot_done[b][s][fetch_which] <= 1'b1;
          end
          if (fetch_partner) begin
            slot_done[b][s][~fetch_which] <= 1'b1;
          end
        end
      end
    end
  end

  // READ-AFTER-WRITE LOOKUP
  // Every line that is staged and not yet requested in full is in a buffer, a tail register
  // or the request queue.
  always_comb begin
    raw_hit = 1'b0;
    for (int b = 0; b < 2; b++) begin
      if ((buffer_used[b] && (buffer_addr[b] == raw_addr))
          || (tail_valid[b] && (tail_addr[b] == raw_addr))) begin
        raw_hit = raw_valid;
      end
    end
    for (int e = 0; e < QUEUE; e++) begin
      if (queue_valid[e] && (queue_issued[e] != 2'b11) && (queue_addr[e] == raw_addr)) begin
        raw_hit = raw_valid;
      end
    end
  end

  // ACTIVITY
  always_comb begin
    busy = remap_valid | place_valid | (access_used != 3'd0) | encoder_busy | check_pipe_valid[0]
           | check_pipe_valid[1] | (queue_used != 3'd0) | wcand_valid | fetch_valid | beat0_valid
           | beat1_valid | data0_valid | data1_valid | dfi_wrdata_en | rdesc_valid | mreq_valid
           | old_busy | wdone_valid;
    for (int b = 0; b < 2; b++) begin
      busy = busy | buffer_used[b] | tail_valid[b];
      for (int s = 0; s < SLOTS; s++) begin
        busy = busy | slot_used[b][s];
      end
    end
  end

endmodule
