// Splits one AXI burst into line accesses, one access per cycle.
module burst_split
  import ibecc_pkg::*;
#(
  parameter int PAYLOAD_W = 8
) (
  input  logic                  clk,
  input  logic                  rst,

  // BURST IN
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [AXI_ADDR_W-1:0] in_addr,
  input  logic [7:0]            in_len,
  input  logic [2:0]            in_size,
  input  logic [1:0]            in_burst,
  input  logic [PAYLOAD_W-1:0]  in_payload,

  // ACCESS OUT
  output logic                  acc_valid,
  input  logic                  acc_ready,
  output logic [LINE_W-1:0]     acc_line,
  output logic [5:0]            acc_lo,       // first beat address in the line, aligned to size
  output logic [2:0]            acc_size,
  output logic [8:0]            acc_count,    // beats in this access
  output logic [5:0]            acc_mask,     // address bits that advance within the line
  output logic                  acc_last,
  output logic                  acc_fixed,
  output logic [PAYLOAD_W-1:0]  acc_payload
);

  localparam logic [1:0] BURST_INCR = 2'd1;
  localparam logic [1:0] BURST_WRAP = 2'd2;

  logic                  active;
  logic [AXI_ADDR_W-1:0] address;
  logic [8:0]            left;
  logic [2:0]            size;
  logic                  fixed;
  logic                  wrap;
  logic [11:0]           region;      // wrap region size minus one
  logic [PAYLOAD_W-1:0]  payload;

  logic                  start_wrap;
  logic                  start_refused;
  logic [AXI_ADDR_W-1:0] start_address;
  logic [11:0]           start_region;
  logic [6:0]            line_beats;   // beats from the address to the end of its line
  logic [2:0]            start_size;
  logic                  wrap_in_line;
  logic [8:0]            count;
  logic [11:0]           step;
  logic [12:0]           sum;          // carry out of bit 11 moves an INCR burst into the next page
  logic [11:0]           next_low;
  logic                  advance;

  // BURST LOAD
  // Burst type 3, sizes above 5 and WRAP of other than 2, 4, 8 or 16 beats are refused like FIXED.
  assign start_wrap = (in_burst == BURST_WRAP)
                      & ((in_len == 8'd1) | (in_len == 8'd3) | (in_len == 8'd7) | (in_len == 8'd15));
  assign start_refused = (~start_wrap & (in_burst != BURST_INCR)) | (in_size > 3'd5);

  always_comb begin
    start_address = in_addr;
    for (int b = 0; b < 6; b++) begin
      if (b < int'(in_size)) begin
        start_address[b] = 1'b0;
      end
    end
    start_region = (12'({4'd0, in_len} + 12'd1) << in_size) - 12'd1;
  end

  assign start_size = (in_size > 3'd5) ? 3'd5 : in_size;

  // ACCESS LENGTH
  // The beats left in the line are registered with the address. Every access but the last
  // ends on a line boundary, so after an advance they are a whole line.
  assign wrap_in_line = wrap & (region[11:6] == 6'd0);

  always_comb begin
    if (fixed || wrap_in_line || ({2'd0, line_beats} >= left)) begin
      count = left;
    end else begin
      count = {2'd0, line_beats};
    end
  end

  // NEXT ADDRESS
  assign step = 12'(count) << size;
  assign sum = {1'b0, address[11:0]} + {1'b0, step};
  assign next_low = wrap ? ((address[11:0] & ~region) | (sum[11:0] & region)) : sum[11:0];

  assign acc_valid = active;
  assign acc_line = address[AXI_ADDR_W-1:6];
  assign acc_lo = address[5:0];
  assign acc_size = size;
  assign acc_count = count;
  assign acc_mask = wrap_in_line ? region[5:0] : (fixed ? 6'd0 : 6'h3F);
  assign acc_last = (count == left);
  assign acc_fixed = fixed;
  assign acc_payload = payload;

  assign advance = active & acc_ready;
  assign in_ready = ~active | (advance & acc_last);

  // STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (in_ready) begin
      active <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_ready && in_valid) begin
      address <= start_address;
      left <= {1'b0, in_len} + 9'd1;
      size <= start_size;
      line_beats <= (7'd64 - {1'b0, start_address[5:0]}) >> start_size;
      fixed <= start_refused;
      wrap <= start_wrap & ~start_refused;
      region <= start_region;
      payload <= in_payload;
    end else if (advance) begin
      address[11:0] <= next_low;
      if (!wrap && sum[12]) begin
        address[AXI_ADDR_W-1:12] <= address[AXI_ADDR_W-1:12] + 1'b1;
      end
      left <= left - count;
      line_beats <= 7'd64 >> size;
    end
  end

endmodule
