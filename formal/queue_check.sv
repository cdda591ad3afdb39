module queue_check #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 10
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  input  logic             out_ready
);

  localparam int POINTER_BITS = DEPTH > 1 ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int SUM_BITS = COUNT_BITS + 1;
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEPTH - 1);

  logic scan_en;
  logic in_ready;
  logic out_valid;

  assign scan_en = 1'b0;

  tunny_queue #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  ()
  );

  // reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // pointers and fill
  // the write pointer must lead the read pointer by the count, modulo the depth, so that a pop
  // always reads an entry that a push wrote.
  logic [SUM_BITS-1:0] ahead;
  logic [SUM_BITS-1:0] expected_write;

  assign ahead = SUM_BITS'(u_queue.read_pointer) + SUM_BITS'(u_queue.count);
  assign expected_write = ahead >= SUM_BITS'(DEPTH) ? ahead - SUM_BITS'(DEPTH) : ahead;

  always_comb begin
    if (started) begin
      read_bound: assert (u_queue.read_pointer <= LAST_ENTRY);
      write_bound: assert (u_queue.write_pointer <= LAST_ENTRY);
      count_bound: assert (u_queue.count <= COUNT_BITS'(DEPTH));
      pointer_lead: assert (SUM_BITS'(u_queue.write_pointer) == expected_write);
    end
  end

  // reach checks
  always_comb begin
    if (started && !rst) begin
      full: cover (u_queue.count == COUNT_BITS'(DEPTH));
      read_wrap: cover (out_valid && out_ready && u_queue.read_pointer == LAST_ENTRY);
      write_wrap: cover (in_valid && in_ready && u_queue.write_pointer == LAST_ENTRY && out_valid);
    end
  end

endmodule
