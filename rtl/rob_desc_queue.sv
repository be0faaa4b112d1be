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
  localparam int HALF = WIDTH / 2;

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

  // STORE WRITE STAGE
  // An accepted entry is written to the store one cycle later from its own
  // register, so push_data drives two flops instead of every store column.
  // A read of that entry in the meantime takes it from the register.
  logic               write_valid;
  logic [PTR_W-1:0]   write_index;
  logic [DEPTH-1:0]   write_sel;       // one-hot copy of write_index
  logic [WIDTH-1:0]   write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    write_index <= write_ptr;
    write_sel <= DEPTH'(1) << write_ptr;
    write_data <= push_data;
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      store[write_index] <= write_data;
    end
  end

  logic write_hit;

  assign write_hit = write_valid && |(write_sel & read_sel);

  always_comb begin
    read_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_data = read_data | (store[i] & {WIDTH{read_sel[i]}});
    end
    if (write_hit) begin
      read_data = write_data;
    end
  end

  // HEAD ENTRY
  // The head entry is not held by a multiplexer on consume, because consume
  // comes late from the codeword handshake and would select every head bit.
  // Both candidates are registered instead. next_entry loads the entry that
  // a consume would take, kept_entry loads the head as it is, and a
  // registered consume picks one after the flops.
  logic [WIDTH-1:0] next_entry;
  logic [WIDTH-1:0] kept_entry;
  logic             took_low;          // consume, for the low half
  logic             kept_high;         // inverted consume, for the high half

  always_ff @(posedge clk) begin
    next_entry <= count != '0 ? read_data : push_data;
    kept_entry <= head_data;
  end

  // Two copies of the select, one the complement of the other so that
  // synthesis keeps both, each drive half of the head bits.
  always_ff @(posedge clk) begin
    took_low <= consume;
    kept_high <= !consume;
  end

  assign head_data[HALF-1:0] = took_low ? next_entry[HALF-1:0] : kept_entry[HALF-1:0];
  assign head_data[WIDTH-1:HALF] = kept_high ? kept_entry[WIDTH-1:HALF] : next_entry[WIDTH-1:HALF];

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
