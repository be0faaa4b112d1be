// AXI slave burst splitting, narrow strobes, FIXED bursts and write response order.
module ctrl_axi_slave_tb;
  import ibecc_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic [AXI_ID_W-1:0]   axi_awid;
  logic [AXI_ADDR_W-1:0] axi_awaddr;
  logic [7:0]            axi_awlen;
  logic [2:0]            axi_awsize;
  logic [1:0]            axi_awburst;
  logic                  axi_awvalid;
  logic                  axi_awready;
  logic [255:0]          axi_wdata;
  logic [31:0]           axi_wstrb;
  logic                  axi_wvalid;
  logic                  axi_wready;
  logic [AXI_ID_W-1:0]   axi_bid;
  logic [1:0]            axi_bresp;
  logic                  axi_bvalid;
  logic                  axi_bready;
  logic [AXI_ID_W-1:0]   axi_arid;
  logic [AXI_ADDR_W-1:0] axi_araddr;
  logic [7:0]            axi_arlen;
  logic [2:0]            axi_arsize;
  logic [1:0]            axi_arburst;
  logic                  axi_arvalid;
  logic                  axi_arready;
  logic                  whdr_valid;
  logic                  whdr_ready;
  logic [LINE_W-1:0]     whdr_line;
  logic [2:0]            whdr_btag;
  logic                  wbeat_valid;
  logic                  wbeat_held;
  logic                  wbeat_ready;
  logic                  wbeat_half;
  logic [255:0]          wbeat_data;
  logic [31:0]           wbeat_strb;
  logic                  wbeat_last;
  logic                  wdone_valid;
  logic [2:0]            wdone_btag0;
  logic                  wdone_two;
  logic [2:0]            wdone_btag1;
  logic                  wdone_error;
  logic                  racc_valid;
  logic                  racc_ready;
  logic [LINE_W-1:0]     racc_line;
  logic [RMETA_W-1:0]    racc_meta;

  axi_slave dut (.*);

  int cycle = 0;
  int errors = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // The registered beats to the end of the line must match the address.
  always @(posedge clk) begin
    if (dut.ar_split.active
        && dut.ar_split.line_beats !== 7'((7'd64 - 7'(dut.ar_split.address[5:0])) >> dut.ar_split.size)) begin
      $display("ERROR cycle %0d read split beats to line end %0d", cycle, dut.ar_split.line_beats);
      errors++;
    end
    if (dut.aw_split.active
        && dut.aw_split.line_beats !== 7'((7'd64 - 7'(dut.aw_split.address[5:0])) >> dut.aw_split.size)) begin
      $display("ERROR cycle %0d write split beats to line end %0d", cycle, dut.aw_split.line_beats);
      errors++;
    end
    // The staging clock gate reads wbeat_held in place of wbeat_valid.
    if (!rst && wbeat_held !== wbeat_valid) begin
      $display("ERROR cycle %0d wbeat_held %b differs from wbeat_valid %b", cycle, wbeat_held, wbeat_valid);
      errors++;
    end
  end

  // REFERENCE ACCESSES
  typedef struct {
    longint line; int lo; int size; int count; int mask; bit last; bit fixed;
  } access_t;

  function automatic longint beat_address(longint start, int len, int size, int kind, int n);
    longint aligned;
    longint bytes;
    longint region;
    longint base;
    bytes = 1 << size;
    aligned = (start / bytes) * bytes;
    if (kind == 0) return start;
    if (kind == 1) return (n == 0) ? start : aligned + n * bytes;
    region = (len + 1) * bytes;
    base = (start / region) * region;
    return base + ((start - base + n * bytes) % region);
  endfunction

  task automatic split(input longint start, input int len, input int size, input int kind,
                       ref access_t list [$]);
    access_t a;
    longint previous;
    longint region;
    region = (len + 1) << size;
    if (kind == 0) begin
      a = '{start >> 6, int'(start & 63) & ~((1 << size) - 1), size, len + 1, 0, 1, 1};
      list.push_back(a);
      return;
    end
    previous = -1;
    for (int n = 0; n <= len; n++) begin
      longint address;
      address = beat_address(start, len, size, kind, n) & ~longint'((1 << size) - 1);
      if (n != 0 && (address >> 6) == previous) begin
        list[$].count++;
      end else begin
        a = '{address >> 6, int'(address & 63), size, 1, (kind == 2 && region < 64) ? int'(region - 1) : 63, 0, 0};
        list.push_back(a);
      end
      previous = address >> 6;
    end
    list[$].last = 1;
  endtask

  // An unaligned first beat has no lanes below its address.
  function automatic logic [31:0] lanes(longint address, int size);
    int low;
    int high;
    low = int'(address & 31);
    high = int'(address & 31 & ~((1 << size) - 1)) + (1 << size) - 1;
    lanes = '0;
    for (int b = low; b <= high; b++) begin
      lanes[b] = 1'b1;
    end
  endfunction

  // EXPECTED STREAMS
  access_t       read_expect [$];
  longint        header_expect [$];
  typedef struct { bit half; logic [31:0] strb; bit last; logic [255:0] data; } beat_t;
  beat_t         beat_expect [$];
  int            b_expect_id [$];
  int            b_expect_resp [$];
  int            reads_seen = 0;
  int            headers_seen = 0;
  int            beats_seen = 0;
  int            responses = 0;

  // AXI DRIVERS
  typedef struct { int id; longint addr; int len; int size; int kind; } burst_t;
  burst_t        aw_queue [$];
  burst_t        ar_queue [$];
  typedef struct { logic [255:0] data; logic [31:0] strb; } wbeat_t;
  wbeat_t        w_queue [$];

  always @(negedge clk) begin
    axi_awvalid = (aw_queue.size() != 0) && !rst && ($urandom_range(0, 3) != 0);
    if (aw_queue.size() != 0) begin
      axi_awid = 8'(aw_queue[0].id); axi_awaddr = 34'(aw_queue[0].addr); axi_awlen = 8'(aw_queue[0].len);
      axi_awsize = 3'(aw_queue[0].size); axi_awburst = 2'(aw_queue[0].kind);
    end
    axi_arvalid = (ar_queue.size() != 0) && !rst && ($urandom_range(0, 3) != 0);
    if (ar_queue.size() != 0) begin
      axi_arid = 8'(ar_queue[0].id); axi_araddr = 34'(ar_queue[0].addr); axi_arlen = 8'(ar_queue[0].len);
      axi_arsize = 3'(ar_queue[0].size); axi_arburst = 2'(ar_queue[0].kind);
    end
    axi_wvalid = (w_queue.size() != 0) && !rst && ($urandom_range(0, 4) != 0);
    if (w_queue.size() != 0) begin
      axi_wdata = w_queue[0].data; axi_wstrb = w_queue[0].strb;
    end
    axi_bready = ($urandom_range(0, 2) != 0);
    racc_ready = ($urandom_range(0, 3) != 0);
    whdr_ready = ($urandom_range(0, 3) != 0);
    wbeat_ready = ($urandom_range(0, 3) != 0);
  end

  // STAGING STAND-IN: one completion per header, after its last beat, with a random delay.
  int            header_tags [$];
  int            done_tags [$];
  int            done_due [$];
  bit            fail_line [longint];
  bit            fail_tag [int];

  always @(posedge clk) begin
    if (axi_awvalid && axi_awready) void'(aw_queue.pop_front());
    if (axi_arvalid && axi_arready) void'(ar_queue.pop_front());
    if (axi_wvalid && axi_wready) void'(w_queue.pop_front());
    wdone_valid <= 1'b0;
    if (racc_valid && racc_ready) begin
      access_t e;
      access_t got;
      got = '{longint'(racc_line), int'(racc_meta[13:8]), int'(racc_meta[16:14]), int'(racc_meta[25:17]),
              int'(racc_meta[31:26]), racc_meta[32], racc_meta[33]};
      e = read_expect.pop_front();
      if (got.line != e.line || got.lo != e.lo || got.size != e.size || got.count != e.count
          || (got.mask != e.mask && !e.fixed) || got.last != e.last || got.fixed != e.fixed) begin
        $display("ERROR read access %0d: got line %0h lo %0d size %0d count %0d mask %0h last %0d fixed %0d, expected line %0h lo %0d size %0d count %0d mask %0h last %0d fixed %0d",
                 reads_seen, got.line, got.lo, got.size, got.count, got.mask, got.last, got.fixed,
                 e.line, e.lo, e.size, e.count, e.mask, e.last, e.fixed);
        errors++;
      end
      reads_seen++;
    end
    if (whdr_valid && whdr_ready) begin
      longint e;
      e = header_expect.pop_front();
      if (longint'(whdr_line) != e) begin
        $display("ERROR header %0d: line %0h expected %0h", headers_seen, whdr_line, e);
        errors++;
      end
      header_tags.push_back(int'(whdr_btag));
      if (fail_line.exists(e)) fail_tag[headers_seen] = 1;
      headers_seen++;
    end
    if (wbeat_valid && wbeat_ready) begin
      beat_t e;
      e = beat_expect.pop_front();
      if (wbeat_half != e.half || wbeat_strb != e.strb || wbeat_last != e.last || wbeat_data != e.data) begin
        $display("ERROR beat %0d: half %0d strb %08h last %0d, expected half %0d strb %08h last %0d",
                 beats_seen, wbeat_half, wbeat_strb, wbeat_last, e.half, e.strb, e.last);
        errors++;
      end
      beats_seen++;
      if (wbeat_last) begin
        done_tags.push_back(header_tags.pop_front());
        done_due.push_back(cycle + $urandom_range(1, 12));
      end
    end
    if (done_due.size() != 0 && cycle >= done_due[0]) begin
      wdone_valid <= 1'b1;
      wdone_btag0 <= 3'(done_tags[0]);
      wdone_two <= 1'b0;
      wdone_error <= 1'b0;
      void'(done_tags.pop_front());
      void'(done_due.pop_front());
    end
    if (axi_bvalid && axi_bready) begin
      if (b_expect_id.size() == 0 || int'(axi_bid) != b_expect_id[0] || int'(axi_bresp) != b_expect_resp[0]) begin
        $display("ERROR response %0d: id %0d resp %0d", responses, axi_bid, axi_bresp);
        errors++;
      end
      void'(b_expect_id.pop_front());
      void'(b_expect_resp.pop_front());
      responses++;
    end
  end

  // STIMULUS
  task automatic read_burst(int id, longint addr, int len, int size, int kind);
    access_t list [$];
    ar_queue.push_back('{id, addr, len, size, kind});
    split(addr, len, size, kind, list);
    foreach (list[i]) read_expect.push_back(list[i]);
  endtask

  task automatic write_burst(int id, longint addr, int len, int size, int kind);
    access_t list [$];
    aw_queue.push_back('{id, addr, len, size, kind});
    split(addr, len, size, kind, list);
    for (int n = 0; n <= len; n++) begin
      wbeat_t w;
      longint address;
      w.data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      w.strb = $urandom;
      w_queue.push_back(w);
      if (kind != 0) begin
        address = beat_address(addr, len, size, kind, n);
        beat_expect.push_back('{bit'(address[5]), w.strb & lanes(address, size), 1'b0, w.data});
      end
    end
    if (kind != 0) begin
      int n;
      n = beat_expect.size() - (len + 1);
      foreach (list[i]) begin
        header_expect.push_back(list[i].line);
        n += list[i].count;
        beat_expect[n - 1].last = 1'b1;
      end
    end
    b_expect_id.push_back(id);
    b_expect_resp.push_back(kind == 0 ? 2 : 0);
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst = 1'b0;

    // Directed cases
    read_burst(1, 34'h1_0000_0000, 15, 5, 1);          // 16 beats, 8 lines
    read_burst(2, 34'h0_0000_0020, 3, 5, 2);           // WRAP 4 x 32 from the upper half
    read_burst(3, 34'h0_0000_0050, 15, 5, 2);          // WRAP 16 x 32, visits the first line twice
    read_burst(4, 34'h0_0000_0107, 9, 0, 1);           // narrow bytes
    read_burst(5, 34'h0_0000_0234, 7, 2, 2);           // narrow WRAP inside one line
    read_burst(6, 34'h0_0000_0400, 255, 3, 0);         // FIXED, 256 beats
    read_burst(7, 34'h0_0000_0FC0, 7, 3, 1);           // narrow INCR over two lines, unaligned start
    write_burst(10, 34'h0_0001_0000, 15, 5, 1);
    write_burst(11, 34'h0_0001_0060, 3, 5, 2);
    write_burst(12, 34'h0_0001_0103, 12, 1, 1);
    write_burst(13, 34'h0_0001_0200, 3, 5, 0);
    write_burst(14, 34'h0_0001_0330, 7, 4, 2);
    write_burst(15, 34'h0_0001_0410, 0, 5, 1);

    // Random INCR and WRAP bursts within a 4 KiB page
    for (int n = 0; n < 150; n++) begin
      int size;
      int len;
      int kind;
      longint addr;
      kind = $urandom_range(0, 9) == 0 ? 0 : ($urandom_range(0, 2) == 0 ? 2 : 1);
      size = $urandom_range(0, 5);
      if (kind == 2) len = (2 << $urandom_range(0, 3)) - 1;
      else len = $urandom_range(0, 15);
      addr = {$urandom_range(0, 3), 12'h000} | $urandom_range(0, 4095 - ((len + 1) << size));
      if (kind == 2) addr = addr & ~longint'((1 << size) - 1);
      if (n % 2 == 0) read_burst(n & 255, addr, len, size, kind);
      else write_burst(n & 255, addr, len, size, kind);
    end

    fork
      begin
        while (read_expect.size() != 0 || b_expect_id.size() != 0 || beat_expect.size() != 0) @(posedge clk);
      end
      begin
        repeat (200000) @(posedge clk);
        $display("ERROR timeout: reads %0d responses %0d beats %0d", read_expect.size(), b_expect_id.size(), beat_expect.size());
        errors++;
      end
    join_any
    repeat (20) @(posedge clk);
    if (header_expect.size() != 0) begin
      $display("ERROR %0d headers missing", header_expect.size()); errors++;
    end
    $display("accesses read %0d headers %0d beats %0d responses %0d", reads_seen, headers_seen, beats_seen, responses);
    if (errors == 0) $display("PASS ctrl_axi_slave");
    else $display("FAIL ctrl_axi_slave errors=%0d", errors);
    $finish;
  end

endmodule
