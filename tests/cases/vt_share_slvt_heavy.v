// SLVT share fault case: 3 of 8 logic cells are SLVT, with a tap and a memory that do not count
module vt_share_slvt_heavy (a, b, clk, y, z);
  input a;
  input b;
  input clk;
  output y;
  output [127:0] z;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;

  INVx1_ASAP7_75t_SL u_inv0 (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_SL u_nand0 (.A(n1), .B(b), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buf0 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_R u_inv1 (.A(n3), .Y(n4));
  NOR2xp33_ASAP7_75t_R u_nor0 (.A(n4), .B(a), .Y(n5));
  AND2x2_ASAP7_75t_R u_and0 (.A(n5), .B(b), .Y(n6));
  DFFHQNx1_ASAP7_75t_R u_flop0 (.CLK(clk), .D(n6), .QN(n7));
  INVx1_ASAP7_75t_L u_inv2 (.A(n7), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap0 ();
  TAPCELL_ASAP7_75t_R u_tap1 ();
  fakeram_256x128 u_macro (.clk(clk), .ce_in(a), .we_in(b), .addr_in(8'd0), .wd_in(128'd0), .rd_out(z));
endmodule
