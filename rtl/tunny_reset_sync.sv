module tunny_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic reset_pin;
  logic reset_sync;

  assign reset_pin = !reset_n;

  tunny_sync u_sync (
    .clk (clk),
    .d   (reset_pin),
    .q   (reset_sync)
  );

  // in scan mode the pin drives the reset directly, so that shift does not wait on the synchronizer.
  assign reset = scan_mode ? reset_pin : reset_sync;

endmodule
