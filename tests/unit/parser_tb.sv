`timescale 1ns / 1ps

module parser_tb;

  localparam int MAX_REQUESTS = 4096;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    logic [1:0]  user;
  } beat_t;

  typedef struct packed {
    logic [15:0] request;
    logic [63:0] data;
    logic [3:0]  bytes;
    logic [1:0]  section;
    logic [1:0]  kind;
    logic        sec_last;
    logic        fault;
  } word_t;

  typedef struct packed {
    logic [127:0] data;
    logic         last;
  } header_t;

  // fault kinds
  localparam int GOOD = 0;
  localparam int WRONG_SECTION = 1;
  localparam int AFTER_COMPLETE = 2;
  localparam int CODE_THREE = 3;
  localparam int SPLIT_KEEP = 4;
  localparam int TOO_MANY = 5;
  localparam int EARLY_LAST = 6;
  localparam int EARLY_EMPTY_LAST = 7;

  // header forms
  localparam int HEADER_GOOD = 0;
  localparam int HEADER_OFFSET = 1;
  localparam int HEADER_ONE = 2;
  localparam int HEADER_THREE = 3;
  localparam int HEADER_WRAP = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  // design under test
  logic         hdr_valid;
  logic         hdr_ready;
  logic [127:0] hdr_data;
  logic         hdr_last;
  logic         in_tvalid;
  logic         in_tready;
  logic [63:0]  in_tdata;
  logic [7:0]   in_tkeep;
  logic         in_tlast;
  logic [1:0]   in_tuser;
  logic         alloc_valid;
  logic         alloc_ready;
  logic [5:0]   alloc_slot;
  logic [127:0] alloc_record;
  logic [15:0]  alloc_id;
  logic         req_valid;
  logic         req_ready;
  logic [5:0]   req_slot;
  logic [95:0]  req_iv;
  logic [8:0]   req_session;
  logic         req_decrypt;
  logic [15:0]  req_aad_len;
  logic [23:0]  req_pay_len;
  logic         req_hdr_fault;
  logic         desc_valid;
  logic         desc_ready;
  logic [5:0]   desc_slot;
  logic         desc_decrypt;
  logic [15:0]  desc_aad_len;
  logic [23:0]  desc_pay_len;
  logic [1:0]   desc_reject;
  logic         ks_push;
  logic         tm_push;
  logic         word_valid;
  logic         word_ready;
  logic [63:0]  word_data;
  logic [3:0]   word_bytes;
  logic [1:0]   word_section;
  logic [1:0]   word_kind;
  logic         word_sec_last;
  logic         word_fault;
  logic         slot_release;

  tunny_parser dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .hdr_valid     (hdr_valid),
    .hdr_ready     (hdr_ready),
    .hdr_data      (hdr_data),
    .hdr_last      (hdr_last),
    .in_tvalid     (in_tvalid),
    .in_tready     (in_tready),
    .in_tdata      (in_tdata),
    .in_tkeep      (in_tkeep),
    .in_tlast      (in_tlast),
    .in_tuser      (in_tuser),
    .alloc_valid   (alloc_valid),
    .alloc_ready   (alloc_ready),
    .alloc_slot    (alloc_slot),
    .alloc_record  (alloc_record),
    .alloc_id      (alloc_id),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_slot      (req_slot),
    .req_iv        (req_iv),
    .req_session   (req_session),
    .req_decrypt   (req_decrypt),
    .req_aad_len   (req_aad_len),
    .req_pay_len   (req_pay_len),
    .req_hdr_fault (req_hdr_fault),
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
    .slot_release  (slot_release)
  );

  // per request
  int          aad_of [MAX_REQUESTS];
  int          pay_of [MAX_REQUESTS];
  bit          decrypt_of [MAX_REQUESTS];
  bit          fault_of [MAX_REQUESTS];
  bit          held_of [MAX_REQUESTS];
  bit [1:0]    reject_of [MAX_REQUESTS];
  bit [15:0]   id_of [MAX_REQUESTS];
  bit [95:0]   iv_of [MAX_REQUESTS];
  bit [8:0]    session_of [MAX_REQUESTS];
  bit [5:0]    slot_of [MAX_REQUESTS];
  int          blocks_of [MAX_REQUESTS];
  int          ks_base_of [MAX_REQUESTS];
  int          j0_of [MAX_REQUESTS];
  int          used_of [MAX_REQUESTS];
  int          last_taken_of [MAX_REQUESTS];
  bit          measured_of [MAX_REQUESTS];
  bit          lone_of [MAX_REQUESTS];
  int          desc_cycle_of [MAX_REQUESTS];
  int          j0_ready_of [MAX_REQUESTS];

  header_t     header_queue [$];
  beat_t       beat_queue [$];
  word_t       expect_queue [$];
  beat_t       scratch [$];
  int          session_request [$];
  int          session_time [$];
  int          ks_todo [$];

  int          request_count;
  int          alloc_index;
  int          req_index;
  int          desc_index;
  int          cycle;
  int          errors;
  int          last_progress;

  // drive settings of the running phase
  int          header_rate;
  int          beat_rate;
  int          word_rate;
  int          alloc_rate;
  int          req_rate;
  int          desc_rate;
  int          ks_gap_max;
  int          empty_rate;
  int          j0_delay;
  bit          measure;
  bit          lone;

  // figures
  int          stall_cycles;
  int          measured_beats;
  int          measured_first;
  int          measured_last;
  int          data_latency_max;
  int          end_latency_max;
  int          data_latency_count [8];
  int          faults_seen;
  int          rejects_seen;
  int          gate_waits;
  int          port_beats;
  int          port_first;
  int          port_last_at;
  int          lone_latency_max;
  int          lone_count;

  function automatic int pick(input int low, input int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic bit chance(input int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  function automatic int ones(input logic [7:0] keep);
    int total = 0;
    for (int lane = 0; lane < 8; lane++) begin
      total += int'(keep[lane]);
    end
    return total;
  endfunction

  function automatic bit contiguous(input logic [7:0] keep);
    logic [7:0] lowest;
    lowest = keep & (~keep + 8'd1);
    return keep != 8'd0 && ((keep + lowest) & keep) == 8'd0;
  endfunction

  function automatic int lowest_lane(input logic [7:0] keep);
    for (int lane = 0; lane < 8; lane++) begin
      if (keep[lane]) begin
        return lane;
      end
    end
    return 0;
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  function automatic beat_t make_beat(input logic [1:0] code, input int lane, input int run);
    beat_t beat;
    beat.data = random_word();
    beat.keep = 8'(((1 << run) - 1) << lane);
    beat.last = 1'b0;
    beat.user = code;
    return beat;
  endfunction

  function automatic beat_t empty_beat();
    beat_t beat;
    beat.data = random_word();
    beat.keep = 8'd0;
    beat.last = 1'b0;
    beat.user = 2'($urandom_range(3));
    return beat;
  endfunction

  // split one section into beats, as random runs or as guest buffers
  function automatic void split_section(input logic [1:0] code, input int length, input bit buffers);
    int left = length;
    while (left > 0) begin
      if (buffers) begin
        int size = pick(1, 300);
        int address = pick(0, 7);
        if (size > left) begin
          size = left;
        end
        left -= size;
        while (size > 0) begin
          int lane = address % 8;
          int run = 8 - lane;
          if (run > size) begin
            run = size;
          end
          scratch.push_back(make_beat(code, lane, run));
          address += run;
          size -= run;
          if (chance(empty_rate)) begin
            scratch.push_back(empty_beat());
          end
        end
      end else begin
        int run = chance(40) ? 8 : pick(1, 8);
        int lane;
        if (run > left) begin
          run = left;
        end
        lane = pick(0, 8 - run);
        scratch.push_back(make_beat(code, lane, run));
        left -= run;
        if (chance(empty_rate)) begin
          scratch.push_back(empty_beat());
        end
      end
    end
  endfunction

  function automatic int first_data_beat(input int from);
    for (int index = from; index < scratch.size(); index++) begin
      if (scratch[index].keep != 8'd0) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic int random_data_beat();
    int count = 0;
    int chosen;
    for (int index = 0; index < scratch.size(); index++) begin
      if (scratch[index].keep != 8'd0) begin
        count++;
      end
    end
    if (count == 0) begin
      return -1;
    end
    chosen = pick(0, count - 1);
    for (int index = 0; index < scratch.size(); index++) begin
      if (scratch[index].keep != 8'd0) begin
        if (chosen == 0) begin
          return index;
        end
        chosen--;
      end
    end
    return -1;
  endfunction

  function automatic logic [1:0] other_code(input logic [1:0] code);
    logic [1:0] codes [3] = '{2'b01, 2'b00, 2'b10};
    logic [1:0] choice;
    do begin
      choice = codes[$urandom_range(2)];
    end while (choice == code);
    return choice;
  endfunction

  // returns the fault kind actually applied
  function automatic int inject(input int kind);
    int index;
    case (kind)
      WRONG_SECTION: begin
        index = random_data_beat();
        if (index < 0) begin
          return GOOD;
        end
        scratch[index].user = other_code(scratch[index].user);
      end
      AFTER_COMPLETE: begin
        scratch.push_back(make_beat(2'($urandom_range(2)), pick(0, 3), pick(1, 4)));
      end
      CODE_THREE: begin
        index = random_data_beat();
        if (index < 0) begin
          return GOOD;
        end
        scratch[index].user = 2'b11;
      end
      SPLIT_KEEP: begin
        logic [7:0] keep;
        index = random_data_beat();
        if (index < 0) begin
          return GOOD;
        end
        do begin
          keep = 8'($urandom_range(255));
        end while (keep == 8'd0 || contiguous(keep));
        scratch[index].keep = keep;
      end
      TOO_MANY: begin
        int candidates [$];
        for (int beat = 0; beat < scratch.size(); beat++) begin
          int next = first_data_beat(beat + 1);
          if (scratch[beat].keep != 8'd0 && ones(scratch[beat].keep) < 8 && (next < 0 || scratch[next].user != scratch[beat].user)) begin
            candidates.push_back(beat);
          end
        end
        if (candidates.size() == 0) begin
          return inject(CODE_THREE);
        end
        index = candidates[$urandom_range(candidates.size() - 1)];
        if (scratch[index].keep[7]) begin
          scratch[index].keep = scratch[index].keep | (scratch[index].keep >> 1);
        end else begin
          scratch[index].keep = scratch[index].keep | (scratch[index].keep << 1);
        end
      end
      EARLY_LAST: begin
        int final_beat = -1;
        for (int beat = 0; beat < scratch.size(); beat++) begin
          if (scratch[beat].keep != 8'd0) begin
            final_beat = beat;
          end
        end
        if (final_beat <= 0) begin
          return inject(EARLY_EMPTY_LAST);
        end
        do begin
          index = pick(0, final_beat - 1);
        end while (scratch[index].keep == 8'd0);
        scratch[index].last = 1'b1;
        while (scratch.size() > index + 1) begin
          void'(scratch.pop_back());
        end
      end
      EARLY_EMPTY_LAST: begin
        int final_beat = -1;
        beat_t beat;
        for (int position = 0; position < scratch.size(); position++) begin
          if (scratch[position].keep != 8'd0) begin
            final_beat = position;
          end
        end
        if (final_beat < 0) begin
          return GOOD;
        end
        index = pick(0, final_beat);
        while (scratch.size() > index) begin
          void'(scratch.pop_back());
        end
        beat = empty_beat();
        beat.last = 1'b1;
        scratch.push_back(beat);
      end
      default: begin
      end
    endcase
    return kind;
  endfunction

  // reference model: the words that the beats of one request give
  function automatic void expect_request(input int request);
    int          lengths [3];
    logic [1:0]  codes [3] = '{2'b01, 2'b00, 2'b10};
    int          section = 0;
    int          passed = 0;
    logic [7:0]  pending [$];
    bit          faulted = 0;
    bit          rejected = reject_of[request] != 2'd0;
    word_t       word;
    int          text_words;

    lengths[0] = aad_of[request];
    lengths[1] = pay_of[request];
    lengths[2] = decrypt_of[request] ? 16 : 0;
    while (section < 3 && lengths[section] == 0) begin
      section++;
    end

    word = '0;
    word.request = 16'(request);
    word.kind = 2'd1;
    text_words = (aad_of[request] + 7) / 8 + (pay_of[request] + 7) / 8;
    word.data[23:0] = 24'(pay_of[request]);
    word.data[39:24] = 16'(aad_of[request]);
    word.data[40] = decrypt_of[request];
    word.data[41] = held_of[request];
    word.data[43:42] = reject_of[request];
    expect_queue.push_back(word);

    foreach (scratch[index]) begin
      beat_t beat = scratch[index];
      int    count = ones(beat.keep);
      bit    bad;
      int    after;
      int    next;
      if (rejected || faulted) begin
        continue;
      end
      if (count == 0) begin
        if (beat.last && section != 3) begin
          faulted = 1;
        end
        continue;
      end
      bad = beat.user == 2'b11 || !contiguous(beat.keep) || section == 3;
      if (!bad) begin
        bad = beat.user != codes[section] || count > lengths[section] - passed;
      end
      if (!bad && beat.last) begin
        after = passed + count;
        next = section + 1;
        while (next < 3 && lengths[next] == 0) begin
          next++;
        end
        bad = after != lengths[section] || next != 3;
      end
      if (bad) begin
        faulted = 1;
        continue;
      end
      for (int lane = lowest_lane(beat.keep); lane < 8 && beat.keep[lane]; lane++) begin
        pending.push_back(beat.data[8*lane +: 8]);
      end
      passed += count;
      while (pending.size() > 8 || (pending.size() == 8 && passed != lengths[section])) begin
        word = '0;
        word.request = 16'(request);
        word.section = codes[section];
        word.bytes = 4'd8;
        for (int lane = 0; lane < 8; lane++) begin
          word.data[8*lane +: 8] = pending.pop_front();
        end
        expect_queue.push_back(word);
      end
      if (passed == lengths[section]) begin
        word = '0;
        word.request = 16'(request);
        word.section = codes[section];
        word.bytes = 4'(pending.size());
        word.sec_last = 1'b1;
        for (int lane = 0; lane < 8; lane++) begin
          if (pending.size() > 0) begin
            word.data[8*lane +: 8] = pending.pop_front();
          end
        end
        expect_queue.push_back(word);
        passed = 0;
        section++;
        while (section < 3 && lengths[section] == 0) begin
          section++;
        end
      end
    end

    word = '0;
    word.request = 16'(request);
    word.kind = 2'd2;
    word.fault = faulted;
    expect_queue.push_back(word);
  endfunction

  // one request: header beats, payload beats and expected words
  function automatic void add_request(input int fault_kind, input int header_form, input bit invalid, input int aad, input int pay, input bit decrypt, input bit buffers);
    int           request = request_count;
    header_t      beat;
    logic [127:0] first;
    logic [127:0] last;
    int           text_words;
    int           offset;

    request_count++;
    first = {random_word(), random_word()};
    last = {random_word(), random_word()};
    offset = aad + pay;
    if (header_form == HEADER_OFFSET) begin
      offset = offset + pick(1, 100);
    end
    if (header_form == HEADER_WRAP) begin
      aad = 16'hffff;
      pay = 24'hffff00;
      offset = (aad + pay) % (1 << 24);
    end
    first[95:0] = {$urandom(), $urandom(), $urandom()};
    first[104:96] = 9'($urandom_range(511));
    first[105] = decrypt;
    last[15:0] = 16'($urandom());
    last[31:16] = 16'(aad);
    last[55:32] = 24'(pay);
    last[79:56] = 24'(offset);

    case (header_form)
      HEADER_ONE: begin
        beat.data = last;
        beat.last = 1'b1;
        header_queue.push_back(beat);
        first = last;
      end
      HEADER_THREE: begin
        beat.data = first;
        beat.last = 1'b0;
        header_queue.push_back(beat);
        beat.data = {random_word(), random_word()};
        header_queue.push_back(beat);
        beat.data = last;
        beat.last = 1'b1;
        header_queue.push_back(beat);
      end
      default: begin
        beat.data = first;
        beat.last = 1'b0;
        header_queue.push_back(beat);
        beat.data = last;
        beat.last = 1'b1;
        header_queue.push_back(beat);
      end
    endcase

    iv_of[request] = first[95:0];
    session_of[request] = first[104:96];
    decrypt_of[request] = first[105];
    id_of[request] = last[15:0];
    aad_of[request] = int'(last[31:16]);
    pay_of[request] = int'(last[55:32]);
    fault_of[request] = header_form != HEADER_GOOD;
    text_words = (aad_of[request] + 7) / 8 + (pay_of[request] + 7) / 8;
    held_of[request] = decrypt_of[request] && !fault_of[request] && text_words <= 1024;
    reject_of[request] = fault_of[request] ? 2'd1 : invalid ? 2'd2 : 2'd0;
    blocks_of[request] = reject_of[request] != 2'd0 ? 0 : (pay_of[request] + 15) / 16;
    used_of[request] = 0;
    measured_of[request] = measure;
    lone_of[request] = lone;
    desc_cycle_of[request] = 32'h7fffffff;

    scratch.delete();
    if (reject_of[request] != 2'd0) begin
      int count = pick(1, 4);
      for (int index = 0; index < count; index++) begin
        beat_t junk;
        junk.data = random_word();
        junk.keep = 8'($urandom_range(255));
        junk.user = 2'($urandom_range(3));
        junk.last = index == count - 1;
        scratch.push_back(junk);
      end
    end else begin
      split_section(2'b01, aad_of[request], buffers);
      split_section(2'b00, pay_of[request], buffers);
      if (decrypt_of[request]) begin
        split_section(2'b10, 16, buffers);
      end
      void'(inject(fault_kind));
      if (scratch.size() == 0 || !scratch[scratch.size() - 1].last) begin
        if (scratch.size() == 0 || chance(15)) begin
          beat_t closing = empty_beat();
          closing.last = 1'b1;
          scratch.push_back(closing);
        end else begin
          scratch[scratch.size() - 1].last = 1'b1;
        end
      end
    end

    expect_request(request);
    foreach (scratch[index]) begin
      beat_queue.push_back(scratch[index]);
    end
  endfunction

  function automatic void add_random_request();
    int kind = chance(20) ? pick(1, 7) : GOOD;
    int form = chance(8) ? pick(1, 3) : HEADER_GOOD;
    bit invalid = chance(5);
    int aad = chance(30) ? 0 : pick(1, 40);
    int pay = chance(15) ? 0 : pick(1, 200);
    bit decrypt = chance(50);
    add_request(kind, form, invalid, aad, pay, decrypt, chance(50));
  endfunction

  // header port
  always @(posedge clk) begin
    if (rst) begin
      hdr_valid <= 1'b0;
    end else begin
      automatic bit taken = hdr_valid && hdr_ready;
      if (taken) begin
        void'(header_queue.pop_front());
      end
      if (!hdr_valid || taken) begin
        if (header_queue.size() > 0 && chance(header_rate)) begin
          hdr_valid <= 1'b1;
          hdr_data <= header_queue[0].data;
          hdr_last <= header_queue[0].last;
        end else begin
          hdr_valid <= 1'b0;
        end
      end
    end
  end

  // payload port
  int beat_request;
  int ks_seen;
  int tm_seen;

  always @(posedge clk) begin
    if (rst) begin
      in_tvalid <= 1'b0;
      beat_request = 0;
    end else begin
      automatic bit taken = in_tvalid && in_tready;
      if (taken && reject_of[beat_request] == 2'd0) begin
        if (desc_cycle_of[beat_request] >= cycle) begin
          $display("ERROR cycle %0d: beat of request %0d taken at the port before its descriptor", cycle, beat_request);
          errors++;
        end else if (tm_seen < j0_of[beat_request] + 1) begin
          $display("ERROR cycle %0d: beat of request %0d taken at the port before its J0", cycle, beat_request);
          errors++;
        end
      end
      if (taken && measure) begin
        if (port_beats == 0) begin
          port_first = cycle;
        end
        port_beats++;
        port_last_at = cycle;
      end
      if (taken) begin
        void'(beat_queue.pop_front());
        if (in_tlast) begin
          last_taken_of[beat_request] = cycle;
          beat_request++;
        end
      end
      if (!in_tvalid || taken) begin
        if (beat_queue.size() > 0 && chance(beat_rate)) begin
          in_tvalid <= 1'b1;
          in_tdata <= beat_queue[0].data;
          in_tkeep <= beat_queue[0].keep;
          in_tlast <= beat_queue[0].last;
          in_tuser <= beat_queue[0].user;
        end else begin
          in_tvalid <= 1'b0;
        end
      end
    end
  end

  // orderer and session table
  logic [5:0] next_slot;
  bit         desc_offer;
  int         ks_running;
  int         j0_running;

  assign alloc_slot = next_slot;
  assign desc_valid = desc_offer && desc_ready;

  always @(posedge clk) begin
    if (rst) begin
      alloc_ready <= 1'b0;
      req_ready <= 1'b0;
      next_slot <= 6'd0;
      desc_offer <= 1'b0;
      ks_running = 0;
      j0_running = 0;
    end else begin
      if (alloc_valid && alloc_ready) begin
        automatic int request = alloc_index;
        logic [127:0] record;
        record = '0;
        record[15:0] = id_of[request];
        record[31:16] = 16'(aad_of[request]);
        record[55:32] = 24'(pay_of[request]);
        record[56] = decrypt_of[request];
        record[57] = fault_of[request];
        record[58] = held_of[request];
        record[77:64] = 14'((aad_of[request] + 7) / 8);
        record[91:78] = 14'((aad_of[request] + 7) / 8 - 1);
        record[113:92] = 22'((aad_of[request] + 7) / 8 + (pay_of[request] + 7) / 8 - 1);
        if (alloc_record !== record || alloc_id !== id_of[request]) begin
          $display("ERROR cycle %0d: record of request %0d is %h, expected %h", cycle, request, alloc_record, record);
          errors++;
        end
        slot_of[request] = next_slot;
        alloc_index++;
        next_slot <= next_slot + 6'($urandom_range(1, 3));
      end
      if (req_valid && req_ready) begin
        automatic int request = req_index;
        if (req_index >= alloc_index) begin
          $display("ERROR cycle %0d: session request %0d before its slot", cycle, request);
          errors++;
        end
        if (req_slot !== slot_of[request] || req_iv !== iv_of[request] || req_session !== session_of[request] || req_decrypt !== decrypt_of[request] || req_aad_len !== 16'(aad_of[request]) || req_pay_len !== 24'(pay_of[request]) || req_hdr_fault !== fault_of[request]) begin
          $display("ERROR cycle %0d: session request %0d has wrong fields", cycle, request);
          errors++;
        end
        session_request.push_back(request);
        session_time.push_back(cycle + pick(1, 6));
        req_index++;
      end
      alloc_ready <= chance(alloc_rate);
      req_ready <= chance(req_rate);

      if (desc_valid) begin
        automatic int request = session_request.pop_front();
        void'(session_time.pop_front());
        if (reject_of[request] == 2'd0) begin
          ks_base_of[request] = ks_running;
          j0_of[request] = j0_running;
          ks_running += blocks_of[request];
          j0_running++;
          j0_ready_of[request] = cycle + j0_delay;
          ks_todo.push_back(request);
        end
        desc_cycle_of[request] = cycle;
        desc_index++;
      end
      desc_offer <= 1'b0;
      if (session_request.size() > 0) begin
        automatic int request = session_request[0];
        if (cycle >= session_time[0] && chance(desc_rate)) begin
          desc_offer <= 1'b1;
          desc_slot <= slot_of[request];
          desc_decrypt <= decrypt_of[request];
          desc_aad_len <= 16'(aad_of[request]);
          desc_pay_len <= 24'(pay_of[request]);
          desc_reject <= reject_of[request];
        end
      end
    end
  end

  // orderer slot releases, in order and some cycles after each end word
  int release_due [$];
  int release_delay_max;
  bit release_hold;
  int outstanding;
  int outstanding_max;

  always @(posedge clk) begin
    if (rst) begin
      slot_release <= 1'b0;
      outstanding = 0;
      outstanding_max = 0;
    end else begin
      if (hdr_valid && hdr_ready && hdr_last) begin
        if (outstanding >= 64) begin
          $display("ERROR cycle %0d: header taken while 64 requests are outstanding", cycle);
          errors++;
        end
        outstanding++;
      end
      if (slot_release) begin
        outstanding--;
      end
      if (outstanding > outstanding_max) begin
        outstanding_max = outstanding;
      end
      slot_release <= 1'b0;
      if (!release_hold && release_due.size() > 0 && cycle >= release_due[0]) begin
        void'(release_due.pop_front());
        slot_release <= 1'b1;
      end
    end
  end

  // keystream unit: J0 then the counter blocks of each request, with credits
  int ks_issued;
  int tm_issued;
  int ks_consumed;
  int tm_consumed;
  int ks_gap;
  bit j0_sent;
  int blocks_sent;

  always @(posedge clk) begin
    if (rst) begin
      ks_push <= 1'b0;
      tm_push <= 1'b0;
      ks_issued = 0;
      tm_issued = 0;
      ks_gap = 0;
      j0_sent = 0;
      blocks_sent = 0;
    end else begin
      ks_push <= 1'b0;
      tm_push <= 1'b0;
      if (ks_gap > 0) begin
        ks_gap--;
      end else if (ks_todo.size() > 0) begin
        automatic int request = ks_todo[0];
        if (!j0_sent) begin
          if (tm_issued - tm_consumed < 4 && cycle >= j0_ready_of[request]) begin
            tm_push <= 1'b1;
            tm_issued++;
            j0_sent = 1;
            ks_gap = pick(0, ks_gap_max);
          end
        end else if (blocks_sent < blocks_of[request]) begin
          if (ks_issued - ks_consumed < 10) begin
            ks_push <= 1'b1;
            ks_issued++;
            blocks_sent++;
            ks_gap = pick(0, ks_gap_max);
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

  // realigner intake checks: mask and key stream in place before a beat is taken
  int realign_request;
  int realign_bytes;

  always @(posedge clk) begin
    if (rst) begin
      realign_request = -1;
      realign_bytes = 0;
    end else begin
      if (dut.u_realign.start) begin
        realign_request++;
        realign_bytes = 0;
      end
      if (dut.u_realign.open && dut.u_realign.beat_valid && !dut.u_realign.beat_ready) begin
        if (dut.u_realign.drop) begin
          $display("ERROR cycle %0d: beat of a dropped request held", cycle);
          errors++;
        end
        if (!dut.u_realign.gate) begin
          gate_waits++;
        end
        if (measure) begin
          stall_cycles++;
        end
      end
      if (dut.u_realign.take && !dut.u_realign.drop) begin
        if (tm_seen < j0_of[realign_request] + 1) begin
          $display("ERROR cycle %0d: beat of request %0d taken before its J0", cycle, realign_request);
          errors++;
        end
      end
      if (dut.u_realign.merge && dut.u_realign.section == 2'b00) begin
        int needed;
        realign_bytes += int'(dut.u_realign.count);
        needed = (realign_bytes + 15) / 16;
        if (ks_seen < ks_base_of[realign_request] + needed) begin
          $display("ERROR cycle %0d: payload beat of request %0d taken before its key stream", cycle, realign_request);
          errors++;
        end
      end
      if (dut.u_realign.take && measure) begin
        if (measured_beats == 0) begin
          measured_first = cycle;
        end
        measured_beats++;
        measured_last = cycle;
      end
    end
  end

  // combiner: compare words, use and discard key stream
  int   word_count;
  int   pay_words;
  int   discard;
  int   presented_at;
  int   last_data_at;
  bit   presented;

  always @(posedge clk) begin
    if (rst) begin
      word_ready <= 1'b0;
      ks_consumed = 0;
      tm_consumed = 0;
      discard = 0;
      presented = 0;
      last_data_at = -1;
    end else begin
      if (word_valid && !presented) begin
        presented_at = cycle;
        presented = 1;
      end
      if (word_valid && word_ready) begin
        word_t expected;
        int    request;
        presented = 0;
        last_progress = cycle;
        if (expect_queue.size() == 0) begin
          $display("ERROR cycle %0d: word with none expected", cycle);
          errors++;
        end else begin
          expected = expect_queue.pop_front();
          request = int'(expected.request);
          if (expected.kind == 2'd1) begin
            expected.data[49:44] = slot_of[request];
            pay_words = 0;
          end
          if (word_data !== expected.data || word_kind !== expected.kind || (word_kind == 2'd0 && (word_bytes !== expected.bytes || word_section !== expected.section || word_sec_last !== expected.sec_last)) || (word_kind == 2'd2 && word_fault !== expected.fault)) begin
            $display("ERROR cycle %0d: request %0d word %0d is %h bytes %0d section %b kind %0d last %b fault %b, expected %h bytes %0d section %b kind %0d last %b fault %b", cycle, request, word_count, word_data, word_bytes, word_section, word_kind, word_sec_last, word_fault, expected.data, expected.bytes, expected.section, expected.kind, expected.sec_last, expected.fault);
            errors++;
          end
          if (reject_of[request] == 2'd0 && expected.kind != 2'd1 && tm_seen < j0_of[request] + 1) begin
            $display("ERROR cycle %0d: word of request %0d before its J0", cycle, request);
            errors++;
          end
          if (expected.kind == 2'd0) begin
            last_data_at = presented_at;
          end
          if (expected.kind == 2'd0 && expected.section == 2'b00) begin
            automatic int needed = (8 * pay_words + int'(expected.bytes) + 15) / 16;
            if (ks_seen < ks_base_of[request] + needed) begin
              $display("ERROR cycle %0d: payload word %0d of request %0d before its key stream", cycle, pay_words, request);
              errors++;
            end
            if (pay_words % 2 == 1 || expected.sec_last) begin
              ks_consumed++;
              used_of[request]++;
            end
            pay_words++;
          end
          if (expected.kind == 2'd2) begin
            release_due.push_back(cycle + pick(1, release_delay_max));
            if (reject_of[request] == 2'd0) begin
              discard += blocks_of[request] - used_of[request];
              tm_consumed++;
            end
            if (expected.fault) begin
              faults_seen++;
            end
            if (reject_of[request] != 2'd0) begin
              rejects_seen++;
            end
            if (lone_of[request]) begin
              if (presented_at - last_taken_of[request] > lone_latency_max) begin
                lone_latency_max = presented_at - last_taken_of[request];
              end
              lone_count++;
            end
            if (measured_of[request]) begin
              automatic int data_latency = (last_data_at >= 0 ? last_data_at : presented_at) - last_taken_of[request];
              automatic int end_latency = presented_at - last_taken_of[request];
              if (data_latency > data_latency_max) begin
                data_latency_max = data_latency;
              end
              if (end_latency > end_latency_max) begin
                end_latency_max = end_latency;
              end
              if (data_latency >= 0 && data_latency < 8) begin
                data_latency_count[data_latency]++;
              end
            end
            last_data_at = -1;
          end
          word_count++;
        end
      end
      if (discard > 0 && ks_seen > ks_consumed) begin
        discard--;
        ks_consumed++;
      end
      word_ready <= chance(word_rate);
    end
  end

  // pushes as the design counts them, one edge after the pulse starts
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      ks_seen <= 0;
      tm_seen <= 0;
    end else begin
      ks_seen <= ks_seen + int'(ks_push);
      tm_seen <= tm_seen + int'(tm_push);
    end
  end

  task automatic settle(input string name);
    while (expect_queue.size() > 0 && cycle - last_progress < 20000) begin
      @(posedge clk);
    end
    if (expect_queue.size() > 0) begin
      $display("ERROR %s: no progress, %0d words outstanding, %0d beats and %0d header beats unsent", name, expect_queue.size(), beat_queue.size(), header_queue.size());
      errors++;
      expect_queue.delete();
    end
    repeat (20) @(posedge clk);
  endtask

  task automatic set_rates(input int header, input int beat, input int word, input int other, input int gap);
    header_rate = header;
    beat_rate = beat;
    word_rate = word;
    alloc_rate = other;
    req_rate = other;
    desc_rate = other;
    ks_gap_max = gap;
  endtask

  initial begin
    cycle = 0;
    errors = 0;
    request_count = 0;
    alloc_index = 0;
    req_index = 0;
    desc_index = 0;
    word_count = 0;
    measure = 0;
    empty_rate = 5;
    j0_delay = 0;
    lone = 0;
    release_delay_max = 40;
    release_hold = 0;
    port_beats = 0;
    lone_latency_max = 0;
    lone_count = 0;
    stall_cycles = 0;
    measured_beats = 0;
    data_latency_max = 0;
    end_latency_max = 0;
    faults_seen = 0;
    rejects_seen = 0;
    gate_waits = 0;
    foreach (data_latency_count[index]) begin
      data_latency_count[index] = 0;
    end
    set_rates(70, 70, 70, 70, 3);
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);
    last_progress = cycle;

    // every fault, each followed by a good request
    for (int kind = 1; kind <= 7; kind++) begin
      for (int repeat_count = 0; repeat_count < 6; repeat_count++) begin
        add_request(kind, HEADER_GOOD, 0, pick(0, 30), pick(0, 90), chance(50), chance(50));
        add_request(GOOD, HEADER_GOOD, 0, pick(0, 30), pick(1, 90), chance(50), chance(50));
      end
    end

    // rejected requests, each followed by a good one
    for (int form = 1; form <= 4; form++) begin
      add_request(GOOD, form, 0, pick(0, 30), pick(0, 90), chance(50), 0);
      add_request(GOOD, HEADER_GOOD, 0, pick(0, 30), pick(1, 90), chance(50), 0);
    end
    add_request(GOOD, HEADER_GOOD, 1, 20, 50, 1, 0);
    add_request(GOOD, HEADER_GOOD, 0, 20, 50, 1, 0);

    // empty requests and the edges of held
    add_request(GOOD, HEADER_GOOD, 0, 0, 0, 0, 0);
    add_request(GOOD, HEADER_GOOD, 0, 0, 0, 0, 0);
    add_request(GOOD, HEADER_GOOD, 0, 0, 0, 1, 0);
    add_request(GOOD, HEADER_GOOD, 0, 0, 8192, 1, 1);
    add_request(GOOD, HEADER_GOOD, 0, 13, 8179, 1, 1);
    add_request(GOOD, HEADER_GOOD, 0, 16, 8176, 0, 1);
    settle("directed");

    // the longest AAD and payload, whose word counts need 14 and 22 bits
    add_request(GOOD, HEADER_GOOD, 0, 65535, 8, 1, 0);
    add_request(GOOD, HEADER_GOOD, 0, 65529, 0, 1, 0);
    add_request(GOOD, HEADER_GOOD, 0, 65528, 0, 1, 0);
    add_request(GOOD, HEADER_GOOD, 0, 0, 16777209, 1, 0);
    settle("longest");

    // random mix under back-pressure
    for (int index = 0; index < 400; index++) begin
      add_random_request();
    end
    settle("random");

    // slot window: with releases held the header port closes at 64 and opens on the next release
    while (release_due.size() > 0) begin
      @(posedge clk);
    end
    repeat (2) @(posedge clk);
    set_rates(100, 100, 100, 100, 0);
    release_hold = 1;
    for (int index = 0; index < 70; index++) begin
      add_request(GOOD, HEADER_GOOD, 0, pick(0, 8), pick(0, 24), chance(50), 0);
    end
    repeat (3000) @(posedge clk);
    if (outstanding != 64 || header_queue.size() != 12) begin
      $display("ERROR window: %0d requests outstanding and %0d header beats unsent with releases held, expected 64 and 12", outstanding, header_queue.size());
      errors++;
    end
    release_hold = 0;
    settle("window");
    set_rates(70, 70, 70, 70, 3);

    // slow key stream: the payload waits for its blocks
    set_rates(90, 100, 100, 100, 25);
    for (int index = 0; index < 30; index++) begin
      add_request(chance(20) ? pick(1, 7) : GOOD, HEADER_GOOD, 0, pick(0, 20), pick(1, 120), chance(50), chance(50));
    end
    settle("gating");

    // lone short requests on an idle parser, J0 late: the port holds every beat
    set_rates(100, 100, 100, 100, 0);
    j0_delay = 30;
    lone = 1;
    for (int index = 0; index < 4; index++) begin
      add_request(GOOD, HEADER_GOOD, 0, 0, 0, 0, 0);
      settle("lone");
      add_request(GOOD, HEADER_GOOD, 0, 0, pick(1, 16), 0, 0);
      settle("lone");
      add_request(GOOD, HEADER_GOOD, 0, 0, 16, 0, 0);
      settle("lone");
      add_request(GOOD, HEADER_GOOD, 0, pick(1, 16), 0, 0, 0);
      settle("lone");
      add_request(GOOD, HEADER_GOOD, 0, 0, 0, 1, 0);
      settle("lone");
      add_request(GOOD, HEADER_GOOD, 0, 0, pick(1, 16), 1, 0);
      settle("lone");
      add_request(GOOD, HEADER_GOOD, 0, 20, 60, index % 2 == 1, 1);
      settle("lone");
      add_request(GOOD, HEADER_GOOD, 1, 0, 16, 0, 0);
      settle("lone");
    end
    lone = 0;
    j0_delay = 0;

    // full rate at any alignment
    set_rates(100, 100, 100, 100, 0);
    empty_rate = 0;
    measure = 1;
    for (int index = 0; index < 8; index++) begin
      add_request(GOOD, HEADER_GOOD, 0, pick(0, 40), pick(1000, 4096), chance(50), 1);
    end
    settle("throughput");
    measure = 0;

    $display("parser_tb: %0d requests, %0d words, %0d cut, %0d rejected, %0d cycles waiting on key stream", request_count, word_count, faults_seen, rejects_seen, gate_waits);
    $display("parser_tb: at most %0d requests outstanding", outstanding_max);
    $display("parser_tb: full-rate run took %0d beats in %0d cycles with %0d stalls inside requests", measured_beats, measured_last - measured_first + 1, stall_cycles);
    $display("parser_tb: the port took %0d beats of the full-rate run in %0d cycles", port_beats, port_last_at - port_first + 1);
    $display("parser_tb: lone requests: end word %0d cycles after the last port beat at most, over %0d requests", lone_latency_max, lone_count);
    $display("parser_tb: last data word %0d cycles after the last beat at most (%0d at 0, %0d at 1, %0d at 2, %0d at 3), end word %0d", data_latency_max, data_latency_count[0], data_latency_count[1], data_latency_count[2], data_latency_count[3], end_latency_max);
    if (stall_cycles != 0) begin
      $display("ERROR: stalls at full rate");
      errors++;
    end
    if (data_latency_max > 3 || end_latency_max > 4) begin
      $display("ERROR: latency too long");
      errors++;
    end
    if (lone_latency_max > 4) begin
      $display("ERROR: lone requests taken at the port ahead of their J0 or key stream");
      errors++;
    end
    if (port_last_at - port_first > measured_last - measured_first) begin
      $display("ERROR: the port took longer than the realigner over the full-rate run");
      errors++;
    end
    if (ks_seen != ks_issued || ks_consumed != ks_seen || tm_consumed != tm_seen) begin
      $display("ERROR: key stream blocks %0d issued, %0d pushed, %0d used; masks %0d pushed, %0d used", ks_issued, ks_seen, ks_consumed, tm_seen, tm_consumed);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
