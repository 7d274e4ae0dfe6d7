module top (clk, a, y);
  input clk;
  input [15:0] a;
  output y;
  wire base;
  AND2x2_ASAP7_75t_R g_base (.A(a[0]), .B(a[1]), .Y(base));
  DFFHQNx1_ASAP7_75t_L r_out (.CLK(clk), .D(base), .QN(y));
endmodule
