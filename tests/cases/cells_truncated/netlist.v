// Eleven standard cells, three of them SLVT, one hold buffer and three SLVT fillers
module cva_tile (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;

  wire [3:0] q;
  wire n1, n2, n3, n4, n5, n6, n7;
  wire [63:0] rdata;

  (* keep *)
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk), .D(a), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(b), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(clk), .D(n3), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R \r3[0] (.CLK(clk), .D(n7), .QN(q[3]));
  NAND2x1_ASAP7_75t_SL _10_ (.A(q[0]), .B(q[1]), .Y(n1));
  NAND2x1_ASAP7_75t_SL _11_ (.A(q[2]), .B(n1), .Y(n2));
  INVx1_ASAP7_75t_SL _12_ (.A(n2), .Y(n3));
  AND2x2_ASAP7_75t_R _13_ (.A(q[3]), .B(n3), .Y(n4));
  A