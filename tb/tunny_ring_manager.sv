module tunny_ring_manager (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cpl_valid,
  output logic        cpl_ready,
  input  logic [63:0] cpl_data
);

  import tunny_tb_pkg::*;

  tunny_random rng;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(64'(seed) * 4 + 3);
    cpl_ready = 1'b0;
  end

  always @(posedge clk) begin
    bit draw;
    draw = rng.chance(cpl_ready_percent);
    cpl_ready <= rst_n && !cpl_hold && draw;
  end

endmodule
