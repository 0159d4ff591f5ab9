// Netlist with 3 of 8 cells in SLVT (37.5%), over the 25% limit
module slvt_heavy (input a, input b, input clk, output y);
  wire n1, n2, n3, n4, n5, n6, n7;
  TAPCELL_ASAP7_75t_SL tap0 ();
  INVx1_ASAP7_75t_R i1 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_R i2 (.A(b), .Y(n2));
  NAND2xp5_ASAP7_75t_L g1 (.A(n1), .B(n2), .Y(n3));
  NOR2x1_ASAP7_75t_R g2 (.A(n3), .B(a), .Y(n4));
  AND2x2_ASAP7_75t_SL g3 (.A(n4), .B(b), .Y(n5));
  OR2x2_ASAP7_75t_SL g4 (.A(n5), .B(n1), .Y(n6));
  BUFx2_ASAP7_75t_SL g5 (.A(n6), .Y(n7));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(n7), .QN(y));
endmodule
