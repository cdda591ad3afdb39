module tunny_clock_gate #(
  parameter bit MACRO = 1'b0
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  // a macro clock pin loads about 25 fF against half a femtofarad for a flop, so its gate takes a stronger cell
  if (MACRO) begin : g_macro
    ICGx5_ASAP7_75t_L u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clock)
    );
  end else begin : g_register
    ICGx1_ASAP7_75t_L u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clock)
    );
  end

endmodule
