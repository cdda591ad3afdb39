`timescale 1ps / 1ps

module session_tb;

  parameter int SWEEP_ROUNDS = 3;
  parameter int CORE_RESET_TRIALS = 24;

  localparam int CORE_HALF = 345;
  localparam int APB_HALF = 2000;
  localparam int SESSIONS = 512;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst = 1'b1;
  logic preset = 1'b1;
  logic scan_en = 1'b0;
  longint cycle = 0;
  int errors = 0;

  always #CORE_HALF clk = !clk;

  // the APB clock starts at an offset that is not a multiple of 5 ps, so its edges never meet those of the core clock.
  initial begin
    #(5 * $urandom_range(700) + 2);
    forever #APB_HALF pclk = !pclk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [5:0]   req_slot = '0;
  logic [95:0]  req_iv = '0;
  logic [8:0]   req_session = '0;
  logic         req_decrypt = 1'b0;
  logic [15:0]  req_aad_len = '0;
  logic [23:0]  req_pay_len = '0;
  logic         req_hdr_fault = 1'b0;
  logic         sreq_valid;
  logic         sreq_ready = 1'b0;
  logic [5:0]   sreq_slot;
  logic [95:0]  sreq_iv;
  logic         sreq_decrypt;
  logic [15:0]  sreq_aad_len;
  logic [23:0]  sreq_pay_len;
  logic [1:0]   sreq_reject;
  logic [1:0]   sreq_key_len;
  logic [255:0] sreq_key;
  logic [127:0] sreq_h;
  logic         load_valid;
  logic         load_ready = 1'b0;
  logic [255:0] load_key;
  logic [1:0]   load_key_len;
  logic         load_h_valid = 1'b0;
  logic         load_h_ready;
  logic [127:0] load_h = '0;
  logic         apb_load_req;
  logic [8:0]   apb_load_session;
  logic [1:0]   apb_load_key_len;
  logic         apb_load_destroy;
  logic [255:0] apb_load_key;
  logic         load_ack;

  tunny_session_table dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_slot         (req_slot),
    .req_iv           (req_iv),
    .req_session      (req_session),
    .req_decrypt      (req_decrypt),
    .req_aad_len      (req_aad_len),
    .req_pay_len      (req_pay_len),
    .req_hdr_fault    (req_hdr_fault),
    .sreq_valid       (sreq_valid),
    .sreq_ready       (sreq_ready),
    .sreq_slot        (sreq_slot),
    .sreq_iv          (sreq_iv),
    .sreq_decrypt     (sreq_decrypt),
    .sreq_aad_len     (sreq_aad_len),
    .sreq_pay_len     (sreq_pay_len),
    .sreq_reject      (sreq_reject),
    .sreq_key_len     (sreq_key_len),
    .sreq_key         (sreq_key),
    .sreq_h           (sreq_h),
    .load_valid       (load_valid),
    .load_ready       (load_ready),
    .load_key         (load_key),
    .load_key_len     (load_key_len),
    .load_h_valid     (load_h_valid),
    .load_h_ready     (load_h_ready),
    .load_h           (load_h),
    .apb_load_req     (apb_load_req),
    .apb_load_session (apb_load_session),
    .apb_load_key_len (apb_load_key_len),
    .apb_load_destroy (apb_load_destroy),
    .apb_load_key     (apb_load_key),
    .load_ack         (load_ack)
  );

  // stand-in for E(K, 0), only needs to differ from key to key
  function automatic logic [127:0] subkey_of(input logic [255:0] key, input logic [1:0] key_len);
    return key[255:128] ^ {key[114:0], key[127:115]} ^ {126'd0, key_len} ^ 128'h5a5a_0000_0000_0000_0000_0000_0000_a5a5;
  endfunction

  // load log, one entry for every LOAD write
  typedef struct {
    int           session;
    logic [255:0] key;
    logic [1:0]   key_len;
    logic         destroy;
    logic         acked;
  } load_t;

  load_t loads [$];

  function automatic int load_by_key(input logic [255:0] key);
    for (int index = loads.size() - 1; index >= 0; index--) begin
      if (!loads[index].destroy && loads[index].key == key) begin
        return index;
      end
    end
    return -1;
  endfunction

  // APB side of the handshake, as the APB registers hold it
  logic         apb_request = 1'b0;
  logic [8:0]   apb_session = '0;
  logic [1:0]   apb_key_len = '0;
  logic         apb_destroy = 1'b0;
  logic [255:0] apb_key = '0;
  logic         ack_capture;
  logic         ack_sync;
  logic         apb_busy;
  logic         start_pending = 1'b0;
  load_t        start_load;
  longint       load_edge = 0;
  longint       apb_cycle = 0;

  assign apb_load_req = apb_request;
  assign apb_load_session = apb_session;
  assign apb_load_key_len = apb_key_len;
  assign apb_load_destroy = apb_destroy;
  assign apb_load_key = apb_key;
  assign apb_busy = apb_request || ack_sync;

  always @(posedge pclk) begin
    apb_cycle <= apb_cycle + 1;
    ack_capture <= load_ack;
    ack_sync <= ack_capture;
    if (preset) begin
      apb_request <= 1'b0;
      apb_session <= '0;
      apb_key_len <= '0;
      apb_destroy <= 1'b0;
      apb_key <= '0;
    end else if (apb_request && ack_sync) begin
      apb_request <= 1'b0;
    end else if (start_pending && !apb_busy) begin
      apb_request <= 1'b1;
      apb_session <= 9'(start_load.session);
      apb_key_len <= start_load.key_len;
      apb_destroy <= start_load.destroy;
      apb_key <= start_load.key;
      loads.push_back(start_load);
      start_pending <= 1'b0;
      load_edge <= apb_cycle + 1;
    end
  end

  // keystream side of the load: takes the key, returns the subkey after a while
  int load_delay;
  int load_delay_limit = 12;

  always @(posedge clk) begin
    if (rst) begin
      load_ready <= 1'b0;
      load_h_valid <= 1'b0;
      load_delay <= -1;
    end else begin
      load_ready <= $urandom_range(2) != 0;
      if (load_valid && load_ready) begin
        load_delay <= $urandom_range(load_delay_limit, load_delay_limit / 2);
        load_h <= subkey_of(load_key, load_key_len);
      end else if (load_delay > 0) begin
        load_delay <= load_delay - 1;
      end else if (load_delay == 0) begin
        load_h_valid <= 1'b1;
        load_delay <= -1;
      end
      if (load_h_valid && load_h_ready) begin
        load_h_valid <= 1'b0;
      end
    end
  end

  // reference session state
  logic         model_valid [SESSIONS];
  logic         model_uncertain [SESSIONS];
  longint       model_uncertain_since [SESSIONS];
  logic [255:0] model_key [SESSIONS];
  logic [1:0]   model_key_len [SESSIONS];

  typedef struct {
    logic [5:0]   slot;
    logic [95:0]  iv;
    logic         decrypt;
    logic [15:0]  aad_len;
    logic [23:0]  pay_len;
    logic         hdr_fault;
    int           session;
    logic         valid;
    logic         uncertain;
    logic [255:0] key;
    logic [1:0]   key_len;
  } expect_t;

  expect_t expected [$];
  logic    load_valid_before;
  logic    load_ack_before;
  logic [255:0] load_key_held;
  int      reads_valid;
  int      reads_invalid;
  int      reads_fault;
  int      reads_during_load;
  int      loads_completed;
  int      destroys_completed;

  task automatic model_reset();
    for (int session = 0; session < SESSIONS; session++) begin
      model_valid[session] = 1'b0;
      model_uncertain[session] = 1'b0;
    end
    expected.delete();
    load_valid_before = 1'b0;
    load_ack_before = 1'b0;
  endtask

  // the model follows the load through load_valid, which rises at the edge that clears the valid bit, and load_ack, which rises at the edge that sets it.
  always @(posedge clk) begin
    if (rst) begin
      model_reset();
    end else begin
      if (load_valid && !load_valid_before) begin
        int index;
        index = load_by_key(load_key);
        if (index < 0) begin
          errors++;
          $error("load of key %h that was never written", load_key);
        end else begin
          if (load_key_len !== loads[index].key_len) begin
            errors++;
            $error("load key length %0d, expected %0d", load_key_len, loads[index].key_len);
          end
          model_valid[loads[index].session] = 1'b0;
          model_uncertain[loads[index].session] = 1'b0;
        end
        load_key_held = load_key;
      end
      if (load_valid && load_valid_before && load_key !== load_key_held) begin
        errors++;
        $error("load key changed while load_valid was held");
      end
      if (load_ack && !load_ack_before) begin
        int index;
        index = loads.size() - 1;
        loads[index].acked = 1'b1;
        model_uncertain[loads[index].session] = 1'b0;
        if (loads[index].destroy) begin
          model_valid[loads[index].session] = 1'b0;
          destroys_completed++;
        end else begin
          model_valid[loads[index].session] = 1'b1;
          model_key[loads[index].session] = loads[index].key;
          model_key_len[loads[index].session] = loads[index].key_len;
          loads_completed++;
        end
      end
      load_valid_before = load_valid;
      load_ack_before = load_ack;

      if (req_valid && req_ready) begin
        expect_t entry;
        entry.slot = req_slot;
        entry.iv = req_iv;
        entry.decrypt = req_decrypt;
        entry.aad_len = req_aad_len;
        entry.pay_len = req_pay_len;
        entry.hdr_fault = req_hdr_fault;
        entry.session = int'(req_session);
        entry.valid = model_valid[req_session];
        entry.uncertain = model_uncertain[req_session];
        entry.key = model_key[req_session];
        entry.key_len = model_key_len[req_session];
        expected.push_back(entry);
        if (apb_busy && int'(apb_session) == entry.session) begin
          reads_during_load++;
        end
      end

      if (sreq_valid && sreq_ready) begin
        if (expected.size() == 0) begin
          errors++;
          $error("result without a request");
        end else begin
          expect_t entry;
          logic    fields_ok;
          logic    old_ok;
          entry = expected.pop_front();
          fields_ok = sreq_slot === entry.slot && sreq_iv === entry.iv && sreq_decrypt === entry.decrypt && sreq_aad_len === entry.aad_len && sreq_pay_len === entry.pay_len;
          old_ok = sreq_reject === 2'd0 && sreq_key === entry.key && sreq_key_len === entry.key_len && sreq_h === subkey_of(entry.key, entry.key_len);
          if (!fields_ok) begin
            errors++;
            $error("request fields changed on the way through");
          end
          if (entry.hdr_fault) begin
            reads_fault++;
            if (sreq_reject !== 2'd1) begin
              errors++;
              $error("header fault gave reject %0d", sreq_reject);
            end
          end else if (entry.uncertain) begin
            if (!(sreq_reject === 2'd2 || (entry.valid && old_ok))) begin
              errors++;
              $error("session %0d after an abandoned destroy gave reject %0d", entry.session, sreq_reject);
            end
            if (cycle > model_uncertain_since[entry.session] + 60 && model_uncertain[entry.session]) begin
              model_uncertain[entry.session] = 1'b0;
              model_valid[entry.session] = sreq_reject === 2'd0;
            end
          end else if (entry.valid) begin
            reads_valid++;
            if (!old_ok) begin
              errors++;
              $error("session %0d read reject %0d key %h h %h, expected key %h", entry.session, sreq_reject, sreq_key, sreq_h, entry.key);
            end
          end else begin
            reads_invalid++;
            if (sreq_reject !== 2'd2) begin
              errors++;
              $error("invalid session %0d gave reject %0d", entry.session, sreq_reject);
            end
          end
        end
      end
    end
  end

  // parser side: requests to a few sessions, most of them to the one under load
  int focus_session;
  int other_sessions [4] = '{0, 7, 300, 511};

  always @(negedge clk) begin
    if (rst) begin
      req_valid = 1'b0;
      sreq_ready = 1'b0;
    end else begin
      if (!req_valid || req_ready) begin
        req_valid = $urandom_range(3) != 0;
        req_slot = 6'($urandom);
        req_iv = {$urandom, $urandom, $urandom};
        req_decrypt = 1'($urandom);
        req_aad_len = 16'($urandom);
        req_pay_len = 24'($urandom);
        req_hdr_fault = $urandom_range(15) == 0;
        req_session = 9'($urandom_range(1) == 0 ? focus_session : other_sessions[$urandom_range(3)]);
      end
      sreq_ready = $urandom_range(3) != 0;
    end
  end

  // control
  task automatic request_load(input int session, input logic destroy, input logic [1:0] key_len);
    start_load.session = session;
    start_load.key = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    start_load.key_len = key_len;
    start_load.destroy = destroy;
    start_load.acked = 1'b0;
    @(negedge pclk);
    start_pending = 1'b1;
    wait (!start_pending);
  endtask

  task automatic wait_apb_idle();
    @(posedge pclk);
    while (apb_busy || start_pending) begin
      @(posedge pclk);
    end
  endtask

  task automatic settle();
    wait_apb_idle();
    repeat (40) @(posedge clk);
  endtask

  task automatic check_final(input int session, input logic valid, input logic [255:0] key, input string when);
    settle();
    if (model_valid[session] !== valid || (valid && model_key[session] !== key)) begin
      errors++;
      $error("%s: session %0d valid %b, expected %b", when, session, model_valid[session], valid);
    end
  endtask

  task automatic apb_reset(input int length);
    @(negedge pclk);
    preset = 1'b1;
    // a destroy that the core may have taken part-way leaves the session in one of two states
    if (loads.size() > 0 && loads[loads.size() - 1].destroy && !loads[loads.size() - 1].acked) begin
      model_uncertain[loads[loads.size() - 1].session] = 1'b1;
      model_uncertain_since[loads[loads.size() - 1].session] = cycle;
    end
    repeat (length) @(posedge pclk);
    @(negedge pclk);
    preset = 1'b0;
  endtask

  // drop points, seen inside the table
  int settle_drops = 0;
  int late_drops = 0;

  always @(posedge clk) begin
    if (!rst && dut.state == dut.LOAD_SETTLE && dut.state_next == dut.LOAD_IDLE) begin
      settle_drops++;
    end
    if (!rst && (dut.state == dut.LOAD_CHECK || dut.state == dut.LOAD_CLEAR) && dut.state_next == dut.LOAD_IDLE) begin
      late_drops++;
    end
  end

  int handshake_length;
  int outcome_old;
  int outcome_invalid;
  int outcome_new;
  int outcome_uncertain;

  task automatic classify(input int session, input logic [255:0] old_key, input logic [255:0] new_key);
    settle();
    if (model_uncertain[session]) begin
      outcome_uncertain++;
    end else if (!model_valid[session]) begin
      outcome_invalid++;
    end else if (model_key[session] === new_key) begin
      outcome_new++;
    end else if (model_key[session] === old_key) begin
      outcome_old++;
    end else begin
      errors++;
      $error("session %0d holds a key of neither load", session);
    end
  endtask

  initial begin
    logic [255:0] old_key;
    logic [255:0] new_key;
    longint start;

    reads_valid = 0;
    reads_invalid = 0;
    reads_fault = 0;
    reads_during_load = 0;
    loads_completed = 0;
    destroys_completed = 0;
    outcome_old = 0;
    outcome_invalid = 0;
    outcome_new = 0;
    outcome_uncertain = 0;
    focus_session = 5;
    model_reset();
    repeat (10) @(posedge clk);
    @(negedge pclk);
    preset = 1'b0;
    @(negedge clk);
    rst = 1'b0;
    repeat (10) @(posedge clk);

    // plain loads, reloads and destroys, with reads all the while
    for (int round = 0; round < 12; round++) begin
      request_load(other_sessions[round % 4], 1'b0, 2'(round % 3));
      settle();
    end
    for (int round = 0; round < 30; round++) begin
      focus_session = $urandom_range(3) == 0 ? 256 + $urandom_range(255) : $urandom_range(255);
      request_load(focus_session, $urandom_range(4) == 0, 2'($urandom_range(2)));
      check_final(focus_session, !loads[loads.size() - 1].destroy, loads[loads.size() - 1].key, "plain load");
    end
    request_load(other_sessions[1], 1'b1, 2'd0);
    check_final(other_sessions[1], 1'b0, '0, "destroy");

    // handshake length in APB cycles
    focus_session = 9;
    start = apb_cycle;
    request_load(focus_session, 1'b0, 2'd2);
    wait_apb_idle();
    handshake_length = int'(apb_cycle - start);
    settle();
    $display("session_tb: a load takes %0d APB cycles from the request to idle", handshake_length);

    // APB reset starting in each cycle of the handshake, for loads and destroys
    for (int round = 0; round < SWEEP_ROUNDS; round++) begin
      for (int destroy = 0; destroy < 2; destroy++) begin
        for (int offset = 0; offset <= handshake_length + 2; offset++) begin
          focus_session = 16 + (offset % 200);
          request_load(focus_session, 1'b0, 2'($urandom_range(2)));
          settle();
          old_key = model_key[focus_session];
          request_load(focus_session, 1'(destroy), 2'($urandom_range(2)));
          new_key = loads[loads.size() - 1].key;
          repeat (offset) @(posedge pclk);
          apb_reset(4);
          classify(focus_session, old_key, destroy ? '1 : new_key);

          // the next load after the reset must work
          request_load(focus_session, 1'b0, 2'($urandom_range(2)));
          check_final(focus_session, 1'b1, loads[loads.size() - 1].key, "load after APB reset");
        end
      end
    end
    $display("session_tb: APB reset outcomes: %0d kept the old key, %0d left the session invalid, %0d loaded the new key, %0d undecided", outcome_old, outcome_invalid, outcome_new, outcome_uncertain);
    if (outcome_invalid == 0 || outcome_new == 0) begin
      errors++;
      $error("APB reset sweep missed an outcome");
    end

    // the capture can only race an APB reset when the core leaves its own reset with the request already held, so the core reset ends in each cycle around the start of an APB reset.
    for (int offset = -12; offset <= 12; offset++) begin
      focus_session = 100 + offset;
      @(negedge clk);
      rst = 1'b1;
      request_load(focus_session, 1'b0, 2'($urandom_range(2)));
      repeat (4) @(posedge pclk);
      fork
        begin
          #(24 * CORE_HALF);
          apb_reset(4);
        end
        begin
          #(24 * CORE_HALF + 3 * APB_HALF / 2 + 2 * CORE_HALF * offset);
          @(negedge clk);
          rst = 1'b0;
        end
      join
      settle();
      request_load(focus_session, 1'b0, 2'($urandom_range(2)));
      check_final(focus_session, 1'b1, loads[loads.size() - 1].key, "load after the reset race");
    end
    $display("session_tb: %0d loads dropped after the capture check, %0d abandoned later", settle_drops, late_drops);
    if (settle_drops == 0 || late_drops == 0) begin
      errors++;
      $error("reset races missed a drop point");
    end

    // a new load right after an APB reset, while the core still waits for the subkey of the old one
    load_delay_limit = 160;
    for (int trial = 0; trial < 6; trial++) begin
      focus_session = 60 + trial % 3;
      request_load(focus_session, 1'b0, 2'($urandom_range(2)));
      wait (load_valid && load_ready);
      apb_reset(4);
      request_load(trial < 3 ? focus_session : focus_session + 1, trial == 5, 2'($urandom_range(2)));
      check_final(loads[loads.size() - 1].session, !loads[loads.size() - 1].destroy, loads[loads.size() - 1].key, "load after an APB reset that cut the previous one");
      check_final(focus_session, trial < 3 && trial != 5, loads[loads.size() - 1].key, "session of the cut load");
    end
    load_delay_limit = 12;

    // core reset at points through a load, with the APB side still holding its request
    for (int trial = 0; trial < CORE_RESET_TRIALS; trial++) begin
      int offset;
      focus_session = 220 + trial;
      offset = trial * 3;
      request_load(focus_session, trial % 5 == 4, 2'($urandom_range(2)));
      repeat (offset) @(posedge clk);
      @(negedge clk);
      rst = 1'b1;
      repeat (8) @(posedge clk);
      @(negedge clk);
      rst = 1'b0;
      settle();
      if (model_valid[other_sessions[0]] !== 1'b0) begin
        errors++;
        $error("core reset left session %0d valid", other_sessions[0]);
      end
      if (!loads[loads.size() - 1].destroy && !loads[loads.size() - 1].acked) begin
        errors++;
        $error("load of session %0d not rerun after a core reset", focus_session);
      end
    end

    // both resets together
    focus_session = 40;
    request_load(focus_session, 1'b0, 2'd1);
    repeat (6) @(posedge pclk);
    fork
      apb_reset(4);
      begin
        @(negedge clk);
        rst = 1'b1;
        repeat (8) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;
      end
    join
    settle();
    request_load(focus_session, 1'b0, 2'd0);
    check_final(focus_session, 1'b1, loads[loads.size() - 1].key, "load after both resets");

    repeat (50) @(posedge clk);
    if (expected.size() > 2) begin
      errors++;
      $error("%0d results still missing", expected.size());
    end
    $display("session_tb: %0d loads and %0d destroys acknowledged, reads: %0d valid, %0d invalid, %0d header faults, %0d to a session under load",
             loads_completed, destroys_completed, reads_valid, reads_invalid, reads_fault, reads_during_load);
    if (errors == 0) begin
      $display("PASS session_tb");
    end else begin
      $display("FAIL session_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000000;
    $display("FAIL session_tb: time limit");
    $fatal(1, "time limit");
  end

endmodule
