module tag_tb;

  localparam int REQUESTS = 400;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         sum_valid;
  logic         sum_ready;
  logic [1:0]   sum_reject;
  logic         sum_fault;
  logic         sum_decrypt;
  logic         sum_held;
  logic [21:0]  sum_words;
  logic [127:0] sum_tag_rx;
  logic         s_valid;
  logic         s_ready;
  logic [127:0] s_data;
  logic         tm_valid;
  logic         tm_ready;
  logic [127:0] tm_data;
  logic         res_valid;
  logic         res_ready;
  logic [7:0]   res_status;
  logic [127:0] res_tag;
  logic         res_decrypt;
  logic         res_held;
  logic [1:0]   res_reject;
  logic [21:0]  res_words;

  logic [1:0]   reject [REQUESTS];
  bit           fault [REQUESTS];
  bit           decrypt [REQUESTS];
  bit           held [REQUESTS];
  logic [21:0]  words [REQUESTS];
  logic [127:0] hash [REQUESTS];
  logic [127:0] mask [REQUESTS];
  logic [127:0] received [REQUESTS];
  int           kept [REQUESTS];
  int           kept_count = 0;

  int errors = 0;
  int results = 0;
  int sent_summary = 0;
  int sent_hash = 0;
  int sent_mask = 0;
  int taken = 0;
  int statuses [8];
  bit summary_taken = 1'b0;
  bit hash_taken = 1'b0;
  bit mask_taken = 1'b0;

  tunny_tag dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .sum_valid   (sum_valid),
    .sum_ready   (sum_ready),
    .sum_reject  (sum_reject),
    .sum_fault   (sum_fault),
    .sum_decrypt (sum_decrypt),
    .sum_held    (sum_held),
    .sum_words   (sum_words),
    .sum_tag_rx  (sum_tag_rx),
    .s_valid     (s_valid),
    .s_ready     (s_ready),
    .s_data      (s_data),
    .tm_valid    (tm_valid),
    .tm_ready    (tm_ready),
    .tm_data     (tm_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_status  (res_status),
    .res_tag     (res_tag),
    .res_decrypt (res_decrypt),
    .res_held    (res_held),
    .res_reject  (res_reject),
    .res_words   (res_words)
  );

  always #5 clk = !clk;

  function automatic logic [7:0] status_of(input int n);
    if (reject[n] == 2'd2) begin
      return 8'd4;
    end
    if (reject[n] == 2'd1 || fault[n]) begin
      return 8'd1;
    end
    if (decrypt[n] && (hash[n] ^ mask[n]) != received[n]) begin
      return 8'd2;
    end
    return 8'd0;
  endfunction

  initial begin
    for (int n = 0; n < REQUESTS; n++) begin
      reject[n] = ($urandom % 6 == 0) ? 2'(1 + $urandom % 2) : 2'd0;
      fault[n] = $urandom % 6 == 0;
      decrypt[n] = 1'($urandom);
      held[n] = 1'($urandom);
      words[n] = 22'($urandom);
      hash[n] = {$urandom, $urandom, $urandom, $urandom};
      mask[n] = {$urandom, $urandom, $urandom, $urandom};
      received[n] = hash[n] ^ mask[n];
      if ($urandom % 2 == 0) begin
        received[n][$urandom % 128] ^= 1'b1;
      end
      if (reject[n] == 2'd0) begin
        kept[kept_count] = n;
        kept_count++;
      end
    end
  end

  // inputs change at the falling edge and are sampled with the outputs just
  // before the rising edge.
  initial begin
    sum_valid = 1'b0;
    s_valid = 1'b0;
    tm_valid = 1'b0;
    res_ready = 1'b0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    forever begin
      @(negedge clk);
      if (summary_taken) begin
        sum_valid = 1'b0;
        sent_summary++;
      end
      if (hash_taken) begin
        s_valid = 1'b0;
        sent_hash++;
      end
      if (mask_taken) begin
        tm_valid = 1'b0;
        sent_mask++;
      end
      if (!sum_valid && sent_summary < REQUESTS && $urandom % 4 != 0) begin
        sum_valid = 1'b1;
        sum_reject = reject[sent_summary];
        sum_fault = fault[sent_summary];
        sum_decrypt = decrypt[sent_summary];
        sum_held = held[sent_summary];
        sum_words = words[sent_summary];
        sum_tag_rx = received[sent_summary];
      end
      if (!s_valid && sent_hash < kept_count && $urandom % 4 != 0) begin
        s_valid = 1'b1;
        s_data = hash[kept[sent_hash]];
      end
      if (!tm_valid && sent_mask < kept_count && $urandom % 4 != 0) begin
        tm_valid = 1'b1;
        tm_data = mask[kept[sent_mask]];
      end
      res_ready = $urandom % 3 != 0;
      #3;
      if (res_valid && res_ready) begin
        if (res_status !== status_of(results) || res_decrypt !== decrypt[results] || res_held !== held[results]
            || res_reject !== reject[results] || res_words !== words[results]
            || (reject[results] == 2'd0 && res_tag !== (hash[results] ^ mask[results]))) begin
          $display("request %0d: status %0d, expected %0d", results, res_status, status_of(results));
          errors++;
        end
        statuses[status_of(results)]++;
        results++;
      end
      summary_taken = sum_valid && sum_ready;
      hash_taken = s_valid && s_ready;
      mask_taken = tm_valid && tm_ready;
    end
  end

  initial begin
    fork
      begin
        wait (results == REQUESTS);
      end
      begin
        repeat (20000) @(negedge clk);
        $display("timeout after %0d results", results);
        errors++;
      end
    join_any
    repeat (4) @(negedge clk);
    if (sent_hash != kept_count || sent_mask != kept_count) begin
      $display("S taken %0d and masks taken %0d of %0d", sent_hash, sent_mask, kept_count);
      errors++;
    end
    $display("results %0d: OK %0d, ERR %0d, BADMSG %0d, INVSESS %0d", results, statuses[0], statuses[1], statuses[2], statuses[4]);
    if (errors == 0) begin
      $display("tag_tb PASS");
      $finish;
    end else begin
      $display("tag_tb FAIL: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
