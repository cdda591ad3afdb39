module tunny_tag (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         sum_valid,
  output logic         sum_ready,
  input  logic [1:0]   sum_reject,
  input  logic         sum_fault,
  input  logic         sum_decrypt,
  input  logic         sum_held,
  input  logic [21:0]  sum_words,
  input  logic [127:0] sum_tag_rx,
  input  logic         s_valid,
  output logic         s_ready,
  input  logic [127:0] s_data,
  input  logic         tm_valid,
  output logic         tm_ready,
  input  logic [127:0] tm_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [7:0]   res_status,
  output logic [127:0] res_tag,
  output logic         res_decrypt,
  output logic         res_held,
  output logic [1:0]   res_reject,
  output logic [21:0]  res_words
);

  localparam logic [7:0] STATUS_OK = 8'd0;
  localparam logic [7:0] STATUS_ERR = 8'd1;
  localparam logic [7:0] STATUS_BADMSG = 8'd2;
  localparam logic [7:0] STATUS_INVSESS = 8'd4;

  logic         rejected;
  logic         inputs_here;
  logic         fire;
  logic [127:0] tag;
  logic         mismatch;
  logic [7:0]   status;
  logic         clock_result;

  // rejected requests have no S and no tag mask
  assign rejected = sum_reject != 2'd0;
  assign inputs_here = rejected || (s_valid && tm_valid);
  assign fire = sum_valid && inputs_here && (!res_valid || res_ready);
  assign sum_ready = fire;
  assign s_ready = fire && !rejected;
  assign tm_ready = fire && !rejected;

  // tag and verdict
  assign tag = s_data ^ tm_data;
  assign mismatch = tag != sum_tag_rx;

  always_comb begin
    if (sum_reject == 2'd2) begin
      status = STATUS_INVSESS;
    end else if (rejected || sum_fault) begin
      status = STATUS_ERR;
    end else if (sum_decrypt && mismatch) begin
      status = STATUS_BADMSG;
    end else begin
      status = STATUS_OK;
    end
  end

  // result register
  tunny_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (fire),
    .test_enable (scan_en),
    .gated_clock (clock_result)
  );

  always_ff @(posedge clock_result) begin
    res_status <= status;
    res_tag <= tag;
    res_decrypt <= sum_decrypt;
    res_held <= sum_held;
    res_reject <= sum_reject;
    res_words <= sum_words;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else if (fire) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

endmodule
