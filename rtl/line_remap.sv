// Maps a host line to its first burst address, with row = group / 7 in three register stages.
module line_remap
  import ibecc_pkg::*;
#(
  parameter int PAYLOAD_W = 8
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    enable,      // advance all stages
  input  logic                    in_valid,
  input  logic [LINE_W-1:0]       in_line,
  input  logic [PAYLOAD_W-1:0]    in_payload,
  output logic                    out_valid,
  output logic [BURST_ADDR_W-1:0] out_addr,
  output logic [LINE_W-1:0]       out_line,
  output logic [PAYLOAD_W-1:0]    out_payload
);

  localparam int GROUP_W = LINE_W - 3;
  localparam int ROW_W = BURST_ADDR_W - 6;

  // The quotient is Q + floor(s / 7), where Q is the sum of group >> 3j for j = 1..8 and s is
  // the sum of the octal digits, because group = 7 Q + s.

  logic [GROUP_W-1:0] group;
  logic [ROW_W-1:0]   operand [8];
  logic [ROW_W-1:0]   level1 [6];
  logic [ROW_W-1:0]   level2 [4];
  logic [ROW_W-1:0]   level3 [3];
  logic [ROW_W-1:0]   level4 [2];
  logic [5:0]         digit_sum;

  function automatic logic [ROW_W-1:0] csa_sum(input logic [ROW_W-1:0] a, input logic [ROW_W-1:0] b,
                                               input logic [ROW_W-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [ROW_W-1:0] csa_carry(input logic [ROW_W-1:0] a, input logic [ROW_W-1:0] b,
                                                 input logic [ROW_W-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  assign group = in_line[LINE_W-1:3];

  // STAGE 1 CARRY-SAVE TREE
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      operand[j] = ROW_W'(group >> (3 * (j + 1)));
    end
    level1[0] = csa_sum(operand[0], operand[1], operand[2]);
    level1[1] = csa_carry(operand[0], operand[1], operand[2]);
    level1[2] = csa_sum(operand[3], operand[4], operand[5]);
    level1[3] = csa_carry(operand[3], operand[4], operand[5]);
    level1[4] = operand[6];
    level1[5] = operand[7];
    level2[0] = csa_sum(level1[0], level1[1], level1[2]);
    level2[1] = csa_carry(level1[0], level1[1], level1[2]);
    level2[2] = csa_sum(level1[3], level1[4], level1[5]);
    level2[3] = csa_carry(level1[3], level1[4], level1[5]);
    level3[0] = csa_sum(level2[0], level2[1], level2[2]);
    level3[1] = csa_carry(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    level4[0] = csa_sum(level3[0], level3[1], level3[2]);
    level4[1] = csa_carry(level3[0], level3[1], level3[2]);
  end

  always_comb begin
    digit_sum = 6'd0;
    for (int j = 0; j < 8; j++) begin
      digit_sum = digit_sum + {3'd0, group[3*j +: 3]};
    end
    digit_sum = digit_sum + {5'd0, group[GROUP_W-1]};
  end

  logic                 valid1;
  logic [ROW_W-1:0]     partial_sum1;
  logic [ROW_W-1:0]     partial_carry1;
  logic [5:0]           digit_sum1;
  logic [LINE_W-1:0]    line1;
  logic [PAYLOAD_W-1:0] payload1;

  always_ff @(posedge clk) begin
    if (enable) begin
      partial_sum1 <= level4[0];
      partial_carry1 <= level4[1];
      digit_sum1 <= digit_sum;
      line1 <= in_line;
      payload1 <= in_payload;
    end
  end

  // STAGE 2 QUOTIENT AND REMAINDER
  logic                 valid2;
  logic [ROW_W-1:0]     quotient2;
  logic [3:0]           digit_quotient2;
  logic [2:0]           remainder2;
  logic [LINE_W-1:0]    line2;
  logic [PAYLOAD_W-1:0] payload2;

  always_ff @(posedge clk) begin
    if (enable) begin
      quotient2 <= partial_sum1 + partial_carry1;
      digit_quotient2 <= 4'(digit_sum1 / 6'd7);
      remainder2 <= 3'(digit_sum1 % 6'd7);
      line2 <= line1;
      payload2 <= payload1;
    end
  end

  // STAGE 3 BURST ADDRESS
  logic                 valid3;
  logic [5:0]           burst3;
  logic [ROW_W-1:0]     row3;
  logic [LINE_W-1:0]    line3;
  logic [PAYLOAD_W-1:0] payload3;

  always_ff @(posedge clk) begin
    if (enable) begin
      row3 <= quotient2 + {{(ROW_W-4){1'b0}}, digit_quotient2};
      burst3 <= {remainder2, 3'd0} + {3'd0, remainder2} + {3'd0, line2[2:0]};
      line3 <= line2;
      payload3 <= payload2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else if (enable) begin
      valid1 <= in_valid;
      valid2 <= valid1;
      valid3 <= valid2;
    end
  end

  assign out_valid = valid3;
  assign out_addr = {row3, burst3};
  assign out_line = line3;
  assign out_payload = payload3;

endmodule
