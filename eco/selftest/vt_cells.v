module vt_good (clk, a, b, y);
  input clk, a, b;
  output y;
  wire n1, n2, n3, q1;
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(n1), .QN(q1));
  NAND2xp5_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R g2 (.A(q1), .Y(n2));
  BUFx2_ASAP7_75t_R g3 (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(clk), .D(n3), .QN(y));
endmodule

module vt_lvt (clk, a, b, y);
  input clk, a, b;
  output y;
  wire n1, n2, n3, q1;
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(n1), .QN(q1));
  NAND2xp5_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_L g2 (.A(q1), .Y(n2));
  BUFx2_ASAP7_75t_R g3 (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(clk), .D(n3), .QN(y));
endmodule
