module tunny_ghash (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         h_valid,
  output logic         h_ready,
  input  logic [127:0] h_data,
  input  logic         gh_valid,
  output logic         gh_ready,
  input  logic [63:0]  gh_digit,
  input  logic         gh_first,
  input  logic         gh_last,
  output logic         s_valid,
  input  logic         s_ready,
  output logic [127:0] s_data
);

  localparam int FACTOR_COPIES = 8;
  localparam int OPERAND_COPIES = 4;

  logic [127:0] subkey_wait;
  logic         subkey_wait_valid;
  logic [127:0] subkey;
  logic [70:0]  subkey_x64_low;
  logic         subkey_loaded;
  logic         subkey_fresh;
  logic         second_half;
  logic         low_zero;
  logic         high_zero;
  logic [63:0]  factor [FACTOR_COPIES];
  logic [127:0] operand_h [OPERAND_COPIES];
  logic         step;
  logic         step_second;
  logic         step_last;
  logic [127:0] partial;
  logic [63:0]  y_low;
  logic [63:0]  y_second;
  logic [127:0] result [2];
  logic [1:0]   result_count;
  logic         write_entry;
  logic         read_entry;

  logic [127:0] h_poly;
  logic [63:0]  digit_poly;
  logic [70:0]  subkey_wait_x64_low;
  logic [190:0] wide;
  logic [62:0]  high;
  logic [127:0] product;
  logic [127:0] sum;

  logic take;
  logic take_first_half;
  logic take_second_half;
  logic take_last;
  logic load_subkey;
  logic h_push;
  logic step_first_half;
  logic step_second_half;
  logic step_result;
  logic result_pop;
  logic results_full;
  logic use_sum;
  logic [63:0]  factor_base;
  logic [63:0]  factor_next;
  logic [127:0] operand_h_next;

  logic clock_subkey_wait;
  logic clock_subkey;
  logic clock_factor;
  logic clock_partial;
  logic clock_y;
  logic clock_result [2];

  // internal vectors are indexed by the power of x, so bit i is the
  // coefficient of x^i and bit 0 is the leftmost bit of a block.
  always_comb begin
    for (int i = 0; i < 128; i++) begin
      h_poly[i] = h_data[127 - i];
      s_data[127 - i] = result[read_entry][i];
    end
    for (int b = 0; b < 8; b++) begin
      for (int t = 0; t < 8; t++) begin
        digit_poly[8 * b + t] = gh_digit[8 * b + 7 - t];
      end
    end
  end

  // handshakes
  // A last digit waits only while both result entries are full, or one is
  // full and the other is being written.
  assign results_full = result_count == 2'd2 || (result_count == 2'd1 && step_result);
  assign h_ready = !subkey_wait_valid;
  assign h_push = h_valid && h_ready;
  assign gh_ready = subkey_loaded && !(results_full && gh_last);
  assign take = gh_valid && gh_ready;
  assign take_first_half = take && !second_half;
  assign take_second_half = take && second_half;
  assign take_last = take && gh_last;
  assign load_subkey = subkey_wait_valid && (!subkey_loaded || take_last);

  // subkey times x^64, whose bits 127:71 are subkey bits 63:7
  always_comb begin
    subkey_wait_x64_low = '0;
    for (int i = 0; i < 7; i++) begin
      subkey_wait_x64_low[i + 64] = subkey_wait[i];
    end
    for (int i = 64; i < 128; i++) begin
      subkey_wait_x64_low[i - 64] = subkey_wait_x64_low[i - 64] ^ subkey_wait[i];
      subkey_wait_x64_low[i - 63] = subkey_wait_x64_low[i - 63] ^ subkey_wait[i];
      subkey_wait_x64_low[i - 62] = subkey_wait_x64_low[i - 62] ^ subkey_wait[i];
      subkey_wait_x64_low[i - 57] = subkey_wait_x64_low[i - 57] ^ subkey_wait[i];
    end
  end

  // A digit is added to its half of Y as it is taken and multiplied in the
  // next cycle, so the multiplier starts from registers. A first half taken
  // right behind the second half of the block before it takes its half of Y
  // straight from the sum.
  assign use_sum = !second_half && !low_zero && step_second_half;

  always_comb begin
    if (second_half) begin
      factor_base = high_zero ? 64'd0 : y_second;
    end else begin
      factor_base = low_zero ? 64'd0 : y_low;
    end
  end

  assign factor_next = use_sum ? sum[63:0] ^ digit_poly : factor_base ^ digit_poly;
  // the first digit after a subkey load is multiplied by the subkey itself
  assign operand_h_next = second_half && !subkey_fresh ? {subkey[63:7], subkey_x64_low} : subkey;

  // step stage
  assign step_first_half = step && !step_second;
  assign step_second_half = step && step_second;
  assign step_result = step && step_last;
  assign result_pop = s_valid && s_ready;

  // digit product
  // the factor and the operand are kept in equal copies, so that no net of
  // the loop drives more than 16 product terms. Factor copy c takes operand
  // bits 16c to 16c+15, and operand copy d takes digit bits 16d to 16d+15.
  always_comb begin
    logic [63:0] terms;
    for (int k = 0; k < 191; k++) begin
      terms = '0;
      for (int i = 0; i < 64; i++) begin
        if (k - i >= 0 && k - i < 128) begin
          terms[i] = factor[(k - i) / 16][i] & operand_h[i / 16][k - i];
        end
      end
      wide[k] = ^terms;
    end
  end

  // reduction by x^128 + x^7 + x^2 + x + 1
  assign high = wide[190:128];
  assign product = wide[127:0] ^ {65'd0, high} ^ {64'd0, high, 1'b0} ^ {63'd0, high, 2'b0} ^ {58'd0, high, 7'b0};
  assign sum = partial ^ product;

  // clock gates
  tunny_clock_gate u_gate_subkey_wait (
    .clk         (clk),
    .enable      (h_push),
    .test_enable (scan_en),
    .gated_clock (clock_subkey_wait)
  );

  tunny_clock_gate u_gate_subkey (
    .clk         (clk),
    .enable      (load_subkey),
    .test_enable (scan_en),
    .gated_clock (clock_subkey)
  );

  tunny_clock_gate u_gate_factor (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clock (clock_factor)
  );

  tunny_clock_gate u_gate_partial (
    .clk         (clk),
    .enable      (step_first_half),
    .test_enable (scan_en),
    .gated_clock (clock_partial)
  );

  tunny_clock_gate u_gate_y (
    .clk         (clk),
    .enable      (step_second_half),
    .test_enable (scan_en),
    .gated_clock (clock_y)
  );

  for (genvar entry = 0; entry < 2; entry++) begin : g_result_gate
    tunny_clock_gate u_gate_result (
      .clk         (clk),
      .enable      (step_result && write_entry == 1'(entry)),
      .test_enable (scan_en),
      .gated_clock (clock_result[entry])
    );
  end

  // data registers
  always_ff @(posedge clock_subkey_wait) begin
    subkey_wait <= h_poly;
  end

  always_ff @(posedge clock_subkey) begin
    subkey <= subkey_wait;
    subkey_x64_low <= subkey_wait_x64_low;
  end

  always_ff @(posedge clock_factor) begin
    for (int c = 0; c < FACTOR_COPIES; c++) begin
      factor[c] <= factor_next;
    end
    for (int d = 0; d < OPERAND_COPIES; d++) begin
      operand_h[d] <= operand_h_next;
    end
  end

  always_ff @(posedge clock_partial) begin
    partial <= product;
  end

  always_ff @(posedge clock_y) begin
    y_low <= sum[63:0];
    y_second <= sum[127:64];
  end

  // S leaves a cycle after its last digit, so a second result entry lets a
  // one-block request follow at full rate while the result before it waits.
  for (genvar entry = 0; entry < 2; entry++) begin : g_result
    logic [127:0] value;

    always_ff @(posedge clock_result[entry]) begin
      value <= sum;
    end

    assign result[entry] = value;
  end

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      subkey_wait_valid <= 1'b0;
      subkey_loaded <= 1'b0;
      subkey_fresh <= 1'b1;
      second_half <= 1'b0;
      low_zero <= 1'b1;
      high_zero <= 1'b1;
      step <= 1'b0;
      step_second <= 1'b0;
      step_last <= 1'b0;
      result_count <= 2'd0;
      write_entry <= 1'b0;
      read_entry <= 1'b0;
      s_valid <= 1'b0;
    end else begin
      if (h_push) begin
        subkey_wait_valid <= 1'b1;
      end else if (load_subkey) begin
        subkey_wait_valid <= 1'b0;
      end
      if (load_subkey) begin
        subkey_loaded <= 1'b1;
      end else if (take_last) begin
        subkey_loaded <= 1'b0;
      end
      if (load_subkey) begin
        subkey_fresh <= 1'b1;
      end else if (take) begin
        subkey_fresh <= 1'b0;
      end
      if (take) begin
        second_half <= !second_half;
      end
      if (take_second_half) begin
        low_zero <= gh_last;
      end
      if (take_first_half) begin
        high_zero <= gh_first;
      end
      step <= take;
      if (take) begin
        step_second <= second_half;
        step_last <= gh_last;
      end
      result_count <= result_count + 2'(step_result) - 2'(result_pop);
      if (step_result) begin
        write_entry <= !write_entry;
      end
      if (result_pop) begin
        read_entry <= !read_entry;
      end
      s_valid <= result_count + 2'(step_result) - 2'(result_pop) != 2'd0;
    end
  end

endmodule
