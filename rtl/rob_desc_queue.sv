// Descriptor queue with a registered head entry.
module rob_desc_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4        // entries behind the head register
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_mode,

  input  logic             push_valid,
  output logic             push_ready,
  input  logic [WIDTH-1:0] push_data,

  output logic             head_valid,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data
);

  localparam int PTR_W = DEPTH > 1 ? $clog2(DEPTH) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]   store [DEPTH];
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] count;
  logic               accept;
  logic               refill;
  logic               from_store;
  logic               bypass;
  logic               consume;
  logic [COUNT_W-1:0] count_kept;

  function automatic logic [PTR_W-1:0] advance(input logic [PTR_W-1:0] ptr);
    if (DEPTH == 1 || ptr == PTR_W'(DEPTH - 1)) begin
      return '0;
    end
    return ptr + 1'b1;
  endfunction

  assign push_ready = count != COUNT_W'(DEPTH);
  assign accept = push_valid && push_ready;
  assign refill = !head_valid || pop;
  assign from_store = refill && count != '0;
  assign bypass = refill && count == '0 && accept;
  assign consume = from_store || bypass;

  // HEAD REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (refill) begin
      head_valid <= from_store || bypass;
    end
  end

  // The head entry is clocked through a gate, so that consume, which follows
  // the late pop, has one load instead of an enable on every head bit.
  logic head_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (consume),
    .test_enable (scan_mode),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= count != '0 ? store[read_ptr] : push_data;
  end

  // STORE
  // Every accepted entry is written, also one that goes straight to the head
  // and is skipped by the read pointer. The wide write enable then does not
  // wait for the pop, which comes late from the codeword handshake.
  always_ff @(posedge clk) begin
    if (accept) begin
      store[write_ptr] <= push_data;
    end
  end

  // POINTERS AND COUNT
  // Both counts are formed ahead of the pop, which only selects one.
  assign count_kept = count + COUNT_W'(accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (accept) begin
        write_ptr <= advance(write_ptr);
      end
      if (consume) begin
        read_ptr <= advance(read_ptr);
      end
      count <= consume ? count_kept - COUNT_W'(1) : count_kept;
    end
  end

endmodule
