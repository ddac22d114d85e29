// SLVT share bad case
module slvt_heavy (
  input  a,
  input  b,
  input  clk,
  output y
);
  wire n0, n1, n2, n3, n4, n5, n6, n7, n8;
  // Ten standard cells, three of them SLVT (30%), and a tap that is not
  // counted
  TAPCELL_ASAP7_75t_R tap_0 ();
  INVx1_ASAP7_75t_SL inverter_0 (.A(a), .Y(n0));
  NAND2x1_ASAP7_75t_SL nand_0 (.A(n0), .B(b), .Y(n1));
  XOR2x2_ASAP7_75t_SL xor_0 (.A(n1), .B(a), .Y(n2));
  INVx1_ASAP7_75t_R inverter_1 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R buffer_0 (.A(n3), .Y(n4));
  AND2x2_ASAP7_75t_R and_0 (.A(n4), .B(b), .Y(n5));
  OR2x2_ASAP7_75t_R or_0 (.A(n5), .B(a), .Y(n6));
  INVx1_ASAP7_75t_L inverter_2 (.A(n6), .Y(n7));
  BUFx2_ASAP7_75t_L buffer_1 (.A(n7), .Y(n8));
  DFFHQNx1_ASAP7_75t_L flop_0 (.CLK(clk), .D(n8), .QN(y));
endmodule
