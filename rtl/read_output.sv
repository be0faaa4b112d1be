// Read output: merges clean and corrected lines in order and drives AXI R.
module read_output
  import ibecc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_mode,

  // CLEAN LINES
  input  logic                  fast_valid,
  output logic                  fast_ready,
  output logic                  fast_ready_next,   // fast_ready of the next cycle, outside reset
  input  logic [575:0]          fast_data,
  input  logic                  fast_rmw,
  input  logic [CMETA_W-1:0]    fast_meta,

  // CORRECTED LINES
  input  logic                  cf_valid,
  output logic                  cf_ready,
  input  logic [575:0]          cf_data,
  input  logic [575:0]          cf_errors,
  input  logic                  cf_uncorrectable,
  input  logic [2:0]            cf_nerrors,
  input  logic                  cf_rmw,
  input  logic [CMETA_W-1:0]    cf_meta,

  // LINE ORDER
  input  logic                  order_valid,
  input  logic                  order_slow,

  // AXI R
  output logic                  axi_rvalid,
  input  logic                  axi_rready,
  output logic [255:0]          axi_rdata,
  output logic [AXI_ID_W-1:0]   axi_rid,
  output logic [1:0]            axi_rresp,
  output logic                  axi_rlast,

  // READ-MODIFY-WRITE RETURN
  output logic                  rmw_ret_valid,
  output logic [511:0]          rmw_ret_data,
  output logic                  rmw_ret_uncorrectable,
  output logic [RMW_ID_W-1:0]   rmw_ret_id,

  // ERROR EVENTS
  output logic                  err_valid,
  output logic                  err_uncorrectable,
  output logic [2:0]            err_nbytes,
  output logic [LINE_W-1:0]     err_line,

  // R BUFFER CREDITS
  output logic                  credit_return
);

  localparam int ORDER_DEPTH = 8;
  localparam int ORDER_PTR_W = $clog2(ORDER_DEPTH);
  localparam int BUF_PTR_W = $clog2(R_LINES);
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Check bytes are not returned, and a clean line never reports its line number.
  logic unused_inputs;

  assign unused_inputs = ^{fast_data[575:512], cf_data[575:512], cf_errors[575:512], fast_meta[CMETA_W-1:RMETA_W]};

  // LINE ORDER
  // The syndrome unit sends each entry as its line enters the zero test
  // stage. Host lines never outnumber the R buffer credits, and at most two
  // read-modify-write lines are in flight, so the head and eight stored
  // entries cannot overflow. The head sits in a register, and both ready
  // outputs have their own flops. The head's next state also goes out as
  // fast_ready_next, from which the syndrome unit registers its stall.
  logic [ORDER_DEPTH-1:0] order_store;
  logic [ORDER_PTR_W-1:0] order_write;
  logic [ORDER_PTR_W-1:0] order_read;
  logic [ORDER_PTR_W:0]   order_count;
  logic                   order_head_valid;
  logic                   order_head_slow;
  logic                   order_head_valid_next;
  logic                   order_head_slow_next;
  logic                   order_refill;
  logic                   order_from_store;
  logic                   order_bypass;
  logic                   order_store_write;
  logic                   take_fast;
  logic                   take_slow;
  logic                   take;

  assign take_fast = fast_ready && fast_valid;
  assign take_slow = cf_ready && cf_valid;
  assign take = take_fast || take_slow;

  assign order_refill = !order_head_valid || take;
  assign order_from_store = order_refill && order_count != '0;
  assign order_bypass = order_refill && order_count == '0 && order_valid;
  assign order_store_write = order_valid && !order_bypass;

  // The next head is formed for both values of take_slow, because cf_valid
  // arrives late from the search. It then picks one at the last gate of
  // fast_ready_next, which the syndrome stall register waits for.
  function automatic logic [1:0] next_head(input logic taken);
    logic refill;
    logic valid;
    logic slow;

    refill = !order_head_valid || taken;
    valid = order_head_valid;
    slow = order_head_slow;
    if (refill) begin
      valid = order_count != '0 || order_valid;
    end
    if (refill && order_count != '0) begin
      slow = order_store[order_read];
    end else if (refill && order_valid) begin
      slow = order_slow;
    end
    return {valid, slow};
  endfunction

  logic [1:0] head_if_slow;
  logic [1:0] head_if_not_slow;

  assign head_if_slow = next_head(1'b1);
  assign head_if_not_slow = next_head(take_fast);
  assign {order_head_valid_next, order_head_slow_next} = take_slow ? head_if_slow : head_if_not_slow;
  assign fast_ready_next = take_slow ? head_if_slow[1] && !head_if_slow[0]
                                     : head_if_not_slow[1] && !head_if_not_slow[0];

  // The ready flops select the line data, so the clock gates read complemented copies
  logic fast_blocked;
  logic slow_blocked;

  always_ff @(posedge clk) begin
    if (rst) begin
      order_head_valid <= 1'b0;
      fast_ready <= 1'b0;
      cf_ready <= 1'b0;
      fast_blocked <= 1'b1;
      slow_blocked <= 1'b1;
    end else begin
      order_head_valid <= order_head_valid_next;
      fast_ready <= fast_ready_next;
      cf_ready <= order_head_valid_next && order_head_slow_next;
      fast_blocked <= !fast_ready_next;
      slow_blocked <= !(order_head_valid_next && order_head_slow_next);
    end
  end

  always_ff @(posedge clk) begin
    order_head_slow <= order_head_slow_next;
  end

  always_ff @(posedge clk) begin
    if (order_store_write) begin
      order_store[order_write] <= order_slow;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
    end else begin
      if (order_store_write) begin
        order_write <= order_write + 1'b1;
      end
      if (order_from_store) begin
        order_read <= order_read + 1'b1;
      end
      order_count <= order_count + (ORDER_PTR_W + 1)'(order_store_write) - (ORDER_PTR_W + 1)'(order_from_store);
    end
  end

  // MERGE AND CORRECTION
  logic [RMETA_W-1:0] line_meta;
  logic               line_rmw;
  logic               line_bad;
  logic [511:0]       line_data;
  logic               host_in;

  assign line_meta = order_head_slow ? cf_meta[RMETA_W-1:0] : fast_meta[RMETA_W-1:0];
  assign line_rmw = order_head_slow ? cf_rmw : fast_rmw;
  assign line_bad = order_head_slow && cf_uncorrectable;

  // The two data halves are selected by the two ready flops, which equal the
  // head's slow flag whenever a line is taken. This splits the select fanout
  // over three flops.
  assign line_data[255:0] = !cf_ready ? fast_data[255:0]
                          : cf_uncorrectable ? cf_data[255:0]
                          : cf_data[255:0] ^ cf_errors[255:0];
  assign line_data[511:256] = fast_ready ? fast_data[511:256]
                            : cf_uncorrectable ? cf_data[511:256]
                            : cf_data[511:256] ^ cf_errors[511:256];
  assign host_in = take && !line_rmw;

  // Host line arrival for the clock gates. A ready flop is set only while the head
  // entry names its stream, so the head's slow flag is not needed.
  logic host_arrival;

  assign host_arrival = (!fast_blocked && fast_valid && !fast_rmw) || (!slow_blocked && cf_valid && !cf_rmw);

  // R META FIELDS
  logic [AXI_ID_W-1:0] in_id;
  logic [5:0]          in_lo;
  logic [2:0]          in_size;
  logic [8:0]          in_count;
  logic [5:0]          in_mask;
  logic                in_last;
  logic                in_zero;

  assign in_id = line_meta[7:0];
  assign in_lo = line_meta[13:8];
  assign in_size = line_meta[16:14];
  assign in_count = line_meta[25:17];
  assign in_mask = line_meta[31:26];
  assign in_last = line_meta[32];
  assign in_zero = line_meta[33];

  // R BUFFER
  // Entries keep the line as it arrived. The progress of the line being sent
  // is kept apart in the current beat registers.
  logic [R_LINES-1:0][511:0] buf_data;
  logic [AXI_ID_W-1:0]  buf_id [R_LINES];
  logic [2:0]           buf_size [R_LINES];
  logic [5:0]           buf_mask [R_LINES];
  logic [R_LINES-1:0]   buf_last;
  logic [R_LINES-1:0]   buf_zero;
  logic [R_LINES-1:0]   buf_bad;
  logic [5:0]           buf_lo [R_LINES];
  logic [8:0]           buf_beats [R_LINES];
  logic [BUF_PTR_W-1:0] buf_write;
  logic                 write_lap;      // toggles when buf_write wraps
  logic [BUF_PTR_W-1:0] buf_read;
  logic                 read_lap;
  logic                 cur_valid;      // the head line has sent a beat
  logic [5:0]           cur_lo;         // address of its next beat
  logic [8:0]           cur_left;       // its beats still to send

  function automatic logic [BUF_PTR_W-1:0] buf_next(input logic [BUF_PTR_W-1:0] ptr);
    if (ptr == BUF_PTR_W'(R_LINES - 1)) begin
      return '0;
    end
    return ptr + 1'b1;
  endfunction

  // Each entry's data runs on its own gate, so the late take reaches one
  // enable per entry instead of a select on 512 flops.
  // Each entry is its own register, so that synthesis sees no memory with a
  // write port on every gated clock.
  // The gates take a one-hot copy of the write pointer.
  logic [R_LINES-1:0] entry_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_select <= R_LINES'(1);
    end else if (host_in) begin
      entry_select <= {entry_select[R_LINES-2:0], entry_select[R_LINES-1]};
    end
  end

  for (genvar i = 0; i < R_LINES; i++) begin : g_entry
    logic         entry_clk;
    logic [511:0] entry_data;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (host_arrival && entry_select[i]),
      .test_enable (scan_mode),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= line_data;
    end

    assign buf_data[i] = entry_data;
  end

  always_ff @(posedge clk) begin
    if (host_in) begin
      buf_id[buf_write] <= in_id;
      buf_size[buf_write] <= in_size;
      buf_mask[buf_write] <= in_mask;
      buf_last[buf_write] <= in_last;
      buf_zero[buf_write] <= in_zero;
      buf_bad[buf_write] <= line_bad;
      buf_lo[buf_write] <= in_lo;
      buf_beats[buf_write] <= in_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buf_write <= '0;
      write_lap <= 1'b0;
    end else if (host_in) begin
      buf_write <= buf_next(buf_write);
      if (buf_write == BUF_PTR_W'(R_LINES - 1)) begin
        write_lap <= !write_lap;
      end
    end
  end

  // NEXT BEAT
  // The oldest buffered line goes first. With the buffer empty, an arriving
  // host line sends its first beat straight to the output register.
  logic                from_buffer;
  logic                src_valid;
  logic [511:0]        src_data;
  logic [AXI_ID_W-1:0] src_id;
  logic [2:0]          src_size;
  logic [5:0]          src_mask;
  logic                src_last;
  logic                src_zero;
  logic                src_bad;
  logic [5:0]          src_lo;
  logic [8:0]          src_left;
  logic [5:0]          step;
  logic [5:0]          next_lo;
  logic                src_final;
  logic [255:0]        beat_data;

  assign from_buffer = {write_lap, buf_write} != {read_lap, buf_read};
  assign src_valid = from_buffer || host_in;
  assign src_data = from_buffer ? buf_data[buf_read] : line_data;
  assign src_id = from_buffer ? buf_id[buf_read] : in_id;
  assign src_size = from_buffer ? buf_size[buf_read] : in_size;
  assign src_mask = from_buffer ? buf_mask[buf_read] : in_mask;
  assign src_last = from_buffer ? buf_last[buf_read] : in_last;
  assign src_zero = from_buffer ? buf_zero[buf_read] : in_zero;
  assign src_bad = from_buffer ? buf_bad[buf_read] : line_bad;
  assign src_lo = !from_buffer ? in_lo : cur_valid ? cur_lo : buf_lo[buf_read];
  assign src_left = !from_buffer ? in_count : cur_valid ? cur_left : buf_beats[buf_read];

  assign step = 6'd1 << src_size;
  assign next_lo = (src_lo & ~src_mask) | ((src_lo + step) & src_mask);
  assign src_final = src_left == 9'd1;
  assign beat_data = src_zero ? '0 : src_lo[5] ? src_data[511:256] : src_data[255:0];

  // SEND CLOCK
  // A beat is sent when one is available and the output register is empty or
  // RREADY is high. The output register and every register that moves with a
  // sent beat run on a clock gated by the beat being available, and hold while
  // RREADY is low. RREADY arrives late from the port and the gate is clocked
  // ahead of its flops, so it must not reach the gate's enable.
  logic send_clk;
  logic out_free;
  logic out_load;

  assign out_free = !axi_rvalid || axi_rready;
  assign out_load = out_free || rst;

  clock_gate u_send_gate (
    .clk         (clk),
    .enable      (from_buffer || host_arrival || rst),
    .test_enable (scan_mode),
    .gclk        (send_clk)
  );

  always_ff @(posedge send_clk) begin
    if (rst) begin
      buf_read <= '0;
      read_lap <= 1'b0;
      cur_valid <= 1'b0;
    end else if (out_free) begin
      if (src_final) begin
        buf_read <= buf_next(buf_read);
        if (buf_read == BUF_PTR_W'(R_LINES - 1)) begin
          read_lap <= !read_lap;
        end
      end
      cur_valid <= !src_final;
    end
  end

  always_ff @(posedge send_clk) begin
    if (out_load) begin
      cur_lo <= next_lo;
      cur_left <= src_left - 9'd1;
    end
  end

  // R OUTPUT REGISTER
  logic out_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_rvalid <= 1'b0;
    end else begin
      axi_rvalid <= src_valid || (axi_rvalid && !axi_rready);
    end
  end

  always_ff @(posedge send_clk) begin
    if (out_load) begin
      axi_rdata <= beat_data;
      axi_rid <= src_id;
      axi_rresp <= src_zero || src_bad ? RESP_SLVERR : 2'b00;
      axi_rlast <= src_final && src_last;
      out_final <= src_final;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= axi_rvalid && axi_rready && out_final;
    end
  end

  // READ-MODIFY-WRITE RETURN
  always_ff @(posedge clk) begin
    if (rst) begin
      rmw_ret_valid <= 1'b0;
    end else begin
      rmw_ret_valid <= take && line_rmw;
    end
  end

  always_ff @(posedge clk) begin
    if (take && line_rmw) begin
      rmw_ret_data <= line_data;
      rmw_ret_uncorrectable <= line_bad;
      rmw_ret_id <= line_meta[RMW_ID_W-1:0];
    end
  end

  // ERROR EVENTS
  // Corrections in check bytes alone still count as a corrected line.
  always_ff @(posedge clk) begin
    if (rst) begin
      err_valid <= 1'b0;
    end else begin
      err_valid <= take_slow && (cf_uncorrectable || cf_nerrors != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (take_slow) begin
      err_uncorrectable <= cf_uncorrectable;
      err_nbytes <= cf_uncorrectable ? 3'd0 : cf_nerrors;
      err_line <= cf_meta[CMETA_W-1:RMETA_W];
    end
  end

endmodule
