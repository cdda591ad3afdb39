module gate_share_no_flops (clk, enable, gated);
  input clk;
  input enable;
  output gated;

  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated));
endmodule
