module tunny_sram_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  // rdata is left undriven, so the proof takes it as a free value in every cycle

endmodule
