`timescale 1ns/1ps
module read_output_tb;
  import ibecc_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_mode = 1'b0;
  always #0.5 clk = ~clk;

  int cyc = 0;
  always @(posedge clk) cyc <= cyc + 1;

  // DUT PORTS
  logic               fast_valid = 1'b0;
  logic               fast_ready;
  logic               fast_ready_next;
  logic [575:0]       fast_data;
  logic               fast_rmw;
  logic [CMETA_W-1:0] fast_meta;
  logic               cf_valid;
  logic               cf_ready;
  logic [575:0]       cf_data;
  logic [575:0]       cf_errors;
  logic               cf_uncorrectable;
  logic [2:0]         cf_nerrors;
  logic               cf_rmw;
  logic [CMETA_W-1:0] cf_meta;
  logic               order_valid = 1'b0;
  logic               order_slow = 1'b0;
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
  logic               credit_return;

  read_output dut (.*);

  // RREADY changes at the falling edge, away from the sampling edge, because
  // the unit's output register runs on a gated clock.
  always @(negedge clk) axi_rready <= rready_next;

  // LINES
  typedef struct {
    int                 seq;
    bit                 slow;
    bit                 rmw;
    bit                 bad;
    int                 nerr;
    logic [575:0]       data;      // received
    logic [575:0]       errors;
    logic [RMETA_W-1:0] meta;
    int                 line;
    int                 ready;
  } line_t;

  line_t waiting [$];
  line_t slow_q [$];
  line_t r_q [$];
  line_t rmw_q [$];
  line_t err_q [$];
  int    errors = 0;
  int    credits = R_LINES;
  int    seq = 0;

  function automatic logic [575:0] random_bits();
    logic [575:0] r;
    for (int i = 0; i < 18; i++) r[32*i +: 32] = $urandom();
    return r;
  endfunction

  function automatic logic [RMETA_W-1:0] meta_of(input int id, input int lo, input int size,
                                                 input int count, input int mask, input bit last, input bit zero);
    logic [RMETA_W-1:0] m;
    m[7:0] = 8'(id);
    m[13:8] = 6'(lo);
    m[16:14] = 3'(size);
    m[25:17] = 9'(count);
    m[31:26] = 6'(mask);
    m[32] = last;
    m[33] = zero;
    return m;
  endfunction

  task automatic add_line(input bit slow, input bit rmw, input bit bad, input logic [RMETA_W-1:0] meta);
    line_t l;
    l.seq = seq++;
    l.slow = slow;
    l.rmw = rmw;
    l.bad = bad;
    l.data = random_bits();
    l.errors = '0;
    l.nerr = 0;
    if (slow && !bad) begin
      l.nerr = 1 + $urandom_range(3);
      for (int i = 0; i < l.nerr; i++) l.errors[8 * (($urandom_range(7) + 9 * i) % 72) +: 8] = 8'(1 + $urandom_range(254));
    end
    if (slow && bad) l.errors = random_bits();
    l.meta = meta;
    l.line = $urandom_range(1 << 20);
    waiting.push_back(l);
  endtask

  // UPSTREAM STAND-IN
  // Lines leave in order: a clean line waits in the fast register, a
  // corrected line takes 9 to 20 cycles; host lines need a credit.
  bit dispatch_hold = 0;

  always @(posedge clk) begin
    order_valid <= 1'b0;
    if (credit_return) credits++;
    if (fast_valid && fast_ready) fast_valid <= 1'b0;
    if (!rst && !dispatch_hold && waiting.size() != 0 && $urandom_range(2) != 0) begin
      line_t l;
      int pick;
      pick = 0;
      if (!waiting[0].rmw && credits == 0) begin
        foreach (waiting[i]) if (waiting[i].rmw && pick == 0) pick = i;
      end
      l = waiting[pick];
      if ((l.rmw || credits > 0) && (l.slow || !fast_valid || fast_ready)) begin
        waiting.delete(pick);
        if (!l.rmw) credits--;
        order_valid <= 1'b1;
        order_slow <= l.slow;
        if (l.slow) begin
          l.ready = cyc + 9 + $urandom_range(11);
          slow_q.push_back(l);
        end else begin
          fast_valid <= 1'b1;
          fast_data <= l.data;
          fast_rmw <= l.rmw;
          fast_meta <= {LINE_W'(l.line), l.meta};
        end
        if (l.rmw) rmw_q.push_back(l);
        else r_q.push_back(l);
        if (l.slow) err_q.push_back(l);
      end
    end
  end

  assign cf_valid = slow_q.size() != 0 && slow_q[0].ready <= cyc;
  assign cf_data = slow_q.size() != 0 ? slow_q[0].data : '0;
  assign cf_errors = slow_q.size() != 0 ? slow_q[0].errors : '0;
  assign cf_uncorrectable = slow_q.size() != 0 && slow_q[0].bad;
  assign cf_nerrors = slow_q.size() != 0 ? 3'(slow_q[0].nerr) : 3'd0;
  assign cf_rmw = slow_q.size() != 0 && slow_q[0].rmw;
  assign cf_meta = slow_q.size() != 0 ? {LINE_W'(slow_q[0].line), slow_q[0].meta} : '0;

  // The taken line leaves the queue at the falling edge, so that the
  // registers of the output stage on a gated clock never see the next one.
  logic cf_taken = 1'b0;

  always @(posedge clk) cf_taken <= cf_valid && cf_ready;

  always @(negedge clk) begin
    if (cf_taken) void'(slow_q.pop_front());
  end

  // ANNOUNCED READY
  // fast_ready_next must give the next cycle's fast_ready.
  logic fast_ready_expect = 1'b0;
  logic ready_check = 1'b0;

  always @(posedge clk) begin
    if (ready_check && fast_ready !== fast_ready_expect) begin
      errors++;
      $display("ERROR fast_ready %0b at cycle %0d, announced %0b", fast_ready, cyc, fast_ready_expect);
    end
    fast_ready_expect <= fast_ready_next;
    ready_check <= !rst;
  end

  // EXPECTED DATA
  function automatic logic [511:0] out_data(input line_t l);
    if (l.slow && !l.bad) return l.data[511:0] ^ l.errors[511:0];
    return l.data[511:0];
  endfunction

  // R CHECK
  int r_beat = 0;
  int r_lo = 0;
  int r_beats = 0;

  always @(posedge clk) begin
    if (!rst && axi_rvalid && axi_rready) begin
      line_t l;
      int count;
      logic [511:0] d;
      logic [255:0] want;
      bit zero;
      if (r_q.size() == 0) begin
        errors++;
        $display("ERROR unexpected R beat");
      end else begin
        l = r_q[0];
        count = int'(l.meta[25:17]);
        zero = l.meta[33];
        if (r_beat == 0) r_lo = int'(l.meta[13:8]);
        d = out_data(l);
        want = zero ? '0 : (r_lo >= 32 ? d[511:256] : d[255:0]);
        if (axi_rdata !== want || axi_rid !== l.meta[7:0]
            || axi_rresp !== ((zero || l.bad) ? 2'b10 : 2'b00)
            || axi_rlast !== (r_beat == count - 1 && l.meta[32])) begin
          errors++;
          if (errors < 10) $display("ERROR R seq %0d beat %0d lo %0d rid %h resp %0d last %0d", l.seq, r_beat, r_lo, axi_rid, axi_rresp, axi_rlast);
        end
        begin
          int mask;
          int step;
          mask = int'(l.meta[31:26]);
          step = 1 << int'(l.meta[16:14]);
          r_lo = (r_lo & ~mask & 63) | ((r_lo + step) & mask);
        end
        r_beat++;
        r_beats++;
        if (r_beat == count) begin
          r_beat = 0;
          void'(r_q.pop_front());
        end
      end
    end
  end

  // READ-MODIFY-WRITE AND ERROR CHECKS
  always @(posedge clk) begin
    if (!rst && rmw_ret_valid) begin
      line_t l;
      l = rmw_q.pop_front();
      if (rmw_ret_data !== out_data(l) || rmw_ret_uncorrectable !== l.bad || rmw_ret_id !== l.meta[5:0]) begin
        errors++;
        $display("ERROR RMW return seq %0d", l.seq);
      end
    end
    if (!rst && err_valid) begin
      line_t l;
      l = err_q.pop_front();
      if (err_uncorrectable !== l.bad || err_nbytes !== (l.bad ? 3'd0 : 3'(l.nerr)) || err_line !== 28'(l.line)) begin
        errors++;
        $display("ERROR error event seq %0d", l.seq);
      end
    end
  end

  // RESET CHECK
  // The first cycle of a reset shows the old flop value; the top gates RVALID
  // with the reset for that cycle.
  logic rst_q = 1'b1;

  always @(posedge clk) begin
    rst_q <= rst;
    if (rst && rst_q && axi_rvalid) begin
      errors++;
      $display("ERROR RVALID during reset");
    end
  end

  task automatic drain(input int limit);
    int start;
    start = cyc;
    while ((waiting.size() != 0 || r_q.size() != 0 || rmw_q.size() != 0 || slow_q.size() != 0) && cyc - start < limit) @(posedge clk);
    repeat (10) @(posedge clk);
    if (r_q.size() != 0 || rmw_q.size() != 0 || err_q.size() != 0) begin
      errors++;
      $display("ERROR not drained: %0d R lines, %0d RMW lines, %0d error events", r_q.size(), rmw_q.size(), err_q.size());
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    // FULL, NARROW, WRAP AND FIXED ACCESSES
    add_line(0, 0, 0, meta_of(1, 0, 5, 2, 63, 1, 0));     // full line INCR
    add_line(0, 0, 0, meta_of(2, 32, 5, 1, 63, 1, 0));    // upper half only
    add_line(0, 0, 0, meta_of(3, 4, 2, 3, 63, 1, 0));     // narrow 4-byte beats
    add_line(0, 0, 0, meta_of(4, 44, 2, 4, 15, 1, 0));    // narrow WRAP over 16 bytes
    add_line(0, 0, 0, meta_of(5, 48, 4, 4, 63, 1, 0));    // WRAP of four 16-byte beats across halves
    add_line(0, 0, 0, meta_of(6, 32, 5, 2, 63, 1, 0));    // WRAP of two beats from the upper half
    add_line(0, 0, 0, meta_of(7, 0, 5, 5, 0, 1, 1));      // FIXED: five zero beats
    add_line(0, 0, 0, meta_of(8, 0, 0, 64, 63, 1, 0));    // 64 byte-wide beats
    add_line(0, 0, 0, meta_of(9, 0, 5, 2, 63, 0, 0));     // first line of a longer burst
    add_line(0, 0, 0, meta_of(9, 0, 5, 2, 63, 1, 0));
    drain(2000);
    $display("access shapes: %0d beats", r_beats);

    // ORDER MERGE WITH CORRECTED, UNCORRECTABLE AND READ-MODIFY-WRITE LINES
    for (int i = 0; i < 400; i++) begin
      int r;
      r = $urandom_range(9);
      add_line(r < 3, r == 9 || (r == 2 && i % 2 == 0), r == 1,
               meta_of(i, 32 * $urandom_range(1), 5, 1 + $urandom_range(2), 63, i % 3 == 0, r == 8));
    end
    fork
      begin
        while (waiting.size() != 0 || r_q.size() != 0) begin
          @(posedge clk);
          rready_next <= $urandom_range(3) != 0;
        end
      end
    join_none
    drain(20000);
    rready_next <= 1'b1;
    $display("merge: %0d beats", r_beats);

    // RREADY HELD LOW
    rready_next <= 1'b0;
    for (int i = 0; i < 12; i++) add_line(i % 4 == 1, 0, 0, meta_of(100 + i, 0, 5, 2, 63, 1, 0));
    add_line(1, 1, 0, meta_of(200, 0, 5, 1, 63, 0, 0));
    repeat (200) @(posedge clk);
    if (rmw_q.size() != 0 || credits != 0 || !axi_rvalid) begin
      errors++;
      $display("ERROR with RREADY low: %0d RMW lines pending, %0d credits", rmw_q.size(), credits);
    end
    rready_next <= 1'b1;
    drain(2000);

    // RESET IN MID-TRAFFIC
    for (int i = 0; i < 4; i++) add_line(0, 0, 0, meta_of(300 + i, 0, 5, 2, 63, 1, 0));
    rready_next <= 1'b0;
    repeat (20) @(posedge clk);
    rst <= 1'b1;
    dispatch_hold = 1;
    @(posedge clk);
    r_q.delete();
    waiting.delete();
    @(posedge clk);
    rst <= 1'b0;
    credits = R_LINES;
    fast_valid <= 1'b0;
    @(posedge clk);
    if (axi_rvalid) begin
      errors++;
      $display("ERROR RVALID in the first cycle after reset");
    end
    rready_next <= 1'b1;
    dispatch_hold = 0;
    add_line(0, 0, 0, meta_of(400, 0, 5, 2, 63, 1, 0));
    drain(200);

    if (errors == 0) $display("PASS read_output_tb");
    else $display("FAIL read_output_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL read_output_tb: timeout");
    $finish;
  end

endmodule
