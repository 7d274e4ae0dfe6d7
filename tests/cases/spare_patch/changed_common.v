module top (clk, a, y);
  input clk;
  input [15:0] a;
  output y;
  wire base, term, pair, ext, rule_n, rule, next;
  AND2x2_ASAP7_75t_R g_base (.A(a[0]), .B(a[1]), .Y(base));
  AND2x2_ASAP7_75t_R g_all (.A(a[4]), .B(a[5]), .Y(term));
  AND2x2_ASAP7_75t_R g_pair (.A(a[0]), .B(a[2]), .Y(pair));
  OR2x2_ASAP7_75t_R g_ext (.A(pair), .B(term), .Y(ext));
  DFFHQNx1_ASAP7_75t_L r_rule (.CLK(clk), .D(a[3]), .QN(rule_n));
  INVx1_ASAP7_75t_R g_rule (.A(rule_n), .Y(rule));
  AO22x1_ASAP7_75t_R g_next (.A1(rule), .A2(ext), .B1(rule_n), .B2(base), .Y(next));
  DFFHQNx1_ASAP7_75t_L r_out (.CLK(clk), .D(next), .QN(y));
endmodule
