module slvt_over (a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire q;

  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv1 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL u_inv2 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_SL u_buf1 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_R u_buf2 (.A(n4), .Y(n5));
  INVx1_ASAP7_75t_R u_inv3 (.A(n5), .Y(n6));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n6), .QN(q));
  INVx1_ASAP7_75t_L u_inv4 (.A(q), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
  FILLER_ASAP7_75t_R u_fill ();
endmodule
