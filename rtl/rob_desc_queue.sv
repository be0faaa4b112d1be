// Descriptor queue with a registered head entry.
module rob_desc_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4        // entries behind the head register
) (
  input  logic             clk,
  input  logic             rst,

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
  logic [DEPTH-1:0]   read_sel;        // one-hot read pointer
  logic [COUNT_W-1:0] count;
  logic               accept;
  logic               waiting;         // an entry is stored or pushed now
  logic               consume;
  logic [WIDTH-1:0]   read_data;

  function automatic logic [PTR_W-1:0] advance(input logic [PTR_W-1:0] ptr);
    if (DEPTH == 1 || ptr == PTR_W'(DEPTH - 1)) begin
      return '0;
    end
    return ptr + 1'b1;
  endfunction

  assign push_ready = count != COUNT_W'(DEPTH);
  assign accept = push_valid && push_ready;
  assign waiting = count != '0 || accept;
  assign consume = waiting && (pop || !head_valid);

  // HEAD REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= pop ? waiting : head_valid || waiting;
    end
  end

  always_comb begin
    read_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_data = read_data | (store[i] & {WIDTH{read_sel[i]}});
    end
  end

  // The head entry holds by a multiplexer on consume. Behind a clock gate,
  // the gate's early clock would leave the late pop too little time.
  always_ff @(posedge clk) begin
    if (consume) begin
      head_data <= count != '0 ? read_data : push_data;
    end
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
  // The next count is formed for both values of the pop, which then only
  // selects one. The read pointer is one-hot, so each select bit drives a
  // single column of the read multiplexer.
  logic [COUNT_W-1:0] count_up;
  logic [COUNT_W-1:0] count_down;
  logic [COUNT_W-1:0] count_popped;
  logic [COUNT_W-1:0] count_held;

  assign count_up = count + COUNT_W'(1);
  assign count_down = count - COUNT_W'(1);
  assign count_popped = accept || count == '0 ? count : count_down;
  assign count_held = head_valid ? (accept ? count_up : count) : count_popped;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_sel <= DEPTH'(1);
      count <= '0;
    end else begin
      if (accept) begin
        write_ptr <= advance(write_ptr);
      end
      if (consume) begin
        read_sel <= (read_sel << 1) | (read_sel >> (DEPTH - 1));
      end
      count <= pop ? count_popped : count_held;
    end
  end

endmodule
