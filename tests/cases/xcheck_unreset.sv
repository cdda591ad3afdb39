module tunny_aead (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [127:0] hdr_data,
  input  logic         hdr_last,
  input  logic         in_tvalid,
  output logic         in_tready,
  input  logic [63:0]  in_tdata,
  input  logic [7:0]   in_tkeep,
  input  logic         in_tlast,
  input  logic [1:0]   in_tuser,
  output logic         out_tvalid,
  input  logic         out_tready,
  output logic [63:0]  out_tdata,
  output logic [7:0]   out_tkeep,
  output logic         out_tlast,
  output logic [2:0]   out_tuser,
  input  logic         ack_valid,
  output logic         ack_ready,
  input  logic [15:0]  ack_id,
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [63:0]  cpl_data,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);
  logic busy;

  // busy has no reset, so hdr_ready stays unknown
  always_ff @(posedge clk) begin
    busy <= busy & ~hdr_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_tready <= 1'b0;
      out_tvalid <= 1'b0;
      cpl_valid <= 1'b0;
      ack_ready <= 1'b0;
    end else begin
      in_tready <= 1'b1;
      out_tvalid <= in_tvalid;
      cpl_valid <= ack_valid;
      ack_ready <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= apb_psel;
      apb_pslverr <= 1'b0;
    end
  end

  assign hdr_ready = ~busy;
  assign out_tlast = out_tvalid;
  assign out_tdata = '0;
  assign out_tkeep = '0;
  assign out_tuser = '0;
  assign cpl_data = '0;
  assign apb_prdata = '0;
  assign scan_out = '0;
endmodule
