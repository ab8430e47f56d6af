module toy (a, b, clk);
  input a;
  input b;
  input clk;
  wire n1;
  wire n2;
  wire q1;
  wire q2;
  AND2x2_ASAP7_75t_L g1 (.A(a), .B(b), .Y(n1));
  OR2x2_ASAP7_75t_L g2 (.A(a), .B(b), .Y(n2));
  DFFHQNx1_ASAP7_75t_L \grp.r_q[0]  (.CLK(clk), .D(n2), .QN(q1));
  DFFHQNx1_ASAP7_75t_L \other_q  (.CLK(clk), .D(n1), .QN(q2));
endmodule
