module gate_share_small (clk, enable, d, q);
  input clk;
  input enable;
  input [3:0] d;
  output [3:0] q;
  wire gated;
  wire buffered;
  wire inverted;
  wire anded;
  wire tied;

  assign tied = 1'b0;
  ICGx1_ASAP7_75t_R \u_unit.u_gate.u_icg  (.CLK(clk), .ENA(enable), .SE(tied), .GCLK(gated));
  BUFx2_ASAP7_75t_R u_buffer (.A(gated), .Y(buffered));
  INVx1_ASAP7_75t_R u_inverter (.A(buffered), .Y(inverted));
  AND2x2_ASAP7_75t_R u_and (.A(clk), .B(enable), .Y(anded));
  DFFHQNx1_ASAP7_75t_R \u_unit.held[0]  (.CLK(buffered), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R \u_unit.held[1]  (.CLK(inverted), .D(d[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R \u_unit.free  (.CLK(clk), .D(d[2]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R \u_other.anded  (.CLK(anded), .D(d[3]), .QN(q[3]));
endmodule
