module tunny_aead (a, b, y);
  input a;
  input b;
  output y;
  wire [3:0] n;
  NAND2xp33_ASAP7_75t_SL u0 (.A(a), .B(b), .Y(n[0]));
  INVx1_ASAP7_75t_SL u1 (.A(n[0]), .Y(n[1]));
  NOR2xp33_ASAP7_75t_L u2 (.A(n[1]), .B(a), .Y(n[2]));
  INVx1_ASAP7_75t_L u3 (.A(n[2]), .Y(n[3]));
  BUFx2_ASAP7_75t_R u4 (.A(n[3]), .Y(y));
  TAPCELL_ASAP7_75t_L tap0 ();
  FILLER_ASAP7_75t_L fill0 ();
endmodule
