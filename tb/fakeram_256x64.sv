module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  // write port, every word lost on an unknown write
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      for (int row = 0; row < 256; row++) begin
        memory[row] <= 'x;
      end
    end
  end

  // read, registered. A read in the cycle of a write to the same word returns the old word, and without an access the output is unknown until the next one.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && !$isunknown(addr_in)) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
