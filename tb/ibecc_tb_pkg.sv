package ibecc_tb_pkg;

  typedef bit [511:0] line_t;    // host line byte n at [8n+7:8n]
  typedef bit [575:0] cw_t;      // codeword byte i at [8i+7:8i]

  localparam bit [1:0] OKAY = 2'd0;
  localparam bit [1:0] SLVERR = 2'd2;
  localparam int FIXED = 0;
  localparam int INCR = 1;
  localparam int WRAP = 2;

  // FIELD AND GENERATOR

  int gf_exp[512];
  int gf_log[256];
  int generator[9];              // coefficient of x^i, generator[8] = 1

  function automatic int gf_mul(int a, int b);
    if (a == 0 || b == 0) return 0;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic void code_init();
    int value;
    int product[9];
    value = 1;
    /*verilator unroll_disable*/ for (int n = 0; n < 255; n++) begin
      gf_exp[n] = value;
      gf_log[value] = n;
      value = value << 1;
      if ((value & 'h100) != 0) value = value ^ 'h11D;
    end
    /*verilator unroll_disable*/ for (int n = 255; n < 512; n++) gf_exp[n] = gf_exp[n - 255];
    /*verilator unroll_disable*/ for (int i = 0; i < 9; i++) generator[i] = 0;
    generator[0] = 1;
    /*verilator unroll_disable*/ for (int root = 0; root < 8; root++) begin
      /*verilator unroll_disable*/ for (int i = 0; i < 9; i++) product[i] = 0;
      for (int i = 0; i <= root; i++) begin
        product[i + 1] = product[i + 1] ^ generator[i];
        product[i] = product[i] ^ gf_mul(generator[i], gf_exp[root]);
      end
      /*verilator unroll_disable*/ for (int i = 0; i < 9; i++) generator[i] = product[i];
    end
  endfunction

  // ENCODER

  // Remainder register holds the coefficients of x^7..x^0, so check byte j is codeword byte 64+j.
  function automatic cw_t codeword(line_t data);
    int remainder[8];
    int feedback;
    cw_t word;
    /*verilator unroll_disable*/ for (int j = 0; j < 8; j++) remainder[j] = 0;
    /*verilator unroll_disable*/ for (int i = 0; i < 64; i++) begin
      feedback = int'(data[8*i +: 8]) ^ remainder[0];
      /*verilator unroll_disable*/ for (int j = 0; j < 7; j++) remainder[j] = remainder[j + 1];
      remainder[7] = 0;
      if (feedback != 0)
        /*verilator unroll_disable*/ for (int j = 0; j < 8; j++) remainder[j] = remainder[j] ^ gf_mul(feedback, generator[7 - j]);
    end
    word[511:0] = data;
    /*verilator unroll_disable*/ for (int j = 0; j < 8; j++) word[512 + 8*j +: 8] = 8'(remainder[j]);
    return word;
  endfunction

  // REMAP

  function automatic bit [28:0] burst_address(bit [27:0] line);
    bit [24:0] group;
    bit [22:0] row;
    bit [5:0] burst;
    group = line[27:3];
    row = 23'(group / 7);
    burst = 6'(9 * (group % 7) + int'(line[2:0]));
    return {row, burst};
  endfunction

  // Line and codeword byte of a byte in a burst; line is -1 for burst 63.
  function automatic void burst_byte(bit [28:0] address, int n, output longint line, output int position);
    int slot;
    int place;
    int group_byte;
    slot = int'(address[5:0]) / 9;
    place = int'(address[5:0]) % 9;
    if (slot >= 7) begin
      line = -1;
      position = 0;
      return;
    end
    group_byte = 64 * place + n;
    line = ((longint'(address[28:6]) * 7 + slot) << 3) + group_byte / 72;
    position = group_byte % 72;
  endfunction

  localparam longint PENDING = 64'h7FFF_FFFF_FFFF_FFFF;

  class line_hist;
    line_t data[$];
    cw_t cw[$];                    // codeword of an engine write, or the raw stored word
    bit bad[$];                    // uncorrectable: SLVERR with the received data bytes
    bit engine[$];
    bit dead[$];
    bit presented[$];
    longint bdone[$];              // cycle of the B handshake, -1 when committed from the start
    bit unknown;
    int floor;                     // oldest version a later read may return
  endclass

  class txn;
    bit write;
    bit [7:0] id;
    bit [33:0] addr;
    int len;
    int size;
    int burst;
    bit [255:0] wdata[$];
    bit [31:0] wstrb[$];
    bit [33:0] beat_addr[$];
    int beat_access[$];
    bit [27:0] acc_line[$];
    int acc_first[$];
    int acc_version[$];
    int acc_minv[$];
    int cand[$];
    bit [1:0] bresp;
    bit shown;
    bit w_done;
    bit done;
    longint handshake_cycle;
    longint first_valid_cycle;
    longint b_cycle;
  endclass

  // Host lines, their versions and the DRAM behind the scheduler. Class methods are compiled once,
  // not inlined into every caller.
  class shadow;

    // SHADOW OF HOST LINES

    // Every write access appends a version of its line, in AW order. A read may return any version
    // from the last one whose B came before its AR up to the newest presented one, never a mix.

    static line_hist hist[bit [27:0]];
    static bit [511:0] dram[bit [28:0]];

    static function bit [511:0] dram_burst(bit [28:0] address);
      if (dram.exists(address)) return dram[address];
      return '0;
    endfunction

    static function cw_t dram_codeword(bit [27:0] line);
      bit [28:0] address;
      bit [1023:0] pair;
      address = burst_address(line);
      pair = {dram_burst(address + 1), dram_burst(address)};
      return pair[64 * int'(line[2:0]) +: 576];
    endfunction

    static function void dram_store(bit [27:0] line, cw_t word);
      bit [28:0] address;
      bit [1023:0] pair;
      address = burst_address(line);
      pair = {dram_burst(address + 1), dram_burst(address)};
      pair[64 * int'(line[2:0]) +: 576] = word;
      dram[address] = pair[511:0];
      dram[address + 1] = pair[1023:512];
    endfunction

    static function int add_version(line_hist h, line_t data, cw_t word, bit bad, bit engine, longint bdone,
                                       bit presented);
      h.data.push_back(data);
      h.cw.push_back(word);
      h.bad.push_back(bad);
      h.engine.push_back(engine);
      h.dead.push_back(1'b0);
      h.presented.push_back(presented);
      h.bdone.push_back(bdone);
      return h.data.size() - 1;
    endfunction

    static function line_hist get_hist(bit [27:0] line);
      line_hist h;
      cw_t word;
      int index;
      if (hist.exists(line)) return hist[line];
      h = new();
      h.unknown = 1'b0;
      h.floor = 0;
      word = dram_codeword(line);
      index = add_version(h, word[511:0], word, 1'b0, 1'b0, -1, 1'b1);
      hist[line] = h;
      return h;
    endfunction

    static function int last_alive(line_hist h);
      for (int v = h.data.size() - 1; v >= 0; v--)
        if (!h.dead[v]) return v;
      return 0;
    endfunction

    // Stored line: the raw word goes to DRAM, the host sees data (and SLVERR when bad).
    static function void preload(bit [27:0] line, cw_t raw, line_t data, bit bad);
      line_hist h;
      int index;
      h = get_hist(line);
      dram_store(line, raw);
      index = add_version(h, data, raw, bad, 1'b0, -1, 1'b1);
      h.unknown = 1'b0;
    endfunction

    static function line_t random_line();
      line_t data;
      for (int n = 0; n < 16; n++) data[32*n +: 32] = $urandom;
      return data;
    endfunction

    static function void preload_random(bit [27:0] first, int count);
      line_t data;
      for (int n = 0; n < count; n++) begin
        data = random_line();
        preload(first + 28'(n), codeword(data), data, 1'b0);
      end
    endfunction

    // Flips count distinct bytes of a stored line, at most four, so the host data stays the same.
    static function void inject_correctable(bit [27:0] line, int count, int first_position, int positions);
      line_hist h;
      cw_t word;
      int v;
      int place;
      bit [71:0] used;
      h = get_hist(line);
      v = last_alive(h);
      word = dram_codeword(line);
      used = '0;
      for (int n = 0; n < count; n++) begin
        do place = first_position + int'($urandom_range(positions - 1)); while (used[place]);
        used[place] = 1'b1;
        word[8*place +: 8] = word[8*place +: 8] ^ 8'($urandom_range(255, 1));
      end
      dram_store(line, word);
      v = add_version(h, h.data[v], word, h.bad[v], 1'b0, -1, 1'b1);
    endfunction

    // AXI TRANSACTIONS


    static function bit [31:0] beat_lanes(bit [33:0] address, int size);
      bit [31:0] lanes;
      int low;
      int high;
      low = int'(address[4:0]);
      high = int'(address[4:0] & ~5'((1 << size) - 1)) + (1 << size) - 1;
      lanes = '0;
      for (int n = low; n <= high; n++) lanes[n] = 1'b1;
      return lanes;
    endfunction

    static function bit refused(int burst, int len, int size);
      return burst == FIXED || burst == 3 || size > 5 || (burst == WRAP && len != 1 && len != 3 && len != 7 && len != 15);
    endfunction

    static function txn make(bit write, bit [33:0] address, int len, int size, int burst);
      txn t;
      bit [33:0] total;
      bit [33:0] base;
      bit [33:0] aligned;
      bit [33:0] beat;
      t = new();
      t.write = write;
      t.id = 8'($urandom);
      t.addr = address;
      t.len = len;
      t.size = size;
      t.burst = burst;
      t.shown = 1'b0;
      t.w_done = 1'b0;
      t.done = 1'b0;
      t.first_valid_cycle = -1;
      t.bresp = OKAY;
      total = 34'(len + 1) << size;
      base = (address / total) * total;
      aligned = address & ~34'((1 << size) - 1);
      for (int i = 0; i <= len; i++) begin
        if (refused(burst, len, size)) beat = address;
        else if (burst == WRAP) beat = base + ((address - base + (34'(i) << size)) % total);
        else if (i == 0) beat = address;
        else beat = aligned + (34'(i) << size);
        t.beat_addr.push_back(beat);
        if (!refused(burst, len, size)) begin
          if (t.acc_line.size() == 0 || t.acc_line[t.acc_line.size() - 1] != beat[33:6]) begin
            t.acc_line.push_back(beat[33:6]);
            t.acc_first.push_back(i);
            t.acc_version.push_back(0);
            t.acc_minv.push_back(0);
          end
          t.beat_access.push_back(t.acc_line.size() - 1);
        end else begin
          t.beat_access.push_back(-1);
        end
        t.wdata.push_back('0);
        t.wstrb.push_back('0);
      end
      return t;
    endfunction

    // Versions and the expected B of a write, in AW order.
    static function void finish_write(txn t);
      line_hist h;
      line_t data;
      bit [63:0] strobes;
      bit slverr;
      int previous;
      int a;
      bit [31:0] lanes;
      int half;
      slverr = refused(t.burst, t.len, t.size);
      for (a = 0; a < t.acc_line.size(); a++) begin
        h = get_hist(t.acc_line[a]);
        previous = last_alive(h);
        data = h.data[previous];
        strobes = '0;
        for (int i = 0; i <= t.len; i++) begin
          if (t.beat_access[i] != a) continue;
          lanes = beat_lanes(t.beat_addr[i], t.size) & t.wstrb[i];
          half = int'(t.beat_addr[i][5]);
          for (int n = 0; n < 32; n++)
            if (lanes[n]) begin
              data[8 * (32 * half + n) +: 8] = t.wdata[i][8*n +: 8];
              strobes[32 * half + n] = 1'b1;
            end
        end
        if (strobes != '1 && (h.bad[previous] || h.unknown)) begin
          slverr = 1'b1;
          t.acc_version[a] = add_version(h, h.data[previous], h.cw[previous], h.bad[previous], h.engine[previous],
                                         PENDING, 1'b0);
        end else begin
          t.acc_version[a] = add_version(h, data, codeword(data), 1'b0, 1'b1, PENDING, 1'b0);
          if (strobes == '1) h.unknown = 1'b0;
        end
      end
      t.bresp = slverr ? SLVERR : OKAY;
    endfunction

  endclass

endpackage
