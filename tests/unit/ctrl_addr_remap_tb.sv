// Address remap against group / 7, read burst sharing, candidate drop and the read-after-write wait.
module ctrl_addr_remap_tb;
  import ibecc_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  logic                    racc_valid;
  logic                    racc_ready;
  logic [LINE_W-1:0]       racc_line;
  logic [RMETA_W-1:0]      racc_meta;
  logic                    raw_valid;
  logic [BURST_ADDR_W-1:0] raw_addr;
  logic                    raw_hit;
  logic                    free_two;
  logic [TAG_W-1:0]        free_slot0;
  logic [TAG_W-1:0]        free_slot1;
  logic                    hdesc_valid;
  logic                    hdesc_ready;
  logic                    hdesc_share;
  logic [TAG_W-1:0]        hdesc_slot0;
  logic [TAG_W-1:0]        hdesc_slot1;
  logic [1:0]              hdesc_alloc;
  logic                    hdesc_noaccess;
  logic [2:0]              hdesc_pos;
  logic [LINE_W-1:0]       hdesc_line;
  logic [RMETA_W-1:0]      hdesc_meta;
  logic                    cand_drop;
  logic                    rreq_valid;
  logic                    rreq_ready;
  logic [BURST_ADDR_W-1:0] rreq_addr;
  logic                    rreq_first;
  logic [TAG_W-1:0]        rreq_slot0;
  logic [TAG_W-1:0]        rreq_slot1;
  logic                    dec_valid;
  logic [BURST_ADDR_W-1:0] dec_addr;
  logic [BURST_ADDR_W-1:0] wcand_addr;
  logic                    wcommit_valid;

  addr_remap dut (.*);

  int cycle = 0;
  int errors = 0;
  always @(posedge clk) cycle <= cycle + 1;

  function automatic longint reference_addr(longint line);
    longint group;
    group = line >> 3;
    return ((group / 7) << 6) | (9 * (group % 7) + (line & 7));
  endfunction

  // SOURCE
  typedef struct { longint line; logic [RMETA_W-1:0] meta; bit share; bit drop_before; } item_t;
  item_t  source [$];
  item_t  expected [$];
  int     raw_block_line = -1;
  int     raw_release = 0;
  int     pushed = 0;
  int     shared = 0;
  int     drops = 0;
  logic [TAG_W-1:0] next_free = 0;
  logic [TAG_W-1:0] last_slot1;
  int     push_cycle [int];
  longint write_at = -1;

  always @(negedge clk) begin
    racc_valid = (source.size() != 0) && !rst;
    if (source.size() != 0) begin
      racc_line = LINE_W'(source[0].line);
      racc_meta = source[0].meta;
    end
    free_two = ($urandom_range(0, 5) != 0);
    free_slot0 = next_free;
    free_slot1 = next_free + 7'd1;
    hdesc_ready = ($urandom_range(0, 4) != 0);
    rreq_ready = ($urandom_range(0, 4) != 0);
    raw_hit = raw_valid && (raw_block_line >= 0) && (raw_addr == BURST_ADDR_W'(reference_addr(raw_block_line)))
              && (cycle < raw_release);
    wcand_addr = BURST_ADDR_W'(reference_addr(2));
    wcommit_valid = (write_at >= 0) && (cycle == write_at);
  end

  // REGISTERED COMPARES
  // The match flops are formed a cycle ahead and must equal the direct compares.
  logic [BURST_ADDR_W-1:0] wcand_last;

  always @(posedge clk) wcand_last <= wcand_addr;

  always @(negedge clk) begin
    if (!rst && cycle > 4 && dut.cand_valid) begin
      if (dut.dec_full && dut.share_match != (dut.cand_addr == dut.dec_burst)) begin
        $display("ERROR cycle %0d: registered share match %0d", cycle, dut.share_match); errors++;
      end
      if (dut.cand_match != (wcand_last == dut.cand_addr)) begin
        $display("ERROR cycle %0d: registered write match %0d", cycle, dut.cand_match); errors++;
      end
    end
  end

  always @(posedge clk) begin
    if (racc_valid && racc_ready) void'(source.pop_front());
    if (cand_drop) drops++;
    if (hdesc_valid && hdesc_ready) begin
      item_t e;
      e = expected.pop_front();
      if (longint'(hdesc_line) != e.line || hdesc_meta != e.meta || hdesc_pos != 3'(e.line)) begin
        $display("ERROR descriptor %0d: line %0h expected %0h", pushed, hdesc_line, e.line);
        errors++;
      end
      if (!hdesc_noaccess) begin
        if (!rreq_valid || !rreq_ready) begin
          $display("ERROR descriptor %0d pushed without its read request", pushed); errors++;
        end
        if (longint'(rreq_addr) != reference_addr(e.line)) begin
          $display("ERROR line %0h: burst %0h expected %0h", e.line, rreq_addr, reference_addr(e.line));
          errors++;
        end
        if (hdesc_share != e.share || rreq_first == e.share) begin
          $display("ERROR line %0h: share %0d expected %0d", e.line, hdesc_share, e.share); errors++;
        end
        if (hdesc_share && hdesc_slot0 != last_slot1) begin
          $display("ERROR line %0h: shared slot %0d, candidate %0d", e.line, hdesc_slot0, last_slot1); errors++;
        end
        if (hdesc_alloc != (hdesc_share ? 2'd1 : 2'd2)) begin
          $display("ERROR line %0h: alloc %0d", e.line, hdesc_alloc); errors++;
        end
        last_slot1 = hdesc_slot1;
        next_free = next_free + 7'(hdesc_alloc);
        if (hdesc_share) shared++;
      end else if (hdesc_alloc != 2'd0 || rreq_valid) begin
        $display("ERROR no-access line with slots or a request"); errors++;
      end
      push_cycle[int'(e.line)] = cycle;
      pushed++;
    end else if (rreq_valid && rreq_ready) begin
      $display("ERROR read request without descriptor"); errors++;
    end
  end

  task automatic add(longint line, bit share, bit noaccess);
    item_t i;
    i.line = line;
    i.meta = {noaccess, 1'b1, 6'h3F, 9'd2, 3'd5, 6'd0, 8'(line)};
    i.share = share;
    source.push_back(i);
    expected.push_back(i);
  endtask

  task automatic drain();
    while (expected.size() != 0) @(posedge clk);
    repeat (4) @(posedge clk);
  endtask

  initial begin
    longint line;
    repeat (3) @(posedge clk);
    rst = 1'b0;

    // Random lines over the whole space: no two neighbours in a row, so no sharing.
    for (int n = 0; n < 400; n++) begin
      line = {$urandom, $urandom} & ((longint'(1) << LINE_W) - 1);
      line = (line & ~longint'(7)) | ((n % 2) * 4);
      add(line, 0, 0);
    end
    for (int n = 0; n < 8; n++) add((longint'(1) << LINE_W) - 1 - n * 8, 0, 0);
    drain();

    // A sequential stream shares every burst inside a group, and a no-access line keeps the candidate.
    line = 64'h0ABC_DE00;
    for (int n = 0; n < 24; n++) begin
      add(line + n, (n % 8) != 0, 0);
      if (n == 10) add(line + 100, 0, 1);
    end
    drain();

    // A write to the candidate burst drops it: the next line requests both bursts.
    add(1, 0, 0);
    drain();
    write_at = cycle + 2;
    repeat (6) @(posedge clk);
    if (drops != 1) begin
      $display("ERROR candidate drops %0d", drops); errors++;
    end
    add(2, 0, 0);
    drain();

    // A staged line holds its read until released; lines behind it wait in order.
    raw_block_line = 40;
    raw_release = cycle + 60;
    add(40, 0, 0);
    add(48, 0, 0);
    drain();
    if (push_cycle[40] < raw_release) begin
      $display("ERROR read of a staged line left at %0d, release at %0d", push_cycle[40], raw_release);
      errors++;
    end

    $display("descriptors %0d shared %0d", pushed, shared);
    if (errors == 0) $display("PASS ctrl_addr_remap");
    else $display("FAIL ctrl_addr_remap errors=%0d", errors);
    $finish;
  end

  initial begin
    #1000000;
    $display("FAIL ctrl_addr_remap timeout");
    $finish;
  end

endmodule
