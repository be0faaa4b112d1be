`timescale 1ns/1ps

module ibecc_tb;
  import ibecc_tb_pkg::*;

  localparam int SPEC_CHIEN_POSITIONS = 4;   // P as the specification states it
  localparam int SPEC_HOST_SLOTS = 75;       // reorder slots that serve host reads
  localparam int SPEC_ROUND_TRIP = 73;       // longest round trip that keeps 8 lines per 18 cycles
  localparam bit [31:0] ID_VALUE = 32'h1BEC_C001;
  localparam bit [31:0] RESET_ERROR_VALUE = 32'hDEAD_0000;

  // RUN SETTINGS
  real period_ns = 0.889;
  string test_name = "workload";
  int seed = 1;
  int error_count = 0;
  bit trace = 1'b0;
  bit checks_on = 1'b0;
  bit ring_checks_on = 1'b0;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic [7:0] axi_awid = '0;
  logic [33:0] axi_awaddr = '0;
  logic [7:0] axi_awlen = '0;
  logic [2:0] axi_awsize = '0;
  logic [1:0] axi_awburst = '0;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [255:0] axi_wdata = '0;
  logic [31:0] axi_wstrb = '0;
  logic axi_wlast = 1'b0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [7:0] axi_bid;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [7:0] axi_arid = '0;
  logic [33:0] axi_araddr = '0;
  logic [7:0] axi_arlen = '0;
  logic [2:0] axi_arsize = '0;
  logic [1:0] axi_arburst = '0;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [7:0] axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic axi_rvalid;
  logic axi_rready = 1'b0;

  logic sch_req_valid;
  logic sch_req_ready;
  logic sch_req_write;
  logic [28:0] sch_req_addr;
  logic [6:0] sch_req_tag;
  logic sch_wdata_valid = 1'b0;
  logic [6:0] sch_wdata_tag = '0;
  logic sch_rtag_valid = 1'b0;
  logic [6:0] sch_rtag = '0;
  logic [255:0] dfi_wrdata;
  logic [31:0] dfi_wrdata_mask;
  logic dfi_wrdata_en;
  logic [255:0] dfi_rddata = '0;
  logic dfi_rddata_valid = 1'b0;

  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic [7:0] ring_node_id = 8'h5A;

  ibecc dut (.*);

  // REPORTING

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 30)
      $display("BENCH FAIL %0.3f ns test=%s: %s", $realtime, test_name, message);
    if (error_count == 30) begin
      $display("BENCH FAIL stopping after %0d errors", error_count);
      $finish;
    end
  endfunction

  // A hang ends the run at once, so that a stuck design costs no more time.
  task automatic give_up();
    $display("BENCH FAIL test=%s stopped after a time-out", test_name);
    $finish;
  endtask

  function automatic void note(string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void figure(string name, real value);
    $display("FIGURE %s %0.2f", name, value);
  endfunction

  // CLOCKS

  initial begin
    real high;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.889;
    high = real'(int'(period_ns * 500.0)) / 1000.0;
    #(period_ns);
    forever begin
      clk = 1'b1;
      #(high);
      clk = 1'b0;
      #(period_ns - high);
    end
  end

  initial begin
    #1.3;
    forever begin
      ring_clk = 1'b1;
      #2.5;
      ring_clk = 1'b0;
      #2.5;
    end
  end

  longint cyc = 0;                 // index of the core cycle that ends at the next edge
  longint rcyc = 0;
  longint rst_fall_cyc = -10;
  longint ring_rst_fall_rcyc = -10;

  always @(posedge clk) cyc <= cyc + 1;
  always @(posedge ring_clk) rcyc <= rcyc + 1;
  longint rst_rise_cyc = -10;
  longint ring_rst_rise_rcyc = -10;

  always @(negedge rst_n) rst_fall_cyc = cyc;
  always @(posedge rst_n) rst_rise_cyc = cyc;
  always @(negedge ring_rst_n) ring_rst_fall_rcyc = rcyc;
  always @(posedge ring_rst_n) ring_rst_rise_rcyc = rcyc;

  // A reset that falls between two edges counts from the first of them.
  function automatic bit core_reset_now();
    return !rst_n || rst_fall_cyc == cyc;
  endfunction

  function automatic bit ring_reset_now();
    return !ring_rst_n || ring_rst_fall_rcyc == rcyc;
  endfunction

  // Ports are closed from the third edge after a reset asserts until the fifth edge after it is
  // released. On the first two edges the logic behind a port is not yet in reset, so a transfer
  // there is accepted and then lost with the reset.
  function automatic bit core_ports_closed();
    if (cyc - rst_fall_cyc < 2) return 1'b0;
    return core_reset_now() || cyc - rst_rise_cyc < 5;
  endfunction

  function automatic bit ring_ports_closed();
    if (rcyc - ring_rst_fall_rcyc < 2) return 1'b0;
    return ring_reset_now() || rcyc - ring_rst_rise_rcyc < 5;
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // MODEL VECTORS

  cw_t vec_codeword[256];
  cw_t vec_in[512];
  cw_t vec_out[512];
  cw_t vec_pattern[512];
  bit [7:0] vec_status[512];
  bit [7:0] vec_index[512];

  function automatic void load_vectors();
    int bad;
    $readmemh("tests/cases/codewords.hex", vec_codeword);
    $readmemh("tests/cases/decode_in.hex", vec_in);
    $readmemh("tests/cases/decode_out.hex", vec_out);
    $readmemh("tests/cases/error_patterns.hex", vec_pattern);
    $readmemh("tests/cases/decode_status.hex", vec_status);
    $readmemh("tests/cases/decode_index.hex", vec_index);
    bad = 0;
    for (int n = 0; n < 256; n++)
      if (codeword(vec_codeword[n][511:0]) != vec_codeword[n]) bad++;
    if (bad != 0) fail($sformatf("bench encoder disagrees with %0d of the model's codewords (or the vectors are missing)", bad));
    bad = 0;
    for (int n = 0; n < 512; n++)
      if ((vec_in[n] ^ vec_pattern[n]) != vec_codeword[vec_index[n]]) bad++;
    if (bad != 0) fail($sformatf("%0d decode vectors do not match their codeword and pattern", bad));
    if (vec_codeword[1] == '0) fail("model vectors not loaded");
  endfunction

  // Raw word of a stored line that the model decodes as uncorrectable.
  function automatic int uncorrectable_vector(int n);
    int found;
    found = 0;
    for (int v = 0; v < 512; v++)
      if (vec_status[v][1:0] == 2'd2) begin
        if (found == n) return v;
        found++;
      end
    fail("no uncorrectable vector left");
    return 0;
  endfunction

  function automatic void preload_vector(bit [27:0] line, int v);
    shadow::preload(line, vec_in[v], vec_out[v][511:0], vec_status[v][1:0] == 2'd2);
  endfunction

  // AXI MASTER

  txn aw_q[$];
  txn w_q[$];
  txn b_q[$];
  txn ar_q[$];
  txn r_q[$];
  int w_beat = 0;
  int r_beat = 0;
  bit valid_through_reset = 1'b0;
  int rready_pct = 100;
  int bready_pct = 100;
  int wvalid_pct = 100;
  bit rready_low = 1'b0;
  bit bready_low = 1'b0;
  bit record_r = 1'b0;
  bit record_w = 1'b0;
  longint r_times[$];
  longint w_times[$];
  bit r_stalled = 1'b0;
  bit [266:0] r_stalled_value = '0;
  bit b_stalled = 1'b0;
  bit [9:0] b_stalled_value = '0;
  longint line_reads_done = 0;

  function automatic void show_versions(txn t);
    line_hist h;
    if (!t.write) return;
    for (int a = 0; a < t.acc_line.size(); a++) begin
      h = shadow::get_hist(t.acc_line[a]);
      h.presented[t.acc_version[a]] = 1'b1;
    end
  endfunction

  function automatic void read_accepted(txn t);
    line_hist h;
    t.handshake_cycle = cyc;
    for (int a = 0; a < t.acc_line.size(); a++) begin
      h = shadow::get_hist(t.acc_line[a]);
      t.acc_minv[a] = 0;
      for (int v = h.data.size() - 1; v >= 0; v--)
        if (!h.dead[v] && h.bdone[v] < cyc) begin
          t.acc_minv[a] = v;
          break;
        end
    end
  endfunction

  function automatic string diff_text(bit [255:0] seen, bit [255:0] expected);
    for (int n = 0; n < 32; n++)
      if (seen[8*n +: 8] != expected[8*n +: 8])
        return $sformatf("lane %0d seen %02x expected %02x", n, seen[8*n +: 8], expected[8*n +: 8]);
    return "data equal";
  endfunction

  function automatic void check_r_beat(txn t, int beat);
    line_hist h;
    int a;
    int half;
    int keep[$];
    int last;
    int v;
    bit [1:0] resp;
    if (axi_rid != t.id) fail($sformatf("RID %02x, expected %02x", axi_rid, t.id));
    if (axi_rlast != (beat == t.len)) fail($sformatf("RLAST %0d on beat %0d of %0d", axi_rlast, beat, t.len + 1));
    if (shadow::refused(t.burst, t.len, t.size)) begin
      if (axi_rresp != SLVERR || axi_rdata != '0)
        fail($sformatf("refused read beat %0d: RRESP %0d, data nonzero %0d", beat, axi_rresp, axi_rdata != '0));
      return;
    end
    a = t.beat_access[beat];
    h = shadow::get_hist(t.acc_line[a]);
    half = int'(t.beat_addr[beat][5]);
    if (beat == t.acc_first[a]) begin
      t.cand.delete();
      last = t.acc_minv[a];
      for (v = h.data.size() - 1; v > t.acc_minv[a]; v--)
        if (h.presented[v] && !h.dead[v]) begin
          last = v;
          break;
        end
      for (v = t.acc_minv[a]; v <= last; v++)
        if (!h.dead[v] && v >= h.floor) t.cand.push_back(v);
      line_reads_done++;
    end
    if (h.unknown) return;
    foreach (t.cand[i]) begin
      v = t.cand[i];
      resp = h.bad[v] ? SLVERR : OKAY;
      if (axi_rresp == resp && axi_rdata == h.data[v][256 * half +: 256]) keep.push_back(v);
    end
    if (keep.size() == 0) begin
      v = t.cand.size() > 0 ? t.cand[t.cand.size() - 1] : 0;
      fail($sformatf("R line %07x half %0d beat %0d (id %02x, AR at cycle %0d): RRESP %0d expected %0d, %s, %0d versions allowed",
                     t.acc_line[a], half, beat, t.id, t.handshake_cycle, axi_rresp, h.bad[v] ? SLVERR : OKAY,
                     diff_text(axi_rdata, h.data[v][256 * half +: 256]), t.cand.size()));
      t.cand.delete();
      t.cand.push_back(v);
    end else begin
      t.cand = keep;
    end
    if (beat == t.len || t.beat_access[beat + 1] != a) h.floor = t.cand[0];
  endfunction

  function automatic void b_received(txn t);
    line_hist h;
    if (axi_bid != t.id) fail($sformatf("BID %02x, expected %02x", axi_bid, t.id));
    if (axi_bresp != t.bresp)
      fail($sformatf("BRESP %0d, expected %0d (write at %09x len %0d)", axi_bresp, t.bresp, t.addr, t.len + 1));
    if (!t.w_done) fail("B before the last W beat");
    t.b_cycle = cyc;
    for (int a = 0; a < t.acc_line.size(); a++) begin
      h = shadow::get_hist(t.acc_line[a]);
      h.bdone[t.acc_version[a]] = cyc;
    end
    t.done = 1'b1;
  endfunction

  // Writes still open when the core resets are lost, and their versions with them.
  function automatic void master_drop();
    line_hist h;
    txn open[$];
    open = {w_q, b_q};
    foreach (open[i])
      if (open[i].write)
        for (int a = 0; a < open[i].acc_line.size(); a++) begin
          h = shadow::get_hist(open[i].acc_line[a]);
          h.dead[open[i].acc_version[a]] = 1'b1;
          h.unknown = 1'b1;
        end
    w_q.delete();
    b_q.delete();
    r_q.delete();
    w_beat = 0;
    r_beat = 0;
    r_stalled = 1'b0;
    b_stalled = 1'b0;
  endfunction

  always @(posedge clk) begin
    txn t;
    if (core_reset_now()) begin
      if (w_q.size() != 0 || b_q.size() != 0 || r_q.size() != 0) master_drop();
      axi_wvalid <= 1'b0;
      if (!valid_through_reset) begin
        axi_awvalid <= 1'b0;
        axi_arvalid <= 1'b0;
      end
    end else begin
      // AW
      if (axi_awvalid && axi_awready) begin
        t = aw_q.pop_front();
        show_versions(t);
        if (trace)
          for (int i = 0; i <= t.len; i++)
            note($sformatf("cycle %0d AW id %02x addr %09x len %0d size %0d burst %0d beat %0d strobes %08x data %064x",
                           cyc, t.id, t.addr, t.len, t.size, t.burst, i, t.wstrb[i], t.wdata[i]));
        t.handshake_cycle = cyc;
        b_q.push_back(t);
        w_q.push_back(t);
      end
      if (aw_q.size() != 0) begin
        t = aw_q[0];
        t.shown = 1'b1;
        axi_awvalid <= 1'b1;
        axi_awid <= t.id;
        axi_awaddr <= t.addr;
        axi_awlen <= 8'(t.len);
        axi_awsize <= 3'(t.size);
        axi_awburst <= 2'(t.burst);
      end else begin
        axi_awvalid <= 1'b0;
      end

      // W
      if (axi_wvalid && axi_wready) begin
        if (w_q.size() == 0) begin
          fail("W handshake with no write open");
        end else begin
          if (record_w) w_times.push_back(cyc);
          w_beat++;
          if (w_beat > w_q[0].len) begin
            w_q[0].w_done = 1'b1;
            t = w_q.pop_front();
            w_beat = 0;
          end
        end
      end
      if (axi_wvalid && !axi_wready) begin
      end else if (w_q.size() != 0 && int'($urandom_range(99)) < wvalid_pct) begin
        t = w_q[0];
        axi_wvalid <= 1'b1;
        axi_wdata <= t.wdata[w_beat];
        axi_wstrb <= t.wstrb[w_beat];
        axi_wlast <= (w_beat == t.len);
      end else begin
        axi_wvalid <= 1'b0;
        axi_wdata <= {8{$urandom}};
        axi_wstrb <= $urandom;
        axi_wlast <= 1'($urandom);
      end

      // B
      if (checks_on && b_stalled && (!axi_bvalid || {axi_bid, axi_bresp} != b_stalled_value))
        fail("B changed or dropped before BREADY");
      b_stalled = axi_bvalid && !axi_bready;
      b_stalled_value = {axi_bid, axi_bresp};
      if (axi_bvalid && axi_bready) begin
        if (b_q.size() == 0) begin
          fail($sformatf("B with no write open (BID %02x)", axi_bid));
        end else begin
          t = b_q.pop_front();
          b_received(t);
        end
      end
      axi_bready <= !bready_low && int'($urandom_range(99)) < bready_pct;

      // AR
      if (axi_arvalid && axi_arready) begin
        t = ar_q.pop_front();
        read_accepted(t);
        window_accesses(t);
        if (trace) note($sformatf("cycle %0d AR id %02x addr %09x len %0d size %0d burst %0d", cyc, t.id, t.addr, t.len, t.size, t.burst));
        r_q.push_back(t);
      end
      if (ar_q.size() != 0) begin
        t = ar_q[0];
        t.shown = 1'b1;
        axi_arvalid <= 1'b1;
        axi_arid <= t.id;
        axi_araddr <= t.addr;
        axi_arlen <= 8'(t.len);
        axi_arsize <= 3'(t.size);
        axi_arburst <= 2'(t.burst);
      end else begin
        axi_arvalid <= 1'b0;
      end

      // R
      if (checks_on && r_stalled && (!axi_rvalid || {axi_rid, axi_rdata, axi_rresp, axi_rlast} != r_stalled_value))
        fail("R changed or dropped before RREADY");
      r_stalled = axi_rvalid && !axi_rready;
      r_stalled_value = {axi_rid, axi_rdata, axi_rresp, axi_rlast};
      if (axi_rvalid && r_q.size() != 0)
        if (r_q[0].first_valid_cycle < 0) r_q[0].first_valid_cycle = cyc;
      if (axi_rvalid && axi_rready) begin
        if (r_q.size() == 0) begin
          fail($sformatf("R beat with no read open (RID %02x)", axi_rid));
        end else begin
          t = r_q[0];
          if (trace) note($sformatf("cycle %0d R id %02x resp %0d last %0d data %064x", cyc, axi_rid, axi_rresp, axi_rlast, axi_rdata));
          check_r_beat(t, r_beat);
          if (record_r) r_times.push_back(cyc);
          r_beat++;
          if (r_beat > t.len) begin
            t.done = 1'b1;
            t = r_q.pop_front();
            r_beat = 0;
          end
        end
      end
      axi_rready <= !rready_low && int'($urandom_range(99)) < rready_pct;
    end
  end

  // SCHEDULER AND DRAM

  class sched_req;
    bit write;
    bit [28:0] addr;
    bit [6:0] tag;
    longint seq;
    longint accepted;
    longint ready_at;
    longint announced;
    bit pulled;
  endclass

  class dfi_event;
    longint when;
    int beat;
    bit [255:0] data;
    sched_req request;
  endclass

  sched_req rd_q[$];
  sched_req wr_q[$];
  dfi_event rd_beats[$];
  dfi_event wr_caps[$];
  longint req_seq = 0;
  longint last_announce = -10;
  longint last_wdata = -10;
  bit sch_ready_q = 1'b0;
  bit req_stalled = 1'b0;
  bit [36:0] req_stalled_value = '0;
  longint rd_req_count = 0;
  longint wr_req_count = 0;

  int sch_ready_pct = 100;
  bit block_on = 1'b0;
  bit [28:0] block_addr = '0;
  bit block_write = 1'b0;
  int rd_lat_min = 16;
  int rd_lat_max = 16;
  int wr_lat_min = 4;
  int wr_lat_max = 4;
  int write_data_delay = 2;        // fast scheduler, write acceptance to write-data request
  int rd_order = 0;                // 0 in order, 1 random, 2 by ready time
  int rd_gap_pct = 0;
  int spurious_pct = 0;
  bit hold_reads = 1'b0;
  bit hold_writes = 1'b0;
  bit hold_read_addr[bit [28:0]];
  bit hold_write_addr[bit [28:0]];

  assign sch_req_ready = rst_n && sch_ready_q &&
                         !(block_on && sch_req_valid && sch_req_addr == block_addr && sch_req_write == block_write);

  function automatic bit read_eligible(sched_req r);
    if (hold_reads || r.ready_at > cyc + 1 || hold_read_addr.exists(r.addr)) return 1'b0;
    foreach (wr_q[i])
      if (wr_q[i].seq < r.seq && wr_q[i].addr == r.addr) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit write_eligible(sched_req w);
    if (w.pulled || hold_writes || w.ready_at > cyc + 1 || hold_write_addr.exists(w.addr)) return 1'b0;
    foreach (rd_q[i])
      if (rd_q[i].seq < w.seq && rd_q[i].addr == w.addr) return 1'b0;
    return 1'b1;
  endfunction

  // Every byte the engine writes must belong to a codeword the host has asked for.
  function automatic void capture_beat(sched_req w, int beat);
    bit [511:0] burst;
    longint line;
    int position;
    line_hist h;
    bit found;
    byte unsigned value;
    burst = shadow::dram_burst(w.addr);
    for (int n = 0; n < 32; n++) begin
      if (dfi_wrdata_mask[n]) continue;
      value = dfi_wrdata[8*n +: 8];
      burst[8 * (32 * beat + n) +: 8] = value;
      burst_byte(w.addr, 32 * beat + n, line, position);
      if (line < 0) begin
        fail($sformatf("write to burst 63 of row %0d", w.addr[28:6]));
        continue;
      end
      h = shadow::get_hist(28'(line));
      if (h.unknown) continue;
      found = 1'b0;
      for (int v = 0; v < h.data.size(); v++)
        if (h.engine[v] && !h.bad[v] && h.cw[v][8*position +: 8] == value) begin
          found = 1'b1;
          break;
        end
      if (!found)
        fail($sformatf("DFI write burst %07x beat %0d byte %0d: %02x is no codeword byte %0d of line %07x written by the host",
                       w.addr, beat, n, value, position, line));
    end
    shadow::dram[w.addr] = burst;
  endfunction

  // READ WINDOWS AT THE REQUEST PORT
  // Each host line access, in AR order, is matched with the read requests whose data it uses:
  // bursts b and b + 1, or b + 1 alone with the latest host read of b when it shares that burst.
  // No write to either burst may be accepted between the two requests of a line that reads both.
  // A shared line holds its copy of b, so writes to b after that read are harmless, and writes
  // to b + 1 are harmless before its sharing decision. The line still reads one version as long
  // as every write to b + 1 in the interval comes before every write to b.
  bit [27:0] window_lines[$];
  bit window_first = 1'b0;
  longint window_start = 0;
  longint old_start = -1;
  bit [28:0] old_addr = '0;
  longint host_read_seen[bit [28:0]];
  longint write_times[bit [28:0]][$];
  int windows_checked = 0;
  int windows_shared = 0;
  int shared_second_writes = 0;

  function automatic void window_accesses(txn t);
    foreach (t.acc_line[a]) window_lines.push_back(t.acc_line[a]);
  endfunction

  // First write to a burst after the start, and last one so far; -1 when there is none.
  function automatic longint first_write(bit [28:0] address, longint start);
    if (write_times.exists(address))
      foreach (write_times[address][i])
        if (write_times[address][i] > start) return write_times[address][i];
    return -1;
  endfunction

  function automatic longint last_write(bit [28:0] address, longint start);
    if (write_times.exists(address) && write_times[address].size() != 0)
      if (write_times[address][$] > start) return write_times[address][$];
    return -1;
  endfunction

  function automatic void close_window(bit [28:0] first, longint start, bit shared, string what);
    longint reused;
    longint second;
    windows_checked++;
    reused = first_write(first, start);
    second = last_write(first + 1, start);
    if (second >= 0 && shared) shared_second_writes++;
    if (shared ? (reused >= 0 && second > reused) : (reused >= 0 || second >= 0))
      fail($sformatf("%s of bursts %07x and %07x from cycle %0d to %0d: writes accepted at cycles %0d and %0d",
                     what, first, first + 1, start, cyc, reused, second));
  endfunction

  function automatic void request_window(sched_req r);
    bit [28:0] first;
    if (r.write) begin
      write_times[r.addr].push_back(cyc);
      if (write_times[r.addr].size() > 16) void'(write_times[r.addr].pop_front());
      return;
    end
    if (r.tag >= 7'd126) begin
      if (old_start < 0) begin
        old_start = cyc;
        old_addr = r.addr;
      end else begin
        if (r.addr != old_addr + 1) fail($sformatf("old-line read of bursts %07x and %07x", old_addr, r.addr));
        close_window(old_addr, old_start, 1'b0, "old-line read");
        old_start = -1;
      end
      return;
    end
    if (window_lines.size() == 0) begin
      fail($sformatf("host read of burst %07x with no line access open", r.addr));
      return;
    end
    first = burst_address(window_lines[0]);
    if (!window_first && r.addr == first) begin
      window_first = 1'b1;
      window_start = cyc;
    end else if (r.addr == first + 1) begin
      if (!window_first) begin
        windows_shared++;
        if (!host_read_seen.exists(first)) fail($sformatf("line %07x shares burst %07x, which was never read", window_lines[0], first));
        else close_window(first, host_read_seen[first], 1'b1, "shared line read");
      end else begin
        close_window(first, window_start, 1'b0, "line read");
      end
      window_first = 1'b0;
      void'(window_lines.pop_front());
    end else begin
      fail($sformatf("host read of burst %07x while line %07x is due", r.addr, window_lines[0]));
    end
    host_read_seen[r.addr] = cyc;
  endfunction

  function automatic void sched_reset();
    window_lines.delete();
    window_first = 1'b0;
    old_start = -1;
    host_read_seen.delete();
    write_times.delete();
    rd_q.delete();
    wr_q.delete();
    rd_beats.delete();
    wr_caps.delete();
    req_stalled = 1'b0;
    last_announce = -10;
    last_wdata = -10;
  endfunction

  always @(posedge clk) begin
    sched_req r;
    dfi_event e;
    int pick;
    int eligible[$];
    bit expect_en;
    if (core_reset_now()) begin
      sched_reset();
      sch_ready_q <= 1'b0;
      sch_wdata_valid <= 1'b0;
      sch_rtag_valid <= 1'b0;
      dfi_rddata_valid <= 1'b0;
    end else begin
      if (trace && (sch_rtag_valid || dfi_rddata_valid || sch_wdata_valid || dfi_wrdata_en))
        note($sformatf("cycle %0d pins: rtag_valid %0d tag %0d rddata_valid %0d rddata %08x wdata_valid %0d wrdata_en %0d",
                       cyc, sch_rtag_valid, sch_rtag, dfi_rddata_valid, dfi_rddata[31:0], sch_wdata_valid, dfi_wrdata_en));

      // write data at the DFI pins
      expect_en = 1'b0;
      if (wr_caps.size() != 0) expect_en = wr_caps[0].when == cyc;
      if (checks_on && dfi_wrdata_en != expect_en)
        fail($sformatf("dfi_wrdata_en %0d, expected %0d", dfi_wrdata_en, expect_en));
      if (expect_en) begin
        e = wr_caps.pop_front();
        capture_beat(e.request, e.beat);
        if (e.beat == 1)
          foreach (wr_q[i])
            if (wr_q[i] == e.request) begin
              wr_q.delete(i);
              break;
            end
      end

      // burst requests
      if (checks_on && req_stalled && (!sch_req_valid || {sch_req_write, sch_req_addr, sch_req_tag} != req_stalled_value))
        fail("burst request changed or dropped before ready");
      req_stalled = sch_req_valid && !sch_req_ready;
      req_stalled_value = {sch_req_write, sch_req_addr, sch_req_tag};
      if (sch_req_valid && sch_req_ready) begin
        r = new();
        r.write = sch_req_write;
        r.addr = sch_req_addr;
        r.tag = sch_req_tag;
        r.seq = req_seq++;
        r.accepted = cyc;
        r.announced = -1;
        r.pulled = 1'b0;
        if (trace) note($sformatf("cycle %0d accept %s burst %07x tag %0d", cyc, r.write ? "write" : "read", r.addr, r.tag));
        if (sch_req_addr[5:0] == 6'd63) fail($sformatf("request to burst 63 of row %0d", sch_req_addr[28:6]));
        request_window(r);
        if (!r.write && r.tag < 7'(SPEC_HOST_SLOTS)) host_tag_used[r.tag] = 1'b1;
        if (r.write) begin
          foreach (wr_q[i])
            if (wr_q[i].tag == r.tag) fail($sformatf("write tag %0d reused while open", r.tag));
          r.ready_at = cyc + wr_lat_min + $urandom_range(wr_lat_max - wr_lat_min);
          wr_q.push_back(r);
          wr_req_count++;
        end else begin
          if (r.tag >= 7'(SPEC_HOST_SLOTS) && r.tag < 7'd126)
            fail($sformatf("read tag %0d is neither a host slot (0 to %0d) nor an old-line slot", r.tag,
                           SPEC_HOST_SLOTS - 1));
          foreach (rd_q[i])
            if (rd_q[i].tag == r.tag) fail($sformatf("read tag %0d reused while open", r.tag));
          foreach (rd_beats[i])
            if (rd_beats[i].request.tag == r.tag) fail($sformatf("read tag %0d reused while its data returns", r.tag));
          r.ready_at = cyc + rd_lat_min + $urandom_range(rd_lat_max - rd_lat_min);
          rd_q.push_back(r);
          rd_req_count++;
        end
      end

      // read return announce, two cycles ahead of the data
      pick = -1;
      eligible.delete();
      if (cyc + 1 >= last_announce + 2 && rd_q.size() != 0 && int'($urandom_range(99)) >= rd_gap_pct) begin
        if (rd_order == 0) begin
          if (read_eligible(rd_q[0])) pick = 0;
        end else begin
          foreach (rd_q[i])
            if (read_eligible(rd_q[i])) eligible.push_back(i);
          if (eligible.size() != 0) begin
            if (rd_order == 1) begin
              pick = eligible[$urandom_range(eligible.size() - 1)];
            end else begin
              pick = eligible[0];
              foreach (eligible[i])
                if (rd_q[eligible[i]].ready_at < rd_q[pick].ready_at) pick = eligible[i];
            end
          end
        end
      end
      if (pick >= 0) begin
        r = rd_q[pick];
        rd_q.delete(pick);
        r.announced = cyc + 1;
        if (trace) note($sformatf("cycle %0d announce burst %07x tag %0d", cyc + 1, r.addr, r.tag));
        last_announce = cyc + 1;
        sch_rtag_valid <= 1'b1;
        sch_rtag <= r.tag;
        for (int beat = 0; beat < 2; beat++) begin
          e = new();
          e.when = cyc + 3 + beat;
          e.beat = beat;
          e.data = shadow::dram_burst(r.addr)[256 * beat +: 256];
          e.request = r;
          rd_beats.push_back(e);
        end
      end else begin
        sch_rtag_valid <= 1'b0;
        sch_rtag <= 7'($urandom);
      end

      // read data at the DFI pins
      e = null;
      if (rd_beats.size() != 0)
        if (rd_beats[0].when == cyc + 1) e = rd_beats.pop_front();
      if (e != null) begin
        dfi_rddata_valid <= 1'b1;
        dfi_rddata <= e.data;
      end else begin
        dfi_rddata_valid <= int'($urandom_range(99)) < spurious_pct;
        dfi_rddata <= {8{$urandom}};
      end

      // write data request, beats four cycles later
      pick = -1;
      if (cyc + 1 >= last_wdata + 2)
        foreach (wr_q[i])
          if (write_eligible(wr_q[i])) begin
            pick = i;
            break;
          end
      if (pick >= 0) begin
        r = wr_q[pick];
        r.pulled = 1'b1;
        if (trace) note($sformatf("cycle %0d write data request burst %07x tag %0d", cyc + 1, r.addr, r.tag));
        last_wdata = cyc + 1;
        sch_wdata_valid <= 1'b1;
        sch_wdata_tag <= r.tag;
        for (int beat = 0; beat < 2; beat++) begin
          e = new();
          e.when = cyc + 5 + beat;
          e.beat = beat;
          e.request = r;
          wr_caps.push_back(e);
        end
      end else begin
        sch_wdata_valid <= 1'b0;
        sch_wdata_tag <= 7'($urandom);
      end

      sch_ready_q <= int'($urandom_range(99)) < sch_ready_pct;
    end
  end

  // READ TAGS IN FLIGHT
  // Sampled between edges. Old-line reads use tags 126 and 127, host reads the others.
  int old_bursts_open = 0;
  int host_bursts_open = 0;
  int host_bursts_peak = 0;
  int old_queued_cycles = 0;
  bit host_tag_used[126];

  function automatic int tags_used();
    int count;
    count = 0;
    foreach (host_tag_used[tag]) count += int'(host_tag_used[tag]);
    return count;
  endfunction

  function automatic string tags_unused();
    string text;
    text = "";
    for (int tag = 0; tag < SPEC_HOST_SLOTS; tag++)
      if (!host_tag_used[tag]) text = {text, $sformatf(" %0d", tag)};
    return text;
  endfunction

  always @(negedge clk) begin
    old_bursts_open = 0;
    host_bursts_open = 0;
    foreach (rd_q[i])
      if (rd_q[i].tag >= 7'd126) begin
        old_bursts_open++;
      end else begin
        host_bursts_open++;
        host_tag_used[rd_q[i].tag] = 1'b1;
      end
    foreach (rd_beats[i])
      if (rd_beats[i].beat == 1) begin
        if (rd_beats[i].request.tag >= 7'd126) old_bursts_open++;
        else host_bursts_open++;
      end
    if (host_bursts_open > host_bursts_peak) host_bursts_peak = host_bursts_open;
    if (old_bursts_open != 0 && b_q.size() >= 3) old_queued_cycles++;
  end

  // CORE RESET OUTPUTS

  always @(posedge clk) begin
    if (checks_on && core_ports_closed() &&
        (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid || sch_req_valid || dfi_wrdata_en))
      fail($sformatf("edge %0d after core reset %s: awready %0d wready %0d arready %0d bvalid %0d rvalid %0d sch_req_valid %0d dfi_wrdata_en %0d",
                     core_reset_now() ? cyc - rst_fall_cyc + 1 : cyc - rst_rise_cyc + 1,
                     core_reset_now() ? "assertion" : "release", axi_awready, axi_wready, axi_arready,
                     axi_bvalid, axi_rvalid, sch_req_valid, dfi_wrdata_en));
  end

  // RING MASTER

  bit [47:0] ring_tx[$];
  bit [47:0] ring_rx[$];
  bit [47:0] ring_back[$];
  int ring_foreign_pct = 0;
  bit ring_prev_valid = 1'b0;
  bit [47:0] ring_prev_data = '0;
  longint ring_quiet_until = 0;
  bit ring_loss_allowed = 1'b0;
  int ring_lost = 0;
  int ring_bounces = 0;

  function automatic bit own_request(bit [47:0] packet);
    return packet[47] == 1'b0 && packet[44:37] == ring_node_id;
  endfunction

  function automatic bit [47:0] foreign_packet();
    bit [47:0] packet;
    packet = {$urandom, 16'($urandom)};
    if (packet[47] == 1'b0 && packet[44:37] == ring_node_id) packet[44:37] = ~ring_node_id;
    return packet;
  endfunction

  always @(posedge ring_clk) begin
    bit strict;
    if (ring_checks_on && ring_ports_closed() && ring_out_valid)
      fail($sformatf("ring_out_valid high on edge %0d after ring reset %s",
                     ring_reset_now() ? rcyc - ring_rst_fall_rcyc + 1 : rcyc - ring_rst_rise_rcyc + 1,
                     ring_reset_now() ? "assertion" : "release"));
    if (ring_reset_now()) begin
      ring_quiet_until = rcyc + 8;
      ring_prev_valid = 1'b0;
    end else if (ring_checks_on) begin
      strict = rcyc >= ring_quiet_until;
      if (ring_prev_valid && ring_out_valid && ring_out_data == ring_prev_data) begin
        if (own_request(ring_prev_data)) begin
          ring_back.push_back(ring_prev_data);
          ring_bounces++;
        end
      end else if (ring_prev_valid && own_request(ring_prev_data)) begin
        if (ring_out_valid) fail($sformatf("ring slot after a request to this node holds %012x", ring_out_data));
      end else if (ring_prev_valid) begin
        if (strict) fail($sformatf("ring packet %012x not forwarded, out valid %0d data %012x",
                                   ring_prev_data, ring_out_valid, ring_out_data));
      end else if (ring_out_valid) begin
        if (ring_out_data[47] == 1'b1 && ring_out_data[44:37] == ring_node_id) ring_rx.push_back(ring_out_data);
        else fail($sformatf("ring packet %012x inserted that is no response of this node", ring_out_data));
      end
    end
    ring_prev_valid = ring_in_valid;
    ring_prev_data = ring_in_data;
    if (ring_tx.size() != 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_tx.pop_front();
    end else if (int'($urandom_range(99)) < ring_foreign_pct) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= foreign_packet();
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= {$urandom, 16'($urandom)};
    end
  end

  task automatic ring_access_body(input bit write, input bit [4:0] address, input bit [31:0] value,
                             output bit [31:0] data, output bit error);
    bit [47:0] request;
    bit [47:0] response;
    int waited;
    int attempts;
    request = {1'b0, write, 1'b0, ring_node_id, address, write ? value : 32'd0};
    attempts = 0;
    data = '0;
    error = 1'b1;
    forever begin
      ring_rx.delete();
      ring_back.delete();
      ring_tx.push_back(request);
      while (ring_tx.size() != 0) @(posedge ring_clk);
      waited = 0;
      forever begin
        @(posedge ring_clk);
        waited++;
        if (ring_rx.size() != 0) begin
          response = ring_rx.pop_front();
          if (ring_foreign_pct == 0 && !ring_loss_allowed && waited > 19)
            fail($sformatf("ring response %0d cycles after its request", waited));
          if (response[47:46] != {1'b1, write} || response[36:32] != address)
            fail($sformatf("ring response %012x to request %012x", response, request));
          data = response[31:0];
          error = response[45];
          return;
        end
        if (ring_back.size() != 0) break;
        if (waited > (ring_loss_allowed ? 30 : 100)) begin
          ring_lost++;
          if (!ring_loss_allowed) fail($sformatf("ring request %012x lost", request));
          break;
        end
      end
      attempts++;
      if (attempts > 60) begin
        fail($sformatf("ring request %012x never served", request));
        give_up();
      end
    end
  endtask

  // SERVICE PROCESSES

  // Ring accesses and long waits each run in one process of their own. Verilator inlines every
  // task call, so the many call sites stay small this way.
  int ring_service = 0;
  bit ring_arg_write = 1'b0;
  bit [4:0] ring_arg_address = '0;
  bit [31:0] ring_arg_value = '0;
  bit [31:0] ring_arg_data = '0;
  bit ring_arg_error = 1'b0;
  string ring_arg_what = "";

  initial forever begin
    wait (ring_service != 0);
    ring_access_body(ring_arg_write, ring_arg_address, ring_arg_value, ring_arg_data, ring_arg_error);
    if (ring_service == 2 && (ring_arg_error || ring_arg_data != ring_arg_value))
      fail($sformatf("ring register %0d (%s): error %0d data %08x, expected %08x", ring_arg_address, ring_arg_what,
                     ring_arg_error, ring_arg_data, ring_arg_value));
    ring_service = 0;
  end

  task automatic ring_access(input bit write, input bit [4:0] address, input bit [31:0] value,
                             output bit [31:0] data, output bit error);
    ring_arg_write = write;
    ring_arg_address = address;
    ring_arg_value = value;
    ring_service = 1;
    wait (ring_service == 0);
    data = ring_arg_data;
    error = ring_arg_error;
  endtask

  task automatic ring_read(input bit [4:0] address, output bit [31:0] data, output bit error);
    ring_access(1'b0, address, '0, data, error);
  endtask

  task automatic ring_write(input bit [4:0] address, input bit [31:0] value);
    bit [31:0] data;
    bit error;
    ring_access(1'b1, address, value, data, error);
    if (error || data != 0) fail($sformatf("ring write to register %0d answered error %0d data %08x", address, error, data));
  endtask

  task automatic ring_expect(input bit [4:0] address, input bit [31:0] expected, input string what);
    ring_arg_write = 1'b0;
    ring_arg_address = address;
    ring_arg_value = expected;
    ring_arg_what = what;
    ring_service = 2;
    wait (ring_service == 0);
  endtask

  // TEST STEPS

  task automatic issue(txn t);
    if (t.write) aw_q.push_back(t);
    else ar_q.push_back(t);
  endtask

  task automatic throttle_body(int depth);
    int waited;
    waited = 0;
    while (aw_q.size() + ar_q.size() >= depth) begin
      @(posedge clk);
      waited++;
      if (waited == 5000) begin
        fail($sformatf("AXI requests not accepted for 5000 cycles (AW %0d, AR %0d waiting)", aw_q.size(), ar_q.size()));
        give_up();
      end
    end
  endtask

  task automatic wait_master_body(string what, int limit);
    int waited;
    waited = 0;
    while (aw_q.size() || w_q.size() || b_q.size() || ar_q.size() || r_q.size()) begin
      @(posedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("%s: not done after %0d cycles (AW %0d W %0d B %0d AR %0d R %0d, scheduler reads %0d writes %0d)",
                       what, limit, aw_q.size(), w_q.size(), b_q.size(), ar_q.size(), r_q.size(), rd_q.size(),
                       wr_q.size()));
        give_up();
      end
    end
  endtask

  task automatic wait_sched_body(string what, int limit);
    int waited;
    waited = 0;
    while (rd_q.size() || wr_q.size() || rd_beats.size() || wr_caps.size() || sch_req_valid) begin
      @(posedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("%s: scheduler not idle after %0d cycles (reads %0d writes %0d)", what, limit, rd_q.size(),
                       wr_q.size()));
        give_up();
      end
    end
  endtask

  int core_service = 0;
  int core_arg = 0;
  string core_what = "";
  txn core_txn;

  initial forever begin
    wait (core_service != 0);
    case (core_service)
      1: begin
        wait_master_body(core_what, 20000);
        cycles(40);
        wait_sched_body(core_what, 5000);
        cycles(20);
      end
      2: wait_master_body(core_what, core_arg);
      3: throttle_body(core_arg);
      default: wait_done_body(core_txn, core_what, core_arg);
    endcase
    core_service = 0;
  end

  task automatic core_call(int code, string what, int argument, txn t);
    core_what = what;
    core_arg = argument;
    core_txn = t;
    core_service = code;
    wait (core_service == 0);
  endtask

  task automatic settle(string what);
    core_call(1, what, 0, null);
  endtask

  task automatic wait_master(string what, int limit = 20000);
    core_call(2, what, limit, null);
  endtask

  task automatic throttle(int depth);
    core_call(3, "", depth, null);
  endtask

  task automatic wait_done(txn t, string what, int limit = 4000);
    core_call(4, what, limit, t);
  endtask

  function automatic txn line_write(bit [27:0] line, line_t data, bit [63:0] strobes);
    txn t;
    t = shadow::make(1'b1, {line, 6'd0}, 1, 5, INCR);
    t.wdata[0] = data[255:0];
    t.wdata[1] = data[511:256];
    t.wstrb[0] = strobes[31:0];
    t.wstrb[1] = strobes[63:32];
    shadow::finish_write(t);
    return t;
  endfunction

  task automatic write_line(bit [27:0] line, line_t data, bit [63:0] strobes = '1);
    issue(line_write(line, data, strobes));
  endtask

  // Full lines, at most lines_per_burst a burst, never across 4 KiB.
  task automatic write_span(bit [27:0] first, int count, int lines_per_burst);
    txn t;
    int n;
    int take;
    line_t data;
    n = 0;
    while (n < count) begin
      take = count - n;
      if (take > lines_per_burst) take = lines_per_burst;
      if (take > 64 - int'((first + 28'(n)) % 64)) take = 64 - int'((first + 28'(n)) % 64);
      throttle(8);
      t = shadow::make(1'b1, {first + 28'(n), 6'd0}, 2 * take - 1, 5, INCR);
      for (int i = 0; i < take; i++) begin
        data = shadow::random_line();
        t.wdata[2*i] = data[255:0];
        t.wdata[2*i + 1] = data[511:256];
        t.wstrb[2*i] = '1;
        t.wstrb[2*i + 1] = '1;
      end
      shadow::finish_write(t);
      issue(t);
      n += take;
    end
  endtask

  task automatic read_span(bit [27:0] first, int count, int lines_per_burst);
    int n;
    int take;
    n = 0;
    while (n < count) begin
      take = count - n;
      if (take > lines_per_burst) take = lines_per_burst;
      if (take > 64 - int'((first + 28'(n)) % 64)) take = 64 - int'((first + 28'(n)) % 64);
      throttle(8);
      issue(shadow::make(1'b0, {first + 28'(n), 6'd0}, 2 * take - 1, 5, INCR));
      n += take;
    end
  endtask

  task automatic read_line(bit [27:0] line);
    issue(shadow::make(1'b0, {line, 6'd0}, 1, 5, INCR));
  endtask

  // Read every line the bench knows, in runs of consecutive lines.
  task automatic read_all(string what);
    bit [27:0] lines[$];
    int first;
    foreach (shadow::hist[line]) lines.push_back(line);
    first = 0;
    for (int i = 1; i <= lines.size(); i++)
      if (i == lines.size() || lines[i] != lines[i - 1] + 1) begin
        read_span(lines[first], i - first, 8);
        first = i;
      end
    settle(what);
  endtask

  // Stored words against the last version of every line, once all traffic is done.
  function automatic void check_dram(string what);
    line_hist h;
    int v;
    cw_t word;
    int bad;
    bad = 0;
    foreach (shadow::hist[line]) begin
      h = shadow::hist[line];
      if (h.unknown) continue;
      v = shadow::last_alive(h);
      word = shadow::dram_codeword(line);
      if (word != h.cw[v]) begin
        bad++;
        if (bad <= 4) begin
          for (int i = 0; i < 72; i++)
            if (word[8*i +: 8] != h.cw[v][8*i +: 8]) begin
              fail($sformatf("%s: line %07x stored byte %0d is %02x, expected %02x (%s)", what, line, i,
                             word[8*i +: 8], h.cw[v][8*i +: 8], h.engine[v] ? "written" : "preloaded"));
              break;
            end
        end
      end
    end
    if (bad > 4) fail($sformatf("%s: %0d lines stored wrong", what, bad));
  endfunction

  function automatic real per_lines(longint times[$], int first_line, int last_line, int beats_per_line, int lines);
    if (times.size() <= last_line * beats_per_line) begin
      fail($sformatf("only %0d beats recorded", times.size()));
      return 0.0;
    end
    return real'(times[last_line * beats_per_line] - times[first_line * beats_per_line]) * real'(lines) /
           real'(last_line - first_line);
  endfunction

  task automatic pulse_core_reset(int length);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    cycles(length);
    #(period_ns * 0.6);
    rst_n = 1'b1;
  endtask

  // After a core reset the DRAM holds some committed version of each line, or a torn one.
  function automatic void reconcile_after_reset();
    line_hist h;
    cw_t word;
    int found;
    int v;
    foreach (aw_q[i])
      if (aw_q[i].write)
        for (int a = 0; a < aw_q[i].acc_line.size(); a++) begin
          h = shadow::get_hist(aw_q[i].acc_line[a]);
          h.dead[aw_q[i].acc_version[a]] = 1'b1;
        end
    foreach (shadow::hist[line]) begin
      h = shadow::hist[line];
      word = shadow::dram_codeword(line);
      found = -1;
      for (v = h.data.size() - 1; v >= 0; v--)
        if (!h.dead[v] && h.cw[v] == word) begin
          found = v;
          break;
        end
      if (found < 0) begin
        h.unknown = 1'b1;
      end else begin
        h.unknown = 1'b0;
        v = shadow::add_version(h, h.data[found], h.cw[found], h.bad[found], h.engine[found], -1, 1'b1);
      end
    end
    foreach (aw_q[i])
      if (aw_q[i].write) shadow::finish_write(aw_q[i]);
  endfunction

  task automatic rewrite_unknown();
    foreach (shadow::hist[line])
      if (shadow::hist[line].unknown) write_line(line, shadow::random_line());
  endtask

  // TESTS

  // TRAFFIC

  bit traffic_stop = 1'b0;
  bit traffic_running = 1'b0;

  function automatic bit [63:0] random_strobes();
    bit [63:0] strobes;
    case ($urandom_range(3))
      0: strobes = {32'd0, 32'hFFFF_FFFF};
      1: strobes = {32'hFFFF_FFFF, 32'd0};
      2: strobes = {$urandom, $urandom} & {$urandom, $urandom};
      default: strobes = {$urandom, $urandom};
    endcase
    if (strobes == '1) strobes[$urandom_range(63)] = 1'b0;
    return strobes;
  endfunction

  function automatic txn narrow_txn(bit write, bit [27:0] line);
    txn t;
    int size;
    int len;
    int burst;
    int offset;
    size = $urandom_range(4);
    if ($urandom_range(3) == 0) begin
      burst = WRAP;
      len = (2 << $urandom_range(3)) - 1;
      offset = $urandom_range(63) & ~((1 << size) - 1);
    end else begin
      burst = INCR;
      len = $urandom_range(7);
      offset = $urandom_range(63);
      if ($urandom_range(1) == 0) offset = offset & ~((1 << size) - 1);
      if (line % 64 >= 62) line = line - 2;
    end
    t = shadow::make(write, {line, 6'd0} + 34'(offset), len, size, burst);
    if (write) begin
      for (int i = 0; i <= len; i++) begin
        t.wdata[i] = {8{$urandom}};
        t.wstrb[i] = ($urandom_range(1) == 0) ? '1 : $urandom;
      end
      shadow::finish_write(t);
    end
    return t;
  endfunction

  function automatic txn long_write(bit [33:0] address, int len, int size, bit random_strobes);
    txn t;
    t = shadow::make(1'b1, address, len, size, INCR);
    for (int i = 0; i <= len; i++) begin
      t.wdata[i] = {8{$urandom}};
      t.wstrb[i] = random_strobes ? $urandom : '1;
    end
    shadow::finish_write(t);
    return t;
  endfunction

  function automatic txn wrap_txn(bit write, bit [27:0] line, int len, int start_beat);
    txn t;
    bit [33:0] base;
    line_t data;
    base = {line, 6'd0} & ~((34'(len + 1) << 5) - 1);
    t = shadow::make(write, base + (34'(start_beat) << 5), len, 5, WRAP);
    if (write) begin
      for (int i = 0; i <= len; i++) begin
        t.wdata[i] = {8{$urandom}};
        t.wstrb[i] = '1;
      end
      shadow::finish_write(t);
    end
    return t;
  endfunction

  task automatic random_traffic(int operations, bit [27:0] base, int window);
    bit [27:0] line;
    int count;
    traffic_running = 1'b1;
    for (int n = 0; n < operations; n++) begin
      throttle(6);
      if (traffic_stop) break;
      line = base + 28'($urandom_range(window - 1));
      count = 1 + $urandom_range(3);
      if (count > 64 - int'(line % 64)) count = 64 - int'(line % 64);
      case ($urandom_range(9))
        0, 1: write_span(line, count, 4);
        2: write_line(line, shadow::random_line(), random_strobes());
        3: issue(narrow_txn(1'b1, line));
        4: issue(narrow_txn(1'b0, line));
        5: issue(wrap_txn($urandom_range(1), line, $urandom_range(1) ? 1 : 3, $urandom_range(3)));
        default: read_span(line, count, 4);
      endcase
    end
    traffic_running = 1'b0;
  endtask

  task automatic wait_done_body(txn t, string what, int limit);
    int waited;
    waited = 0;
    while (!t.done) begin
      @(posedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("%s: no response after %0d cycles", what, limit));
        give_up();
      end
    end
  endtask

  task automatic scheduler_random();
    sch_ready_pct = 85;
    rd_order = 1;
    rd_lat_min = 6;
    rd_lat_max = 80;
    wr_lat_min = 2;
    wr_lat_max = 40;
    rd_gap_pct = 20;
  endtask

  task automatic scheduler_fast();
    sch_ready_pct = 100;
    rd_order = 0;
    rd_lat_min = 24;
    rd_lat_max = 24;
    wr_lat_min = write_data_delay;
    wr_lat_max = write_data_delay;
    rd_gap_pct = 0;
  endtask

  task automatic host_relaxed();
    rready_pct = 100;
    bready_pct = 100;
    wvalid_pct = 100;
    rready_low = 1'b0;
    bready_low = 1'b0;
  endtask

  // WORKLOAD

  task automatic test_workload();
    real value;
    bit [27:0] line;
    bit [27:0] next;
    longint requests;
    figure("chien_positions", real'(SPEC_CHIEN_POSITIONS));
    shadow::preload_random(0, 1024);
    scheduler_fast();
    host_relaxed();

    // sequential reads, steady state over lines 16 to 56
    r_times.delete();
    record_r = 1'b1;
    read_span(0, 64, 8);
    wait_master("sequential reads");
    record_r = 1'b0;
    value = per_lines(r_times, 16, 56, 2, 8);
    figure("read_cycles_per_8_lines", value);
    if (value > 18.0) fail($sformatf("sequential reads take %0.2f cycles per 8 lines, more than 18", value));
    settle("sequential reads");

    // random single-line reads
    rd_order = 1;
    rd_lat_min = 10;
    rd_lat_max = 60;
    requests = rd_req_count;
    line = 0;
    for (int n = 0; n < 64; n++) begin
      do next = 28'($urandom_range(1023)); while (next == line + 1 || next == line);
      line = next;
      throttle(4);
      read_line(line);
    end
    settle("random reads");
    value = real'(rd_req_count - requests) / 64.0;
    figure("random_read_bursts_per_line", value);
    if (value > 2.0) fail($sformatf("random reads take %0.2f bursts per line, more than 2", value));

    // two interleaved streams, reported only
    requests = rd_req_count;
    for (int n = 0; n < 16; n++) begin
      throttle(4);
      read_line(28'(128 + n));
      read_line(28'(640 + n));
    end
    settle("interleaved reads");
    figure("interleaved_read_bursts_per_line", real'(rd_req_count - requests) / 32.0);

    // sequential full-line writes
    scheduler_fast();
    w_times.delete();
    record_w = 1'b1;
    write_span(256, 64, 16);
    wait_master("sequential writes");
    record_w = 1'b0;
    value = per_lines(w_times, 16, 56, 2, 8);
    figure("write_cycles_per_8_lines", value);
    // The 24-cycle goal assumes write data 2 to 4 cycles after acceptance, so other delays are only reported.
    if (write_data_delay >= 2 && write_data_delay <= 4 && value > 24.0)
      fail($sformatf("sequential writes take %0.2f cycles per 8 lines, more than 24", value));
    settle("sequential writes");

    // every line corrected
    for (int n = 0; n < 48; n++) shadow::inject_correctable(28'(384 + n), 1 + n % 4, 0, 72);
    r_times.delete();
    record_r = 1'b1;
    read_span(384, 48, 8);
    wait_master("corrected reads");
    record_r = 1'b0;
    value = per_lines(r_times, 8, 40, 2, 1);
    figure("corrected_cycles_per_line", value);
    if (value > real'(72 / SPEC_CHIEN_POSITIONS > 8 ? 72 / SPEC_CHIEN_POSITIONS : 8))
      fail($sformatf("corrected reads take %0.2f cycles per line, more than max(8, 72/P)", value));
    settle("corrected reads");

    // mixed traffic
    scheduler_random();
    rready_pct = 90;
    bready_pct = 90;
    wvalid_pct = 90;
    for (int n = 0; n < 8; n++) shadow::inject_correctable(28'(16 * n + 3), 1 + n % 4, 0, 72);
    random_traffic(220, 0, 128);
    settle("mixed traffic");
    host_relaxed();
    scheduler_fast();
    read_all("workload read back");
    check_dram("workload");
  endtask

  // ERRORS

  task automatic test_errors();
    int corrected;
    int uncorrectable;
    int bytes;
    int v;
    bit [31:0] data;
    bit error;
    bit [27:0] high_lines[2] = '{28'h9A5_A5A5, 28'h65A_5A5A};
    bit [31:0] logged;
    int log_samples;
    corrected = 0;
    uncorrectable = 0;
    bytes = 0;
    for (int n = 0; n < 512; n++) begin
      preload_vector(28'(n), n);
      if (vec_status[n][1:0] == 2'd1) begin
        corrected++;
        bytes += int'(vec_status[n][6:4]);
      end
      if (vec_status[n][1:0] == 2'd2) uncorrectable++;
    end
    for (int n = 462; n < 468; n++)
      if (vec_status[n][1:0] != 2'd2 || vec_pattern[n][8*71 +: 8] == 8'd0 && vec_pattern[n][8*64 +: 8] == 8'd0 &&
          vec_pattern[n] == '0)
        fail($sformatf("decode vector %0d is not the uncorrectable g(x)/(x+1) pattern", n));

    ring_expect(2, 0, "CORRECTED_LINES after reset");
    ring_expect(3, 0, "UNCORRECTABLE_LINES after reset");
    ring_expect(4, 0, "CORRECTED_BYTES after reset");

    // every decode vector through the read path
    scheduler_random();
    sch_ready_pct = 95;
    read_span(0, 512, 8);
    settle("decode vectors");
    ring_expect(2, 32'(corrected), "CORRECTED_LINES");
    ring_expect(3, 32'(uncorrectable), "UNCORRECTABLE_LINES");
    ring_expect(4, 32'(bytes > 65535 ? 65535 : bytes), "CORRECTED_BYTES");
    v = 0;
    while (v < 511 && vec_status[v][1:0] == 2'd0) v++;
    ring_expect(5, 32'(v), "LAST_ERROR_LINE holds the first error");
    ring_read(6, data, error);
    if (error || (data & 32'hC000_0007) != {1'b1, vec_status[v][1:0] == 2'd2, 27'd0, vec_status[v][6:4]})
      fail($sformatf("LAST_ERROR_INFO %08x after the first error on line %0d (status %02x)", data, v, vec_status[v]));

    // g(x)/(x+1) pattern on its own
    for (int n = 462; n < 468; n++) read_line(28'(n));
    settle("S0-only syndromes");

    // error log, one corrected line
    ring_write(6, 0);
    ring_read(6, data, error);
    if (error || data[31]) fail($sformatf("LAST_ERROR_INFO %08x after a write", data));
    v = 0;
    while (v < 512 && !(vec_status[v][1:0] == 2'd1 && vec_status[v][6:4] == 3'd3)) v++;
    read_line(28'(v));
    settle("log corrected");
    ring_read(6, data, error);
    if (error || (data & 32'hC000_0007) != 32'h8000_0003)
      fail($sformatf("LAST_ERROR_INFO %08x after line %0d with 3 bytes corrected", data, v));
    ring_expect(5, 32'(v), "LAST_ERROR_LINE corrected");

    // error log, one uncorrectable line
    ring_write(6, 0);
    v = uncorrectable_vector(3);
    read_line(28'(v));
    settle("log uncorrectable");
    ring_read(6, data, error);
    if (error || (data & 32'hC000_0007) != 32'hC000_0000)
      fail($sformatf("LAST_ERROR_INFO %08x after uncorrectable line %0d", data, v));
    ring_expect(5, 32'(v), "LAST_ERROR_LINE uncorrectable");

    // error log at line numbers with every bit set in one of them
    foreach (high_lines[i]) begin
      shadow::preload_random(high_lines[i], 1);
      preload_vector(high_lines[i] + 1, uncorrectable_vector(6 + i));
      shadow::inject_correctable(high_lines[i], 1 + i, 0, 72);
      ring_write(6, 0);
      read_line(high_lines[i]);
      settle("log at a high line");
      ring_read(6, data, error);
      if (error || (data & 32'hC000_0007) != 32'h8000_0000 + 32'(1 + i))
        fail($sformatf("LAST_ERROR_INFO %08x after line %07x with %0d bytes corrected", data, high_lines[i], 1 + i));
      ring_expect(5, 32'(high_lines[i]), "LAST_ERROR_LINE of a high line");

      ring_write(6, 0);
      issue(shadow::make(1'b0, {high_lines[i] + 28'd1, 6'd32}, 0, 5, INCR));
      settle("log uncorrectable at a high line");
      ring_read(6, data, error);
      if (error || (data & 32'hC000_0007) != 32'hC000_0000)
        fail($sformatf("LAST_ERROR_INFO %08x after uncorrectable line %07x", data, high_lines[i] + 1));
      ring_expect(5, 32'(high_lines[i] + 1), "LAST_ERROR_LINE of an uncorrectable high line");

      shadow::inject_correctable(high_lines[i], 2, 0, 72);
      ring_write(6, 0);
      write_line(high_lines[i], shadow::random_line(), {32'hFFFF_FFFF, 32'h0000_FFFF});
      settle("log old line at a high line");
      ring_expect(5, 32'(high_lines[i]), "LAST_ERROR_LINE of a high old line");
      read_line(high_lines[i]);
      settle("read back at a high line");
    end

    // log samples from a stream of corrected lines
    // Single-line reads come 11 to 25 cycles apart, 18 on average, so that many codewords wait in
    // the correction path for the search, each for a different time. The log is cleared over and
    // over, and each line it then holds must be one of the stream with its own count of corrected bytes.
    scheduler_fast();
    shadow::preload_random(1024, 96);
    for (int n = 0; n < 96; n++) shadow::inject_correctable(28'(1024 + n), 1 + n % 4, 0, 72);
    log_samples = 0;
    fork
      begin
        traffic_running = 1'b1;
        for (int n = 0; n < 288; n++) begin
          throttle(4);
          read_line(28'(1024 + (5 * n) % 96));
          cycles(n % 2 ? 25 - n / 2 % 7 : 11 + n / 2 % 7);
        end
        wait_master("stream of corrected lines");
        traffic_running = 1'b0;
      end
      begin
        while (traffic_running) begin
          ring_write(6, 0);
          ring_read(6, data, error);
          if (!error && data[31]) begin
            ring_read(5, logged, error);
            log_samples++;
            if (error || logged < 1024 || logged >= 1024 + 96 || data[30] || data[2:0] != 3'(1 + logged % 4))
              fail($sformatf("log holds line %07x with info %08x during a stream of corrected lines 400 to 45f",
                             logged, data));
          end
        end
      end
    join
    settle("stream of corrected lines");
    if (log_samples < 8) fail($sformatf("only %0d log samples during a stream of corrected lines", log_samples));

    // errors in data and check bytes of lines the engine wrote
    scheduler_fast();
    write_span(600, 16, 8);
    settle("written lines");
    bytes = 0;
    for (int n = 0; n < 16; n++) begin
      shadow::inject_correctable(28'(600 + n), 1 + n % 4, n < 8 ? 64 : 0, n < 8 ? 8 : 72);
      bytes += 1 + n % 4;
    end
    ring_write(2, 0);
    ring_write(3, 0);
    ring_write(4, 0);
    read_span(600, 16, 8);
    settle("check byte errors");
    ring_expect(2, 16, "CORRECTED_LINES after check byte errors");
    ring_expect(3, 0, "UNCORRECTABLE_LINES after check byte errors");
    ring_expect(4, 32'(bytes), "CORRECTED_BYTES after check byte errors");

    // read-modify-write of a corrected line counts
    shadow::preload_random(700, 1);
    shadow::inject_correctable(700, 2, 0, 72);
    ring_write(2, 0);
    ring_write(4, 0);
    write_line(700, shadow::random_line(), {32'd0, 32'hFFFF_FFFF});
    settle("corrected old line");
    ring_expect(2, 1, "CORRECTED_LINES after read-modify-write");
    ring_expect(4, 2, "CORRECTED_BYTES after read-modify-write");
    read_line(700);
    settle("line after read-modify-write");
    ring_expect(2, 1, "CORRECTED_LINES after a clean read");

    // uncorrectable read-modify-write counts and answers SLVERR
    preload_vector(701, uncorrectable_vector(5));
    ring_write(3, 0);
    write_line(701, shadow::random_line(), {32'hFFFF_FFFF, 32'd0});
    settle("uncorrectable old line");
    ring_expect(3, 1, "UNCORRECTABLE_LINES after read-modify-write");

    // counting disabled
    ring_write(1, 0);
    ring_expect(1, 0, "CONTROL cleared");
    read_span(600, 4, 4);
    settle("count disabled");
    ring_expect(2, 1, "CORRECTED_LINES with count_enable 0");
    ring_write(1, 1);
    read_span(600, 4, 4);
    settle("count enabled");
    ring_expect(2, 5, "CORRECTED_LINES with count_enable 1");
    check_dram("errors");
  endtask

  // PARTIAL WRITES

  task automatic test_partial();
    txn first;
    txn second;
    line_hist h;
    line_t data;
    bit [27:0] line;
    int waited;
    bit [27:0] burst_lines[8] = '{28'd192, 28'd193, 28'd194, 28'd195, 28'd205, 28'd214, 28'd223, 28'd232};
    shadow::preload_random(0, 256);

    // partial writes to eight lines back to back behind slow old-line reads
    // Only one old-line read is in flight, so the other lines wait in staging and at AW. Every
    // line is read behind the writes.
    rd_order = 1;
    rd_lat_min = 120;
    rd_lat_max = 200;
    old_queued_cycles = 0;
    foreach (burst_lines[n]) write_line(burst_lines[n], shadow::random_line(), random_strobes());
    foreach (burst_lines[n]) read_line(burst_lines[n]);
    settle("partial writes behind slow old lines");
    note($sformatf("partial writes queued behind an old-line read for %0d cycles", old_queued_cycles));
    if (old_queued_cycles < 100)
      fail($sformatf("partial writes queued behind an old-line read for only %0d cycles", old_queued_cycles));
    scheduler_random();

    // partial writes with reads behind them
    for (int n = 0; n < 60; n++) begin
      line = 28'($urandom_range(63));
      throttle(6);
      write_line(line, shadow::random_line(), random_strobes());
      if (n % 3 == 0) read_line(line);
    end
    settle("partial writes");

    // read after B
    for (int n = 0; n < 12; n++) begin
      first = line_write(28'(64 + n), shadow::random_line(), random_strobes());
      issue(first);
      wait_done(first, "partial write B");
      read_line(28'(64 + n));
    end
    settle("read after partial write");

    // old lines that need correction
    for (int n = 0; n < 8; n++) begin
      shadow::inject_correctable(28'(100 + n), 1 + n % 4, 0, 72);
      write_line(28'(100 + n), shadow::random_line(), random_strobes());
    end
    settle("corrected old lines");

    // uncorrectable old line: SLVERR, line not written, later read SLVERR
    // Lines 151 and 152 are preloaded here too, before any read of their neighbours: a read of line
    // 150 leaves burst 0xAB as the sharing candidate, and a later preload of line 151 would change
    // DRAM under the held copy, which no write of the engine ever does.
    preload_vector(150, uncorrectable_vector(0));
    preload_vector(151, uncorrectable_vector(1));
    preload_vector(152, uncorrectable_vector(2));
    write_line(150, shadow::random_line(), {32'd0, 32'hFFFF_FFFF});
    settle("uncorrectable read-modify-write");
    read_line(150);
    settle("read of uncorrectable line");

    // memset in halves, one after the other: both refused
    first = line_write(151, shadow::random_line(), {32'd0, 32'hFFFF_FFFF});
    issue(first);
    wait_done(first, "first half");
    write_line(151, shadow::random_line(), {32'hFFFF_FFFF, 32'd0});
    settle("memset in halves, sequential");
    read_line(151);
    settle("read after memset refused");

    // memset in halves while the old line is held: the slot fills and both halves are taken
    sch_ready_pct = 0;
    data = shadow::random_line();
    first = line_write(152, data, {32'd0, 32'hFFFF_FFFF});
    second = line_write(152, data, {32'hFFFF_FFFF, 32'd0});
    h = shadow::get_hist(152);
    first.bresp = OKAY;
    second.bresp = OKAY;
    h.dead[first.acc_version[0]] = 1'b1;
    h.data[second.acc_version[0]] = data;
    h.cw[second.acc_version[0]] = codeword(data);
    h.bad[second.acc_version[0]] = 1'b0;
    h.engine[second.acc_version[0]] = 1'b1;
    issue(first);
    issue(second);
    waited = 0;
    while ((aw_q.size() || w_q.size()) && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 400) fail("second half of a memset not taken while the first waits for its old line");
    cycles(30);
    sch_ready_pct = 85;
    settle("memset in halves, merged");
    read_line(152);
    settle("read after merged memset");

    // full write over an uncorrectable line
    preload_vector(153, uncorrectable_vector(3));
    write_line(153, shadow::random_line());
    settle("full write over uncorrectable line");
    read_line(153);

    // no strobes at all still rewrites the corrected line
    shadow::inject_correctable(160, 2, 0, 72);
    write_line(160, shadow::random_line(), '0);
    settle("empty strobes");
    read_all("partial read back");
    check_dram("partial");
  endtask

  // NARROW AND WRAP

  task automatic test_narrow_wrap();
    longint reads;
    longint writes;
    real value;
    shadow::preload_random(0, 256);
    scheduler_random();

    for (int n = 0; n < 100; n++) begin
      throttle(6);
      issue(narrow_txn($urandom_range(1), 28'($urandom_range(63))));
    end
    settle("narrow");

    // WRAP of full beats from every starting beat
    for (int half = 0; half < 2; half++) begin
      issue(wrap_txn(1'b1, 28'(80 + half), 1, half));
      issue(wrap_txn(1'b0, 28'(80 + half), 1, half));
      issue(wrap_txn(1'b0, 28'(90 + half), 1, half));
    end
    for (int start = 0; start < 4; start++) begin
      issue(wrap_txn(1'b1, 28'(96 + 2 * start), 3, start));
      issue(wrap_txn(1'b0, 28'(96 + 2 * start), 3, (start + 1) % 4));
    end
    issue(wrap_txn(1'b1, 104, 7, 5));
    issue(wrap_txn(1'b0, 104, 7, 3));
    issue(wrap_txn(1'b1, 112, 15, 9));
    issue(wrap_txn(1'b0, 112, 15, 14));
    settle("wrap");

    // narrow WRAP
    for (int n = 0; n < 24; n++) begin
      throttle(6);
      issue(narrow_txn($urandom_range(1), 28'(128 + $urandom_range(31))));
    end
    settle("narrow wrap");

    // FIXED: SLVERR and no DRAM access
    void'(shadow::get_hist(200));
    void'(shadow::get_hist(201));
    reads = rd_req_count;
    writes = wr_req_count;
    issue(shadow::make(1'b0, {28'd200, 6'd0}, 3, 5, FIXED));
    begin
      txn t;
      t = shadow::make(1'b1, {28'd201, 6'd0}, 1, 5, FIXED);
      t.wdata[0] = {8{$urandom}};
      t.wdata[1] = {8{$urandom}};
      t.wstrb[0] = '1;
      t.wstrb[1] = '1;
      shadow::finish_write(t);
      issue(t);
    end
    issue(shadow::make(1'b0, {28'd200, 6'd8}, 2, 3, FIXED));
    issue(shadow::make(1'b0, {28'd200, 6'd0}, 1, 5, 3));
    issue(shadow::make(1'b0, {28'd200, 6'd0}, 2, 5, WRAP));
    begin
      txn t;
      t = shadow::make(1'b1, {28'd201, 6'd0}, 2, 4, WRAP);
      for (int i = 0; i < 3; i++) begin
        t.wdata[i] = {8{$urandom}};
        t.wstrb[i] = '1;
      end
      shadow::finish_write(t);
      issue(t);
    end
    settle("fixed");
    if (rd_req_count != reads || wr_req_count != writes)
      fail($sformatf("FIXED bursts made %0d reads and %0d writes to DRAM", rd_req_count - reads, wr_req_count - writes));

    // FIXED single beats back to back
    // Lines without DRAM data are held back only by the R buffer credits, 6 lines per loop of at
    // most 11 cycles. The codeword register must then take a line in the cycle its previous one
    // leaves, which no line with DRAM data needs.
    r_times.delete();
    record_r = 1'b1;
    for (int n = 0; n < 48; n++) issue(shadow::make(1'b0, {28'd200 + 28'(n % 8), 6'd0}, 0, 5, FIXED));
    wait_master("FIXED single beats");
    record_r = 1'b0;
    value = per_lines(r_times, 8, 44, 1, 1);
    note($sformatf("FIXED single beats: %0.2f cycles per line", value));
    if (value > 11.0 / 6.0)
      fail($sformatf("FIXED single-beat reads take %0.2f cycles per line, more than 11 per 6 lines", value));
    settle("FIXED single beats");

    // bursts of more than 64 beats inside one 4 KiB page
    shadow::preload_random(320, 64);
    shadow::preload_random(400, 32);
    issue(shadow::make(1'b0, {28'd320, 6'd0}, 127, 5, INCR));
    issue(shadow::make(1'b0, {28'd400, 6'd0}, 255, 2, INCR));
    issue(shadow::make(1'b0, {28'd420, 6'd7}, 255, 0, INCR));
    issue(long_write({28'd448, 6'd0}, 127, 5, 1'b0));
    issue(long_write({28'd416, 6'd0}, 255, 2, 1'b1));
    issue(shadow::make(1'b0, {28'd448, 6'd0}, 127, 5, INCR));
    issue(shadow::make(1'b0, {28'd416, 6'd4}, 254, 2, INCR));
    settle("long bursts");

    read_all("narrow read back");
    check_dram("narrow_wrap");

    // INCR bursts that cross 4 KiB continue into the next page
    shadow::preload_random(576, 64);
    issue(shadow::make(1'b0, {28'd511, 6'd0}, 255, 5, INCR));
    issue(shadow::make(1'b0, {28'd639, 6'd32}, 3, 5, INCR));
    issue(long_write({28'd575, 6'd32}, 2, 5, 1'b0));
    issue(shadow::make(1'b0, {28'd575, 6'd0}, 5, 5, INCR));
    issue(shadow::make(1'b0, {28'd767, 6'd60}, 3, 2, INCR));
    settle("bursts across 4 KiB");
    read_span(511, 2, 2);
    read_span(575, 3, 3);
    read_span(638, 4, 4);
    read_span(767, 2, 2);
    settle("read back across 4 KiB");
    check_dram("narrow_wrap across 4 KiB");
  endtask

  // BACKPRESSURE

  task automatic test_backpressure();
    txn t;
    shadow::preload_random(0, 512);
    scheduler_fast();

    // R1: RREADY waits for the B of a partial write
    rready_low = 1'b1;
    read_span(0, 8, 8);
    cycles(100);
    t = line_write(200, shadow::random_line(), {32'd0, 32'hFFFF_FFFF});
    issue(t);
    wait_done(t, "partial write B while RREADY is low", 3000);
    rready_low = 1'b0;
    settle("R held for B");

    // the same with the partial line sharing a burst with the last read line
    rready_low = 1'b1;
    read_span(64, 7, 8);
    cycles(100);
    t = line_write(71, shadow::random_line(), {32'hFFFF_FFFF, 32'd0});
    issue(t);
    wait_done(t, "partial write B next to a held read", 3000);
    rready_low = 1'b0;
    settle("R held next to partial write");

    // three long reads held, then two partial writes
    rready_low = 1'b1;
    read_span(128, 24, 8);
    cycles(200);
    write_line(300, shadow::random_line(), random_strobes());
    t = line_write(308, shadow::random_line(), random_strobes());
    issue(t);
    wait_done(t, "partial writes behind three held reads", 3000);
    rready_low = 1'b0;
    settle("three reads held");

    // BREADY held low for a while
    bready_low = 1'b1;
    write_span(320, 8, 4);
    write_line(340, shadow::random_line(), random_strobes());
    read_span(400, 8, 8);
    cycles(300);
    bready_low = 1'b0;
    settle("B held");

    // reorder slots filled by random reads with long and reordered returns
    // The descriptor queue holds 33 lines, 66 bursts when no read shares a burst.
    rd_order = 1;
    rd_lat_min = 250;
    rd_lat_max = 350;
    host_bursts_peak = 0;
    for (int n = 0; n < 160; n++) begin
      throttle(8);
      read_line(28'($urandom_range(511)));
    end
    settle("reorder slots filled");
    note($sformatf("reorder slots filled: %0d host read bursts in flight at most, %0d of %0d host tags used so far, unused:%s",
                   host_bursts_peak, tags_used(), SPEC_HOST_SLOTS, tags_unused()));
    if (host_bursts_peak < 64)
      fail($sformatf("only %0d host read bursts in flight at most, expected 64 or more", host_bursts_peak));

    // every host slot handed out
    // RREADY is held low, so the R buffer fills and the next line waits in the assembler with its
    // slots while the descriptor queue fills behind it. Three lines that share bursts are read
    // just before, so the waiting lines hold a shared slot as well, and the lines behind them
    // share none. Returns are slow and out of order.
    foreach (host_tag_used[tag]) host_tag_used[tag] = 1'b0;
    rd_order = 1;
    rd_lat_min = 100;
    rd_lat_max = 300;
    for (int round = 0; round < 6; round++) begin
      rready_low = 1'b1;
      for (int n = 0; n < 5; n++) read_line(28'(8 * n + round));
      read_span(28'(59 + round), 3, 3);
      for (int n = 0; n < 36; n++) read_line(28'(100 + 3 * n + round % 3));
      cycles(900);
      rready_low = 1'b0;
      settle("host slots filled");
    end
    note($sformatf("every host slot: %0d of %0d host tags used, unused:%s", tags_used(), SPEC_HOST_SLOTS, tags_unused()));
    if (tags_used() != SPEC_HOST_SLOTS)
      fail($sformatf("only %0d of the %0d host slots handed out, unused:%s", tags_used(), SPEC_HOST_SLOTS, tags_unused()));

    // random backpressure on every channel
    scheduler_random();
    rready_pct = 30;
    bready_pct = 30;
    wvalid_pct = 50;
    random_traffic(150, 0, 96);
    settle("random backpressure");
    host_relaxed();
    read_all("backpressure read back");
    check_dram("backpressure");
    test_rready_stall();
  endtask

  // WRITES BESIDE A STALLED READ

  int stall_cases_late = 0;

  // A missing B is counted and the case goes on, so that every case is reported.
  task automatic b_within(txn t, longint issued, int limit, string what);
    while (!t.done && cyc - issued < limit) @(posedge clk);
    if (!t.done) begin
      stall_cases_late++;
      fail($sformatf("%s: no B within %0d cycles while RREADY is low", what, limit));
    end
  endtask

  // Lines are counted from the first line of a DRAM row. With RREADY low from the start, the read
  // of 44 lines fills the R buffer and the descriptor queue, and the next line waits in the
  // sharing decision. The first write (cycle 400) goes to line 38 or 39, the second (cycle 500)
  // to the same line, to the line 42 on, which has the same staging slot, or to one 10 on.
  task automatic rready_stall_case(bit [27:0] row_first, int offset, bit partial, int distance);
    txn first;
    txn second;
    longint start;
    longint bursts;
    bit [27:0] line;
    bit [27:0] other;
    string what;
    line = row_first + 28'(offset);
    other = line + 28'(distance);
    what = partial ? "partial" : "full";
    what = $sformatf("%s write of line R+%0d at cycle 400, partial write of line R+%0d at cycle 500", what, offset,
                     offset + distance);
    shadow::preload_random(row_first, 44);
    if (distance > 4) shadow::preload_random(other, 1);
    scheduler_fast();
    rd_order = 2;
    rd_lat_min = 4;
    rd_lat_max = 26;
    wr_lat_min = 2;
    wr_lat_max = 12;
    host_relaxed();
    rready_low = 1'b1;

    // long read held by RREADY
    bursts = rd_req_count;
    issue(shadow::make(1'b0, {row_first, 6'd0}, 87, 5, INCR));
    start = cyc;
    cycles(400);

    // two writes while R stays stalled
    note($sformatf("%s: %0d read bursts accepted before the first write", what, rd_req_count - bursts));
    first = line_write(line, shadow::random_line(), partial ? 64'h0000_0000_FFFF_0000 : '1);
    issue(first);
    cycles(100);
    second = line_write(other, shadow::random_line(), 64'h00FF_00FF_00FF_00FF);
    issue(second);
    // 400 cycles are many times what a partial write needs, one staging slot written out and one
    // old line read at a round trip of at most 30 cycles.
    b_within(first, start + 400, 400, {what, ", first write"});
    b_within(second, start + 500, 400, {what, ", second write"});
    if (r_q.size() != 1 || r_beat != 0) fail($sformatf("%s: the long read is not the one open read", what));

    // read data, then the written lines
    rready_low = 1'b0;
    settle(what);
    read_line(line);
    read_line(other);
    settle({what, ", read back"});
  endtask

  task automatic test_rready_stall();
    int distances[3] = '{0, 42, 10};
    int n;
    n = 0;
    for (int offset = 38; offset < 40; offset++)
      for (int partial = 0; partial < 2; partial++)
        foreach (distances[i]) begin
          rready_stall_case(28'(56 * (10 + 3 * n)), offset, partial[0], distances[i]);
          n++;
        end
    note($sformatf("%0d writes of %0d without a B in time while RREADY was low", stall_cases_late, 2 * n));
    check_dram("rready_stall");
  endtask

  // CORE RESET

  function automatic bit handshake_seen(int target);
    case (target)
      0: return axi_awvalid && axi_awready;
      1: return axi_wvalid && axi_wready;
      2: return axi_arvalid && axi_arready;
      3: return axi_rvalid && axi_rready;
      4: return axi_bvalid && axi_bready;
      5: return sch_req_valid && sch_req_ready;
      default: return dfi_wrdata_en;
    endcase
  endfunction

  // Core reset asserted mid-cycle while the target handshake is open at its pins.
  task automatic reset_on_handshake(int target, int length);
    int waited;
    waited = 0;
    forever begin
      @(posedge clk);
      #(period_ns * 0.3);
      if (handshake_seen(target)) break;
      waited++;
      if (waited == 3000) begin
        fail($sformatf("handshake %0d never open for a reset", target));
        traffic_stop = 1'b1;
        return;
      end
    end
    traffic_stop = 1'b1;
    rst_n = 1'b0;
    @(posedge clk);
    #(period_ns * 0.1);
    reconcile_after_reset();
    cycles(length);
    #(period_ns * 0.5);
    rst_n = 1'b1;
  endtask

  task automatic handshake_resets();
    int waited;
    valid_through_reset = 1'b1;
    for (int target = 0; target < 7; target++) begin
      scheduler_random();
      rd_lat_min = 20;
      rd_lat_max = 150;
      bready_pct = 80;
      rready_pct = 80;
      traffic_stop = 1'b0;
      fork
        random_traffic(80, 0, 64);
      join_none
      reset_on_handshake(target, 2 + 7 * target);
      waited = 0;
      while (traffic_running && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      spurious_pct = 20;
      settle("after core reset");
      spurious_pct = 0;
      rewrite_unknown();
      settle("rewrite after core reset");
    end
    host_relaxed();
    read_all("core reset read back");
  endtask

  task automatic test_core_reset();
    bit [31:0] data;
    bit error;
    shadow::preload_random(0, 256);
    ring_write(2, 32'h0123);
    ring_write(3, 32'h0456);
    ring_write(4, 32'h0789);
    handshake_resets();

    // many reads in the scheduler when the reset comes
    rd_order = 1;
    rd_lat_min = 150;
    rd_lat_max = 300;
    read_span(0, 40, 8);
    write_span(64, 16, 4);
    cycles(120);
    traffic_stop = 1'b1;
    pulse_core_reset(30);
    reconcile_after_reset();
    read_line(5);
    write_line(66, shadow::random_line());
    scheduler_fast();
    spurious_pct = 30;
    settle("reset with the scheduler full");
    spurious_pct = 0;
    rewrite_unknown();
    settle("rewrite");
    read_all("read back after a full scheduler reset");

    // ring access to core registers during a long core reset
    @(posedge clk);
    #(period_ns * 0.5);
    rst_n = 1'b0;
    ring_cycles(10);
    ring_read(2, data, error);
    if (!error || data != RESET_ERROR_VALUE)
      fail($sformatf("ring read of CORRECTED_LINES in core reset: error %0d data %08x", error, data));
    ring_read(6, data, error);
    if (!error || data != RESET_ERROR_VALUE)
      fail($sformatf("ring read of LAST_ERROR_INFO in core reset: error %0d data %08x", error, data));
    ring_expect(0, ID_VALUE, "ID in core reset");
    ring_behind_traffic(1'b0, 2, 1'b1, RESET_ERROR_VALUE);
    ring_behind_traffic(1'b1, 4, 1'b1, RESET_ERROR_VALUE, 12, 1'b1);
    ring_behind_traffic(1'b1, 1, 1'b1, RESET_ERROR_VALUE, 0, 1'b1);
    ring_behind_traffic(1'b0, 0, 1'b0, ID_VALUE, 12);
    rst_n = 1'b1;
    ring_cycles(20);
    ring_expect(1, 1, "CONTROL after core reset");
    ring_expect(2, 0, "CORRECTED_LINES after core reset");
    ring_expect(3, 0, "UNCORRECTABLE_LINES after core reset");
    ring_expect(4, 0, "CORRECTED_BYTES after core reset");
    ring_read(6, data, error);
    if (error || data[31]) fail($sformatf("LAST_ERROR_INFO %08x after core reset", data));
    for (int offset = 0; offset < 4; offset++) short_reset(28'(320 + 32 * offset), offset, 1'b1);
    for (int offset = 0; offset < 2; offset++) short_reset(28'(448 + 32 * offset), offset, 1'b0);
    check_dram("core_reset");
    test_pulse_writes();
    test_pulse_pairs();
  endtask

  // SHORT RESETS IN MID-DECODE
  // A reset comes while corrected lines are in flight, and corrected lines are read right after
  // it. In functional mode the pin falls and rises between two edges, the shortest reset it
  // takes. In test mode scan_mode bypasses the synchronizer, so a pin low over one edge resets
  // every unit on exactly one edge, and scan_mode falls before the next edge. The correction
  // units' clocks then stop as the reset ends, and only each flop's own reset leaves them ready
  // for the next corrected line. The port edge counts of the interface assume the synchronizer,
  // so in test mode the port checks rest meanwhile.
  task automatic short_reset(bit [27:0] first, int offset, bit test_mode);
    longint lines;
    shadow::preload_random(first, 24);
    for (int n = 0; n < 24; n++) shadow::inject_correctable(first + 28'(n), 1 + n % 4, 0, 72);
    scheduler_fast();
    host_relaxed();
    lines = line_reads_done;
    read_span(first, 16, 8);
    while (line_reads_done < lines + 2 || ar_q.size() != 0) @(posedge clk);
    cycles(offset);
    rready_low = 1'b1;
    cycles(2);
    #(period_ns * 0.3);
    if (test_mode) begin
      checks_on = 1'b0;
      scan_mode = 1'b1;
      rst_n = 1'b0;
      @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 1'b1;
      cycles(2);
      #(period_ns * 0.3);
      scan_mode = 1'b0;
    end else begin
      rst_n = 1'b0;
      #(period_ns * 0.4);
      rst_n = 1'b1;
    end
    cycles(10);
    checks_on = 1'b1;
    rready_low = 1'b0;
    read_span(first + 16, 8, 8);
    wait_master(test_mode ? "corrected lines after a one-edge reset in test mode" : "corrected lines after a short reset",
                3000);
    settle("short reset in mid-decode");
  endtask

  // RING RESET

  task automatic test_ring_reset();
    longint lines;
    bit [31:0] data;
    bit error;
    bit [47:0] request;
    shadow::preload_random(0, 64);
    for (int n = 0; n < 64; n++) shadow::inject_correctable(28'(n), 2, 0, 72);
    scheduler_random();
    ring_write(2, 0);
    ring_write(3, 32'h0333);
    ring_write(4, 0);
    lines = line_reads_done;
    ring_loss_allowed = 1'b1;

    for (int pulse = 0; pulse < 4; pulse++) begin
      traffic_stop = 1'b0;
      fork
        begin
          traffic_running = 1'b1;
          for (int n = 0; n < 24; n++) begin
            throttle(4);
            read_span(28'($urandom_range(60)), 1 + $urandom_range(3), 4);
          end
          traffic_running = 1'b0;
        end
      join_none
      ring_cycles(4);

      // request on the ring when the reset falls, or one taken and crossing
      request = {2'b00, 1'b0, ring_node_id, 5'd2, 32'd0};
      ring_tx.push_back(request);
      while (ring_tx.size() != 0) @(posedge ring_clk);
      if (pulse % 2 == 1) ring_cycles(1 + pulse / 2);
      #1.5;
      ring_rst_n = 1'b0;
      ring_cycles(2 + pulse);
      #1.7;
      ring_rst_n = 1'b1;
      ring_expect(0, ID_VALUE, "ID right after ring reset");
      while (traffic_running) @(posedge clk);
      settle("ring reset traffic");
      ring_expect(3, 32'h0333, "UNCORRECTABLE_LINES after ring reset");
      ring_expect(2, 32'(line_reads_done - lines), "CORRECTED_LINES counted through ring reset");
      ring_expect(4, 32'(2 * (line_reads_done - lines)), "CORRECTED_BYTES counted through ring reset");
      ring_expect(1, 1, "CONTROL after ring reset");
    end
    ring_loss_allowed = 1'b0;
    ring_read(6, data, error);
    if (error || !data[31]) fail($sformatf("LAST_ERROR_INFO %08x after corrected reads", data));
    check_dram("ring_reset");

    // TEST MODE
    // scan_mode bypasses the synchronizer, so the ring logic enters reset two
    // edges after the pin falls and must not pass on packets for other nodes.
    ring_loss_allowed = 1'b1;
    scan_mode = 1'b1;
    ring_cycles(4);
    #1.5;
    ring_rst_n = 1'b0;
    ring_cycles(3);
    for (int n = 0; n < 4; n++) ring_tx.push_back({3'b000, ~ring_node_id, 5'd2, 32'(n)});
    while (ring_tx.size() != 0) @(posedge ring_clk);
    ring_cycles(4);
    #1.7;
    ring_rst_n = 1'b1;
    ring_cycles(8);
    scan_mode = 1'b0;
    ring_cycles(8);
    ring_loss_allowed = 1'b0;
    ring_expect(0, ID_VALUE, "ID after a ring reset in test mode");
  endtask

  // RESET EDGES

  // Each handshake and the ring against the exact edges at which ports close and open again.
  task automatic test_reset_edges();
    bit [47:0] request;
    shadow::preload_random(0, 256);
    handshake_resets();
    ring_loss_allowed = 1'b1;
    for (int pulse = 0; pulse < 2; pulse++) begin
      ring_foreign_pct = 100;
      ring_cycles(3);
      request = {2'b00, 1'b0, ring_node_id, 5'd0, 32'd0};
      ring_tx.push_back(request);
      while (ring_tx.size() != 0) @(posedge ring_clk);
      #1.5;
      ring_rst_n = 1'b0;
      ring_cycles(3 + pulse);
      #1.7;
      ring_rst_n = 1'b1;
      ring_foreign_pct = 0;
      ring_expect(0, ID_VALUE, "ID in the first cycle after ring reset");
    end
    ring_loss_allowed = 1'b0;
    check_dram("reset_edges");
  endtask

  // RING

  task automatic ring_expect_any(input bit [4:0] address, input bit [31:0] earlier, input bit [31:0] later,
                                 input bit [31:0] mask);
    bit [31:0] data;
    bit error;
    ring_read(address, data, error);
    if (error) begin
      if (data != RESET_ERROR_VALUE) fail($sformatf("register %0d error response with data %08x", address, data));
    end else if ((data & mask) != (earlier & mask) && (data & mask) != (later & mask)) begin
      fail($sformatf("register %0d read %08x, expected %08x or %08x", address, data, earlier, later));
    end
  endtask

  // One request followed by a train of packets, so that the response waits for an empty slot.
  // With busy set a second request to this node follows the first and must come back unchanged.
  task automatic ring_behind_traffic(input bit write, input bit [4:0] address, input bit error,
                                     input bit [31:0] data, input int train = 30, input bit busy = 1'b0);
    bit [47:0] expected;
    bit [47:0] second;
    int waited;
    expected = {1'b1, write, error, ring_node_id, address, data};
    second = {2'b00, 1'b0, ring_node_id, 5'd0, 32'd0};
    ring_rx.delete();
    ring_back.delete();
    ring_tx.push_back({1'b0, write, 1'b0, ring_node_id, address, write ? 32'h5A5A_0000 : 32'd0});
    if (busy) ring_tx.push_back(second);
    for (int n = 0; n < train; n++) ring_tx.push_back(foreign_packet());
    while (ring_tx.size() != 0) @(posedge ring_clk);
    waited = 0;
    while (ring_rx.size() == 0 && waited < 60) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_rx.size() == 0) fail($sformatf("no response to register %0d after %0d packets", address, train));
    else if (ring_rx[0] != expected)
      fail($sformatf("response %012x to register %0d after %0d packets, expected %012x", ring_rx[0], address, train,
                     expected));
    if (busy && (ring_back.size() != 1 || ring_back[0] != second))
      fail($sformatf("request behind register %0d not passed on unchanged (%0d seen)", address, ring_back.size()));
  endtask

  task automatic test_ring();
    bit [31:0] data;
    bit error;
    bit [47:0] request;
    bit [47:0] second;
    int waited;
    shadow::preload_random(0, 64);
    scheduler_fast();

    // reset values
    ring_expect(0, ID_VALUE, "ID");
    ring_expect(1, 1, "CONTROL reset value");
    ring_expect(2, 0, "CORRECTED_LINES reset value");
    ring_expect(3, 0, "UNCORRECTABLE_LINES reset value");
    ring_expect(4, 0, "CORRECTED_BYTES reset value");
    ring_expect(5, 0, "LAST_ERROR_LINE reset value");
    ring_read(6, data, error);
    if (error || data[31]) fail($sformatf("LAST_ERROR_INFO %08x after reset", data));

    // read and write
    ring_write(1, 32'hFFFF_FFFE);
    ring_expect(1, 0, "CONTROL bit 0 cleared");
    ring_write(1, 32'hFFFF_FFFF);
    ring_expect(1, 1, "CONTROL other bits");
    ring_write(2, 32'hABCD_1111);
    ring_write(3, 32'h1234_2222);
    ring_write(4, 32'hFFFF_3333);
    ring_expect(2, 32'h1111, "CORRECTED_LINES written");
    ring_expect(3, 32'h2222, "UNCORRECTABLE_LINES written");
    ring_expect(4, 32'h3333, "CORRECTED_BYTES written");
    ring_access(1'b1, 0, 32'h0, data, error);
    if (error || data != 0) fail($sformatf("write to ID answered error %0d data %08x", error, data));
    ring_expect(0, ID_VALUE, "ID after a write");
    ring_access(1'b1, 5, 32'h0ABC_DEF0, data, error);
    if (error || data != 0) fail($sformatf("write to LAST_ERROR_LINE answered error %0d data %08x", error, data));
    ring_expect(5, 0, "LAST_ERROR_LINE after a write");

    // addresses with no register
    for (int address = 7; address < 32; address++) begin
      ring_read(5'(address), data, error);
      if (!error || data != 0) fail($sformatf("register %0d read error %0d data %08x", address, error, data));
    end
    for (int address = 7; address < 32; address += 8) begin
      ring_access(1'b1, 5'(address), 32'h5555_5555, data, error);
      if (!error || data != 0) fail($sformatf("write to register %0d answered error %0d data %08x", address, error, data));
    end

    // other traffic on the ring
    ring_foreign_pct = 40;
    for (int n = 0; n < 12; n++) ring_expect(5'(2 + n % 3), 32'h1111 * (1 + n % 3), "register among other packets");
    ring_foreign_pct = 0;

    // a response waits for an empty slot
    ring_rx.delete();
    ring_tx.push_back({2'b00, 1'b0, ring_node_id, 5'd4, 32'd0});
    for (int n = 0; n < 30; n++) ring_tx.push_back(foreign_packet());
    while (ring_tx.size() != 0) @(posedge ring_clk);
    waited = 0;
    while (ring_rx.size() == 0 && waited < 60) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_rx.size() == 0) fail("no response after a full ring");
    else if (ring_rx[0][31:0] != 32'h3333 || ring_rx[0][36:32] != 5'd4)
      fail($sformatf("response %012x after a full ring", ring_rx[0]));
    ring_behind_traffic(1'b0, 3, 1'b0, 32'h2222);
    ring_behind_traffic(1'b0, 9, 1'b1, 32'h0);
    ring_behind_traffic(1'b1, 30, 1'b1, 32'h0);
    ring_behind_traffic(1'b1, 5, 1'b0, 32'h0);
    ring_behind_traffic(1'b0, 0, 1'b0, ID_VALUE);

    // a second request while the first is served comes back unchanged
    ring_rx.delete();
    ring_back.delete();
    request = {2'b00, 1'b0, ring_node_id, 5'd2, 32'd0};
    second = {2'b00, 1'b0, ring_node_id, 5'd3, 32'd0};
    ring_tx.push_back(request);
    ring_tx.push_back(second);
    waited = 0;
    while (ring_rx.size() == 0 && waited < 60) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_back.size() != 1 || ring_back[0] != second) fail("request to a busy node not passed on unchanged");
    if (ring_rx.size() == 0 || ring_rx[0][31:0] != 32'h1111 || ring_rx[0][36:32] != 5'd2)
      fail("first request of two not answered");
    else if (ring_rx[0][47:45] != 3'b100 || ring_rx[0][44:37] != ring_node_id)
      fail($sformatf("first request of two answered %012x", ring_rx[0]));
    ring_expect(3, 32'h2222, "UNCORRECTABLE_LINES after a bounce");
    for (int train = 0; train < 24; train += 6) begin
      ring_behind_traffic(1'b0, 2, 1'b0, 32'h1111, train, 1'b1);
      ring_behind_traffic(1'b0, 5'(12 + train), 1'b1, 32'h0, train, 1'b1);
      ring_behind_traffic(1'b1, 5'(7 + train), 1'b1, 32'h0, train, 1'b1);
      ring_behind_traffic(1'b0, 0, 1'b0, ID_VALUE, train, 1'b1);
    end

    // saturation
    for (int n = 0; n < 2; n++) shadow::inject_correctable(28'(n), 2, 0, 72);
    preload_vector(2, uncorrectable_vector(0));
    preload_vector(3, uncorrectable_vector(1));
    ring_write(2, 32'hFFFE);
    ring_write(3, 32'hFFFE);
    ring_write(4, 32'hFFFE);
    for (int n = 0; n < 4; n++) read_line(28'(n));
    settle("saturation");
    ring_expect(2, 32'hFFFF, "CORRECTED_LINES saturated");
    ring_expect(3, 32'hFFFF, "UNCORRECTABLE_LINES saturated");
    ring_expect(4, 32'hFFFF, "CORRECTED_BYTES saturated");
    for (int n = 0; n < 4; n++) read_line(28'(n));
    settle("past saturation");
    ring_expect(2, 32'hFFFF, "CORRECTED_LINES held at saturation");
    ring_expect(3, 32'hFFFF, "UNCORRECTABLE_LINES held at saturation");
    ring_expect(4, 32'hFFFF, "CORRECTED_BYTES held at saturation");

    // count enable
    ring_write(2, 5);
    ring_write(1, 0);
    read_line(0);
    settle("count disabled");
    ring_expect(2, 5, "CORRECTED_LINES with count_enable 0");
    ring_write(1, 1);
    read_line(0);
    settle("count enabled");
    ring_expect(2, 6, "CORRECTED_LINES with count_enable 1");

    // error log
    ring_write(6, 0);
    shadow::inject_correctable(10, 3, 0, 72);
    read_line(10);
    settle("log corrected");
    ring_read(6, data, error);
    if (error || (data & 32'hC000_0007) != 32'h8000_0003) fail($sformatf("LAST_ERROR_INFO %08x, expected valid with 3 bytes", data));
    ring_expect(5, 10, "LAST_ERROR_LINE corrected");
    ring_write(6, 0);
    read_line(2);
    settle("log uncorrectable");
    ring_read(6, data, error);
    if (error || (data & 32'hC000_0007) != 32'hC000_0000) fail($sformatf("LAST_ERROR_INFO %08x, expected uncorrectable", data));
    ring_expect(5, 2, "LAST_ERROR_LINE uncorrectable");
    ring_write(6, 0);

    // R10: reads back to back across short core resets
    ring_write(2, 32'h1111);
    ring_write(3, 32'h2222);
    ring_write(4, 32'h3333);
    fork
      begin
        for (int n = 0; n < 48; n++) begin
          case (n % 6)
            0: ring_expect_any(1, 1, 1, '1);
            1: ring_expect_any(2, 32'h1111, 0, '1);
            2: ring_expect_any(3, 32'h2222, 0, '1);
            3: ring_expect_any(4, 32'h3333, 0, '1);
            4: ring_expect_any(5, 2, 0, '1);
            default: ring_expect_any(6, 0, 0, 32'hC000_0007);
          endcase
        end
      end
      begin
        for (int n = 0; n < 8; n++) begin
          #(60.0 + 37.0 * n);
          pulse_core_reset(1 + n % 4);
        end
      end
    join
    ring_cycles(20);
    ring_write(2, 32'h1111);
    ring_write(3, 32'h2222);
    ring_write(4, 32'h3333);
    for (int n = 0; n < 2; n++) begin
      ring_expect(2, 32'h1111, "CORRECTED_LINES after core reset pulses");
      ring_expect(3, 32'h2222, "UNCORRECTABLE_LINES after core reset pulses");
      ring_expect(4, 32'h3333, "CORRECTED_BYTES after core reset pulses");
      ring_expect(1, 1, "CONTROL after core reset pulses");
      ring_expect(0, ID_VALUE, "ID after core reset pulses");
    end
  endtask

  // RING WRITES ACROSS SHORT CORE RESETS

  real pulse_delay = 0.0;
  real pulse_length = 0.0;
  event pulse_start;

  // A pulse edge that falls within 30 ps of a clk edge is moved 60 ps later. The interface
  // counts edges for a change between clock edges, and a change at the same time as an edge
  // races the synchronizer in simulation.
  function automatic real clk_edge_clearance();
    real time_ns;
    longint now;
    longint period;
    longint phase;
    time_ns = $realtime;
    now = longint'($rtoi(time_ns * 1000.0 + 0.5));
    period = longint'($rtoi(period_ns * 1000.0 + 0.5));
    phase = now % period;
    if (phase < 30 || phase > period - 30) return 0.06;
    return 0.0;
  endfunction

  initial forever begin
    @(pulse_start);
    #(pulse_delay);
    #(clk_edge_clearance());
    rst_n = 1'b0;
    #(pulse_length);
    #(clk_edge_clearance());
    rst_n = 1'b1;
  end

  int pulse_writes_done = 0;
  int pulse_writes_ignored = 0;
  int pulse_writes_wrong = 0;

  // The write is taken at the ring_clk edge `take` ns after rst_n falls for `length` ns, so a
  // negative take is before the fall. Its response is then held against a read-back made more
  // than 16 ring_clk cycles after the rise. The pulse always resets the core, so a write ignored
  // leaves the reset value, and one answered normally after the rise must be applied.
  task automatic pulse_write(input bit [4:0] address, input string name, input bit [31:0] value,
                             input bit [31:0] reset_value, input bit [31:0] previous, input real length,
                             input real take, output bit [31:0] result);
    bit [47:0] response;
    bit [31:0] data;
    bit error;
    bit low;
    bit applied_allowed;
    bit ignored_allowed;
    int lead;
    int waited;
    realtime rise;
    string when;
    string text;
    if (take < 0.0) when = "before the fall";
    else if (take < length) when = "while rst_n is low";
    else when = "after the rise";
    text = $sformatf("%s write of %08x taken %0.2f ns from the fall of a %0.2f ns core reset (%s)", name, value,
                     take, length, when);

    // pulse and request placed against the ring_clk edge that takes the request
    @(negedge ring_clk);
    lead = take > 7.0 ? int'($ceil((take - 7.0) / 5.0)) : 0;
    pulse_delay = 7.5 + 5.0 * real'(lead) - take;
    pulse_length = length;
    rise = $realtime + pulse_delay + length;
    -> pulse_start;
    repeat (lead) @(negedge ring_clk);
    ring_rx.delete();
    ring_back.delete();
    ring_tx.push_back({2'b01, 1'b0, ring_node_id, address, value});
    ring_cycles(2);
    low = !rst_n;

    // response
    waited = 0;
    while (ring_rx.size() == 0 && ring_back.size() == 0 && waited < 18) begin
      @(posedge ring_clk);
      waited++;
    end
    pulse_writes_done++;
    result = previous;
    if (ring_back.size() != 0) begin
      fail($sformatf("%s: request passed on by an idle node", text));
      return;
    end
    if (ring_rx.size() == 0) begin
      fail($sformatf("%s: no response within 17 ring_clk cycles", text));
      return;
    end
    response = ring_rx.pop_front();
    error = response[45];
    data = response[31:0];
    if (response[47:46] != 2'b11 || response[36:32] != address)
      fail($sformatf("%s: response %012x", text, response));
    if (error ? data != RESET_ERROR_VALUE : data != 0)
      fail($sformatf("%s: answered error %0d data %08x", text, error, data));
    if (low && !error) fail($sformatf("%s: normal response to a write taken while rst_n is low", text));
    if (error) pulse_writes_ignored++;

    // read-back once requests are served normally
    while ($realtime < rise + 80.0) @(posedge ring_clk);
    ring_read(address, result, error);
    if (error) begin
      fail($sformatf("%s: read-back more than 16 ring_clk cycles after the rise answered error, data %08x", text,
                     result));
      return;
    end
    applied_allowed = !response[45];
    ignored_allowed = response[45] || take < length;
    if (!(applied_allowed && result == value || ignored_allowed && result == reset_value)) begin
      pulse_writes_wrong++;
      when = response[45] ? "error 1 data dead0000, write ignored" : "normally";
      fail($sformatf("%s: answered %s, reads back %08x (value before the pulse %08x, reset value %08x)", text, when,
                     result, previous, reset_value));
    end
  endtask

  // Pulses of 0.9 to 6 ns, each with writes taken before the fall, while rst_n is low and in the
  // eight ring_clk cycles after the rise. Each place takes a write of CONTROL and then of a
  // counter, which meet the clk edges at other phases.
  task automatic test_pulse_writes();
    real lengths[9] = '{0.9, 1.4, 2.0, 2.6, 3.3, 4.1, 4.9, 5.44, 6.0};
    real later[10] = '{0.2, 1.3, 2.6, 3.9, 5.2, 7.7, 11.3, 16.4, 24.0, 39.0};
    real takes[$];
    bit [31:0] control;
    bit [31:0] count;
    int n;
    ring_write(1, 0);
    ring_expect(1, 0, "CONTROL written before the pulses");
    ring_write(2, 32'h0ABC);
    ring_expect(2, 32'h0ABC, "CORRECTED_LINES written before the pulses");
    control = 0;
    count = 32'h0ABC;
    n = 0;
    foreach (lengths[i]) begin
      takes = '{-4.3, -2.1, -0.7, -0.25, 0.15, lengths[i] / 2.0, lengths[i] - 0.15};
      if (lengths[i] > 1.5) takes.push_back(lengths[i] - 0.88);
      foreach (later[j]) takes.push_back(lengths[i] + later[j]);
      foreach (takes[j]) begin
        pulse_write(1, "CONTROL", 0, 1, control, lengths[i], takes[j], control);
        pulse_write(2, "CORRECTED_LINES", 32'(16'h1000 + n), 0, count, lengths[i], takes[j], count);
        n++;
      end
    end
    note($sformatf("%0d ring writes across core reset pulses, %0d answered write ignored, %0d read back at odds with their response",
                   pulse_writes_done, pulse_writes_ignored, pulse_writes_wrong));
    ring_write(1, 1);
    ring_expect(1, 1, "CONTROL after the pulses");
    ring_write(2, 32'h0123);
    ring_expect(2, 32'h0123, "CORRECTED_LINES after the pulses");
  endtask

  // RING WRITES AND RELEASE ACROSS TWO CORE RESET PULSES

  // Edge times of both clocks while a pair of pulses is measured, and the first AR handshake.
  bit pair_recording = 1'b0;
  realtime pair_clk_edges[$];
  realtime pair_ring_edges[$];
  realtime pair_transfer = -1.0;
  bit pair_taken = 1'b0;
  bit pair_low = 1'b0;

  always @(posedge clk)
    if (pair_recording) begin
      pair_clk_edges.push_back($realtime);
      if (pair_transfer < 0.0 && axi_arvalid && axi_arready) pair_transfer = $realtime;
    end

  always @(posedge ring_clk)
    if (pair_recording) pair_ring_edges.push_back($realtime);

  // The n-th edge after a time in one of the recorded lists; an edge at that same time does not
  // count, since the flops it clocks still read the old level.
  function automatic realtime edge_after(input realtime edges[$], input realtime t, input int n);
    int seen;
    seen = 0;
    foreach (edges[i])
      if (edges[i] > t + 0.0005) begin
        seen++;
        if (seen == n) return edges[i];
      end
    return -1.0;
  endfunction

  int pair_writes_done = 0;
  int pair_writes_ignored = 0;
  int pair_writes_wrong = 0;
  int pair_releases_wrong = 0;

  // The release of the core as the Resets section of the interface counts it. At the first clk
  // edge after each fall the core asks the ring domain to register the reset, or, while the
  // previous request is still on its way, at the 3rd clk edge after the ring_clk edge that
  // answers it. The answer comes at the 2nd ring_clk edge after the request. The release edges
  // count from the rise or from the first clk edge after that answer, whichever is later; the
  // ports are open from the 6th edge. Returns the time of that 6th edge.
  function automatic realtime pair_release(input realtime fall1, input realtime fall2, input realtime rise2);
    realtime request1;
    realtime free1;
    realtime request2;
    realtime answer2;
    realtime from_rise;
    realtime from_answer;
    request1 = edge_after(pair_clk_edges, fall1, 1);
    free1 = edge_after(pair_clk_edges, edge_after(pair_ring_edges, request1, 2), 3);
    request2 = edge_after(pair_clk_edges, fall2, 1);
    if (free1 > request2) request2 = free1;
    answer2 = edge_after(pair_ring_edges, request2, 2);
    from_rise = edge_after(pair_clk_edges, rise2, 6);
    from_answer = edge_after(pair_clk_edges, edge_after(pair_clk_edges, answer2, 1), 6);
    if (request1 < 0.0 || free1 < 0.0 || answer2 < 0.0 || from_rise < 0.0 || from_answer < 0.0) return -1.0;
    return from_answer > from_rise ? from_answer : from_rise;
  endfunction

  // Two pulses: the first of `first_length` ns, and the second of `second_length` ns that falls
  // `second_at` ns after the 2nd ring_clk edge after the first rise. A ring write is taken at the
  // `take`-th ring_clk edge after the second fall (0 is the first), and its response is held
  // against a read-back more than 16 ring_clk cycles after the second rise. A read waits at the AR
  // port from the second fall, and its handshake must come at the release edge of the interface.
  task automatic pulse_pair(input bit [4:0] address, input string name, input bit [31:0] value,
                            input bit [31:0] reset_value, input real first_length, input real second_at,
                            input real second_length, input int take, input bit [27:0] line);
    bit [47:0] response;
    bit [31:0] data;
    bit error;
    bit low;
    int push_after;
    int waited;
    realtime fall1;
    realtime rise1;
    realtime fall2;
    realtime rise2;
    realtime release_at;
    string text;
    text = $sformatf("%s write of %08x taken at ring_clk edge %0d after the fall of a %0.2f ns pulse %0.2f ns after the 2nd ring_clk edge after a %0.2f ns pulse",
                     name, value, take + 1, second_length, second_at, first_length);
    pair_clk_edges.delete();
    pair_ring_edges.delete();
    pair_transfer = -1.0;
    ring_rx.delete();
    ring_back.delete();
    @(negedge ring_clk);
    pair_recording = 1'b1;
    #(0.9 * real'(pair_writes_done % 5));

    // first pulse
    #(clk_edge_clearance());
    rst_n = 1'b0;
    fall1 = $realtime;
    #(first_length);
    #(clk_edge_clearance());
    rst_n = 1'b1;
    rise1 = $realtime;

    // second pulse, with the ring write placed against the edge that takes it: the master drives
    // a packet at the ring_clk edge after it is queued and the node takes it at the next one
    push_after = int'($floor(second_at / 5.0)) + 1 + take;
    pair_taken = 1'b0;
    fork
      begin
        repeat (push_after) @(posedge ring_clk);
        #0.5;
        ring_tx.push_back({2'b01, 1'b0, ring_node_id, address, value});
        repeat (2) @(posedge ring_clk);
        pair_low = !rst_n;
        pair_taken = 1'b1;
      end
    join_none
    repeat (2) @(posedge ring_clk);
    #(second_at);
    #(clk_edge_clearance());
    rst_n = 1'b0;
    fall2 = $realtime;
    read_line(line);
    #(second_length);
    #(clk_edge_clearance());
    rst_n = 1'b1;
    rise2 = $realtime;
    wait (pair_taken);
    low = pair_low;

    // response
    waited = 0;
    while (ring_rx.size() == 0 && ring_back.size() == 0 && waited < 18) begin
      @(posedge ring_clk);
      waited++;
    end
    pair_writes_done++;
    if (ring_back.size() != 0) begin
      fail($sformatf("%s: request passed on by an idle node", text));
      return;
    end
    if (ring_rx.size() == 0) begin
      fail($sformatf("%s: no response within 17 ring_clk cycles", text));
      return;
    end
    response = ring_rx.pop_front();
    error = response[45];
    if (response[47:46] != 2'b11 || response[36:32] != address)
      fail($sformatf("%s: response %012x", text, response));
    if (error ? response[31:0] != RESET_ERROR_VALUE : response[31:0] != 0)
      fail($sformatf("%s: answered error %0d data %08x", text, error, response[31:0]));
    if (low && !error) fail($sformatf("%s: normal response to a write taken while rst_n is low", text));
    if (error) pair_writes_ignored++;

    // first AR handshake against the release edge
    wait_master($sformatf("read after a pair of core reset pulses (%s)", text), 2000);
    pair_recording = 1'b0;
    release_at = pair_release(fall1, fall2, rise2);
    if (release_at < 0.0 || pair_transfer != release_at) begin
      pair_releases_wrong++;
      fail($sformatf("%s: first AR handshake at %0.3f ns, the release edge of the interface at %0.3f ns (falls at %0.3f and %0.3f ns, rises at %0.3f and %0.3f ns)",
                     text, pair_transfer, release_at, fall1, fall2, rise1, rise2));
    end

    // read-back once requests are served normally
    while ($realtime < rise2 + 80.0) @(posedge ring_clk);
    ring_read(address, data, error);
    if (error) begin
      fail($sformatf("%s: read-back more than 16 ring_clk cycles after the rise answered error, data %08x", text,
                     data));
      return;
    end
    if (!(response[45] ? data == reset_value : data == value)) begin
      pair_writes_wrong++;
      fail($sformatf("%s: answered %s, reads back %08x (reset value %08x)", text,
                     response[45] ? "error 1 data dead0000, write ignored" : "normally", data, reset_value));
    end
  endtask

  // Second pulses of 0.42 to 2.7 ns that fall in each part of the three ring_clk cycles from the
  // 2nd to the 5th edge after the first rise, after first pulses of 0.6 to 25 ns. At each place a
  // write of CONTROL and one of CORRECTED_LINES are taken at the 1st and at the 2nd ring_clk edge
  // after the second fall.
  task automatic test_pulse_pairs();
    real first_lengths[5] = '{7.9, 18.3, 0.6, 3.3, 25.0};
    real second_lengths[3] = '{0.42, 1.6, 2.7};
    real first_length;
    real second_at;
    int n;
    shadow::preload_random(28'h600, 8);
    scheduler_fast();
    host_relaxed();
    ring_rx.delete();
    n = 0;
    for (int place = 0; place < 21; place++)
      foreach (second_lengths[i])
        for (int take = 0; take < 2; take++) begin
          second_at = 0.3 + 0.7 * real'(place);
          first_length = first_lengths[n % 5];
          pulse_pair(1, "CONTROL", 0, 1, first_length, second_at, second_lengths[i], take, 28'(16'h600 + n % 8));
          pulse_pair(2, "CORRECTED_LINES", 32'(16'h2000 + n), 0, first_length, second_at, second_lengths[i], take,
                     28'(16'h600 + (n + 3) % 8));
          n++;
        end
    note($sformatf("%0d ring writes across pairs of core reset pulses, %0d answered write ignored, %0d read back at odds with their response, %0d first AR handshakes off the release edge",
                   pair_writes_done, pair_writes_ignored, pair_writes_wrong, pair_releases_wrong));
    ring_write(1, 1);
    ring_expect(1, 1, "CONTROL after the pairs of pulses");
  endtask

  // HAZARDS

  task automatic test_hazards();
    bit [27:0] first;
    bit [27:0] other;
    bit [28:0] burst;
    txn t;
    int waited;
    int offsets[6] = '{8, 2, 16, 1, 64, 0};
    int checked;
    int shared;
    int second_writes;
    shadow::preload_random(0, 1400);
    scheduler_random();

    // R5: raw neighbour in staging while the shared burst is written
    for (int k = 0; k < 7; k++) begin
      first = 28'(8 * (20 + k) + k);
      hold_read_addr[burst_address(first)] = 1'b1;
      write_line(first, shadow::random_line(), {$urandom | 32'h1, 32'h0});
      cycles(30);
      write_line(first + 1, shadow::random_line());
      cycles(150);
      hold_read_addr.delete();
      settle("partial line next to a written neighbour");
      read_line(first);
      read_line(first + 1);
    end
    settle("R5 read back");

    // shared burst read racing a full write of the second line
    rd_lat_min = 2;
    rd_lat_max = 24;
    wr_lat_min = 1;
    wr_lat_max = 12;
    checked = windows_checked;
    shared = windows_shared;
    second_writes = shared_second_writes;
    for (int n = 0; n < 40; n++) begin
      first = 28'(8 * (40 + n) + n % 7);
      if (n % 10 < 3) begin
        write_line(first + 1, shadow::random_line());
        cycles(3 - n % 10);
      end
      if (n % 2 == 0) begin
        read_line(first);
        read_line(first + 1);
      end else begin
        read_span(first, 2, 2);
      end
      if (n % 10 >= 3) begin
        cycles(n % 10 - 3);
        write_line(first + 1, shadow::random_line());
      end
      settle("shared burst race");
      read_line(first + 1);
    end
    settle("shared burst race read back");
    note($sformatf("shared burst race: %0d read windows checked, %0d of them shared, %0d shared with a write to b + 1",
                   windows_checked - checked, windows_shared - shared, shared_second_writes - second_writes));
    if (windows_shared == shared) fail("shared burst race: no line shared its first burst");

    // R21: a full write of a line encoded while the line's read waits at the request port
    // The scheduler's ready is held low, so the two requests of the other line wait at the port
    // and the read of the first line waits behind them. A full write of the first line is then
    // encoded. Its first burst has the write's turn while the line's read window is open, so the
    // request port must hold it until both reads are placed, or the line would be read with a new
    // first burst and an old second one.
    for (int n = 0; n < 6; n++) begin
      other = 28'(8 * (120 + n) + 3);
      first = 28'(8 * (130 + n) + n);
      sch_ready_pct = 0;
      read_line(other);
      cycles(30);
      read_line(first);
      cycles(30);
      write_line(first, shadow::random_line());
      cycles(60);
      sch_ready_pct = 85;
      settle("write encoded behind a waiting read");
      read_line(first);
      settle("R21 read back");
    end

    // R17: second write of a line whose second burst waits in the scheduler
    for (int n = 0; n < 4; n++) begin
      first = 28'(8 * (100 + n) + n);
      burst = burst_address(first + 1) + 1;
      if (n % 2 == 0) begin
        hold_write_addr[burst] = 1'b1;
      end else begin
        block_on = 1'b1;
        block_addr = burst;
        block_write = 1'b1;
      end
      write_span(first, 2, 2);
      waited = 0;
      forever begin
        @(posedge clk);
        waited++;
        if (n % 2 == 0)
          foreach (wr_q[i])
            if (wr_q[i].addr == burst) waited = -1;
        if (waited < 0) break;
        if (n % 2 == 1 && sch_req_valid && sch_req_addr == burst && sch_req_write) break;
        if (waited == 1000) begin
          fail("write of the second burst never requested");
          break;
        end
      end
      cycles(10);
      write_line(first + 1, shadow::random_line(), n < 2 ? '1 : random_strobes());
      cycles(120);
      hold_write_addr.delete();
      block_on = 1'b0;
      settle("line written again while its burst waits");
      read_line(first);
      read_line(first + 1);
      settle("R17 read back");
    end

    // R18: slot filled by two halves while its old line is held, then another partial line
    foreach (offsets[i]) begin
      first = 28'(8 * (150 + 2 * i) + 3);
      other = first + 28'(offsets[i]);
      hold_reads = 1'b1;
      write_line(first, shadow::random_line(), {32'd0, 32'hFFFF_FFFF});
      write_line(first, shadow::random_line(), {32'hFFFF_FFFF, 32'd0});
      write_line(other, shadow::random_line(), {$urandom, $urandom} & 64'h0F0F_F0F0_00FF_FF00);
      cycles(150);
      hold_reads = 1'b0;
      settle("held old lines");
      read_line(first);
      read_line(other);
      settle("R18 read back");
    end

    // read after B
    for (int n = 0; n < 16; n++) begin
      t = line_write(28'(300 + n), shadow::random_line(), n % 2 ? '1 : random_strobes());
      issue(t);
      wait_done(t, "write before read");
      read_line(28'(300 + n));
    end
    settle("read after write");

    // R3: reads of a line whose read-modify-write failed
    // Both lines are preloaded before the first read, which leaves line 401's first burst held as
    // the sharing candidate.
    preload_vector(400, uncorrectable_vector(0));
    preload_vector(401, uncorrectable_vector(1));
    write_line(400, shadow::random_line(), {32'd0, 32'hFFFF_FFFF});
    read_line(400);
    settle("read right behind a failed read-modify-write");
    t = line_write(401, shadow::random_line(), {32'hFFFF_0000, 32'd0});
    issue(t);
    wait_done(t, "failed read-modify-write");
    read_line(401);
    settle("read after a failed read-modify-write");

    // write to another row while a read window is open
    // Line C is presented first with ready low. The write of line B is encoded before line A is
    // read, so after C's read line at least one of B's write bursts goes before A's reads. B's
    // first burst is the column after A's first burst, in another row, so no window holds it.
    begin
      bit [27:0] held_line = 28'(8 * (7 * 10 + 5) + 1);
      bit [27:0] written_line = 28'(8 * (7 * 12 + 2) + 4);
      bit [27:0] window_line = 28'(8 * (7 * 10 + 2) + 3);
      bit [29:0] accepted[$];
      int window_position = -1;
      int writes_ahead = 0;
      sch_ready_pct = 0;
      cycles(3);
      read_line(held_line);
      cycles(40);
      if (!sch_req_valid || sch_req_write || sch_req_addr != burst_address(held_line))
        fail("first burst of the held read not presented");
      write_line(written_line, shadow::random_line());
      cycles(80);
      read_line(window_line);
      cycles(40);
      for (int n = 0; n < 60 && accepted.size() < 6; n++) begin
        @(negedge clk);
        sch_ready_pct = 100;
        @(negedge clk);
        sch_ready_pct = 0;
        if (sch_req_valid && sch_req_ready) accepted.push_back({sch_req_write, sch_req_addr});
        cycles(3);
      end
      if (accepted.size() < 6)
        fail($sformatf("only %0d of 6 requests accepted with single-cycle ready", accepted.size()));
      else if (accepted[0] != {1'b0, burst_address(held_line)})
        fail($sformatf("first accepted request %s %07x is not the presented read",
                       accepted[0][29] ? "write" : "read", accepted[0][28:0]));
      foreach (accepted[i]) begin
        if (!accepted[i][29] && accepted[i][28:0] == burst_address(window_line) && window_position < 0) window_position = i;
        if (accepted[i][29] && window_position < 0 &&
            (accepted[i][28:0] == burst_address(written_line) || accepted[i][28:0] == burst_address(written_line) + 1))
          writes_ahead++;
      end
      if (accepted.size() == 6 && (window_position < 0 || writes_ahead < 1))
        fail($sformatf("%0d of line %07x's write requests accepted before the read of line %07x in another row",
                       writes_ahead, written_line, window_line));
      sch_ready_pct = 85;
      settle("write to another row beside a read window");
    end

    // read of a line whose write waits for its W beats
    // The AW reaches an idle engine and the W beats are held until the read of the same line has
    // returned. The staging group is clocked again only by the first beat, so the write is not
    // staged yet and must not hold the read.
    for (int n = 0; n < 6; n++) begin
      bit [27:0] line = 28'(8 * (165 + n) + n);
      txn held;
      txn r;
      wvalid_pct = 0;
      held = line_write(line, shadow::random_line(), n % 3 == 2 ? random_strobes() : '1);
      issue(held);
      for (waited = 0; waited < 200 && held.handshake_cycle == 0; waited++) @(posedge clk);
      cycles(8 * n);
      r = shadow::make(1'b0, {line, 6'd0}, 1, 5, INCR);
      issue(r);
      for (waited = 0; waited < 400 && !r.done; waited++) @(posedge clk);
      if (!r.done) fail($sformatf("read of line %07x held for 400 cycles behind a write without W beats", line));
      wvalid_pct = 100;
      settle("write released after the read of its line");
      read_line(line);
      settle("read after the released write");
    end

    scheduler_fast();
    read_all("hazards read back");
    check_dram("hazards");
  endtask

  // READ ROUND TRIP

  // Sequential reads with every burst returned a fixed time after its request is accepted. The
  // round trip counts from that acceptance to the cycle in which the assembler takes the last beat
  // of the burst, one cycle after the beat is on the DFI pins. The rate is taken over lines 64 to
  // 184 of a 192-line stream, well after the descriptor queue has filled.
  task automatic round_trip_rate(int round_trip, bit [27:0] first, output real value);
    rd_lat_min = round_trip - 4;
    rd_lat_max = round_trip - 4;
    r_times.delete();
    record_r = 1'b1;
    read_span(first, 192, 8);
    wait_master($sformatf("sequential reads at a round trip of %0d cycles", round_trip));
    record_r = 1'b0;
    value = per_lines(r_times, 64, 184, 2, 8);
    figure($sformatf("read_cycles_per_8_lines_at_%0d", round_trip), value);
    settle("round trip");
  endtask

  // The 33-line descriptor queue is to hold 8 lines per 18 cycles up to a round trip of 73
  // cycles. The run checks that rate at the bound, reports the figure one cycle beyond it, and
  // checks seven cycles beyond it, where 33 lines cover one round trip at best, so eight lines
  // take at least 8 x round trip / 33 cycles.
  task automatic test_round_trip();
    real value;
    real expected;
    int round_trip;
    shadow::preload_random(0, 1024);
    scheduler_fast();
    host_relaxed();
    if ($value$plusargs("round_trip=%d", round_trip)) begin
      round_trip_rate(round_trip, 0, value);
      return;
    end

    // at the bound
    round_trip_rate(SPEC_ROUND_TRIP, 0, value);
    if (value > 18.0)
      fail($sformatf("sequential reads take %0.2f cycles per 8 lines at a round trip of %0d cycles, more than 18",
                     value, SPEC_ROUND_TRIP));

    // one cycle beyond, reported only
    round_trip_rate(SPEC_ROUND_TRIP + 1, 192, value);

    // beyond it
    round_trip = SPEC_ROUND_TRIP + 7;
    expected = 8.0 * real'(round_trip) / 33.0;
    round_trip_rate(round_trip, 384, value);
    note($sformatf("round trip of %0d cycles: %0.2f cycles per 8 lines, at least %0.2f expected from the 33-line queue",
                   round_trip, value, expected));
    if (value < expected || value > expected + 1.0)
      fail($sformatf("sequential reads take %0.2f cycles per 8 lines at a round trip of %0d cycles, expected %0.2f to %0.2f",
                     value, round_trip, expected, expected + 1.0));
    check_dram("round_trip");
  endtask

  // SHARED BEAT AFTER A CREDIT WAIT
  // Line k of a group starts with the last beat of line k - 1 for k = 1 to 3 and 5 to 7: a line
  // touches beats 0 to 2 of its burst pair for k < 4 and beats 1 to 3 for k >= 4 (Address remap).
  // The assembler keeps that beat of the last line it finished in a register, also across an idle
  // spell and across refused reads, and reads the other beats from the banks, one a cycle (Read
  // path). Five single-beat FIXED reads and line k - 1 take the six R buffer credits while RREADY is
  // low, so line k waits for a credit and enters the idle assembler with all its beats stored.
  // Once RREADY rises, the run counts the cycles from the first R beat to the first beat of line
  // k, and holds the count against that of line k of a group whose line k - 1 was not read: one
  // cycle fewer where a beat is shared, the same count for k = 4. A FIXED read between the two
  // lines, which the assembler passes as a line of zeros, changes nothing: four FIXED reads, line
  // k - 1 and one FIXED read then come first, seven beats as before.
  task automatic shared_beat_run(bit [27:0] previous, bit [27:0] line, bit fixed_between, string what,
                                 output longint offset);
    txn t;
    int waited;
    offset = -1;
    rready_low = 1'b1;
    for (int n = 0; n < (fixed_between ? 4 : 5); n++)
      issue(shadow::make(1'b0, {28'(4000 + n), 6'd0}, 0, 5, FIXED));
    read_line(previous);
    if (fixed_between) issue(shadow::make(1'b0, {28'(4008), 6'd0}, 0, 5, FIXED));
    t = shadow::make(1'b0, {line, 6'd0}, 1, 5, INCR);
    issue(t);
    // The requests leave the remap stages some cycles after AR, so the wait starts 60 cycles on.
    waited = 0;
    while (ar_q.size() && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    cycles(60);
    while ((rd_q.size() || rd_beats.size() || sch_req_valid) && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (waited == 1000) begin
      fail($sformatf("%s: read data not returned within 1000 cycles while RREADY is low", what));
      rready_low = 1'b0;
      settle(what);
      return;
    end
    cycles(10);
    r_times.delete();
    record_r = 1'b1;
    rready_low = 1'b0;
    wait_done(t, what, 500);
    record_r = 1'b0;
    if (r_times.size() != 9) fail($sformatf("%s: %0d R beats recorded, expected 9", what, r_times.size()));
    else offset = t.first_valid_cycle - r_times[0];
    settle(what);
  endtask

  task automatic test_shared_beat();
    longint shared;
    longint fresh;
    longint fixed;
    longint expected;
    bit [27:0] group;
    int misses;
    shadow::preload_random(2048, 7 * 32);
    scheduler_fast();
    host_relaxed();
    misses = 0;
    for (int k = 1; k < 8; k++) begin
      group = 28'(2048 + 32 * (k - 1));
      shared_beat_run(group + 28'(k - 1), group + 28'(k), 1'b0, $sformatf("shared beat, k %0d", k), shared);
      shared_beat_run(group + 28'(8 + k - 1), group + 28'(16 + k), 1'b0, $sformatf("no shared beat, k %0d", k),
                      fresh);
      shared_beat_run(group + 28'(24 + k - 1), group + 28'(24 + k), 1'b1, $sformatf("FIXED read between, k %0d", k),
                      fixed);
      expected = fresh - (k == 4 ? 0 : 1);
      note($sformatf("shared beat, k %0d: line k %0d cycles after the first R beat, %0d where line k - 1 was not read, %0d with a FIXED read between",
                     k, shared, fresh, fixed));
      // The seven beats ahead of line k take cycles 0 to 6 at the earliest.
      if (shared <= 7 || fresh <= 7 || fixed <= 7) begin
        fail($sformatf("shared beat, k %0d: line k %0d, %0d and %0d cycles after the first R beat, so R did not wait for it in each run and the case measures nothing",
                       k, shared, fresh, fixed));
        misses++;
      end else if (shared != expected || fixed != expected) begin
        fail($sformatf("shared beat, k %0d: line k %0d cycles after the first R beat, %0d with a FIXED read between, expected %0d (%0d where line k - 1 was not read)",
                       k, shared, fixed, expected, fresh));
        misses++;
      end
    end
    note($sformatf("shared beat: %0d of 7 positions missed", misses));
  endtask

  // LATENCY

  task automatic test_latency();
    txn t;
    sched_req low;
    sched_req high;
    sched_req order[2];
    bit [27:0] line;
    longint last;
    longint latency;
    longint worst;
    int waited;
    int gap;
    shadow::preload_random(0, 1024);
    scheduler_fast();
    rd_order = 2;
    rd_lat_min = 1000000;
    rd_lat_max = 1000000;
    worst = 0;
    for (int k = 0; k < 8; k++)
      for (int pattern = 0; pattern < 4; pattern++) begin
        line = 28'(8 * (10 + 3 * (4 * k + pattern)) + k);
        t = shadow::make(1'b0, {line, 6'd0}, 1, 5, INCR);
        issue(t);
        waited = 0;
        while (rd_q.size() < 2 && waited < 300) begin
          @(posedge clk);
          waited++;
        end
        if (rd_q.size() != 2) begin
          fail($sformatf("line %0d: %0d burst reads requested", line, rd_q.size()));
          return;
        end
        low = rd_q[0].addr == burst_address(line) ? rd_q[0] : rd_q[1];
        high = rd_q[0].addr == burst_address(line) ? rd_q[1] : rd_q[0];
        if (low.addr != burst_address(line) || high.addr != burst_address(line) + 1)
          fail($sformatf("line %0d: bursts %07x and %07x requested", line, rd_q[0].addr, rd_q[1].addr));
        order[0] = pattern % 2 ? high : low;
        order[1] = pattern % 2 ? low : high;
        gap = pattern / 2 ? 5 : 0;
        order[0].ready_at = cyc + 4;
        order[1].ready_at = cyc + 6 + gap;
        wait_done(t, "latency read", 500);
        last = (order[0].announced > order[1].announced ? order[0].announced : order[1].announced) + 3;
        latency = t.first_valid_cycle - last;
        note($sformatf("k %0d %s %s: %0d cycles", k, pattern % 2 ? "second first" : "in order",
                       gap ? "split" : "back to back", latency));
        if (latency > worst) worst = latency;
        cycles(10);
      end
    figure("clean_read_latency", real'(worst));
    if (worst > 8) fail($sformatf("clean read latency %0d cycles, more than 8", worst));
    settle("latency");
    test_shared_beat();
  endtask

  // MAIN

  initial begin
    int timeout_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    if (test_name == "ring") ring_node_id = 8'hA5;
    code_init();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    timeout_ns = 30000;
    if (test_name == "core_reset" || test_name == "pulse_writes" || test_name == "pulse_pairs") timeout_ns = 200000;
    if (test_name == "backpressure") timeout_ns = 50000;
    void'($value$plusargs("timeout_ns=%d", timeout_ns));
    void'($value$plusargs("write_data_delay=%d", write_data_delay));
    if (write_data_delay < 1) fail($sformatf("write_data_delay %0d, the earliest is 1", write_data_delay));
    fork
      begin
        #(timeout_ns * 1.0);
        fail($sformatf("watchdog: run not finished after %0d ns", timeout_ns));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    // Reset at time zero for both domains, released between edges.
    #40.2;
    ring_rst_n = 1'b1;
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    checks_on = 1'b1;
    ring_checks_on = 1'b1;
    ring_quiet_until = rcyc + 8;
    cycles(20);
    load_vectors();
    if (ibecc_pkg::CHIEN_POSITIONS != SPEC_CHIEN_POSITIONS)
      fail($sformatf("design has CHIEN_POSITIONS %0d, the specification states %0d", ibecc_pkg::CHIEN_POSITIONS,
                     SPEC_CHIEN_POSITIONS));

    case (test_name)
      "workload": test_workload();
      "errors": test_errors();
      "partial": test_partial();
      "narrow_wrap": test_narrow_wrap();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "reset_edges": test_reset_edges();
      "ring_reset": test_ring_reset();
      "ring": test_ring();
      "hazards": test_hazards();
      "latency": test_latency();
      "round_trip": test_round_trip();
      "pulse_writes": test_pulse_writes();
      "pulse_pairs": test_pulse_pairs();
      "rready_stall": test_rready_stall();
      "shared_beat": test_shared_beat();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    cycles(10);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

endmodule
