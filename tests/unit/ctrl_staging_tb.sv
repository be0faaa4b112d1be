// Write staging with the request port and a model of the scheduler, DFI and old-line returns.
module ctrl_staging_tb;
  import ibecc_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  // DUT SIGNALS
  logic                    whdr_valid;
  logic                    whdr_ready;
  logic [LINE_W-1:0]       whdr_line;
  logic [2:0]              whdr_btag;
  logic                    wbeat_valid;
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
  logic                    raw_hit;
  logic                    wcand_valid;
  logic [BURST_ADDR_W-1:0] wcand_addr;
  logic [TAG_W-1:0]        wcand_tag;
  logic                    wcommit;
  logic                    wcommit_valid;
  logic                    mreq_valid;
  logic [BURST_ADDR_W-1:0] mreq_addr;
  logic                    mreq_done;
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
  logic                    sch_wdata_valid;
  logic [TAG_W-1:0]        sch_wdata_tag;
  logic [255:0]            dfi_wrdata;
  logic [31:0]             dfi_wrdata_mask;
  logic                    dfi_wrdata_en;
  logic                    busy;
  logic                    sch_req_valid;
  logic                    sch_req_ready;
  logic                    sch_req_write;
  logic [BURST_ADDR_W-1:0] sch_req_addr;
  logic [TAG_W-1:0]        sch_req_tag;
  logic                    rreq_ready;

  write_staging dut (.*, .raw_valid(1'b0), .raw_addr('0));

  sched_request port (
    .clk (clk), .rst (rst),
    .rreq_valid (1'b0), .rreq_ready (rreq_ready), .rreq_addr ('0), .rreq_first (1'b0),
    .rreq_slot0 ('0), .rreq_slot1 ('0), .dec_valid (1'b0), .dec_addr ('0),
    .mreq_valid (mreq_valid), .mreq_addr (mreq_addr), .mreq_done (mreq_done),
    .wcand_valid (wcand_valid), .wcand_addr (wcand_addr), .wcand_tag (wcand_tag),
    .wcommit (wcommit), .wcommit_valid (wcommit_valid),
    .sch_req_valid (sch_req_valid), .sch_req_ready (sch_req_ready),
    .sch_req_write (sch_req_write), .sch_req_addr (sch_req_addr), .sch_req_tag (sch_req_tag)
  );

  // REFERENCE
  function automatic logic [511:0] burst_pair_addr(input int line);
    int group;
    group = line >> 3;
    return 512'(((group / 7) << 6) | (9 * (group % 7) + (line & 7)));
  endfunction

  function automatic logic [7:0] gf_times(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] value;
    product = 8'd0;
    value = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product = product ^ value;
      value = value[7] ? ((value << 1) ^ 8'h1D) : (value << 1);
    end
    return product;
  endfunction

  // Check bytes 64..71 are the coefficients of x^7..x^0 of (m(x) x^8) mod g(x).
  function automatic logic [63:0] line_check(input logic [511:0] line);
    logic [7:0] generator [9];
    logic [7:0] root;
    logic [7:0] state [8];
    logic [7:0] feedback;
    logic [63:0] check;
    for (int i = 0; i < 9; i++) generator[i] = 8'd0;
    generator[0] = 8'd1;
    root = 8'd1;
    for (int r = 0; r < 8; r++) begin
      for (int i = 8; i > 0; i--) generator[i] = generator[i - 1] ^ gf_times(generator[i], root);
      generator[0] = gf_times(generator[0], root);
      root = gf_times(root, 8'd2);
    end
    for (int i = 0; i < 8; i++) state[i] = 8'd0;
    for (int n = 0; n < 64; n++) begin
      feedback = line[8*n +: 8] ^ state[7];
      for (int i = 7; i > 0; i--) state[i] = state[i - 1] ^ gf_times(feedback, generator[i]);
      state[0] = gf_times(feedback, generator[0]);
    end
    for (int j = 0; j < 8; j++) check[8*j +: 8] = state[7 - j];
    return check;
  endfunction

  // DRAM MODEL
  logic [7:0] dram [int][64];
  int         errors = 0;
  int         cycle = 0;

  function automatic logic [7:0] dram_byte(input int address, input int n);
    if (!dram.exists(address)) return 8'hEE;
    return dram[address][n];
  endfunction

  // HOST SIDE QUEUES
  typedef struct { int line; int btag; } header_t;
  typedef struct { logic half; logic [255:0] data; logic [31:0] strb; logic last; } beat_t;
  header_t headers [$];
  beat_t   beats [$];
  int      done_count [8];
  int      error_count [8];

  // Queue heads are driven at the falling edge, after the pops and pushes of the rising edge.
  always @(negedge clk) begin
    whdr_valid = (headers.size() != 0) && !rst;
    whdr_line = (headers.size() != 0) ? LINE_W'(headers[0].line) : '0;
    whdr_btag = (headers.size() != 0) ? 3'(headers[0].btag) : '0;
    wbeat_valid = (beats.size() != 0) && !rst;
    wbeat_half = (beats.size() != 0) ? beats[0].half : 1'b0;
    wbeat_data = (beats.size() != 0) ? beats[0].data : '0;
    wbeat_strb = (beats.size() != 0) ? beats[0].strb : '0;
    wbeat_last = (beats.size() != 0) ? beats[0].last : 1'b0;
  end

  int last_beat_cycle;
  int first_beat_cycle = -1;
  always @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (verbose && dut.encode_start[b]) $display("cycle %0d encode line %0d", cycle, dut.buffer_line[b]);
    end
    if (verbose && dut.queue_push) $display("cycle %0d encoded slot %0d/%0d", cycle, dut.push_bank, dut.tail_slot[dut.push_bank]);
    if (verbose && dut.place_new) $display("cycle %0d place line %0d slot %0d", cycle, dut.place_line, dut.place_slot);
    if (verbose && dut.place_merge) $display("cycle %0d merge line %0d", cycle, dut.place_line);
  end
  bit verbose = $test$plusargs("verbose");

  // REGISTERED SELECTS
  // The head bank and the encoder beat selects are loaded a cycle ahead and must match the
  // values they replace.
  int select_errors;
  always @(posedge clk) begin
    if (!rst && dut.access_used != 0 && dut.beat_bank !== dut.access_bank[dut.access_head]) begin
      if (select_errors < 10) $display("ERROR cycle %0d head bank %0d, queue holds %0d", cycle,
                                       dut.beat_bank, dut.access_bank[dut.access_head]);
      select_errors++;
    end
    if (!rst && dut.encoder_in_valid) begin
      logic [1:0] source;
      source = dut.encode_end ? {dut.encoder_bank, 1'b1} : {dut.encode_start[1], 1'b0};
      for (int g = 0; g < dut.SELECT_GROUPS; g++) begin
        if (dut.beat_select[g] !== 4'(1 << source)) begin
          if (select_errors < 10) $display("ERROR cycle %0d beat select %0d is %b, expected bank %0d half %0d",
                                           cycle, g, dut.beat_select[g], source[1], source[0]);
          select_errors++;
        end
      end
    end
  end
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (whdr_valid && whdr_ready) void'(headers.pop_front());
    if (wbeat_valid && wbeat_ready) begin
      void'(beats.pop_front());
      last_beat_cycle <= cycle;
      if (first_beat_cycle < 0) first_beat_cycle <= cycle;
    end
    if (wdone_valid) begin
      if (verbose) $display("cycle %0d done btag %0d two %0d btag1 %0d error %0d", cycle, wdone_btag0, wdone_two, wdone_btag1, wdone_error);
      done_count[wdone_btag0]++;
      if (wdone_error) error_count[wdone_btag0]++;
      if (wdone_two) begin
        done_count[wdone_btag1]++;
        if (wdone_error) error_count[wdone_btag1]++;
      end
    end
  end

  // SCHEDULER MODEL
  typedef struct { int tag; int address; } write_t;
  write_t     accepted [$];
  int         pending_address [128];
  int         last_wdata = -10;
  int         capture_at [$];
  int         capture_address [$];
  int         rmw_reads = 0;
  int         rmw_first_address;
  int         rmw_ready_cycle = -1;
  int         rmw_delay = 6;
  bit         old_bad [int];
  logic [511:0] old_line [int];
  int         rmw_line;
  int         rmw_id;
  bit         rmw_busy = 0;
  int         random_ready = 1;

  always @(posedge clk) begin
    sch_req_ready <= random_ready ? ($urandom_range(0, 3) != 0) : 1'b1;
    sch_wdata_valid <= 1'b0;
    if (sch_req_valid && sch_req_ready) begin
      if (verbose) $display("cycle %0d request write %0d addr %0h tag %0h", cycle, sch_req_write, sch_req_addr, sch_req_tag);
      if (sch_req_write) begin
        accepted.push_back('{int'(sch_req_tag), int'(sch_req_addr)});
      end else begin
        if (sch_req_tag == 7'd126) rmw_first_address = int'(sch_req_addr);
        else if (sch_req_addr != BURST_ADDR_W'(rmw_first_address + 1)) begin
          $display("ERROR rmw second burst %0h after %0h", sch_req_addr, rmw_first_address);
          errors++;
        end else rmw_ready_cycle <= cycle + rmw_delay;
        rmw_reads++;
      end
    end
    if (accepted.size() != 0 && cycle + 1 - last_wdata >= 2 && (!random_ready || $urandom_range(0, 1) == 0)) begin
      int pick;
      write_t w;
      pick = $urandom_range(0, accepted.size() - 1);
      w = accepted[pick];
      accepted.delete(pick);
      sch_wdata_valid <= 1'b1;
      sch_wdata_tag <= 7'(w.tag);
      last_wdata <= cycle + 1;
      capture_at.push_back(cycle + 1 + 4);
      capture_address.push_back(w.address);
    end
  end

  // DFI CAPTURE
  int beat_phase = 0;
  int last_capture_cycle;
  always @(posedge clk) begin
    if (capture_at.size() != 0 && cycle == capture_at[0] + beat_phase) begin
      if (!dfi_wrdata_en) begin
        $display("ERROR cycle %0d: write data enable low for burst %0h beat %0d", cycle,
                 capture_address[0], beat_phase);
        errors++;
      end
      if (!dram.exists(capture_address[0])) begin
        for (int n = 0; n < 64; n++) dram[capture_address[0]][n] = 8'hEE;
      end
      for (int n = 0; n < 32; n++) begin
        if (!dfi_wrdata_mask[n]) dram[capture_address[0]][32 * beat_phase + n] = dfi_wrdata[8*n +: 8];
      end
      if (beat_phase == 1) begin
        last_capture_cycle = cycle;
        beat_phase = 0;
        void'(capture_at.pop_front());
        void'(capture_address.pop_front());
      end else begin
        beat_phase = 1;
      end
    end else if (dfi_wrdata_en && !(capture_at.size() != 0 && cycle == capture_at[0] + beat_phase)) begin
      $display("ERROR cycle %0d: unexpected write data enable", cycle);
      errors++;
    end
  end

  // REORDER AND OUTPUT MODEL FOR OLD LINES
  assign rdesc_ready = 1'b1;
  assign rmw_slots_free = !rmw_busy;
  always @(posedge clk) begin
    rmw_ret_valid <= 1'b0;
    if (rdesc_valid && rdesc_ready) begin
      rmw_busy <= 1;
      rmw_line <= int'(rdesc_line);
      rmw_id <= int'(rdesc_id);
      if (int'(rdesc_line[2:0]) != int'(rdesc_pos)) begin
        $display("ERROR rdesc position"); errors++;
      end
    end
    if (rmw_ready_cycle == cycle) begin
      rmw_busy <= 0;
      rmw_ret_valid <= 1'b1;
      rmw_ret_id <= RMW_ID_W'(rmw_id);
      rmw_ret_data <= old_line.exists(rmw_line) ? old_line[rmw_line] : '0;
      rmw_ret_uncorrectable <= old_bad.exists(rmw_line);
    end
  end

  // STIMULUS HELPERS
  logic [511:0] expect_line [int];
  int           write_lines [$];

  task automatic write_full(input int line, input int btag, input logic [511:0] data,
                            input bit upper_first);
    headers.push_back('{line, btag});
    if (upper_first) begin
      beats.push_back('{1'b1, data[511:256], 32'hFFFF_FFFF, 1'b0});
      beats.push_back('{1'b0, data[255:0], 32'hFFFF_FFFF, 1'b1});
    end else begin
      beats.push_back('{1'b0, data[255:0], 32'hFFFF_FFFF, 1'b0});
      beats.push_back('{1'b1, data[511:256], 32'hFFFF_FFFF, 1'b1});
    end
  endtask

  task automatic write_half(input int line, input int btag, input logic half,
                            input logic [255:0] data, input logic [31:0] strb);
    headers.push_back('{line, btag});
    beats.push_back('{half, data, strb, 1'b1});
  endtask

  function automatic logic [511:0] random_line();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) value[32*i +: 32] = $urandom;
    return value;
  endfunction

  task automatic settle();
    int quiet;
    quiet = 0;
    while (quiet < 60) begin
      @(posedge clk);
      if (busy || headers.size() != 0 || beats.size() != 0 || capture_at.size() != 0) quiet = 0;
      else quiet++;
    end
  endtask

  task automatic check_lines(input string name);
    foreach (expect_line[line]) begin
      logic [7:0] codeword [72];
      int group;
      int position;
      int base;
      logic [63:0] check;
      check = line_check(expect_line[line]);
      for (int i = 0; i < 64; i++) codeword[i] = expect_line[line][8*i +: 8];
      for (int j = 0; j < 8; j++) codeword[64 + j] = check[8*j +: 8];
      group = line >> 3;
      position = line & 7;
      base = ((group / 7) << 6) | (9 * (group % 7));
      for (int i = 0; i < 72; i++) begin
        int offset;
        offset = 72 * position + i;
        if (dram_byte(base + offset / 64, offset % 64) !== codeword[i]) begin
          $display("ERROR %s: line %0d byte %0d is %02h, expected %02h", name, line, i,
                   dram_byte(base + offset / 64, offset % 64), codeword[i]);
          errors++;
          break;
        end
      end
    end
  endtask

  // TESTS
  initial begin
    logic [511:0] data;
    logic [511:0] half_data;
    int start_cycle;
    int line;

    repeat (4) @(posedge clk);
    rst = 1'b0;
    @(posedge clk);

    // Sequential full lines, four groups, measured at the beat input.
    random_ready = 0;
    start_cycle = cycle;
    for (int n = 0; n < 32; n++) begin
      data = random_line();
      expect_line[560 + n] = data;
      write_full(560 + n, 0, data, n % 5 == 2);
    end
    while (beats.size() != 0) @(posedge clk);
    $display("sequential beats done at %0d", cycle);
    $display("FIGURE staging_cycles_per_8_lines %0.1f", real'(last_beat_cycle - start_cycle) / 4.0);
    settle();
    $display("FIGURE staging_drain_cycles_per_8_lines %0.1f", real'(last_capture_cycle - start_cycle) / 4.0);
    if (done_count[0] != 32 || error_count[0] != 0) begin
      $display("ERROR sequential completions %0d errors %0d", done_count[0], error_count[0]);
      errors++;
    end
    check_lines("sequential");

    // Long sequential stream, measured from its first beat to its last DFI write.
    first_beat_cycle = -1;
    for (int n = 0; n < 160; n++) begin
      data = random_line();
      expect_line[2240 + n] = data;
      write_full(2240 + n, 7, data, 1'b0);
    end
    settle();
    $display("FIGURE write_cycles_per_8_lines %0.1f", real'(last_capture_cycle - first_beat_cycle) / 20.0);
    if (done_count[7] != 160 || error_count[7] != 0) begin
      $display("ERROR stream completions %0d errors %0d", done_count[7], error_count[7]);
      errors++;
    end
    check_lines("stream");
    random_ready = 1;

    // Single line and its neighbours absent: neighbour bytes stay masked.
    data = random_line();
    expect_line[700 + 3] = data;
    write_full(703, 1, data, 0);
    settle();
    check_lines("single");
    for (int i = 0; i < 24; i++) begin
      if (dram_byte(burst_pair_addr(703), i) !== 8'hEE) begin
        $display("ERROR single: neighbour byte %0d written", i); errors++; break;
      end
    end

    // Read-modify-write: lower half over a known old line.
    line = 801;
    old_line[line] = random_line();
    half_data = random_line();
    write_half(line, 2, 1'b0, half_data[255:0], 32'h0F0F_FFFF);
    data = old_line[line];
    for (int i = 0; i < 32; i++) if (i < 16 || (i >= 16 && ((32'h0F0F_FFFF >> i) & 1))) data[8*i +: 8] = half_data[8*i +: 8];
    expect_line[line] = data;
    settle();
    check_lines("rmw");
    if (done_count[2] != 1 || error_count[2] != 0) begin
      $display("ERROR rmw completion %0d %0d", done_count[2], error_count[2]); errors++;
    end

    // Uncorrectable old line: SLVERR and nothing written.
    line = 809;
    old_bad[line] = 1;
    write_half(line, 3, 1'b1, half_data[511:256], 32'hFFFF_FFFF);
    settle();
    if (done_count[3] != 1 || error_count[3] != 1) begin
      $display("ERROR uncorrectable completion %0d %0d", done_count[3], error_count[3]); errors++;
    end
    for (int i = 0; i < 64; i++) begin
      if (dram_byte(burst_pair_addr(809), i) !== 8'hEE) begin
        $display("ERROR uncorrectable line was written"); errors++; break;
      end
    end

    // Memset in halves over an uncorrectable line, with a slow old-line return.
    line = 817;
    old_bad[line] = 1;
    rmw_delay = 40;
    data = random_line();
    write_half(line, 4, 1'b0, data[255:0], 32'hFFFF_FFFF);
    repeat (12) @(posedge clk);
    write_half(line, 5, 1'b1, data[511:256], 32'hFFFF_FFFF);
    expect_line[line] = data;
    settle();
    rmw_delay = 6;
    check_lines("halves");
    if (done_count[4] != 1 || done_count[5] != 1 || error_count[4] != 0 || error_count[5] != 0) begin
      $display("ERROR halves completions %0d %0d errors %0d %0d", done_count[4], done_count[5],
               error_count[4], error_count[5]);
      errors++;
    end

    // Rewrite of a staged line and a neighbour pair written in reverse order.
    for (int n = 0; n < 3; n++) begin
      data = random_line();
      expect_line[905] = data;
      write_full(905, 6, data, n == 1);
    end
    data = random_line();
    expect_line[906] = data;
    write_full(906, 6, data, 0);
    data = random_line();
    expect_line[904] = data;
    write_full(904, 6, data, 0);
    settle();
    check_lines("rewrite");
    if (done_count[6] != 5 || error_count[6] != 0) begin
      $display("ERROR rewrite completions %0d", done_count[6]); errors++;
    end

    if (rmw_reads != 6) begin
      $display("ERROR old-line burst reads %0d, expected 6", rmw_reads); errors++;
    end
    errors += select_errors;
    if (errors == 0) $display("PASS ctrl_staging");
    else $display("FAIL ctrl_staging errors=%0d", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL ctrl_staging timeout: headers %0d beats %0d captures %0d busy %0d", headers.size(),
             beats.size(), capture_at.size(), busy);
    for (int b = 0; b < 2; b++)
      $display("buffer %0d used %0d draining %0d fill %0d writes %0d full %0d slot %0d tail %0d checked %0d", b,
               dut.buffer_used[b], dut.buffer_draining[b], dut.buffer_fill[b], dut.buffer_writes[b],
               dut.buffer_full[b], dut.buffer_slot[b], dut.tail_valid[b], dut.tail_checked[b]);
    $display("access_used %0d place %0d %0d queue used %0d head %0d wcand %0d", dut.access_used,
             dut.place_valid, dut.place_slot, dut.queue_used, dut.queue_head, dut.wcand_valid);
    for (int b = 0; b < 2; b++) for (int t = 0; t < 21; t++) if (dut.slot_used[b][t])
      $display("slot %0d/%0d done %b merged %b", b, t, dut.slot_done[b][t], dut.slot_merged[b][t]);
    $finish;
  end

endmodule
