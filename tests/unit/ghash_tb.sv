module ghash_tb;

  localparam int REQUESTS = 48;
  localparam int MAX_BLOCKS = 10;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         h_valid;
  logic         h_ready;
  logic [127:0] h_data;
  logic         gh_valid;
  logic         gh_ready;
  logic [63:0]  gh_digit;
  logic         gh_first;
  logic         gh_last;
  logic         s_valid;
  logic         s_ready;
  logic [127:0] s_data;

  logic [127:0] subkeys [REQUESTS];
  logic [127:0] blocks [REQUESTS][MAX_BLOCKS];
  int           block_count [REQUESTS];
  logic [127:0] expected [REQUESTS];

  int  errors = 0;
  int  results = 0;
  int  gap_percent = 30;
  int  stall_percent = 30;
  int  digits_taken = 0;
  int  busy_cycles = 0;
  bit  measure = 1'b0;
  bit  held_valid = 1'b0;
  logic [127:0] held_data;

  tunny_ghash dut (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (1'b0),
    .h_valid  (h_valid),
    .h_ready  (h_ready),
    .h_data   (h_data),
    .gh_valid (gh_valid),
    .gh_ready (gh_ready),
    .gh_digit (gh_digit),
    .gh_first (gh_first),
    .gh_last  (gh_last),
    .s_valid  (s_valid),
    .s_ready  (s_ready),
    .s_data   (s_data)
  );

  always #5 clk = !clk;

  // multiplication as in the Recommendation, section 6.3
  function automatic logic [127:0] gf_multiply(input logic [127:0] x, input logic [127:0] y);
    logic [127:0] z;
    logic [127:0] v;
    z = '0;
    v = y;
    for (int i = 0; i < 128; i++) begin
      if (x[127 - i]) begin
        z = z ^ v;
      end
      if (v[0]) begin
        v = (v >> 1) ^ {8'he1, 120'd0};
      end else begin
        v = v >> 1;
      end
    end
    return z;
  endfunction

  function automatic logic [127:0] random_block();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [63:0] digit_of(input logic [127:0] block, input int half);
    logic [63:0] digit;
    for (int b = 0; b < 8; b++) begin
      digit[8 * b +: 8] = block[127 - 64 * half - 8 * b -: 8];
    end
    return digit;
  endfunction

  // test vectors of the GCM specification, appendix B, test cases 2 and 4
  task automatic load_vectors();
    subkeys[0] = 128'h66e94bd4ef8a2c3b884cfa59ca342b2e;
    blocks[0][0] = 128'h0388dace60b6a392f328c2b971b2fe78;
    blocks[0][1] = {64'd0, 64'd128};
    block_count[0] = 2;
    expected[0] = 128'hf38cbb1ad69223dcc3457ae5b6b0f885;

    subkeys[1] = 128'hb83b533708bf535d0aa6e52980d53b78;
    blocks[1][0] = 128'hfeedfacedeadbeeffeedfacedeadbeef;
    blocks[1][1] = 128'habaddad2000000000000000000000000;
    blocks[1][2] = 128'h42831ec2217774244b7221b784d0d49c;
    blocks[1][3] = 128'he3aa212f2c02a4e035c17e2329aca12e;
    blocks[1][4] = 128'h21d514b25466931c7d8f6a5aac84aa05;
    blocks[1][5] = 128'h1ba30b396a0aac973d58e09100000000;
    blocks[1][6] = {64'd160, 64'd480};
    block_count[1] = 7;
    expected[1] = 128'h698e57f70e6ecc7fd9463b7260a9ae5f;
  endtask

  task automatic make_requests();
    logic [127:0] y;
    for (int r = 2; r < REQUESTS; r++) begin
      subkeys[r] = (r % 5 == 0) ? subkeys[r - 1] : random_block();
      block_count[r] = 1 + ($urandom % MAX_BLOCKS);
      for (int k = 0; k < block_count[r]; k++) begin
        blocks[r][k] = random_block();
      end
      if (r % 7 == 0) begin
        subkeys[r] = '0;
      end
    end
    for (int r = 0; r < REQUESTS; r++) begin
      y = '0;
      for (int k = 0; k < block_count[r]; k++) begin
        y = gf_multiply(y ^ blocks[r][k], subkeys[r]);
      end
      if (r >= 2) begin
        expected[r] = y;
      end else if (y != expected[r]) begin
        $display("reference model disagrees with test case %0d: %032h", r, y);
        errors++;
      end
    end
  endtask

  // inputs change at the falling edge and outputs are sampled just before
  // the rising edge, which keeps both simulators free of races.

  // subkey pushes
  initial begin
    h_valid = 1'b0;
    h_data = '0;
    wait (!rst);
    @(negedge clk);
    for (int r = 0; r < REQUESTS; r++) begin
      while ($urandom % 100 < gap_percent) begin
        @(negedge clk);
      end
      h_valid = 1'b1;
      h_data = subkeys[r];
      #2;
      while (!h_ready) begin
        @(negedge clk);
        #2;
      end
      @(negedge clk);
      h_valid = 1'b0;
      h_data = 'x;
    end
  end

  // digits
  initial begin
    gh_valid = 1'b0;
    gh_first = 1'b0;
    gh_last = 1'b0;
    gh_digit = '0;
    wait (!rst);
    @(negedge clk);
    for (int r = 0; r < REQUESTS; r++) begin
      if (r == REQUESTS - 12) begin
        gap_percent = 0;
        stall_percent = 0;
        measure = 1'b1;
      end
      for (int k = 0; k < block_count[r]; k++) begin
        for (int half = 0; half < 2; half++) begin
          while ($urandom % 100 < gap_percent) begin
            gh_valid = 1'b0;
            gh_digit = 'x;
            @(negedge clk);
          end
          gh_valid = 1'b1;
          gh_digit = digit_of(blocks[r][k], half);
          gh_first = (k == 0) && (half == 0);
          gh_last = (k == block_count[r] - 1) && (half == 1);
          #2;
          while (!gh_ready) begin
            @(negedge clk);
            #2;
          end
          @(negedge clk);
        end
      end
    end
    gh_valid = 1'b0;
    measure = 1'b0;
  end

  // results
  initial begin
    s_ready = 1'b0;
    forever begin
      @(negedge clk);
      #1;
      s_ready = !rst && ($urandom % 100 >= stall_percent);
      #2;
      if (held_valid && (!s_valid || s_data !== held_data)) begin
        $display("result %0d changed before it was taken", results);
        errors++;
      end
      held_valid = s_valid && !s_ready;
      held_data = s_data;
      if (s_valid && s_ready) begin
        if (s_data !== expected[results]) begin
          $display("request %0d: S %032h, expected %032h", results, s_data, expected[results]);
          errors++;
        end
        results++;
      end
      if (measure) begin
        busy_cycles++;
        if (gh_valid && gh_ready) begin
          digits_taken++;
        end
      end
    end
  end

  initial begin
    load_vectors();
    make_requests();
    repeat (4) @(negedge clk);
    rst = 1'b0;
    fork
      begin
        wait (results == REQUESTS);
      end
      begin
        repeat (20000) @(posedge clk);
        $display("timeout after %0d results", results);
        errors++;
      end
    join_any
    repeat (4) @(posedge clk);
    $display("back-to-back digits: %0d in %0d cycles", digits_taken, busy_cycles);
    if (digits_taken + 2 < busy_cycles) begin
      $display("digit rate below one a cycle");
      errors++;
    end
    if (errors == 0) begin
      $display("ghash_tb PASS");
      $finish;
    end else begin
      $display("ghash_tb FAIL: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
