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

  logic [127:0] subkey_wait;
  logic         subkey_wait_valid;
  logic [127:0] subkey;
  logic [70:0]  subkey_x64_low;
  logic         subkey_loaded;
  logic [127:0] operand_h;
  logic         second_half;
  logic [63:0]  y_part;
  logic [63:0]  y_second;
  logic [127:0] partial;
  logic [127:0] result;

  logic [127:0] h_poly;
  logic [63:0]  digit_poly;
  logic [70:0]  subkey_wait_x64_low;
  logic [63:0]  factor;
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
  logic take_sum;
  logic keep_second;
  logic [63:0] y_part_next;
  logic [127:0] operand_h_next;

  logic clock_subkey_wait;
  logic clock_subkey;
  logic clock_operand;
  logic clock_y_part;
  logic clock_y_second;
  logic clock_partial;
  logic clock_result;

  // Internal vectors are indexed by the power of x, so bit i is the
  // coefficient of x^i and bit 0 is the leftmost bit of a block.
  always_comb begin
    for (int i = 0; i < 128; i++) begin
      h_poly[i] = h_data[127 - i];
      s_data[127 - i] = result[i];
    end
    for (int b = 0; b < 8; b++) begin
      for (int t = 0; t < 8; t++) begin
        digit_poly[8 * b + t] = gh_digit[8 * b + 7 - t];
      end
    end
  end

  // handshakes
  assign h_ready = !subkey_wait_valid;
  assign h_push = h_valid && h_ready;
  assign gh_ready = subkey_loaded && !(s_valid && gh_last);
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

  // digit product
  assign factor = digit_poly ^ y_part;

  always_comb begin
    logic [63:0] terms;
    for (int k = 0; k < 191; k++) begin
      terms = '0;
      for (int i = 0; i < 64; i++) begin
        if (k - i >= 0 && k - i < 128) begin
          terms[i] = factor[i] & operand_h[k - i];
        end
      end
      wide[k] = ^terms;
    end
  end

  // reduction by x^128 + x^7 + x^2 + x + 1
  assign high = wide[190:128];
  assign product = wide[127:0] ^ {65'd0, high} ^ {64'd0, high, 1'b0} ^ {63'd0, high, 2'b0} ^ {58'd0, high, 7'b0};
  assign sum = partial ^ product;

  // y_part is the half of Y that meets the next digit. It takes the sum only
  // after a second half that is not the last, and otherwise a value ready at
  // the start of the cycle, so the loop has one select after the last XOR.
  assign take_sum = take_second_half && !gh_last && !rst;
  assign keep_second = take_first_half && !gh_first && !rst;

  always_comb begin
    if (take_sum) begin
      y_part_next = sum[63:0];
    end else if (keep_second) begin
      y_part_next = y_second;
    end else begin
      y_part_next = '0;
    end
  end

  always_comb begin
    if (load_subkey) begin
      operand_h_next = subkey_wait;
    end else if (second_half) begin
      operand_h_next = subkey;
    end else begin
      operand_h_next = {subkey[63:7], subkey_x64_low};
    end
  end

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

  tunny_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (load_subkey || take),
    .test_enable (scan_en),
    .gated_clock (clock_operand)
  );

  tunny_clock_gate u_gate_y_part (
    .clk         (clk),
    .enable      (take || rst),
    .test_enable (scan_en),
    .gated_clock (clock_y_part)
  );

  tunny_clock_gate u_gate_y_second (
    .clk         (clk),
    .enable      (take_second_half),
    .test_enable (scan_en),
    .gated_clock (clock_y_second)
  );

  tunny_clock_gate u_gate_partial (
    .clk         (clk),
    .enable      (take_first_half),
    .test_enable (scan_en),
    .gated_clock (clock_partial)
  );

  tunny_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (take_last),
    .test_enable (scan_en),
    .gated_clock (clock_result)
  );

  // data registers
  always_ff @(posedge clock_subkey_wait) begin
    subkey_wait <= h_poly;
  end

  always_ff @(posedge clock_subkey) begin
    subkey <= subkey_wait;
    subkey_x64_low <= subkey_wait_x64_low;
  end

  always_ff @(posedge clock_operand) begin
    operand_h <= operand_h_next;
  end

  // cleared in reset so that the first request starts from zero
  always_ff @(posedge clock_y_part) begin
    y_part <= y_part_next;
  end

  always_ff @(posedge clock_y_second) begin
    y_second <= sum[127:64];
  end

  always_ff @(posedge clock_partial) begin
    partial <= product;
  end

  always_ff @(posedge clock_result) begin
    result <= sum;
  end

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      subkey_wait_valid <= 1'b0;
      subkey_loaded <= 1'b0;
      second_half <= 1'b0;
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
      if (take) begin
        second_half <= !second_half;
      end
      if (take_last) begin
        s_valid <= 1'b1;
      end else if (s_ready) begin
        s_valid <= 1'b0;
      end
    end
  end

endmodule
