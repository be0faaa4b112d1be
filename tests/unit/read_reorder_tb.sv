`timescale 1ns/1ps
module read_reorder_tb;
  import ibecc_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #0.5 clk = ~clk;

  int cyc = 0;   // cycle that starts at this edge
  always @(posedge clk) cyc <= cyc + 1;

  // DUT PORTS
  logic               sch_rtag_valid = 1'b0;
  logic [TAG_W-1:0]   sch_rtag = '0;
  logic [255:0]       dfi_rddata = '0;
  logic               dfi_rddata_valid = 1'b0;
  logic               free_two;
  logic [TAG_W-1:0]   free_slot0;
  logic [TAG_W-1:0]   free_slot1;
  logic               hdesc_valid = 1'b0;
  logic               hdesc_ready;
  logic               hdesc_share = 1'b0;
  logic [TAG_W-1:0]   hdesc_slot0 = '0;
  logic [TAG_W-1:0]   hdesc_slot1 = '0;
  logic [1:0]         hdesc_alloc = '0;
  logic               hdesc_noaccess = 1'b0;
  logic [2:0]         hdesc_pos = '0;
  logic [LINE_W-1:0]  hdesc_line = '0;
  logic [RMETA_W-1:0] hdesc_meta = '0;
  logic               cand_drop = 1'b0;
  logic               rmw_slots_free;
  logic               rdesc_valid = 1'b0;
  logic               rdesc_ready;
  logic [2:0]         rdesc_pos = '0;
  logic [LINE_W-1:0]  rdesc_line = '0;
  logic [RMW_ID_W-1:0] rdesc_id = '0;
  logic               credit_return;
  logic               cw_valid;
  logic               cw_ready;
  logic [575:0]       cw_data;
  logic               cw_rmw;
  logic [CMETA_W-1:0] cw_meta;

  logic               scan_mode = 1'b0;

  read_reorder dut (.*);

  // SYNDROME STAND-IN
  // Three registers with a common stall; every line leaves on the fast path.
  // The order entry is sent as a line enters the last stage but one.
  logic               s_valid [3];
  logic [575:0]       s_data [3];
  logic               s_rmw [3];
  logic [CMETA_W-1:0] s_meta [3];
  logic               fast_ready;
  logic               order_valid;
  logic               stall;
  logic               random_stall = 1'b0;
  logic               stall_next = 1'b0;

  assign stall = s_valid[2] && !fast_ready;
  assign cw_ready = !stall && !random_stall;

  always @(posedge clk) begin
    if (rst) begin
      s_valid[0] <= 1'b0;
      s_valid[1] <= 1'b0;
      s_valid[2] <= 1'b0;
      order_valid <= 1'b0;
    end else if (!stall) begin
      s_valid[0] <= cw_valid && !random_stall;
      s_data[0] <= cw_data;
      s_rmw[0] <= cw_rmw;
      s_meta[0] <= cw_meta;
      for (int i = 1; i < 3; i++) begin
        s_valid[i] <= s_valid[i-1];
        s_data[i] <= s_data[i-1];
        s_rmw[i] <= s_rmw[i-1];
        s_meta[i] <= s_meta[i-1];
      end
      order_valid <= s_valid[0];
    end else begin
      order_valid <= 1'b0;
    end
  end

  // READ OUTPUT
  logic               axi_rvalid;
  logic               axi_rready = 1'b1;
  logic               rready_next = 1'b1;
  logic [255:0]       axi_rdata;
  logic [7:0]         axi_rid;
  logic [1:0]         axi_rresp;
  logic               axi_rlast;
  logic               rmw_ret_valid;
  logic [511:0]       rmw_ret_data;
  logic               rmw_ret_uncorrectable;
  logic [5:0]         rmw_ret_id;
  logic               err_valid;
  logic               err_uncorrectable;
  logic [2:0]         err_nbytes;
  logic [27:0]        err_line;
  logic               cf_ready;

  read_output u_out (
    .clk (clk), .rst (rst), .scan_mode (1'b0),
    .fast_valid (s_valid[2]), .fast_ready (fast_ready), .fast_ready_next (), .fast_data (s_data[2]),
    .fast_rmw (s_rmw[2]), .fast_meta (s_meta[2]),
    .cf_valid (1'b0), .cf_ready (cf_ready), .cf_data ('0), .cf_errors ('0),
    .cf_uncorrectable (1'b0), .cf_nerrors (3'd0), .cf_rmw (1'b0), .cf_meta ('0),
    .order_valid (order_valid), .order_slow (1'b0),
    .axi_rvalid (axi_rvalid), .axi_rready (axi_rready), .axi_rdata (axi_rdata),
    .axi_rid (axi_rid), .axi_rresp (axi_rresp), .axi_rlast (axi_rlast),
    .rmw_ret_valid (rmw_ret_valid), .rmw_ret_data (rmw_ret_data),
    .rmw_ret_uncorrectable (rmw_ret_uncorrectable), .rmw_ret_id (rmw_ret_id),
    .err_valid (err_valid), .err_uncorrectable (err_uncorrectable), .err_nbytes (err_nbytes),
    .err_line (err_line), .credit_return (credit_return)
  );

  // RREADY and the stand-in's own stall change at the falling edge, away
  // from the sampling edge, because the codeword and R output registers run
  // on gated clocks.
  always @(negedge clk) begin
    axi_rready <= rready_next;
    random_stall <= stall_next;
  end

  // BURST CONTENTS
  function automatic logic [7:0] burst_byte(input int addr, input int j);
    logic [31:0] x;
    x = addr * 32'h9E3779B1 + j * 32'h85EBCA77 + 32'h1234;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    return x[7:0];
  endfunction

  function automatic logic [255:0] beat_of(input int addr, input int beat);
    logic [255:0] r;
    for (int j = 0; j < 32; j++) r[8*j +: 8] = burst_byte(addr, 32 * beat + j);
    return r;
  endfunction

  function automatic int first_burst(input int line);
    int g;
    int k;
    g = line / 8;
    k = line % 8;
    return 64 * (g / 7) + 9 * (g % 7) + k;
  endfunction

  function automatic logic [575:0] codeword_of(input int line);
    logic [575:0] r;
    int a;
    int k;
    a = first_burst(line);
    k = line % 8;
    for (int i = 0; i < 72; i++) r[8*i +: 8] = burst_byte(a + (8 * k + i) / 64, (8 * k + i) % 64);
    return r;
  endfunction

  // SCHEDULER MODEL
  typedef struct { int slot; int addr; int ready; } burst_t;
  burst_t pending [$];
  int     return_mode = 0;   // 0 in order, 1 random among ready bursts
  int     latency = 20;
  int     next_tag = 0;
  logic [255:0] beat_data [int];
  bit           beat_valid [int];
  int           last_beat_cycle [int];   // per line: cycle of the last beat of the second burst
  int           burst_line [int];        // slot of the line's second burst -> line id
  int           stray = 0;

  task automatic request(input int slot, input int addr);
    burst_t b;
    b.slot = slot;
    b.addr = addr;
    b.ready = cyc + latency;
    pending.push_back(b);
  endtask

  always @(posedge clk) begin
    int t;
    t = cyc + 1;
    sch_rtag_valid <= 1'b0;
    if (!rst && t >= next_tag && pending.size() != 0) begin
      int pick;
      pick = -1;
      if (return_mode == 0) begin
        if (pending[0].ready <= t) pick = 0;
      end else begin
        int n;
        n = 0;
        foreach (pending[i]) if (pending[i].ready <= t) n++;
        if (n != 0) begin
          int r;
          r = $urandom_range(n - 1);
          foreach (pending[i]) if (pending[i].ready <= t) begin
            if (r == 0 && pick < 0) pick = i;
            r--;
          end
        end
      end
      if (pick >= 0) begin
        sch_rtag_valid <= 1'b1;
        sch_rtag <= TAG_W'(pending[pick].slot);
        beat_data[t + 2] = beat_of(pending[pick].addr, 0);
        beat_data[t + 3] = beat_of(pending[pick].addr, 1);
        beat_valid[t + 2] = 1;
        beat_valid[t + 3] = 1;
        if (burst_line.exists(pending[pick].slot)) begin
          last_beat_cycle[burst_line[pending[pick].slot]] = t + 3;
        end
        pending.delete(pick);
        next_tag = t + 2;
      end
    end
    if (beat_valid.exists(t)) begin
      dfi_rddata_valid <= 1'b1;
      dfi_rddata <= beat_data[t];
    end else if (stray != 0 && $urandom_range(7) == 0) begin
      dfi_rddata_valid <= 1'b1;
      dfi_rddata <= {8{32'hDEAD_BEEF}};
    end else begin
      dfi_rddata_valid <= 1'b0;
    end
  end

  // CONTROL MODEL
  typedef struct { int line; bit rmw; bit zero; logic [RMETA_W-1:0] meta; int id; } expect_t;
  expect_t cw_expect [$];
  expect_t rmw_expect [$];
  expect_t r_expect [$];
  int  line_queue [$];          // lines to push, -1 marks a FIXED access
  bit  cand_valid = 0;
  int  cand_slot;
  int  cand_addr;
  int  pushed = 0;
  int  line_seq = 0;
  int  rmw_queue [$];
  int  meta_mode = 0;            // 0 full lines, 1 mixed beats
  int  cand_drop_rate = 0;

  function automatic logic [RMETA_W-1:0] make_meta(input int seq, input bit zero, input int mode);
    logic [RMETA_W-1:0] m;
    int lo;
    int count;
    lo = 0;
    count = 2;
    if (mode == 1) begin
      case (seq % 3)
        0: begin lo = 0; count = 2; end
        1: begin lo = 32; count = 1; end
        default: begin lo = 40; count = 2; end
      endcase
    end
    if (zero) count = 1 + seq % 3;
    m = '0;
    m[7:0] = 8'(seq);
    m[13:8] = 6'(lo);
    m[16:14] = 3'd5;
    m[25:17] = 9'(count);
    m[31:26] = 6'h3F;
    m[32] = seq % 4 == 3;
    m[33] = zero;
    return m;
  endfunction

  always @(posedge clk) begin
    hdesc_valid <= 1'b0;
    rdesc_valid <= 1'b0;
    cand_drop <= 1'b0;
    if (!rst) begin
      // pushes are sampled at the next edge, so the model updates its state here
      if (rmw_queue.size() != 0 && rmw_slots_free && rdesc_ready && !rdesc_valid && $urandom_range(3) == 0) begin
        int l;
        expect_t e;
        l = rmw_queue.pop_front();
        rdesc_valid <= 1'b1;
        rdesc_pos <= 3'(l % 8);
        rdesc_line <= LINE_W'(l);
        rdesc_id <= 6'(l);
        e.line = l; e.rmw = 1; e.zero = 0; e.meta = {28'd0, 6'(l)}; e.id = l % 64;
        rmw_expect.push_back(e);
        request(ROB_RMW_SLOT0, first_burst(l));
        request(ROB_RMW_SLOT1, first_burst(l) + 1);
      end
      if (line_queue.size() != 0 && hdesc_ready && free_two && !hdesc_valid) begin
        int l;
        expect_t e;
        l = line_queue.pop_front();
        hdesc_valid <= 1'b1;
        e.rmw = 0;
        if (l < 0) begin
          e.line = 0;
          e.zero = 1;
          hdesc_noaccess <= 1'b1;
          hdesc_alloc <= 2'd0;
          hdesc_share <= 1'b0;
          hdesc_pos <= 3'd0;
          hdesc_line <= '0;
        end else begin
          int a;
          bit share;
          a = first_burst(l);
          share = cand_valid && cand_addr == a;
          e.line = l;
          e.zero = 0;
          hdesc_noaccess <= 1'b0;
          hdesc_share <= share;
          hdesc_alloc <= share ? 2'd1 : 2'd2;
          hdesc_slot0 <= share ? TAG_W'(cand_slot) : free_slot0;
          hdesc_slot1 <= share ? free_slot0 : free_slot1;
          hdesc_pos <= 3'(l % 8);
          hdesc_line <= LINE_W'(l);
          if (!share) request(free_slot0, a);
          request(share ? free_slot0 : free_slot1, a + 1);
          burst_line[share ? free_slot0 : free_slot1] = line_seq;
          cand_valid = 1;
          cand_slot = share ? free_slot0 : free_slot1;
          cand_addr = a + 1;
        end
        e.meta = make_meta(line_seq, e.zero, meta_mode);
        e.id = line_seq;
        hdesc_meta <= e.meta;
        cw_expect.push_back(e);
        r_expect.push_back(e);
        line_seq++;
        pushed++;
      end else if (cand_valid && cand_drop_rate != 0 && $urandom_range(cand_drop_rate) == 0) begin
        cand_drop <= 1'b1;
        cand_valid = 0;
      end
    end
  end

  // CODEWORD CHECK
  int errors = 0;
  int cw_count = 0;
  int first_cw_cycle [int];

  always @(posedge clk) begin
    if (!rst && cw_valid && cw_ready) begin
      expect_t e;
      logic [575:0] want;
      logic [CMETA_W-1:0] want_meta;
      if (cw_rmw) begin
        e = rmw_expect.pop_front();
      end else begin
        e = cw_expect.pop_front();
      end
      want = e.zero ? '0 : codeword_of(e.line);
      want_meta = {LINE_W'(e.line), e.meta};
      if (cw_data !== want || cw_meta !== want_meta || cw_rmw !== e.rmw) begin
        errors++;
        if (errors < 10) $display("ERROR cw line %0d rmw %0d zero %0d meta %h want %h", e.line, e.rmw, e.zero, cw_meta, want_meta);
      end
      cw_count++;
    end
  end

  // R CHECK
  int r_lines = 0;
  int r_beat = 0;
  int r_lo = 0;
  int r_first [int];   // line sequence -> cycle of its first R beat

  always @(posedge clk) begin
    if (!rst && axi_rvalid && axi_rready) begin
      expect_t e;
      logic [575:0] cw;
      logic [255:0] want;
      int count;
      e = r_expect[0];
      count = int'(e.meta[25:17]);
      if (r_beat == 0) begin
        r_lo = int'(e.meta[13:8]);
        r_first[e.id] = cyc;
      end
      cw = codeword_of(e.line);
      want = e.zero ? '0 : (r_lo >= 32 ? cw[511:256] : cw[255:0]);
      if (axi_rdata !== want || axi_rid !== e.meta[7:0] || axi_rresp !== (e.zero ? 2'b10 : 2'b00)
          || axi_rlast !== (r_beat == count - 1 && e.meta[32])) begin
        errors++;
        if (errors < 10) $display("ERROR R line %0d beat %0d rid %h resp %0d last %0d", e.line, r_beat, axi_rid, axi_rresp, axi_rlast);
      end
      r_lo = (r_lo + 32) % 64;
      r_beat++;
      if (r_beat == count) begin
        r_beat = 0;
        void'(r_expect.pop_front());
        r_lines++;
      end
    end
  end

  int rmw_expect_done [$];

  always @(posedge clk) begin
    if (!rst && rmw_ret_valid) begin
      logic [575:0] cw;
      cw = codeword_of(rmw_expect_done.pop_front());
      if (rmw_ret_data !== cw[511:0]) begin
        errors++;
        $display("ERROR RMW return data");
      end
    end
  end

  always @(posedge clk) begin
    if (!rst && cw_valid && cw_ready && cw_rmw) rmw_expect_done.push_back(int'(cw_meta[CMETA_W-1:RMETA_W]));
  end

  // COVERAGE
  int cover_credit_wait = 0;
  int cover_conflict = 0;
  int cover_copy = 0;
  int cover_bank_fill = 0;
  int cover_stray = 0;
  int rmw_returns = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (dut.u_assembler.host_valid && dut.u_assembler.credits == 0) cover_credit_wait++;
      for (int p = 0; p < 3; p++) begin
        if (dut.u_assembler.head_valid && dut.u_assembler.head_arrived[p] && !dut.u_assembler.head_filled[p]
            && !dut.u_assembler.head_pending[p] && dut.dfi_valid_q
            && dut.dfi_beat_q[1:0] == dut.u_assembler.head_tag[p][1:0]) cover_conflict++;
        if (dut.u_assembler.fill_now[p] && dut.u_assembler.head_pending[p]) cover_bank_fill++;
      end
      if (dut.u_assembler.fill_now[0] && dut.u_assembler.copy_now[0]) cover_copy++;
      if (dfi_rddata_valid && !dut.beat0_valid && !dut.beat1_valid) cover_stray++;
      if (rmw_ret_valid) rmw_returns++;
    end
  end

  // FREE SLOTS
  // Offered slots are host slots, and two of them are always on offer: the
  // slot table is sized to what the descriptor queue reaches, so it never
  // runs out. This bench pushes at most every second cycle and so keeps one
  // line fewer in flight than the remap, which pushes back to back: every
  // host slot must be taken but the top one of each finder's half, which
  // only the remap reaches. The low finder has the upper slots.
  bit slot_checks_on = 0;
  int low_base = ROB_HOST_SLOTS / 2;
  int slot_waits = 0;
  bit slot_taken [ROB_HOST_SLOTS];

  function automatic int slots_taken();
    int n;
    n = 0;
    foreach (slot_taken[i]) n += int'(slot_taken[i]);
    return n;
  endfunction

  always @(posedge clk) begin
    if (!rst && slot_checks_on) begin
      if (!free_two) begin
        slot_waits++;
        if (slot_waits < 4) $display("ERROR no two free slots on offer at cycle %0d", cyc);
      end else if (int'(free_slot0) >= ROB_HOST_SLOTS || int'(free_slot1) >= ROB_HOST_SLOTS
                   || free_slot0 == free_slot1) begin
        errors++;
        $display("ERROR free slots %0d and %0d offered", free_slot0, free_slot1);
      end
      if (hdesc_valid && hdesc_ready && !hdesc_noaccess) begin
        if (hdesc_alloc == 2'd2) slot_taken[int'(hdesc_slot0) % ROB_HOST_SLOTS] = 1'b1;
        slot_taken[int'(hdesc_slot1) % ROB_HOST_SLOTS] = 1'b1;
      end
    end
  end

  // PHASES
  task automatic wait_idle(input int limit);
    int start;
    start = cyc;
    while ((line_queue.size() != 0 || r_expect.size() != 0 || rmw_expect.size() != 0
            || pending.size() != 0 || rmw_queue.size() != 0) && cyc - start < limit) @(posedge clk);
    repeat (20) @(posedge clk);
    if (r_expect.size() != 0 || rmw_expect.size() != 0) begin
      errors++;
      $display("ERROR phase did not drain: %0d R lines, %0d RMW lines left", r_expect.size(), rmw_expect.size());
    end
  endtask

  task automatic latency_case(input int line, input int gap, output int lat);
    int seq;
    seq = line_seq;
    line_queue.push_back(line);
    wait_idle(2000);
    lat = r_first[seq] - last_beat_cycle[seq];
  endtask

  int worst;
  int lat;
  int start_cycle;
  int end_cycle;

  initial begin
    int base;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);
    slot_checks_on = 1;

    // LATENCY: one random line at a time, bursts back to back
    worst = 0;
    for (int k = 0; k < 8; k++) begin
      cand_valid = 0;
      latency_case(1000 + 8 * 3 * k + k, 0, lat);
      $display("clean read latency k=%0d: %0d cycles", k, lat);
      if (lat > worst) worst = lat;
    end
    // LATENCY: first burst long rmw_before the second
    for (int k = 0; k < 8; k++) begin
      int l;
      int seq;
      cand_valid = 0;
      l = 3000 + 8 * 5 * k + k;
      seq = line_seq;
      return_mode = 0;
      line_queue.push_back(l);
      // hold back the second burst
      while (pending.size() < 2) @(posedge clk);
      pending[1].ready = cyc + 60;
      wait_idle(2000);
      lat = r_first[seq] - last_beat_cycle[seq];
      $display("clean read latency split bursts k=%0d: %0d cycles", k, lat);
      if (lat > worst) worst = lat;
    end
    $display("clean_read_latency %0d", worst);
    if (worst > 8) begin
      errors++;
      $display("ERROR clean read latency above 8 cycles");
    end

    // RATE: sequential stream of full lines, returns in order back to back
    latency = 40;
    base = 8 * 7 * 20;
    cand_valid = 0;
    for (int i = 0; i < 256; i++) line_queue.push_back(base + i);
    begin
      int seq0;
      seq0 = line_seq;
      wait_idle(5000);
      start_cycle = r_first[seq0 + 64];
      end_cycle = r_first[seq0 + 64 + 128];
      $display("read_cycles_per_8_lines %0.2f", real'(end_cycle - start_cycle) / 16.0);
      if (end_cycle - start_cycle > 16 * 18) begin
        errors++;
        $display("ERROR sequential read rate below 8 lines per 18 cycles");
      end
    end

    // REACH: a long round trip keeps the descriptor queue full, first with a
    // sequential stream, which takes every low slot, then with lines that
    // share no burst, which take a low and a high slot each.
    latency = 400;
    cand_valid = 0;
    for (int i = 0; i < 160; i++) line_queue.push_back(base + 512 + i);
    for (int i = 0; i < 160; i++) line_queue.push_back(base + 1024 + 16 * i);
    wait_idle(8000);
    $display("reorder reach: %0d of %0d host slots taken", slots_taken(), ROB_HOST_SLOTS);
    foreach (slot_taken[i]) begin
      if (!slot_taken[i] && i != low_base - 1 && i != ROB_HOST_SLOTS - 1) begin
        errors++;
        $display("ERROR host slot %0d never taken", i);
      end
    end

    // RANDOM: out-of-order returns, sharing, RMW, FIXED, credits and stalls
    return_mode = 1;
    latency = 30;
    meta_mode = 1;
    stray = 1;
    cand_drop_rate = 40;
    for (int i = 0; i < 600; i++) begin
      int r;
      r = $urandom_range(9);
      if (r == 0) line_queue.push_back(-1);
      else if (r < 4) line_queue.push_back(base + 4096 + $urandom_range(2000));
      else line_queue.push_back(base + 8192 + i);
      if ($urandom_range(15) == 0) rmw_queue.push_back(base + 12000 + $urandom_range(500));
    end
    fork
      begin
        while (line_queue.size() != 0 || r_expect.size() != 0) begin
          @(posedge clk);
          rready_next <= $urandom_range(3) != 0;
          stall_next <= $urandom_range(5) == 0;
        end
      end
    join_none
    wait_idle(60000);
    rready_next <= 1'b1;
    stall_next <= 1'b0;
    $display("random phase: %0d codewords, %0d R lines", cw_count, r_lines);

    // R HELD LOW: host lines wait for credits, a read-modify-write line still passes
    stray = 0;
    cand_drop_rate = 0;
    rready_next <= 1'b0;
    for (int i = 0; i < 16; i++) line_queue.push_back(base + 20000 + i);
    begin
      int rmw_before;
      int start;
      rmw_before = rmw_returns;
      repeat (300) @(posedge clk);
      rmw_queue.push_back(base + 30000);
      start = cyc;
      while (rmw_returns == rmw_before && cyc - start < 1000) @(posedge clk);
      if (rmw_returns == rmw_before) begin
        errors++;
        $display("ERROR read-modify-write line blocked behind R");
      end
      if (r_lines != 1192 || dut.u_assembler.credits != 0) begin
        errors++;
        $display("ERROR credits: %0d R lines, %0d credits left", r_lines, dut.u_assembler.credits);
      end
    end
    rready_next <= 1'b1;
    wait_idle(5000);
    $display("coverage: credit waits %0d, bank conflicts %0d, shared beat reuse %0d, bank fills %0d, ignored beats %0d, rmw returns %0d",
             cover_credit_wait, cover_conflict, cover_copy, cover_bank_fill, cover_stray, rmw_returns);

    if (slot_waits != 0) begin
      errors++;
      $display("ERROR %0d cycles without two free slots on offer", slot_waits);
    end
    if (errors == 0) $display("PASS read_reorder_tb");
    else $display("FAIL read_reorder_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL read_reorder_tb: timeout");
    $finish;
  end

endmodule
