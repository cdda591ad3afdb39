module output_tb;

  localparam int REQUESTS = 170;
  localparam int FIFO_SIZE = 32768;
  localparam logic [7:0] OK = 8'd0;
  localparam logic [7:0] ERR = 8'd1;
  localparam logic [7:0] BADMSG = 8'd2;
  localparam logic [7:0] INVSESS = 8'd4;

  typedef enum int {
    ENCRYPT,
    ENCRYPT_CUT,
    ENCRYPT_EMPTY,
    HELD_PASS,
    HELD_FAIL,
    HELD_CUT,
    STREAM_PASS,
    STREAM_FAIL,
    STREAM_CUT,
    BARE_PASS,
    BARE_FAIL,
    REJECT_HEADER,
    REJECT_SESSION
  } kind_t;

  // modes of a request: random traffic, latency from an idle output, back to back
  localparam int RANDOM = 0;
  localparam int LATENCY = 1;
  localparam int STEADY = 2;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         res_valid;
  logic         res_ready;
  logic [7:0]   res_status;
  logic [127:0] res_tag;
  logic         res_decrypt;
  logic         res_held;
  logic [1:0]   res_reject;
  logic [21:0]  res_words;
  logic         bnd_valid;
  logic         bnd_ready;
  logic [21:0]  bnd_words;
  logic         rvalid;
  logic         rready;
  logic [63:0]  rdata;
  logic         drop;
  logic [10:0]  drop_words;
  logic         hrec_ren;
  logic [5:0]   hrec_raddr;
  logic [127:0] hrec_rdata;
  logic         hrec_write;
  logic         out_tvalid;
  logic         out_tready;
  logic [63:0]  out_tdata;
  logic [7:0]   out_tkeep;
  logic         out_tlast;
  logic [2:0]   out_tuser;
  logic         done_valid;
  logic [5:0]   done_slot;
  logic [7:0]   done_status;
  logic [31:0]  done_length;
  logic         done_streamed;

  // requests
  kind_t        kind [REQUESTS];
  int           mode [REQUESTS];
  logic [15:0]  aad_len [REQUESTS];
  logic [23:0]  pay_len [REQUESTS];
  bit           decrypt [REQUESTS];
  bit           held [REQUESTS];
  logic [1:0]   reject [REQUESTS];
  logic [7:0]   status [REQUESTS];
  int           written [REQUESTS];
  logic [127:0] tag [REQUESTS];
  int           lead [REQUESTS];
  int           result_delay [REQUESTS];
  int           record_cycle [REQUESTS];
  int           boundary_cycle [REQUESTS];
  int           result_cycle [REQUESTS];

  // header record memory
  logic [127:0] records [64];

  // release buffer, boundary queue and result register models
  logic [63:0]  fifo [FIFO_SIZE];
  int           fifo_head = 0;
  int           fifo_tail = 0;
  logic [21:0]  boundary [4];
  int           boundary_count = 0;
  bit           result_full = 1'b0;
  int           result_next = 0;

  // producer and monitor state
  int  cycle = 0;
  int  errors = 0;
  int  record_next = 0;
  int  produce = 0;
  int  produce_word = 0;
  bit  produce_words_done = 1'b0;
  int  watch = 0;
  int  watch_beat = 0;
  int  watch_bytes = 0;
  int  done_count = 0;
  int  word_percent = 80;
  int  ready_percent = 70;
  bit  word_taken = 1'b0;
  bit  boundary_taken = 1'b0;
  bit  result_taken = 1'b0;
  bit  stalled = 1'b0;
  logic [90:0] stalled_beat;
  int  latency_worst = 0;
  int  latency_checked = 0;
  int  steady_first = 110;
  int  steady_wait = 0;
  bit  debug = 1'b0;
  int  steady_idle = 0;
  int  steady_beats = 0;
  bit  done_due = 1'b0;
  bit  drop_taken = 1'b0;
  int  drop_count = 0;
  int  drops_due [$];
  int  drops_seen = 0;
  logic [5:0]  done_slot_due;
  logic [7:0]  done_status_due;
  logic [31:0] done_length_due;
  logic        done_streamed_due;

  tunny_output dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_status  (res_status),
    .res_tag     (res_tag),
    .res_decrypt (res_decrypt),
    .res_held    (res_held),
    .res_reject  (res_reject),
    .res_words   (res_words),
    .bnd_valid   (bnd_valid),
    .bnd_ready   (bnd_ready),
    .bnd_words   (bnd_words),
    .rvalid      (rvalid),
    .rready      (rready),
    .rdata       (rdata),
    .drop        (drop),
    .drop_words  (drop_words),
    .hrec_ren    (hrec_ren),
    .hrec_raddr  (hrec_raddr),
    .hrec_rdata  (hrec_rdata),
    .hrec_write  (hrec_write),
    .out_tvalid  (out_tvalid),
    .out_tready  (out_tready),
    .out_tdata   (out_tdata),
    .out_tkeep   (out_tkeep),
    .out_tlast   (out_tlast),
    .out_tuser   (out_tuser),
    .done_valid  (done_valid),
    .done_slot   (done_slot),
    .done_status (done_status),
    .done_length (done_length),
    .done_streamed (done_streamed)
  );

  always #5 clk = !clk;

  // the release buffer itself, or a model that shows a word as it is written
`ifdef WITH_RELEASE
  logic        write_valid = 1'b0;
  logic        write_ready;
  logic [63:0] write_data;

  tunny_release u_release (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .wvalid     (write_valid),
    .wready     (write_ready),
    .wdata      (write_data),
    .rvalid     (rvalid),
    .rready     (rready),
    .rdata      (rdata),
    .drop       (drop),
    .drop_words (drop_words)
  );
`endif

  // two-port record memory, read data valid the cycle after the read
  always_ff @(posedge clk) begin
    if (hrec_ren) begin
      hrec_rdata <= records[hrec_raddr];
    end else begin
      hrec_rdata <= 'x;
    end
  end

  // request arithmetic
  function automatic int aad_words(input int n);
    return (int'(aad_len[n]) + 7) / 8;
  endfunction

  function automatic int total_words(input int n);
    return aad_words(n) + (int'(pay_len[n]) + 7) / 8;
  endfunction

  function automatic int bytes_of_word(input int n, input int i);
    int last_aad;
    int last_pay;
    last_aad = int'(aad_len[n]) % 8;
    last_pay = int'(pay_len[n]) % 8;
    if (i < aad_words(n)) begin
      return (i == aad_words(n) - 1 && last_aad != 0) ? last_aad : 8;
    end
    return (i == total_words(n) - 1 && last_pay != 0) ? last_pay : 8;
  endfunction

  function automatic logic [63:0] word_value(input int n, input int i);
    logic [31:0] mix;
    mix = 32'(n) * 32'h9e3779b1 ^ 32'(i) * 32'h85ebca77;
    return {16'(n), 16'(i), mix};
  endfunction

  function automatic bit is_cut(input int n);
    return reject[n] == 2'd0 && status[n] == ERR;
  endfunction

  function automatic bit streamed(input int n);
    return decrypt[n] && !held[n] && reject[n] == 2'd0;
  endfunction

  function automatic int beat_count(input int n);
    if (reject[n] != 2'd0) begin
      return 1;
    end
    if (is_cut(n)) begin
      return (decrypt[n] && held[n]) ? 1 : written[n] + 1;
    end
    if (!decrypt[n]) begin
      return total_words(n) + 2;
    end
    if (held[n] && status[n] != OK) begin
      return 1;
    end
    return total_words(n) == 0 ? 1 : total_words(n);
  endfunction

  // beat at which the latency is measured
  function automatic int verdict_beat(input int n);
    if (reject[n] != 2'd0 || (decrypt[n] && held[n])) begin
      return 0;
    end
    if (decrypt[n] && is_cut(n) && written[n] == total_words(n) && written[n] > 0) begin
      return written[n] - 1;
    end
    if (is_cut(n)) begin
      return written[n];
    end
    if (!decrypt[n]) begin
      return total_words(n);
    end
    return total_words(n) == 0 ? 0 : total_words(n) - 1;
  endfunction

  // expected beat: data 64, keep 8, last 1, user 3
  function automatic logic [75:0] expected_beat(input int n, input int k);
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    logic [1:0]  section;
    int          words_out;
    int          bytes;
    data = '0;
    keep = '0;
    section = 2'b00;
    last = 1'b0;
    words_out = 0;
    if (reject[n] == 2'd0 && !(decrypt[n] && held[n] && status[n] != OK)) begin
      words_out = is_cut(n) ? written[n] : total_words(n);
    end
    if (k < words_out) begin
      data = word_value(n, k);
      bytes = bytes_of_word(n, k);
      keep = 8'((9'd1 << bytes) - 9'd1);
      section = (k < aad_words(n)) ? 2'b01 : 2'b00;
      last = decrypt[n] && !is_cut(n) && (k == total_words(n) - 1);
    end else if (!decrypt[n] && !is_cut(n) && reject[n] == 2'd0) begin
      for (int b = 0; b < 8; b++) begin
        data[8 * b +: 8] = tag[n][127 - 64 * (k - words_out) - 8 * b -: 8];
      end
      keep = 8'hff;
      section = 2'b10;
      last = k == words_out + 1;
    end else begin
      last = 1'b1;
    end
    return {data, keep, last, last && status[n] != OK, section};
  endfunction

  function automatic logic [127:0] record_of(input int n);
    logic [127:0] record;
    record = {$urandom, $urandom, $urandom, $urandom};
    record[15:0] = 16'(n);
    record[31:16] = aad_len[n];
    record[55:32] = pay_len[n];
    record[56] = decrypt[n];
    record[57] = reject[n] == 2'd1;
    record[58] = held[n];
    record[63:59] = '0;
    record[77:64] = 14'(aad_words(n));
    record[91:78] = 14'(aad_words(n) - 1);
    record[113:92] = 22'(total_words(n) - 1);
    return record;
  endfunction

  task automatic make_request(input int n, input kind_t k, input int m);
    int words;
    kind[n] = k;
    mode[n] = m;
    aad_len[n] = ($urandom % 3 == 0) ? 16'd0 : 16'($urandom % 41);
    pay_len[n] = ($urandom % 4 == 0) ? 24'd0 : 24'($urandom % 161);
    decrypt[n] = 1'b0;
    held[n] = 1'b0;
    reject[n] = 2'd0;
    status[n] = OK;
    tag[n] = {$urandom, $urandom, $urandom, $urandom};
    case (k)
      ENCRYPT_EMPTY, BARE_PASS, BARE_FAIL: begin
        aad_len[n] = 16'd0;
        pay_len[n] = 24'd0;
      end
      HELD_PASS, HELD_FAIL, STREAM_PASS, STREAM_FAIL: begin
        if (aad_len[n] == 16'd0 && pay_len[n] == 24'd0) begin
          pay_len[n] = 24'd1 + 24'($urandom % 60);
        end
      end
      default: begin
      end
    endcase
    words = total_words(n);
    written[n] = words;
    case (k)
      ENCRYPT_CUT, HELD_CUT, STREAM_CUT: begin
        status[n] = ERR;
        written[n] = $urandom % (words + 1);
      end
      HELD_FAIL, STREAM_FAIL, BARE_FAIL: begin
        status[n] = BADMSG;
      end
      REJECT_HEADER: begin
        reject[n] = 2'd1;
        status[n] = ERR;
        written[n] = 0;
      end
      REJECT_SESSION: begin
        reject[n] = 2'd2;
        status[n] = INVSESS;
        written[n] = 0;
      end
      default: begin
      end
    endcase
    if (k inside {HELD_PASS, HELD_FAIL, HELD_CUT, STREAM_PASS, STREAM_FAIL, STREAM_CUT, BARE_PASS, BARE_FAIL}) begin
      decrypt[n] = 1'b1;
    end
    if (k inside {HELD_PASS, HELD_FAIL, HELD_CUT, BARE_PASS, BARE_FAIL}) begin
      held[n] = 1'b1;
    end
    // a rejected decrypt comes with either held bit, so that done_streamed must follow from the rejection
    if (k inside {REJECT_HEADER, REJECT_SESSION}) begin
      decrypt[n] = 1'($urandom);
      held[n] = decrypt[n] && 1'($urandom);
    end
    lead[n] = (m == STEADY) ? 0 : 10 + $urandom % 6;
    result_delay[n] = (m == LATENCY) ? 40 : ((m == STEADY) ? 0 : $urandom % 12);
  endtask

  // sizes at the held limit and past it
  task automatic make_large(input int n, input kind_t k, input int words);
    make_request(n, k, RANDOM);
    aad_len[n] = 16'd13;
    pay_len[n] = 24'(8 * words - 16 - 5);
    written[n] = (k == STREAM_CUT) ? words - 3 : words;
    held[n] = words <= 1024;
  endtask

  // a failed held decrypt leaves its words in one drop
  function automatic bit drops(input int n);
    return reject[n] == 2'd0 && decrypt[n] && held[n] && status[n] != OK && written[n] > 0;
  endfunction

  task automatic make_requests();
    kind_t every [13];
    every = '{ENCRYPT, ENCRYPT_CUT, ENCRYPT_EMPTY, HELD_PASS, HELD_FAIL, HELD_CUT, STREAM_PASS, STREAM_FAIL, STREAM_CUT, BARE_PASS, BARE_FAIL, REJECT_HEADER, REJECT_SESSION};
    for (int n = 0; n < 13; n++) begin
      make_request(n, every[n], LATENCY);
    end
    for (int n = 13; n < 110; n++) begin
      make_request(n, every[$urandom % 13], RANDOM);
    end
    // held decrypts wait for their verdict, and the record window covers
    // three short requests in a row, so neither can show back to back.
    for (int n = 110; n < 150; n++) begin
      make_request(n, every[$urandom % 13], STEADY);
      while (kind[n] inside {HELD_PASS, HELD_FAIL, HELD_CUT} || (beat_count(n) <= 2 && beat_count(n - 1) <= 2 && beat_count(n - 2) <= 2 && beat_count(n - 3) <= 2)) begin
        make_request(n, every[$urandom % 13], STEADY);
      end
    end
    make_request(140, REJECT_HEADER, STEADY);
    make_request(141, BARE_FAIL, STEADY);
    make_request(142, REJECT_SESSION, STEADY);
    make_request(143, ENCRYPT, STEADY);
    while (total_words(143) < 2) begin
      make_request(143, ENCRYPT, STEADY);
    end
    make_large(150, HELD_PASS, 1024);
    make_large(151, STREAM_PASS, 1025);
    make_large(152, STREAM_FAIL, 1030);
    make_large(153, STREAM_CUT, 1100);
    make_large(154, HELD_FAIL, 1024);
    for (int n = 155; n < REQUESTS; n++) begin
      make_request(n, every[(n - 155) % 13], LATENCY);
    end
    make_request(REQUESTS - 2, ENCRYPT_CUT, LATENCY);
    written[REQUESTS - 2] = total_words(REQUESTS - 2);
    make_request(REQUESTS - 1, STREAM_CUT, LATENCY);
    written[REQUESTS - 1] = total_words(REQUESTS - 1);
    for (int n = 0; n < REQUESTS; n++) begin
      if (drops(n)) begin
        drops_due.push_back(n);
      end
    end
  endtask

  // models change at the falling edge, and every handshake is sampled just
  // before the rising edge, which keeps both simulators free of races.
  function automatic bit room();
`ifdef WITH_RELEASE
    return write_ready;
`else
    return 1'b1;
`endif
  endfunction

  task automatic push_word(input logic [63:0] value);
`ifdef WITH_RELEASE
    write_valid = 1'b1;
    write_data = value;
`endif
    fifo[fifo_tail % FIFO_SIZE] = value;
    fifo_tail++;
  endtask

  task automatic step_models();
`ifdef WITH_RELEASE
    write_valid = 1'b0;
    write_data = 'x;
`endif
    if (word_taken) begin
      fifo_head++;
    end
    if (drop_taken) begin
      fifo_head += drop_count;
    end
    if (boundary_taken) begin
      for (int i = 0; i < 3; i++) begin
        boundary[i] = boundary[i + 1];
      end
      boundary_count--;
    end
    if (result_taken) begin
      result_full = 1'b0;
    end

    // records, written ahead but never over a slot still in use
    if (record_next < REQUESTS && record_next <= produce + ((mode[record_next] == STEADY) ? 8 : 0) && done_count > record_next - 64) begin
      if (mode[record_next] != LATENCY || done_count == record_next) begin
        records[record_next % 64] = record_of(record_next);
        hrec_write = 1'b1;
        record_cycle[record_next] = cycle;
        record_next++;
      end
    end

    // words and boundaries
    if (produce < REQUESTS && record_next > produce && cycle >= record_cycle[produce] + lead[produce]) begin
      if (produce_word < written[produce] && $urandom % 100 < word_percent && room()) begin
        push_word(word_value(produce, produce_word));
        produce_word++;
      end else if (produce_word == written[produce] && boundary_count < 4) begin
        boundary[boundary_count] = 22'(written[produce]);
        boundary_count++;
        boundary_cycle[produce] = cycle;
        produce++;
        produce_word = 0;
      end
    end

    // results, in order, one held at a time
    if (!result_full && result_next < produce && cycle >= boundary_cycle[result_next] + result_delay[result_next]) begin
      if (mode[result_next] == LATENCY && !(watch == result_next && watch_beat == verdict_beat(watch) && !out_tvalid)) begin
        $display("request %0d (kind %0d): beats before the verdict still pending", result_next, kind[result_next]);
        errors++;
      end
      begin
        result_full = 1'b1;
        res_status = status[result_next];
        res_tag = tag[result_next];
        res_decrypt = decrypt[result_next];
        res_held = held[result_next];
        res_reject = reject[result_next];
        res_words = 22'(written[result_next]);
        result_cycle[result_next] = cycle;
        result_next++;
      end
    end

`ifndef WITH_RELEASE
    rvalid = fifo_head != fifo_tail;
    rdata = rvalid ? fifo[fifo_head % FIFO_SIZE] : 'x;
`endif
    bnd_valid = boundary_count != 0;
    bnd_words = bnd_valid ? boundary[0] : 'x;
    res_valid = result_full;
  endtask

  task automatic check_output();
    logic [75:0] beat;
    logic [75:0] expected;
    beat = {out_tdata, out_tkeep, out_tlast, out_tuser};
    if (stalled && (!out_tvalid || {beat, done_status, done_slot, done_streamed} !== stalled_beat)) begin
      $display("cycle %0d: beat withdrawn or changed before it was taken", cycle);
      errors++;
    end
    stalled = out_tvalid && !out_tready;
    stalled_beat = {beat, done_status, done_slot, done_streamed};
    // the done report follows the last beat by one cycle
    if (done_valid !== done_due) begin
      $display("cycle %0d: done pulse does not follow the last beat", cycle);
      errors++;
    end
    if (done_due && (done_slot !== done_slot_due || done_status !== done_status_due || done_length !== done_length_due)) begin
      $display("cycle %0d: done slot %0d status %0d length %0d, expected %0d %0d %0d",
               cycle, done_slot, done_status, done_length, done_slot_due, done_status_due, done_length_due);
      errors++;
    end
    if (done_due && done_streamed !== done_streamed_due) begin
      $display("cycle %0d: request %0d (kind %0d) done_streamed %b, expected %b", cycle, watch - 1, kind[watch - 1],
               done_streamed, done_streamed_due);
      errors++;
    end
    done_due = 1'b0;
    // a gap counts only while the producer is well ahead of the port
    if (!out_tvalid && watch < REQUESTS && mode[watch] == STEADY && (watch > steady_first || watch_beat > 0) && produce >= watch + 3) begin
      steady_idle++;
      if (debug) begin
        $display("idle cycle %0d: request %0d kind %0d beat %0d rvalid %b res %b bnd %b ok %b", cycle, watch, kind[watch], watch_beat, rvalid, res_valid, bnd_valid, dut.current_ok);
      end
    end
    if (!(out_tvalid && out_tready)) begin
      return;
    end
    if (watch >= REQUESTS) begin
      $display("cycle %0d: beat after the last request", cycle);
      errors++;
      return;
    end
    if (mode[watch] == STEADY && watch >= steady_first) begin
      steady_beats++;
    end
    expected = expected_beat(watch, watch_beat);
    if (beat !== expected) begin
      $display("cycle %0d: request %0d (kind %0d) beat %0d: data %016h keep %02h last %b user %03b, expected data %016h keep %02h last %b user %03b",
               cycle, watch, kind[watch], watch_beat, beat[75:12], beat[11:4], beat[3], beat[2:0],
               expected[75:12], expected[11:4], expected[3], expected[2:0]);
      errors++;
    end
    if (mode[watch] == LATENCY && watch_beat == verdict_beat(watch)) begin
      latency_checked++;
      if (cycle - result_cycle[watch] > latency_worst) begin
        latency_worst = cycle - result_cycle[watch];
      end
      if (cycle - result_cycle[watch] > 2) begin
        $display("request %0d (kind %0d): verdict beat %0d cycles after the result", watch, kind[watch], cycle - result_cycle[watch]);
        errors++;
      end
    end
    for (int b = 0; b < 8; b++) begin
      watch_bytes += int'(out_tkeep[b]);
    end
    watch_beat++;
    if (out_tlast != (watch_beat == beat_count(watch))) begin
      $display("cycle %0d: request %0d ends after %0d beats, expected %0d", cycle, watch, watch_beat, beat_count(watch));
      errors++;
    end
    if (out_tlast) begin
      done_due = 1'b1;
      done_slot_due = 6'(watch);
      done_status_due = status[watch];
      done_length_due = 32'(watch_bytes);
      done_streamed_due = streamed(watch);
      watch++;
      watch_beat = 0;
      watch_bytes = 0;
      done_count++;
    end
  endtask

  initial begin
    res_valid = 1'b0;
    bnd_valid = 1'b0;
    hrec_write = 1'b0;
`ifndef WITH_RELEASE
    rvalid = 1'b0;
`endif
    out_tready = 1'b0;
    for (int s = 0; s < 64; s++) begin
      records[s] = {$urandom, $urandom, $urandom, $urandom};
    end
    make_requests();
    debug = $test$plusargs("debug");
    repeat (3) @(negedge clk);
    rst = 1'b0;
    forever begin
      @(negedge clk);
      cycle++;
      if (watch == 110 && watch_beat == 0 && steady_wait < 80) begin
        word_percent = 100;
        ready_percent = 0;
        steady_wait++;
      end else if (watch < REQUESTS && mode[watch] != RANDOM) begin
        word_percent = 100;
        ready_percent = 100;
      end else begin
        word_percent = 80;
        ready_percent = 70;
      end
      hrec_write = 1'b0;
      step_models();
      out_tready = $urandom % 100 < ready_percent;
      #3;
      word_taken = rvalid && rready;
      drop_taken = drop === 1'b1;
      drop_count = drop_taken ? int'(drop_words) : 0;
      if (drop_taken) begin
        if (drops_due.size() == 0) begin
          $display("cycle %0d: drop of %0d words with none due", cycle, drop_count);
          errors++;
        end else begin
          automatic int n = drops_due.pop_front();
          if (drop_count != written[n] || fifo_tail - fifo_head < drop_count) begin
            $display("cycle %0d: request %0d drops %0d words, expected %0d with %0d written", cycle, n, drop_count, written[n], fifo_tail - fifo_head);
            errors++;
          end
        end
        if (rready) begin
          $display("cycle %0d: read in the cycle of a drop", cycle);
          errors++;
        end
        drops_seen++;
      end
      boundary_taken = bnd_valid && bnd_ready;
      result_taken = res_valid && res_ready;
      if (rready && !rvalid) begin
        $display("cycle %0d: rready without rvalid", cycle);
        errors++;
      end
      check_output();
    end
  end

  initial begin
    fork
      begin
        wait (done_count == REQUESTS);
      end
      begin
        wait (cycle == 60000);
        $display("timeout at request %0d beat %0d", watch, watch_beat);
        errors++;
      end
    join_any
    repeat (20) @(negedge clk);
    if (drops_due.size() != 0) begin
      $display("%0d drops never came, the first of request %0d", drops_due.size(), drops_due[0]);
      errors++;
    end
    if (fifo_head != fifo_tail || boundary_count != 0 || result_full) begin
      $display("left over: %0d words, %0d boundaries, result %b", fifo_tail - fifo_head, boundary_count, result_full);
      errors++;
    end
    if (steady_idle != 0) begin
      $display("back to back: %0d idle cycles in %0d beats", steady_idle, steady_beats);
      errors++;
    end
    $display("requests %0d, verdict latency at most %0d cycles over %0d requests, back to back %0d beats with %0d idle cycles, %0d drops",
             done_count, latency_worst, latency_checked, steady_beats, steady_idle, drops_seen);
    if (errors == 0) begin
      $display("output_tb PASS");
      $finish;
    end else begin
      $display("output_tb FAIL: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
