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

  logic write_clock;
  logic read_clock;

  // each port clocked only at its own access, so the read data holds between reads
  tunny_clock_gate #(
    .MACRO (1'b1)
  ) u_write_gate (
    .clk         (clk),
    .enable      (we),
    .test_enable (scan_en),
    .gated_clock (write_clock)
  );

  tunny_clock_gate #(
    .MACRO (1'b1)
  ) u_read_gate (
    .clk         (clk),
    .enable      (re),
    .test_enable (scan_en),
    .gated_clock (read_clock)
  );

  // A read of the row written in the same cycle returns the old data, and no user relies on such a read.
  fakeregfile_64x64 u_macro (
    .wclk      (write_clock),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clock),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
