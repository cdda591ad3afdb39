module tunny_aead (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire q;
  wire n1;
  wire n2;
  DFFHQNx1_ASAP7_75t_L \u_count.value$_DFF_P_ (.CLK(clk), .D(n2), .QN(q));
  AND2x2_ASAP7_75t_R g1 (.A(a), .B(q), .Y(n1));
  INVx1_ASAP7_75t_R g2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R g3 (.A(n1), .Y(y));
endmodule
