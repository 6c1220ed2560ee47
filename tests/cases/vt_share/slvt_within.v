module vt_sample_within (a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_L u_inv (.A(n1), .Y(n2));
  BUFx4_ASAP7_75t_L u_buf (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n3), .QN(n4));
  INVx1_ASAP7_75t_R u_out (.A(n4), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
  FILLERxp5_ASAP7_75t_R u_fill ();
  DECAPx2_ASAP7_75t_R u_decap ();
  fakeram_256x64 u_macro ();
endmodule
