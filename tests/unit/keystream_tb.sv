module keystream_tb;

  parameter int ROUND_UNITS = 5;
  parameter int STREAM_REQUESTS = 240;
  parameter int RATE_REQUESTS = 10;
  localparam int RATE_LOAD_EVERY = 4;

  typedef struct packed {
    logic [1:0]   reject;
    logic [1:0]   key_len;
    logic [255:0] key;
    logic [95:0]  iv;
    logic [23:0]  pay_len;
  } request_t;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  longint cycle = 0;
  int errors = 0;

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // reference aes
  logic [7:0] model_sbox [256];

  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] term;
    product = 8'h00;
    term = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ term;
      end
      term = {term[6:0], 1'b0} ^ (term[7] ? 8'h1b : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] rotate_byte(input logic [7:0] value, input int places);
    return (value << places) | (value >> (8 - places));
  endfunction

  task automatic build_model_sbox();
    logic [7:0] inverse;
    for (int x = 0; x < 256; x++) begin
      inverse = 8'h01;
      for (int i = 0; i < 254; i++) begin
        inverse = gf_multiply(inverse, 8'(x));
      end
      model_sbox[x] = inverse ^ rotate_byte(inverse, 1) ^ rotate_byte(inverse, 2) ^ rotate_byte(inverse, 3) ^ rotate_byte(inverse, 4) ^ 8'h63;
    end
  endtask

  function automatic logic [31:0] model_subword(input logic [31:0] word);
    return {model_sbox[word[31:24]], model_sbox[word[23:16]], model_sbox[word[15:8]], model_sbox[word[7:0]]};
  endfunction

  function automatic logic [127:0] model_encrypt(input logic [255:0] key, input logic [1:0] key_len, input logic [127:0] block);
    int nk;
    int nr;
    logic [31:0] w [60];
    logic [31:0] temp;
    logic [7:0] rcon;
    logic [7:0] s [16];
    logic [7:0] t [16];
    logic [127:0] result;
    nk = key_len == 2'd0 ? 4 : (key_len == 2'd1 ? 6 : 8);
    nr = nk + 6;
    for (int i = 0; i < nk; i++) begin
      w[i] = key[255 - 32 * i -: 32];
    end
    rcon = 8'h01;
    for (int i = nk; i < 4 * (nr + 1); i++) begin
      temp = w[i - 1];
      if (i % nk == 0) begin
        temp = model_subword({temp[23:0], temp[31:24]}) ^ {rcon, 24'h000000};
        rcon = gf_multiply(rcon, 8'h02);
      end else if (nk > 6 && i % nk == 4) begin
        temp = model_subword(temp);
      end
      w[i] = w[i - nk] ^ temp;
    end
    for (int i = 0; i < 16; i++) begin
      s[i] = block[127 - 8 * i -: 8] ^ w[i / 4][31 - 8 * (i % 4) -: 8];
    end
    for (int round = 1; round <= nr; round++) begin
      for (int c = 0; c < 4; c++) begin
        for (int r = 0; r < 4; r++) begin
          t[4 * c + r] = model_sbox[s[4 * ((c + r) % 4) + r]];
        end
      end
      for (int c = 0; c < 4; c++) begin
        if (round == nr) begin
          for (int r = 0; r < 4; r++) begin
            s[4 * c + r] = t[4 * c + r];
          end
        end else begin
          s[4 * c] = gf_multiply(t[4 * c], 8'h02) ^ gf_multiply(t[4 * c + 1], 8'h03) ^ t[4 * c + 2] ^ t[4 * c + 3];
          s[4 * c + 1] = t[4 * c] ^ gf_multiply(t[4 * c + 1], 8'h02) ^ gf_multiply(t[4 * c + 2], 8'h03) ^ t[4 * c + 3];
          s[4 * c + 2] = t[4 * c] ^ t[4 * c + 1] ^ gf_multiply(t[4 * c + 2], 8'h02) ^ gf_multiply(t[4 * c + 3], 8'h03);
          s[4 * c + 3] = gf_multiply(t[4 * c], 8'h03) ^ t[4 * c + 1] ^ t[4 * c + 2] ^ gf_multiply(t[4 * c + 3], 8'h02);
        end
      end
      for (int i = 0; i < 16; i++) begin
        s[i] = s[i] ^ w[4 * round + i / 4][31 - 8 * (i % 4) -: 8];
      end
    end
    for (int i = 0; i < 16; i++) begin
      result[127 - 8 * i -: 8] = s[i];
    end
    return result;
  endfunction

  function automatic logic [255:0] random_key();
    logic [255:0] key;
    for (int i = 0; i < 8; i++) begin
      key[32 * i +: 32] = $urandom;
    end
    return key;
  endfunction

  function automatic logic [127:0] random_block();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic check(input string what, input logic [127:0] seen, input logic [127:0] wanted);
    if (seen !== wanted) begin
      errors++;
      $error("%s: got %032h, expected %032h", what, seen, wanted);
    end
  endtask

  // fips 197 appendix c
  localparam logic [255:0] FIPS_KEY = 256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f;
  localparam logic [127:0] FIPS_PLAIN = 128'h00112233445566778899aabbccddeeff;
  localparam logic [127:0] FIPS_CIPHER [3] = '{
    128'h69c4e0d86a7b0430d8cdb78070b4c55a,
    128'hdda97ca4864cdfe06eaf70a0ec0d7191,
    128'h8ea2b7ca516745bfeafc49904b496089
  };

  // ring and key expansion alone
  logic          vector_start = 1'b0;
  logic          vector_start_set = 1'b0;
  logic [1:0]    vector_start_len = 2'd0;
  logic [255:0]  vector_start_key = '0;
  logic          vector_ready;
  logic          vector_busy;
  logic [1:0]    vector_done;
  logic [3839:0] vector_round_keys;
  logic          vector_in_valid = 1'b0;
  logic          vector_in_ready;
  logic [127:0]  vector_in_block = '0;
  logic          vector_in_set = 1'b0;
  logic [1:0]    vector_in_len = 2'd0;
  logic [1:0]    vector_in_dest = 2'd0;
  logic          vector_out_valid;
  logic [127:0]  vector_out_block;
  logic          vector_out_set;
  logic [1:0]    vector_out_dest;
  logic [130:0]  vector_expect [$];
  logic [255:0]  vector_set_key [2];
  logic [1:0]    vector_set_len [2];
  int            vector_seen = 0;

  tunny_key_expand u_vector_expand (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .start         (vector_start),
    .start_set     (vector_start_set),
    .start_key_len (vector_start_len),
    .start_key     (vector_start_key),
    .ready         (vector_ready),
    .busy          (vector_busy),
    .done          (vector_done),
    .round_keys    (vector_round_keys)
  );

  tunny_aes_ring #(
    .ROUND_UNITS (ROUND_UNITS)
  ) u_vector_ring (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .round_keys (vector_round_keys),
    .in_valid   (vector_in_valid),
    .in_ready   (vector_in_ready),
    .in_block   (vector_in_block),
    .in_set     (vector_in_set),
    .in_key_len (vector_in_len),
    .in_dest    (vector_in_dest),
    .out_valid  (vector_out_valid),
    .out_block  (vector_out_block),
    .out_set    (vector_out_set),
    .out_dest   (vector_out_dest)
  );

  // drivers change inputs after a falling edge and return after one
  task automatic vector_expand(input logic set, input logic [1:0] key_len, input logic [255:0] key);
    while (!vector_ready) begin
      @(negedge clk);
    end
    vector_start = 1'b1;
    vector_start_set = set;
    vector_start_len = key_len;
    vector_start_key = key;
    @(negedge clk);
    vector_start = 1'b0;
    vector_set_key[set] = key;
    vector_set_len[set] = key_len;
    @(negedge clk);
    while (!vector_done[set]) begin
      @(negedge clk);
    end
  endtask

  task automatic vector_send(input logic set, input logic [1:0] dest, input logic [127:0] block);
    vector_in_valid = 1'b1;
    vector_in_block = block;
    vector_in_set = set;
    vector_in_len = vector_set_len[set];
    vector_in_dest = dest;
    @(posedge clk);
    while (!vector_in_ready) begin
      @(posedge clk);
    end
    vector_expect.push_back({dest, set, model_encrypt(vector_set_key[set], vector_set_len[set], block)});
    @(negedge clk);
    vector_in_valid = 1'b0;
  endtask

  always @(posedge clk) begin
    if (vector_out_valid) begin
      if (vector_expect.size() == 0) begin
        errors++;
        $error("ring gave a block that was never sent");
      end else begin
        check("ring", vector_out_block, vector_expect[0][127:0]);
        if ({vector_out_dest, vector_out_set} !== vector_expect[0][130:128]) begin
          errors++;
          $error("ring block left with the wrong set or destination");
        end
        void'(vector_expect.pop_front());
        vector_seen++;
      end
    end
  end

  // keystream unit
  logic         req_valid = 1'b0;
  logic         req_ready;
  request_t     req = '0;
  logic         load_valid = 1'b0;
  logic         load_ready;
  logic [255:0] load_key = '0;
  logic [1:0]   load_key_len = 2'd0;
  logic         load_h_valid;
  logic         load_h_ready = 1'b0;
  logic [127:0] load_h;
  logic         ks_valid;
  logic         ks_ready = 1'b0;
  logic [127:0] ks_data;
  logic         ks_push;
  logic         tm_valid;
  logic         tm_ready = 1'b0;
  logic [127:0] tm_data;
  logic         tm_push;

  tunny_keystream #(
    .ROUND_UNITS (ROUND_UNITS)
  ) u_dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_reject   (req.reject),
    .req_key_len  (req.key_len),
    .req_key      (req.key),
    .req_iv       (req.iv),
    .req_pay_len  (req.pay_len),
    .load_valid   (load_valid),
    .load_ready   (load_ready),
    .load_key     (load_key),
    .load_key_len (load_key_len),
    .load_h_valid (load_h_valid),
    .load_h_ready (load_h_ready),
    .load_h       (load_h),
    .ks_valid     (ks_valid),
    .ks_ready     (ks_ready),
    .ks_data      (ks_data),
    .ks_push      (ks_push),
    .tm_valid     (tm_valid),
    .tm_ready     (tm_ready),
    .tm_data      (tm_data),
    .tm_push      (tm_push)
  );

  logic [127:0] expect_ks [$];
  logic [127:0] expect_tm [$];
  logic [127:0] expect_h [$];
  longint       j0_push_cycle [$];
  longint       ks_pushes = 0;
  longint       tm_pushes = 0;
  longint       ks_pops = 0;
  longint       tm_pops = 0;
  longint       h_pops = 0;
  int           consumer_mode = 0;
  int           load_phase = 0;
  logic         stream_loads_done = 1'b0;
  logic         rate_loads_done = 1'b0;
  logic         rate_running = 1'b0;
  longint       missed_slots = 0;
  int           ks_stall = 0;
  int           tm_stall = 0;

  task automatic send_request(input request_t request);
    int blocks;
    req_valid = 1'b1;
    req = request;
    @(posedge clk);
    while (!req_ready) begin
      @(posedge clk);
    end
    if (request.reject == 2'd0) begin
      blocks = (int'(request.pay_len) + 15) / 16;
      expect_tm.push_back(model_encrypt(request.key, request.key_len, {request.iv, 32'd1}));
      for (int i = 1; i <= blocks; i++) begin
        expect_ks.push_back(model_encrypt(request.key, request.key_len, {request.iv, 32'(1 + i)}));
      end
    end
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  task automatic send_load(input logic [1:0] key_len, input logic [255:0] key);
    load_valid = 1'b1;
    load_key = key;
    load_key_len = key_len;
    @(posedge clk);
    while (!load_ready) begin
      @(posedge clk);
    end
    expect_h.push_back(model_encrypt(key, key_len, 128'd0));
    @(negedge clk);
    load_valid = 1'b0;
  endtask

  function automatic request_t random_request(input int reject_share);
    request_t request;
    int size_class;
    request.reject = ($urandom_range(99) < reject_share) ? 2'($urandom_range(2, 1)) : 2'd0;
    request.key_len = 2'($urandom_range(2));
    request.key = random_key();
    request.iv = {$urandom, $urandom, $urandom};
    size_class = $urandom_range(9);
    if (size_class < 2) begin
      request.pay_len = 24'($urandom_range(16));
    end else if (size_class < 6) begin
      request.pay_len = 24'($urandom_range(160));
    end else if (size_class < 8) begin
      request.pay_len = 24'(16 * $urandom_range(64));
    end else begin
      request.pay_len = 24'($urandom_range(2048));
    end
    return request;
  endfunction

  // consumers
  always @(posedge clk) begin
    case (consumer_mode)
      0: begin
        ks_ready <= 1'b1;
        tm_ready <= 1'b1;
        load_h_ready <= 1'b1;
      end
      1: begin
        if (ks_stall > 0) begin
          ks_stall <= ks_stall - 1;
          ks_ready <= 1'b0;
        end else if ($urandom_range(63) == 0) begin
          ks_stall <= $urandom_range(120, 10);
          ks_ready <= 1'b0;
        end else begin
          ks_ready <= $urandom_range(3) != 0;
        end
        if (tm_stall > 0) begin
          tm_stall <= tm_stall - 1;
          tm_ready <= 1'b0;
        end else if ($urandom_range(63) == 0) begin
          tm_stall <= $urandom_range(200, 10);
          tm_ready <= 1'b0;
        end else begin
          tm_ready <= $urandom_range(3) != 0;
        end
        load_h_ready <= $urandom_range(7) == 0;
      end
      2: begin
        ks_ready <= cycle[0];
        tm_ready <= 1'b1;
        load_h_ready <= 1'b1;
      end
      3: begin
        ks_ready <= 1'b0;
        tm_ready <= 1'b0;
        load_h_ready <= 1'b1;
      end
      default: begin
        ks_ready <= 1'b1;
        tm_ready <= 1'b0;
        load_h_ready <= 1'b1;
      end
    endcase
  end

  // control outputs are known from reset on
  always @(posedge clk) begin
    if (!rst && $isunknown({req_ready, load_ready, load_h_valid, ks_valid, ks_push, tm_valid, tm_push, vector_ready, vector_done, vector_in_ready, vector_out_valid})) begin
      errors++;
      $error("control output unknown after reset");
    end
  end

  always @(posedge clk) begin
    if (ks_push) begin
      ks_pushes++;
    end
    if (tm_push) begin
      tm_pushes++;
      j0_push_cycle.push_back(cycle);
    end
    if (ks_valid && ks_ready) begin
      ks_pops++;
      if (expect_ks.size() == 0) begin
        errors++;
        $error("key stream block that no request asked for");
      end else begin
        check("key stream", ks_data, expect_ks.pop_front());
      end
    end
    if (tm_valid && tm_ready) begin
      tm_pops++;
      if (expect_tm.size() == 0) begin
        errors++;
        $error("tag mask that no request asked for");
      end else begin
        check("tag mask", tm_data, expect_tm.pop_front());
      end
    end
    if (load_h_valid && load_h_ready) begin
      h_pops++;
      if (expect_h.size() == 0) begin
        errors++;
        $error("hash subkey that no load asked for");
      end else begin
        check("hash subkey", load_h, expect_h.pop_front());
      end
    end
  end

  // a free slot that reaches unit 0 while a request has blocks left is a lost ring cycle
  always @(posedge clk) begin
    if (rate_running && j0_push_cycle.size() >= 2 && j0_push_cycle.size() < RATE_REQUESTS && u_dut.u_ring.slot_free && !u_dut.u_ring.admit) begin
      missed_slots++;
    end
  end

  task automatic wait_drained(input string phase);
    longint limit;
    limit = cycle + 200000;
    while ((expect_ks.size() != 0 || expect_tm.size() != 0 || expect_h.size() != 0) && cycle < limit) begin
      @(negedge clk);
    end
    repeat (40) begin
      @(negedge clk);
    end
    if (expect_ks.size() != 0 || expect_tm.size() != 0 || expect_h.size() != 0 || ks_valid || tm_valid || load_h_valid) begin
      errors++;
      $error("%s: blocks missing or left over (%0d key stream, %0d tag mask, %0d subkeys expected)", phase, expect_ks.size(), expect_tm.size(), expect_h.size());
    end
  endtask

  // measured rate over the requests after the first, in ring blocks per cycle
  // the ring delivers in bursts of ROUND_UNITS blocks, so the cycle count between two j0 pushes is exact only to within one burst period
  task automatic run_rate(input logic [1:0] key_len, input logic with_loads, output real blocks_per_cycle, output longint blocks, output longint cycles, output longint missed);
    request_t request;
    longint first_push;
    longint last_push;
    longint first_index;
    j0_push_cycle.delete();
    missed_slots = 0;
    rate_running = 1'b1;
    if (with_loads) begin
      load_phase = 2;
    end
    for (int n = 0; n < RATE_REQUESTS; n++) begin
      request = random_request(0);
      request.key_len = key_len;
      request.pay_len = 24'd4096;
      send_request(request);
    end
    if (with_loads) begin
      wait (rate_loads_done);
    end
    wait_drained("rate");
    rate_running = 1'b0;
    first_index = 1;
    first_push = j0_push_cycle[first_index];
    last_push = j0_push_cycle[RATE_REQUESTS - 1];
    cycles = last_push - first_push;
    blocks = 257 * (longint'(RATE_REQUESTS) - 1 - first_index);
    if (with_loads) begin
      blocks += (longint'(RATE_REQUESTS) - 1 - first_index) / longint'(RATE_LOAD_EVERY);
    end
    blocks_per_cycle = real'(blocks) / real'(cycles);
    missed = missed_slots;
  endtask

  // key loads beside the requests
  initial begin
    wait (load_phase == 1);
    @(negedge clk);
    for (int n = 0; n < STREAM_REQUESTS / 5; n++) begin
      repeat ($urandom_range(150)) begin
        @(negedge clk);
      end
      send_load(2'($urandom_range(2)), random_key());
    end
    stream_loads_done = 1'b1;
    wait (load_phase == 2);
    @(negedge clk);
    for (int n = 0; n < RATE_REQUESTS / RATE_LOAD_EVERY; n++) begin
      while (j0_push_cycle.size() < n * RATE_LOAD_EVERY + 1) begin
        @(negedge clk);
      end
      send_load(2'($urandom_range(2)), random_key());
    end
    rate_loads_done = 1'b1;
  end

  // a load behind two requests that wait for key-stream credits
  // the limit allows for an expansion underway (15 cycles), the load's own (15), a wait for a ring slot in exit order (14), its 14 rounds and 6 cycles of registers
  localparam int HELD_ROUNDS = 6;
  localparam int LOAD_LIMIT = 64;

  task automatic held_load(input int round, output longint subkey_cycles);
    request_t request;
    request_t late;
    longint pops;
    longint start;
    consumer_mode = 3;
    request = random_request(0);
    request.pay_len = round % 2 == 0 ? 24'd4096 : 24'(16 * $urandom_range(25, 20));
    send_request(request);
    request = random_request(0);
    request.pay_len = 24'd4096;
    send_request(request);
    late = random_request(0);
    fork
      send_request(late);
    join_none
    repeat (100) begin
      @(negedge clk);
    end
    if (u_dut.any_free || u_dut.ks_credit != '0) begin
      errors++;
      $error("held output, round %0d: the requests do not hold both sets behind credits", round);
    end

    // odd rounds let the first request finish while the load runs
    pops = h_pops;
    start = cycle;
    fork
      send_load(2'($urandom_range(2)), random_key());
    join_none
    if (round % 2 == 1) begin
      consumer_mode = 4;
    end
    while (h_pops == pops && cycle < start + LOAD_LIMIT) begin
      @(negedge clk);
    end
    subkey_cycles = cycle - start;
    if (h_pops == pops) begin
      errors++;
      $error("held output, round %0d: no subkey within %0d cycles of the load", round, LOAD_LIMIT);
    end

    consumer_mode = 0;
    wait fork;
    wait_drained("held output");
  endtask

  real    rate_128;
  real    rate_128_paced;
  real    rate_256;
  real    rate_256_loads;
  longint rate_blocks;
  longint rate_cycles;
  longint missed_128;
  longint missed_128_paced;
  longint missed_256;
  longint missed_256_loads;
  longint burst_128;
  longint burst_256;
  int     ceiling_128;
  int     ceiling_256;
  int     stream_blocks;
  longint held_cycles;
  longint held_worst;

  initial begin
    request_t request;

    build_model_sbox();
    repeat (4) begin
      @(negedge clk);
    end
    rst = 1'b0;
    @(negedge clk);

    // reference model against the standard
    for (int len = 0; len < 3; len++) begin
      check($sformatf("reference model aes-%0d", 128 + 64 * len), model_encrypt(FIPS_KEY, 2'(len), FIPS_PLAIN), FIPS_CIPHER[len]);
    end

    // standard vectors through key expansion and ring
    for (int len = 0; len < 3; len++) begin
      vector_expand(1'(len), 2'(len), FIPS_KEY);
      vector_send(1'(len), 2'd0, FIPS_PLAIN);
      while (vector_expect.size() != 0) begin
        @(negedge clk);
      end
    end
    $display("fips 197 appendix c: %0d ring blocks checked", vector_seen);

    // ring with mixed key lengths, random sets and gaps
    for (int pair = 0; pair < 3; pair++) begin
      vector_expand(1'b0, 2'(2 - pair / 2), random_key());
      vector_expand(1'b1, 2'(pair == 0 ? 0 : 1 - pair / 2), random_key());
      for (int n = 0; n < 400; n++) begin
        vector_send(1'($urandom_range(1)), 2'($urandom_range(2)), random_block());
        if ($urandom_range(3) == 0) begin
          repeat ($urandom_range(3)) begin
            @(negedge clk);
          end
        end
      end
      while (vector_expect.size() != 0) begin
        @(negedge clk);
      end
    end
    $display("ring with mixed key lengths: %0d blocks checked", vector_seen);

    // request stream with key loads and consumer stalls
    consumer_mode = 1;
    stream_blocks = 0;
    load_phase = 1;
    for (int n = 0; n < STREAM_REQUESTS; n++) begin
      request = random_request(12);
      if (request.reject == 2'd0) begin
        stream_blocks += 1 + (int'(request.pay_len) + 15) / 16;
      end
      send_request(request);
      if ($urandom_range(3) == 0) begin
        repeat ($urandom_range(40)) begin
          @(negedge clk);
        end
      end
    end
    wait (stream_loads_done);
    wait_drained("stream");
    $display("request stream: %0d requests, %0d blocks, %0d key loads, %0d key stream and %0d tag mask pushes", STREAM_REQUESTS, stream_blocks, h_pops, ks_pushes, tm_pushes);
    if (ks_pushes != ks_pops || tm_pushes != tm_pops) begin
      errors++;
      $error("push pulses differ from the blocks taken");
    end

    // rates
    consumer_mode = 0;
    run_rate(2'd0, 1'b0, rate_128, rate_blocks, rate_cycles, missed_128);
    $display("aes-128 4 KB back to back: %0d blocks in %0d cycles, %.2f blocks per 514 cycles, %0d free slots unused", rate_blocks, rate_cycles, rate_128 * 514.0, missed_128);
    consumer_mode = 2;
    run_rate(2'd0, 1'b0, rate_128_paced, rate_blocks, rate_cycles, missed_128_paced);
    $display("aes-128 4 KB, key stream taken every other cycle: %0d blocks in %0d cycles, %.2f blocks per 514 cycles, %0d free slots unused", rate_blocks, rate_cycles, rate_128_paced * 514.0, missed_128_paced);
    consumer_mode = 0;
    run_rate(2'd2, 1'b0, rate_256, rate_blocks, rate_cycles, missed_256);
    $display("aes-256 4 KB back to back: %0d blocks in %0d cycles, %.3f cycles per block, %0d free slots unused", rate_blocks, rate_cycles, 1.0 / rate_256, missed_256);
    run_rate(2'd2, 1'b1, rate_256_loads, rate_blocks, rate_cycles, missed_256_loads);
    $display("aes-256 4 KB with a key load every fourth request: %0d blocks in %0d cycles, %.3f cycles per block, %0d free slots unused", rate_blocks, rate_cycles, 1.0 / rate_256_loads, missed_256_loads);

    // a slot takes a new block every ceil(nr / units) laps
    ceiling_128 = (10 + ROUND_UNITS - 1) / ROUND_UNITS;
    ceiling_256 = (14 + ROUND_UNITS - 1) / ROUND_UNITS;
    burst_128 = ceiling_128 * ROUND_UNITS;
    burst_256 = ceiling_256 * ROUND_UNITS;
    if (missed_128 != 0 || missed_128_paced != 0 || missed_256 != 0) begin
      errors++;
      $error("back-to-back requests left free ring slots unused");
    end
    if (rate_128 * ceiling_128 * (1.0 + real'(burst_128) / real'(rate_cycles)) < 1.0 || rate_128_paced * ceiling_128 * (1.0 + real'(burst_128) / real'(rate_cycles)) < 1.0) begin
      errors++;
      $error("aes-128 rate below one block every %0d cycles", ceiling_128);
    end
    if (rate_256 * ceiling_256 * (1.0 + real'(burst_256) / real'(rate_cycles)) < 1.0) begin
      errors++;
      $error("aes-256 rate below one block every %0d cycles", ceiling_256);
    end

    // key loads with the output held
    held_worst = 0;
    for (int round = 0; round < HELD_ROUNDS; round++) begin
      held_load(round, held_cycles);
      if (held_cycles > held_worst) begin
        held_worst = held_cycles;
      end
    end
    $display("key loads behind held requests: %0d loads, subkey after at most %0d cycles (limit %0d)", HELD_ROUNDS, held_worst, LOAD_LIMIT);

    if (errors == 0) begin
      $display("PASS keystream_tb round units %0d", ROUND_UNITS);
    end else begin
      $display("FAIL keystream_tb round units %0d: %0d errors", ROUND_UNITS, errors);
    end
    $finish;
  end

  initial begin
    #50000000;
    $display("FAIL keystream_tb: time limit");
    $fatal(1, "time limit");
  end

endmodule
