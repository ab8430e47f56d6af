module toy (a, b, clk);
  input a;
  input b;
  input clk;
  wire n1;
  wire q1;
  wire q2;
  AND2x2_ASAP7_75t_L g1 (.A(a), .B(b), .Y(n1));
  DFFHQNx1_ASAP7_75t_L \grp.r_q[0]  (.CLK(clk), .D(n1), .QN(q1));
  DFFHQNx1_ASAP7_75t_L \other_q  (.CLK(clk), .D(n1), .QN(q2));
  INVx2_ASAP7_75t_L spare_00_inv_0 (.A(spare_00_low));
  INVx2_ASAP7_75t_L spare_00_inv_1 (.A(spare_00_low));
  NAND2x1_ASAP7_75t_L spare_00_nand_0 (.A(spare_00_low), .B(spare_00_low));
  NOR2x1_ASAP7_75t_L spare_00_nor_0 (.A(spare_00_low), .B(spare_00_low));
  AO22x1_ASAP7_75t_L spare_00_mux_0 (.A1(spare_00_low), .A2(spare_00_low), .B1(spare_00_low), .B2(spare_00_low));
endmodule
