`timescale 1ns / 1ps

module realign_tb;

  localparam int MAX_REQUESTS = 2048;
  localparam int KS_DEPTH = 12;
  localparam int TM_DEPTH = 4;
  localparam int ROUND_UNITS = 5;

  // key stream paces
  localparam int PACE_AES128 = 0;
  localparam int PACE_AES256 = 1;
  localparam int PACE_RANDOM = 2;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    logic [1:0]  user;
  } beat_t;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  // design under test
  logic        in_tvalid;
  logic        in_tready;
  logic [63:0] in_tdata;
  logic [7:0]  in_tkeep;
  logic        in_tlast;
  logic [1:0]  in_tuser;
  logic        desc_valid;
  logic        desc_ready;
  logic [5:0]  desc_slot;
  logic        desc_decrypt;
  logic [15:0] desc_aad_len;
  logic [23:0] desc_pay_len;
  logic [1:0]  desc_reject;
  logic        ks_push;
  logic        tm_push;
  logic        word_valid;
  logic        word_ready;
  logic [63:0] word_data;
  logic [3:0]  word_bytes;
  logic [1:0]  word_section;
  logic [1:0]  word_kind;
  logic        word_sec_last;
  logic        word_fault;

  tunny_parser dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .hdr_valid     (1'b0),
    .hdr_ready     (),
    .hdr_data      (128'd0),
    .hdr_last      (1'b0),
    .in_tvalid     (in_tvalid),
    .in_tready     (in_tready),
    .in_tdata      (in_tdata),
    .in_tkeep      (in_tkeep),
    .in_tlast      (in_tlast),
    .in_tuser      (in_tuser),
    .alloc_valid   (),
    .alloc_ready   (1'b0),
    .alloc_slot    (6'd0),
    .alloc_record  (),
    .alloc_id      (),
    .req_valid     (),
    .req_ready     (1'b0),
    .req_slot      (),
    .req_iv        (),
    .req_session   (),
    .req_decrypt   (),
    .req_aad_len   (),
    .req_pay_len   (),
    .req_hdr_fault (),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_slot     (desc_slot),
    .desc_decrypt  (desc_decrypt),
    .desc_aad_len  (desc_aad_len),
    .desc_pay_len  (desc_pay_len),
    .desc_reject   (desc_reject),
    .ks_push       (ks_push),
    .tm_push       (tm_push),
    .word_valid    (word_valid),
    .word_ready    (word_ready),
    .word_data     (word_data),
    .word_bytes    (word_bytes),
    .word_section  (word_section),
    .word_kind     (word_kind),
    .word_sec_last (word_sec_last),
    .word_fault    (word_fault),
    .slot_release  (1'b0)
  );

  // per request
  int          aad_of [MAX_REQUESTS];
  int          pay_of [MAX_REQUESTS];
  bit          decrypt_of [MAX_REQUESTS];
  bit [1:0]    reject_of [MAX_REQUESTS];
  int          blocks_of [MAX_REQUESTS];
  int          ks_base_of [MAX_REQUESTS];
  int          j0_of [MAX_REQUESTS];
  int          used_of [MAX_REQUESTS];
  int          last_beat_of [MAX_REQUESTS];
  int          end_word_of [MAX_REQUESTS];
  int          desc_cycle_of [MAX_REQUESTS];

  // beats to send, each with its request and the blocks of that request that its bytes reach
  beat_t       beat_queue [$];
  int          beat_owner [$];
  int          beat_blocks [$];
  bit          beat_checked [$];
  beat_t       scratch [$];
  int          scratch_blocks [$];

  int          request_count;
  int          desc_index;
  int          end_count;
  int          cycle;
  int          errors;
  int          last_progress;

  // settings of the running phase
  int          pace;
  int          beat_rate;
  int          word_rate;
  int          desc_gap_max;
  int          empty_rate;
  bit          full_beats;

  // figures
  int          early_beats;
  int          checked_beats;
  int          end_latency_max;
  bit          measure;
  int          measured_beats;
  int          measured_first;
  int          measured_last;

  function automatic int pick(input int low, input int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic bit chance(input int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  function automatic beat_t make_beat(input logic [1:0] code, input int lane, input int run);
    beat_t beat;
    beat.data = {$urandom(), $urandom()};
    beat.keep = 8'(((1 << run) - 1) << lane);
    beat.last = 1'b0;
    beat.user = code;
    return beat;
  endfunction

  // one section as runs of random length at random lanes, or as full beats from lane 0
  function automatic void split_section(input logic [1:0] code, input int length);
    int left = length;
    int passed = 0;
    while (left > 0) begin
      int run = full_beats || chance(50) ? 8 : pick(1, 8);
      if (run > left) begin
        run = left;
      end
      scratch.push_back(make_beat(code, full_beats ? 0 : pick(0, 8 - run), run));
      left -= run;
      passed += run;
      scratch_blocks.push_back(code == 2'b00 ? (passed + 15) / 16 : 0);
      if (chance(empty_rate)) begin
        scratch.push_back(make_beat(code, 0, 0));
        scratch_blocks.push_back(0);
      end
    end
  endfunction

  // a cut request ends early with in_tlast on a beat that leaves a section short
  function automatic void add_request(input bit rejected, input int aad, input int pay, input bit decrypt, input bit cut);
    int request = request_count;
    request_count++;
    aad_of[request] = aad;
    pay_of[request] = pay;
    decrypt_of[request] = decrypt;
    reject_of[request] = rejected ? 2'($urandom_range(1, 2)) : 2'd0;
    blocks_of[request] = rejected ? 0 : (pay + 15) / 16;
    used_of[request] = 0;
    desc_cycle_of[request] = 32'h7fffffff;

    scratch.delete();
    scratch_blocks.delete();
    if (rejected) begin
      int count = pick(1, 4);
      for (int index = 0; index < count; index++) begin
        beat_t junk;
        junk.data = {$urandom(), $urandom()};
        junk.keep = 8'($urandom_range(255));
        junk.user = 2'($urandom_range(3));
        junk.last = index == count - 1;
        scratch.push_back(junk);
        scratch_blocks.push_back(0);
      end
    end else begin
      split_section(2'b01, aad);
      split_section(2'b00, pay);
      if (decrypt) begin
        split_section(2'b10, 16);
      end
      if (cut && scratch.size() > 1) begin
        int keep_beats = pick(1, scratch.size() - 1);
        while (scratch.size() > keep_beats) begin
          void'(scratch.pop_back());
          void'(scratch_blocks.pop_back());
        end
        scratch_blocks[keep_beats - 1] = 0;
      end
      if (scratch.size() == 0) begin
        scratch.push_back(make_beat(2'b00, 0, 0));
        scratch_blocks.push_back(0);
      end
      scratch[scratch.size() - 1].last = 1'b1;
    end

    foreach (scratch[index]) begin
      beat_queue.push_back(scratch[index]);
      beat_owner.push_back(request);
      beat_blocks.push_back(scratch_blocks[index]);
      beat_checked.push_back(!rejected && !(cut && index == scratch.size() - 1));
    end
  endfunction

  function automatic void add_random_request();
    int pay = chance(15) ? 0 : chance(30) ? 16 * pick(5, 40) : pick(1, 200);
    add_request(chance(8), chance(30) ? 0 : pick(1, 40), pay, chance(40), chance(10));
  endfunction

  // payload port, with the request and blocks of the beat on the pins
  int beat_request;
  int port_owner;
  int port_blocks;
  bit port_checked;

  always @(posedge clk) begin
    if (rst) begin
      in_tvalid <= 1'b0;
      beat_request = 0;
    end else begin
      if (in_tvalid && in_tready) begin
        void'(beat_queue.pop_front());
        void'(beat_owner.pop_front());
        void'(beat_blocks.pop_front());
        void'(beat_checked.pop_front());
        if (in_tlast) begin
          last_beat_of[beat_request] = cycle;
          beat_request++;
        end
        if (measure) begin
          if (measured_beats == 0) begin
            measured_first = cycle;
          end
          measured_beats++;
          measured_last = cycle;
        end
      end
      if (!in_tvalid || (in_tvalid && in_tready)) begin
        if (beat_queue.size() > 0 && chance(beat_rate)) begin
          in_tvalid <= 1'b1;
          in_tdata <= beat_queue[0].data;
          in_tkeep <= beat_queue[0].keep;
          in_tlast <= beat_queue[0].last;
          in_tuser <= beat_queue[0].user;
          port_owner <= beat_owner[0];
          port_blocks <= beat_blocks[0];
          port_checked <= beat_checked[0];
        end else begin
          in_tvalid <= 1'b0;
        end
      end
    end
  end

  // session table: descriptors in order, each after a random gap
  int ks_todo [$];
  int ks_running;
  int j0_running;
  int desc_wait;
  bit desc_offer;

  assign desc_valid = desc_offer && desc_ready;

  always @(posedge clk) begin
    if (rst) begin
      desc_offer <= 1'b0;
      desc_index = 0;
      ks_running = 0;
      j0_running = 0;
      desc_wait = 0;
    end else begin
      if (desc_valid) begin
        automatic int request = desc_index;
        if (reject_of[request] == 2'd0) begin
          ks_base_of[request] = ks_running;
          j0_of[request] = j0_running;
          ks_running += blocks_of[request];
          j0_running++;
          ks_todo.push_back(request);
        end
        desc_cycle_of[request] = cycle;
        desc_index++;
        desc_wait = pick(0, desc_gap_max);
      end
      desc_offer <= 1'b0;
      if (desc_wait > 0) begin
        desc_wait--;
      end else if (desc_index < request_count) begin
        automatic int request = desc_index;
        desc_offer <= 1'b1;
        desc_slot <= 6'(request);
        desc_decrypt <= decrypt_of[request];
        desc_aad_len <= 16'(aad_of[request]);
        desc_pay_len <= 24'(pay_of[request]);
        desc_reject <= reject_of[request];
      end
    end
  end

  // keystream unit: J0, then the counter blocks of each request, each taking a credit as it
  // enters a free slot of a ring of five round units. An AES-256 block keeps its slot for three
  // laps, so blocks leave in groups of five every 15 cycles.
  int ks_issued;
  int tm_issued;
  int ks_popped;
  int tm_popped;
  int ks_seen;
  int tm_seen;
  int blocks_sent;
  bit j0_sent;
  int arrive_at [$];
  bit arrive_mask [$];
  int slot_free_at [ROUND_UNITS];
  int rounds;

  function automatic bit issue_slot();
    if (pace == PACE_RANDOM) begin
      return chance(40);
    end
    return slot_free_at[cycle % ROUND_UNITS] <= cycle;
  endfunction

  function automatic void enter(input bit mask);
    rounds = pace == PACE_AES128 ? 10 : 14;
    slot_free_at[cycle % ROUND_UNITS] = cycle + ROUND_UNITS * ((rounds + ROUND_UNITS - 1) / ROUND_UNITS);
    arrive_at.push_back(cycle + rounds);
    arrive_mask.push_back(mask);
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      ks_push <= 1'b0;
      tm_push <= 1'b0;
      ks_issued = 0;
      tm_issued = 0;
      blocks_sent = 0;
      j0_sent = 0;
      foreach (slot_free_at[slot]) begin
        slot_free_at[slot] = 0;
      end
    end else begin
      ks_push <= 1'b0;
      tm_push <= 1'b0;
      if (arrive_at.size() > 0 && cycle >= arrive_at[0]) begin
        void'(arrive_at.pop_front());
        if (arrive_mask.pop_front()) begin
          tm_push <= 1'b1;
        end else begin
          ks_push <= 1'b1;
        end
      end
      if (ks_todo.size() > 0 && issue_slot()) begin
        automatic int request = ks_todo[0];
        if (!j0_sent) begin
          if (tm_issued - tm_popped < TM_DEPTH) begin
            tm_issued++;
            j0_sent = 1;
            enter(1'b1);
          end
        end else if (blocks_sent < blocks_of[request]) begin
          if (ks_issued - ks_popped < KS_DEPTH) begin
            ks_issued++;
            blocks_sent++;
            enter(1'b0);
          end
        end
        if (j0_sent && blocks_sent == blocks_of[request]) begin
          void'(ks_todo.pop_front());
          j0_sent = 0;
          blocks_sent = 0;
        end
      end
    end
  end

  // port check: a beat is taken only after the J0 of its request and the blocks that its bytes
  // reach have been pushed. Pushes count from the edge after the one that samples them.
  always @(posedge clk) begin
    if (rst) begin
      ks_seen = 0;
      tm_seen = 0;
      early_beats = 0;
      checked_beats = 0;
    end else begin
      if (in_tvalid && in_tready && port_checked) begin
        automatic int request = port_owner;
        automatic int needed = ks_base_of[request] + port_blocks;
        checked_beats++;
        if (desc_cycle_of[request] >= cycle) begin
          $display("ERROR cycle %0d: beat of request %0d taken before its descriptor", cycle, request);
          errors++;
        end else if (tm_seen <= j0_of[request]) begin
          $display("ERROR cycle %0d: beat of request %0d taken before its J0", cycle, request);
          errors++;
        end else if (ks_seen < needed) begin
          if (early_beats < 10) begin
            $display("ERROR cycle %0d: payload beat of request %0d taken with %0d of the %0d key-stream blocks that it reaches", cycle, request, ks_seen - ks_base_of[request], port_blocks);
          end
          early_beats++;
          errors++;
        end
      end
      if (ks_push) begin
        ks_seen++;
      end
      if (tm_push) begin
        tm_seen++;
      end
    end
  end

  // combiner: pops a block at its second payload word or at the last, and drops the blocks
  // that a request leaves unused as they arrive
  int word_request;
  int pay_words;
  int discard;

  always @(posedge clk) begin
    if (rst) begin
      word_ready <= 1'b0;
      word_request = -1;
      pay_words = 0;
      discard = 0;
      ks_popped = 0;
      tm_popped = 0;
      end_count = 0;
    end else begin
      if (discard > 0 && ks_seen > ks_popped) begin
        discard--;
        ks_popped++;
      end
      if (word_valid && word_ready) begin
        last_progress = cycle;
        if (word_kind == 2'd1) begin
          word_request++;
          pay_words = 0;
          if (int'(word_data[49:44]) != word_request % 64) begin
            $display("ERROR cycle %0d: start word of slot %0d, expected request %0d", cycle, word_data[49:44], word_request);
            errors++;
          end
        end else if (word_kind == 2'd2) begin
          end_word_of[word_request] = cycle;
          end_count++;
          if (reject_of[word_request] == 2'd0) begin
            discard += blocks_of[word_request] - used_of[word_request];
            tm_popped++;
          end
        end else if (word_section == 2'b00) begin
          if (pay_words % 2 == 1 || word_sec_last) begin
            ks_popped++;
            used_of[word_request]++;
          end
          pay_words++;
        end
      end
      word_ready <= chance(word_rate);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic settle(input string name);
    while ((beat_queue.size() > 0 || end_count < request_count) && cycle - last_progress < 5000) begin
      @(posedge clk);
      if (in_tvalid && in_tready) begin
        last_progress = cycle;
      end
    end
    if (beat_queue.size() > 0 || end_count < request_count) begin
      $display("ERROR %s: no progress, %0d beats unsent, %0d of %0d requests ended", name, beat_queue.size(), end_count, request_count);
      errors++;
    end
    repeat (40) @(posedge clk);
  endtask

  initial begin
    cycle = 0;
    errors = 0;
    request_count = 0;
    measure = 0;
    measured_beats = 0;
    end_latency_max = 0;
    beat_rate = 100;
    word_rate = 100;
    desc_gap_max = 0;
    empty_rate = 0;
    full_beats = 1;
    pace = PACE_AES256;
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);
    last_progress = cycle;

    // lone AES-256 encrypts of 5k blocks, whose last block heads a group
    for (int blocks = 5; blocks <= 40; blocks += 5) begin
      for (int aad = 0; aad <= 17; aad += 17) begin
        automatic int request = request_count;
        add_request(0, aad, 16 * blocks, 0, 0);
        settle("lone");
        if (end_word_of[request] - last_beat_of[request] > end_latency_max) begin
          end_latency_max = end_word_of[request] - last_beat_of[request];
        end
      end
    end

    // AES-256 back to back, beats offered every cycle
    full_beats = 0;
    for (int index = 0; index < 120; index++) begin
      add_random_request();
    end
    settle("back to back");

    // random pace, gaps and back-pressure, empty beats
    pace = PACE_RANDOM;
    beat_rate = 70;
    word_rate = 70;
    desc_gap_max = 6;
    empty_rate = 5;
    for (int index = 0; index < 300; index++) begin
      add_random_request();
    end
    settle("random");

    // short requests back to back, whose first beats wait for their own blocks
    pace = PACE_AES256;
    beat_rate = 100;
    word_rate = 100;
    desc_gap_max = 0;
    empty_rate = 0;
    for (int index = 0; index < 100; index++) begin
      add_request(chance(5), chance(50) ? 0 : pick(1, 20), pick(1, 48), chance(30), 0);
    end
    settle("short");

    // AES-128 pace, back-to-back 4 KB encrypts
    pace = PACE_AES128;
    measure = 1;
    for (int index = 0; index < 6; index++) begin
      add_request(0, 0, 4096, 0, 0);
    end
    settle("full rate");
    measure = 0;

    $display("realign_tb: %0d requests, %0d beats checked at the port, %0d ahead of their key stream", request_count, checked_beats, early_beats);
    $display("realign_tb: lone requests: end word %0d cycles after the last port beat at most", end_latency_max);
    $display("realign_tb: the port took %0d beats of the full-rate run in %0d cycles", measured_beats, measured_last - measured_first + 1);
    if (end_latency_max > 4) begin
      $display("ERROR: lone request's end word more than 4 cycles after its last port beat");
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
