module tunny_clock_mux (
  input  logic clock_a,
  input  logic clock_b,
  input  logic select,
  output logic clock
);

  logic select_n;

  // clock_b when select is high, else clock_a
  INVx1_ASAP7_75t_L u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clock_b),
    .A2 (select),
    .B1 (clock_a),
    .B2 (select_n),
    .Y  (clock)
  );

endmodule
