module tunny_skid #(
  parameter int WIDTH = 1,
  parameter int RESET_BITS = 0,
  parameter bit HOLD_EMPTY = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_allow = 1'b1,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             accept;
  logic             out_load;
  logic             spare_load;
  logic             out_valid_next;
  logic             spare_valid_next;
  logic [WIDTH-1:0] out_data_next;

  // the spare entry fills only while the output entry is held, so in_ready is the registered inverse of its next state.
  // in_allow lets the user hold the port for the next cycle.
  assign accept = in_valid && in_ready;
  assign out_load = !out_valid || out_ready;
  assign spare_load = accept && !out_load;
  assign out_data_next = spare_valid ? spare_data : in_data;

  always_comb begin
    out_valid_next = out_valid;
    spare_valid_next = spare_valid;
    if (out_load) begin
      out_valid_next = spare_valid || accept;
      spare_valid_next = 1'b0;
    end else if (accept) begin
      spare_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      spare_valid <= spare_valid_next;
      in_ready <= !spare_valid_next && in_allow;
    end
  end

  // entries
  localparam int HELD_BITS = WIDTH - RESET_BITS;

  logic [WIDTH-1:RESET_BITS] out_held;

  if (RESET_BITS > 0) begin : g_reset
    logic [RESET_BITS-1:0] out_reset;

    always_ff @(posedge clk) begin
      if (rst) begin
        out_reset <= '0;
      end else if (out_load) begin
        out_reset <= out_valid_next ? out_data_next[RESET_BITS-1:0] : '0;
      end
    end

    assign out_data = {out_held, out_reset};
  end else begin : g_unreset
    assign out_data = out_held;
  end

  if (HELD_BITS >= 16) begin : g_gated
    logic out_clock;
    logic spare_clock;
    logic out_enable;

    // with HOLD_EMPTY the output entry keeps its last word while empty instead of following in_data,
    // which only suits a user that reads the data with out_valid alone
    assign out_enable = HOLD_EMPTY ? out_load && (spare_valid || accept) : out_load;

    tunny_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (out_enable),
      .test_enable (scan_en),
      .gated_clock (out_clock)
    );

    tunny_clock_gate u_spare_gate (
      .clk         (clk),
      .enable      (spare_load),
      .test_enable (scan_en),
      .gated_clock (spare_clock)
    );

    always_ff @(posedge out_clock) begin
      out_held <= out_data_next[WIDTH-1:RESET_BITS];
    end

    always_ff @(posedge spare_clock) begin
      spare_data <= in_data;
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      if (out_load) begin
        out_held <= out_data_next[WIDTH-1:RESET_BITS];
      end
      if (spare_load) begin
        spare_data <= in_data;
      end
    end
  end

endmodule
