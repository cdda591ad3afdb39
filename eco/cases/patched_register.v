module tunny_aead (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire q;
  wire n1;
  wire n2;
  wire n3;
  wire q2;
  DFFHQNx1_ASAP7_75t_L \u_count.value$_DFF_P_ (.CLK(clk), .D(n3), .QN(q));
  AND2x2_ASAP7_75t_R g1 (.A(a), .B(q), .Y(n1));
  DFFHQNx1_ASAP7_75t_L \u_count.extra$_DFF_P_ (.CLK(clk), .D(n1), .QN(q2));
  OR2x2_ASAP7_75t_R g4 (.A(n1), .B(b), .Y(n2));
  INVx1_ASAP7_75t_R g5 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R g3 (.A(n1), .Y(y));
endmodule
