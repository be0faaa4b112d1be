// Two-entry input queue that captures a valid/ready channel next to its pins.
module input_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] entry [2];
  logic             head;
  logic             tail;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             push;
  logic             pop;

  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;
  assign out_valid = (count != 2'd0);
  assign out_data = entry[head];
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // STORAGE
  // The tail entry is free whenever in_ready is set, so it is written without in_valid and the
  // late pin valid stays off the entry enables.
  always_ff @(posedge clk) begin
    if (in_ready) begin
      entry[tail] <= in_data;
    end
  end

  // POINTERS
  // The ready flop allows a transfer only when an entry is free after this cycle, so the
  // pin-side ready never depends on the consumer in the same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 1'b0;
      tail <= 1'b0;
      count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      if (push) begin
        tail <= ~tail;
      end
      if (pop) begin
        head <= ~head;
      end
      count <= count_next;
      in_ready <= (count_next != 2'd2);
    end
  end

endmodule
