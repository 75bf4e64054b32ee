// The top with one hardened tile and one register
module cva_top (clk, a, y);
  input clk;
  input a;
  output y;

  wire n1;

  cva_tile u_tile0 (.clk(clk), .a(a), .b(n1), .y(y));
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk), .D(a), .QN(n1));
endmodule
