// Two hold buffers of 0.1458 um2 in 1.79334 um2 of standard cells (8.13%)
module cva_tile (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;

  wire [3:0] q;
  wire n1, n2, n3, n4, n5, n6, n7, n8;

  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk), .D(n7), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(b), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(clk), .D(n3), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R r3 (.CLK(clk), .D(n4), .QN(q[3]));
  NAND2x1_ASAP7_75t_R _10_ (.A(q[0]), .B(q[1]), .Y(n1));
  NAND2x1_ASAP7_75t_R _11_ (.A(q[2]), .B(n1), .Y(n2));
  NAND2x1_ASAP7_75t_R _12_ (.A(n2), .B(n2), .Y(n3));
  NAND2x1_ASAP7_75t_R _13_ (.A(q[3]), .B(n3), .Y(n4));
  NAND2x1_ASAP7_75t_R _14_ (.A(n4), .B(q[0]), .Y(n5));
  INVx1_ASAP7_75t_R output1 (.A(n5), .Y(y));
  BUFx2_ASAP7_75t_R hold1 (.A(a), .Y(n6));
  BUFx2_ASAP7_75t_R \u_lane/hold2 (.A(n6), .Y(n7));
endmodule
