module top (clk, a, y);
  input clk;
  input [15:0] a;
  output y;
  wire base, q0, q1, q2, q3, all16, pair, ext, rule_n, rule, next;
  AND2x2_ASAP7_75t_R g_base (.A(a[0]), .B(a[1]), .Y(base));
  AND4x1_ASAP7_75t_R g_q0 (.A(a[0]), .B(a[1]), .C(a[2]), .D(a[3]), .Y(q0));
  AND4x1_ASAP7_75t_R g_q1 (.A(a[4]), .B(a[5]), .C(a[6]), .D(a[7]), .Y(q1));
  AND4x1_ASAP7_75t_R g_q2 (.A(a[8]), .B(a[9]), .C(a[10]), .D(a[11]), .Y(q2));
  AND4x1_ASAP7_75t_R g_q3 (.A(a[12]), .B(a[13]), .C(a[14]), .D(a[15]), .Y(q3));
  AND4x1_ASAP7_75t_R g_all (.A(q0), .B(q1), .C(q2), .D(q3), .Y(all16));
  AND2x2_ASAP7_75t_R g_pair (.A(a[0]), .B(a[2]), .Y(pair));
  OR2x2_ASAP7_75t_R g_ext (.A(pair), .B(all16), .Y(ext));
  DFFHQNx1_ASAP7_75t_L r_rule (.CLK(clk), .D(a[3]), .QN(rule_n));
  INVx1_ASAP7_75t_R g_rule (.A(rule_n), .Y(rule));
  AO22x1_ASAP7_75t_R g_next (.A1(rule), .A2(ext), .B1(rule_n), .B2(base), .Y(next));
  DFFHQNx1_ASAP7_75t_L r_out (.CLK(clk), .D(next), .QN(y));
endmodule
