`timescale 1ns / 1ps

module combiner_tb;

  localparam int MAX_REQUESTS = 2048;

  typedef struct packed {
    logic [15:0] request;
    logic [63:0] data;
    logic [3:0]  bytes;
    logic [1:0]  section;
    logic [1:0]  kind;
    logic        sec_last;
    logic        fault;
    logic [1:0]  gap;
  } word_t;

  typedef struct packed {
    logic [15:0] request;
    logic [63:0] digit;
    logic        first;
    logic        last;
  } digit_t;

  typedef struct packed {
    logic [1:0]   reject;
    logic         fault;
    logic         decrypt;
    logic         held;
    logic [21:0]  words;
    logic [127:0] tag;
    logic         check_tag;
  } summary_t;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  // design under test
  logic         word_valid;
  logic         word_ready;
  logic [63:0]  word_data;
  logic [3:0]   word_bytes;
  logic [1:0]   word_section;
  logic [1:0]   word_kind;
  logic         word_sec_last;
  logic         word_fault;
  logic         ks_valid;
  logic         ks_ready;
  logic [127:0] ks_data;
  logic         rel_wvalid;
  logic         rel_wready;
  logic [63:0]  rel_wdata;
  logic         gh_valid;
  logic         gh_ready;
  logic         gh_offered;
  logic [63:0]  gh_digit;
  logic         gh_first;
  logic         gh_last;
  logic         sum_valid;
  logic         sum_ready;
  logic [1:0]   sum_reject;
  logic         sum_fault;
  logic         sum_decrypt;
  logic         sum_held;
  logic [21:0]  sum_words;
  logic [127:0] sum_tag_rx;
  logic         bnd_valid;
  logic         bnd_ready;
  logic [21:0]  bnd_words;

  tunny_combiner dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .word_valid    (word_valid),
    .word_ready    (word_ready),
    .word_data     (word_data),
    .word_bytes    (word_bytes),
    .word_section  (word_section),
    .word_kind     (word_kind),
    .word_sec_last (word_sec_last),
    .word_fault    (word_fault),
    .ks_valid      (ks_valid),
    .ks_ready      (ks_ready),
    .ks_data       (ks_data),
    .rel_wvalid    (rel_wvalid),
    .rel_wready    (rel_wready),
    .rel_wdata     (rel_wdata),
    .gh_valid      (gh_valid),
    .gh_ready      (gh_ready),
    .gh_digit      (gh_digit),
    .gh_first      (gh_first),
    .gh_last       (gh_last),
    .sum_valid     (sum_valid),
    .sum_ready     (sum_ready),
    .sum_reject    (sum_reject),
    .sum_fault     (sum_fault),
    .sum_decrypt   (sum_decrypt),
    .sum_held      (sum_held),
    .sum_words     (sum_words),
    .sum_tag_rx    (sum_tag_rx),
    .bnd_valid     (bnd_valid),
    .bnd_ready     (bnd_ready),
    .bnd_words     (bnd_words)
  );

  word_t       word_queue [$];
  logic [63:0] release_expect [$];
  int          release_request [$];
  digit_t      digit_expect [$];
  summary_t    summary_expect [$];
  logic [21:0] boundary_expect [$];
  logic [127:0] ks_pending [$];
  logic [127:0] ks_fifo [$];
  logic [127:0] blocks [$];

  bit          measured_of [MAX_REQUESTS];
  bit          split_of [MAX_REQUESTS];
  int          last_text_of [MAX_REQUESTS];

  int          request_count;
  int          cycle;
  int          errors;
  int          last_progress;
  int          ks_pushed;
  int          ks_popped;
  int          boundaries_pushed;

  int          word_rate;
  int          ks_rate;
  int          out_rate;
  bit          measure;

  int          stall_cycles;
  int          measured_words;
  int          latency_max;
  int          latency_count [8];
  int          split_latency_max;
  int          cut_count;
  int          odd_first;
  int          odd_words;
  int          odd_cycles;
  int          reject_count;

  function automatic int pick(input int low, input int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic bit chance(input int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic [63:0] big_endian(input logic [63:0] value);
    logic [63:0] swapped;
    for (int index = 0; index < 8; index++) begin
      swapped[8*index +: 8] = value[63-8*index -: 8];
    end
    return swapped;
  endfunction

  function automatic word_t text_word(input int request, input logic [1:0] section, input int bytes, input bit last);
    word_t word;
    word = '0;
    word.request = 16'(request);
    word.section = section;
    word.bytes = 4'(bytes);
    word.sec_last = last;
    word.data = random_word();
    for (int lane = 0; lane < 8; lane++) begin
      if (lane >= bytes) begin
        word.data[8*lane +: 8] = 8'd0;
      end
    end
    return word;
  endfunction

  // one request: the words the parser would send and what must come out
  function automatic void add_request(input logic [1:0] reject, input int aad, input int pay, input bit decrypt, input bit cut);
    int        request = request_count;
    word_t     words [$];
    word_t     word;
    bit        held = decrypt && chance(50);
    int        kept;
    int        block_count = (pay + 15) / 16;
    int        aad_words = 0;
    int        pay_words = 0;
    int        aad_bytes = 0;
    int        pay_bytes = 0;
    int        text_words = 0;
    bit        first = 1;
    bit        complete;
    logic [127:0] tag = '0;
    digit_t    digit;
    summary_t  summary;

    request_count++;
    word = '0;
    word.request = 16'(request);
    word.kind = 2'd1;
    word.data = {14'd0, 6'($urandom_range(63)), reject, held, decrypt, 16'(aad), 24'(pay)};
    word_queue.push_back(word);

    summary = '0;
    summary.reject = reject;
    summary.decrypt = decrypt;
    summary.held = held;

    if (reject != 2'd0) begin
      word = '0;
      word.request = 16'(request);
      word.kind = 2'd2;
      word_queue.push_back(word);
      summary_expect.push_back(summary);
      boundary_expect.push_back(22'd0);
      reject_count++;
      return;
    end

    blocks.delete();
    for (int index = 0; index < block_count; index++) begin
      logic [127:0] block = {random_word(), random_word()};
      blocks.push_back(block);
      ks_pending.push_back(block);
    end

    for (int index = 0; index < (aad + 7) / 8; index++) begin
      int left = aad - 8 * index;
      words.push_back(text_word(request, 2'b01, left > 8 ? 8 : left, left <= 8));
    end
    for (int index = 0; index < (pay + 7) / 8; index++) begin
      int left = pay - 8 * index;
      words.push_back(text_word(request, 2'b00, left > 8 ? 8 : left, left <= 8));
    end
    if (decrypt) begin
      words.push_back(text_word(request, 2'b10, 8, 0));
      words.push_back(text_word(request, 2'b10, 8, 1));
    end
    kept = cut ? pick(0, words.size()) : words.size();
    complete = kept == words.size();

    foreach (words[index]) begin
      if (index >= kept) begin
        break;
      end
      word = words[index];
      word_queue.push_back(word);
      if (word.section == 2'b01) begin
        release_expect.push_back(word.data);
        release_request.push_back(request);
        digit = '0;
        digit.request = 16'(request);
        digit.digit = word.data;
        digit.first = first;
        first = 0;
        digit_expect.push_back(digit);
        aad_words++;
        aad_bytes += int'(word.bytes);
        text_words++;
      end else if (word.section == 2'b00) begin
        logic [127:0] block = blocks[pay_words / 2];
        logic [63:0]  output_word;
        for (int lane = 0; lane < 8; lane++) begin
          logic [7:0] key = block[127 - 8 * (8 * (pay_words % 2) + lane) -: 8];
          output_word[8*lane +: 8] = lane < int'(word.bytes) ? word.data[8*lane +: 8] ^ key : 8'd0;
        end
        if (aad_words % 2 == 1 && pay_words == 0) begin
          digit = '0;
          digit.request = 16'(request);
          digit_expect.push_back(digit);
        end
        release_expect.push_back(output_word);
        release_request.push_back(request);
        digit = '0;
        digit.request = 16'(request);
        digit.digit = decrypt ? word.data : output_word;
        digit.first = first;
        first = 0;
        digit_expect.push_back(digit);
        pay_words++;
        pay_bytes += int'(word.bytes);
        text_words++;
      end else begin
        if (index == kept - 1 || words[index + 1].section != 2'b10) begin
          tag[63:0] = big_endian(word.data);
        end else begin
          tag[127:64] = big_endian(word.data);
        end
      end
    end

    // pad, then the length block
    if ((pay_words == 0 && aad_words % 2 == 1) || pay_words % 2 == 1) begin
      digit = '0;
      digit.request = 16'(request);
      digit_expect.push_back(digit);
    end
    digit = '0;
    digit.request = 16'(request);
    digit.digit = big_endian(64'(aad_bytes) * 8);
    digit.first = first;
    digit_expect.push_back(digit);
    digit = '0;
    digit.request = 16'(request);
    digit.digit = big_endian(64'(pay_bytes) * 8);
    digit.last = 1'b1;
    digit_expect.push_back(digit);

    word = '0;
    word.request = 16'(request);
    word.kind = 2'd2;
    word.fault = cut;
    word_queue.push_back(word);

    summary.fault = cut;
    summary.words = 22'(text_words);
    summary.tag = tag;
    summary.check_tag = decrypt && complete;
    summary_expect.push_back(summary);
    boundary_expect.push_back(22'(text_words));
    measured_of[request] = measure;
    split_of[request] = 0;
    if (cut) begin
      cut_count++;
    end
  endfunction

  function automatic void add_random_request();
    logic [1:0] reject = chance(10) ? 2'($urandom_range(1, 2)) : 2'd0;
    int aad = chance(30) ? 0 : pick(1, 40);
    int pay = chance(15) ? 0 : pick(1, 200);
    add_request(reject, aad, pay, chance(50), chance(20));
  endfunction

  // word source, which waits the gap of a word before it offers it
  int word_request;
  int word_waited;

  always @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      word_waited = 0;
    end else begin
      automatic bit taken = word_valid && word_ready;
      if (taken) begin
        automatic word_t word = word_queue.pop_front();
        last_progress = cycle;
        if (word.kind == 2'd0 && word.section != 2'b10) begin
          last_text_of[word.request] = cycle;
        end
      end
      if (measure && word_valid && !word_ready) begin
        stall_cycles++;
      end
      if (measure && taken) begin
        measured_words++;
      end
      if (taken) begin
        odd_words++;
      end
      if (!word_valid || taken) begin
        if (word_queue.size() > 0 && word_waited < int'(word_queue[0].gap)) begin
          word_waited++;
          word_valid <= 1'b0;
        end else if (word_queue.size() > 0 && chance(word_rate)) begin
          word_waited = 0;
          word_valid <= 1'b1;
          word_data <= word_queue[0].data;
          word_bytes <= word_queue[0].bytes;
          word_section <= word_queue[0].section;
          word_kind <= word_queue[0].kind;
          word_sec_last <= word_queue[0].sec_last;
          word_fault <= word_queue[0].fault;
          word_request <= int'(word_queue[0].request);
        end else begin
          word_valid <= 1'b0;
        end
      end
    end
  end

  // keystream queue, ten blocks deep, filled at random
  always @(posedge clk) begin
    if (rst) begin
      ks_valid <= 1'b0;
      ks_pushed = 0;
      ks_popped = 0;
    end else begin
      if (ks_valid && ks_ready) begin
        void'(ks_fifo.pop_front());
        ks_popped++;
      end
      if (ks_pending.size() > 0 && ks_fifo.size() < 10 && chance(ks_rate)) begin
        ks_fifo.push_back(ks_pending.pop_front());
        ks_pushed++;
      end
      ks_valid <= ks_fifo.size() > 0;
      ks_data <= ks_fifo.size() > 0 ? ks_fifo[0] : {random_word(), random_word()};
    end
  end

  // the GHASH stand-in stalls at random, but never while two digits wait, as the real GHASH (make formal)
  assign gh_ready = gh_offered || dut.digit_count >= 2'd2;

  // release buffer, GHASH, tag stage and output stage
  always @(posedge clk) begin
    if (rst) begin
      rel_wready <= 1'b0;
      gh_offered <= 1'b0;
      sum_ready <= 1'b0;
      bnd_ready <= 1'b0;
      boundaries_pushed = 0;
    end else begin
      if (rel_wvalid && rel_wready) begin
        if (release_expect.size() == 0) begin
          $display("ERROR cycle %0d: release write with none expected", cycle);
          errors++;
        end else begin
          automatic logic [63:0] expected = release_expect.pop_front();
          automatic int request = release_request.pop_front();
          if (rel_wdata !== expected) begin
            $display("ERROR cycle %0d: release word of request %0d is %h, expected %h", cycle, request, rel_wdata, expected);
            errors++;
          end
        end
      end
      if (gh_valid && gh_ready) begin
        if (digit_expect.size() == 0) begin
          $display("ERROR cycle %0d: digit with none expected", cycle);
          errors++;
        end else begin
          automatic digit_t expected = digit_expect.pop_front();
          if (gh_digit !== expected.digit || gh_first !== expected.first || gh_last !== expected.last) begin
            $display("ERROR cycle %0d: digit of request %0d is %h first %b last %b, expected %h first %b last %b", cycle, expected.request, gh_digit, gh_first, gh_last, expected.digit, expected.first, expected.last);
            errors++;
          end
          if (expected.last && split_of[expected.request] && cycle - last_text_of[expected.request] > split_latency_max) begin
            split_latency_max = cycle - last_text_of[expected.request];
          end
          if (expected.last && measured_of[expected.request]) begin
            automatic int latency = cycle - last_text_of[expected.request];
            if (latency > latency_max) begin
              latency_max = latency;
            end
            if (latency >= 0 && latency < 8) begin
              latency_count[latency]++;
            end
          end
        end
      end
      if (sum_valid && sum_ready) begin
        if (summary_expect.size() == 0) begin
          $display("ERROR cycle %0d: summary with none expected", cycle);
          errors++;
        end else begin
          automatic summary_t expected = summary_expect.pop_front();
          if (sum_reject !== expected.reject || sum_fault !== expected.fault || sum_decrypt !== expected.decrypt || sum_held !== expected.held || sum_words !== expected.words || (expected.check_tag && sum_tag_rx !== expected.tag)) begin
            $display("ERROR cycle %0d: summary %b %b %b %b %0d %h, expected %b %b %b %b %0d %h", cycle, sum_reject, sum_fault, sum_decrypt, sum_held, sum_words, sum_tag_rx, expected.reject, expected.fault, expected.decrypt, expected.held, expected.words, expected.tag);
            errors++;
          end
        end
      end
      if (bnd_valid && bnd_ready) begin
        if (boundary_expect.size() == 0) begin
          $display("ERROR cycle %0d: boundary with none expected", cycle);
          errors++;
        end else begin
          automatic logic [21:0] expected = boundary_expect.pop_front();
          if (bnd_words !== expected) begin
            $display("ERROR cycle %0d: boundary %0d, expected %0d", cycle, bnd_words, expected);
            errors++;
          end
        end
      end

      // a request's words reach the release buffer only after every earlier boundary
      if (dut.u_release_skid.in_valid && dut.u_release_skid.in_ready) begin
        if (boundaries_pushed < word_request) begin
          $display("ERROR cycle %0d: word of request %0d written before an earlier boundary", cycle, word_request);
          errors++;
        end
      end
      if (dut.u_boundary_queue.in_valid && dut.u_boundary_queue.in_ready) begin
        boundaries_pushed++;
      end

      rel_wready <= chance(out_rate);
      gh_offered <= chance(out_rate);
      sum_ready <= chance(out_rate);
      bnd_ready <= chance(out_rate);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic settle(input string name);
    while ((word_queue.size() > 0 || release_expect.size() > 0 || digit_expect.size() > 0 || summary_expect.size() > 0 || boundary_expect.size() > 0) && cycle - last_progress < 20000) begin
      @(posedge clk);
      if (rel_wvalid || gh_valid || sum_valid || bnd_valid) begin
        last_progress = cycle;
      end
    end
    if (word_queue.size() > 0 || release_expect.size() > 0 || digit_expect.size() > 0 || summary_expect.size() > 0 || boundary_expect.size() > 0) begin
      $display("ERROR %s: no progress, %0d words unsent, %0d release words, %0d digits, %0d summaries, %0d boundaries outstanding", name, word_queue.size(), release_expect.size(), digit_expect.size(), summary_expect.size(), boundary_expect.size());
      errors++;
    end
    repeat (20) @(posedge clk);
  endtask

  initial begin
    cycle = 0;
    errors = 0;
    request_count = 0;
    measure = 0;
    stall_cycles = 0;
    measured_words = 0;
    latency_max = 0;
    cut_count = 0;
    reject_count = 0;
    foreach (latency_count[index]) begin
      latency_count[index] = 0;
    end
    word_rate = 70;
    ks_rate = 60;
    out_rate = 70;
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);
    last_progress = cycle;

    // cuts at every point, rejects and empty requests, each followed by a good request
    for (int index = 0; index < 60; index++) begin
      add_request(2'd0, pick(0, 30), pick(0, 90), chance(50), 1);
      add_request(2'd0, pick(0, 30), pick(1, 90), chance(50), 0);
    end
    add_request(2'd1, 20, 50, 1, 0);
    add_request(2'd0, 20, 50, 1, 0);
    add_request(2'd2, 20, 50, 0, 0);
    add_request(2'd0, 20, 50, 0, 0);
    add_request(2'd0, 0, 0, 0, 0);
    add_request(2'd0, 0, 0, 1, 0);
    add_request(2'd0, 0, 0, 0, 1);
    add_request(2'd0, 13, 0, 0, 0);
    add_request(2'd0, 0, 4096, 1, 1);
    add_request(2'd0, 5, 33, 0, 0);
    settle("directed");

    // random mix under back-pressure
    for (int index = 0; index < 400; index++) begin
      add_random_request();
    end
    settle("random");

    // key stream behind the words
    ks_rate = 10;
    for (int index = 0; index < 20; index++) begin
      add_random_request();
    end
    settle("late key stream");

    // full rate, with the key stream ahead
    word_rate = 100;
    ks_rate = 100;
    out_rate = 100;
    measure = 1;
    for (int index = 0; index < 8; index++) begin
      add_request(2'd0, 16 * pick(0, 2), 4096, chance(50), 0);
    end
    settle("full rate");
    measure = 0;

    // an AAD of 17 or 18 bytes whose last beat completes words 1 and 2 a cycle after a beat that
    // completed none, then one short payload word, so that two AAD words and the AAD padding are
    // still ahead of the payload word's digits
    split_latency_max = 0;
    for (int aad = 17; aad <= 18; aad++) begin
      for (int pay = 1; pay <= 8; pay++) begin
        add_request(2'd0, aad, pay, 0, 0);
        split_of[request_count - 1] = 1;
        word_queue[word_queue.size() - 5].gap = 2'd1;
        settle("split AAD end");
      end
    end

    // odd word counts need more digits than words, so GHASH paces them
    odd_first = cycle;
    odd_words = 0;
    for (int index = 0; index < 8; index++) begin
      add_request(2'd0, 8 * pick(0, 2) + 5, 8 * (2 * pick(100, 300)) + 3, chance(50), 0);
    end
    settle("odd full rate");
    odd_cycles = cycle - odd_first - 20;

    $display("combiner_tb: %0d requests, %0d cut, %0d rejected, %0d key stream blocks pushed and %0d popped", request_count, cut_count, reject_count, ks_pushed, ks_popped);
    $display("combiner_tb: full-rate run took %0d words with %0d stalls", measured_words, stall_cycles);
    $display("combiner_tb: odd-length run took %0d words in %0d cycles", odd_words, odd_cycles);
    $display("combiner_tb: last digit %0d cycles after the last text word at most (%0d at 2, %0d at 3)", latency_max, latency_count[2], latency_count[3]);
    $display("combiner_tb: behind a split AAD end, last digit %0d cycles after the payload word at most", split_latency_max);
    if (latency_max > 2) begin
      $display("ERROR: last digit more than 2 cycles after the last text word at full rate");
      errors++;
    end
    if (split_latency_max > 4) begin
      $display("ERROR: last digit more than 4 cycles after the payload word behind a split AAD end");
      errors++;
    end
    if (stall_cycles != 0) begin
      $display("ERROR: stalls at full rate");
      errors++;
    end
    if (ks_pushed != ks_popped || ks_pending.size() != 0 || ks_fifo.size() != 0) begin
      $display("ERROR: key stream left over, %0d pushed, %0d popped", ks_pushed, ks_popped);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
