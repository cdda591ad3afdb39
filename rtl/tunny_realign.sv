module tunny_realign (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [63:0] beat_data,
  input  logic [7:0]  beat_keep,
  input  logic        beat_last,
  input  logic [1:0]  beat_code,
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [5:0]  desc_slot,
  input  logic        desc_decrypt,
  input  logic [15:0] desc_aad_len,
  input  logic [23:0] desc_pay_len,
  input  logic [1:0]  desc_reject,
  input  logic        ks_push,
  input  logic        tm_push,
  input  logic        port_last,
  output logic        port_admit,
  output logic        port_admit_next,
  output logic        word_valid,
  input  logic        word_ready,
  output logic [63:0] word_data,
  output logic [3:0]  word_bytes,
  output logic [1:0]  word_section,
  output logic [1:0]  word_kind,
  output logic        word_sec_last,
  output logic        word_fault
);

  localparam logic [1:0] AAD = 2'b01;
  localparam logic [1:0] PAYLOAD = 2'b00;
  localparam logic [1:0] TAG = 2'b10;
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;

  // request state
  logic        open;
  logic        end_due;
  logic        drop;
  logic        cut;
  logic        rejected;
  logic [1:0]  section;
  logic        finished;
  logic [23:0] remain;
  logic [23:0] pay_len;
  logic        pay_nonzero;
  logic        decrypt;
  logic [3:0]  phase;
  logic [20:0] blocks_left;

  // blocks and masks ahead
  logic [23:0] ks_ahead;
  logic [7:0]  tm_ahead;

  // word slots
  logic        head;
  logic [1:0]  full_count;
  logic        partial;
  logic [2:0]  fill;
  logic [63:0] slot_data [2];
  logic [3:0]  slot_bytes [2];
  logic [1:0]  slot_section [2];
  logic [1:0]  slot_kind [2];
  logic        slot_last [2];
  logic        slot_fault [2];

  // beat decode
  logic       nonempty;
  logic       contiguous;
  logic [2:0] first_lane;
  logic [3:0] count;
  logic [7:0] below;
  logic [7:0] above;
  logic [8:0] at_least;

  always_comb begin
    first_lane = 3'd0;
    for (int lane = 7; lane >= 0; lane--) begin
      if (beat_keep[lane]) begin
        first_lane = 3'(lane);
      end
    end
  end

  always_comb begin
    count = 4'd0;
    for (int lane = 0; lane < 8; lane++) begin
      count = count + {3'd0, beat_keep[lane]};
    end
  end

  // holes in the keep
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      below[lane] = |(beat_keep & 8'((1 << lane) - 1));
      above[lane] = |(beat_keep & ~8'((2 << lane) - 1));
    end
  end

  assign contiguous = !(|(below & above & ~beat_keep));

  // the decision compares the byte count through runs of set lanes rather than through an adder, to keep it short.
  always_comb begin
    at_least[0] = 1'b1;
    for (int run = 1; run <= 8; run++) begin
      at_least[run] = 1'b0;
      for (int lane = 0; lane + run <= 8; lane++) begin
        at_least[run] = at_least[run] | ((beat_keep & 8'(((1 << run) - 1) << lane)) == 8'(((1 << run) - 1) << lane));
      end
    end
  end

  function automatic logic reaches(input logic [8:0] runs, input logic [4:0] amount);
    return amount <= 5'd8 && runs[amount[3:0]];
  endfunction

  assign nonempty = at_least[1];

  // format checks
  logic remain_small;
  logic too_many;
  logic exact;
  logic wrong_section;
  logic next_finished;
  logic section_end;
  logic done_after;
  logic bad;

  assign remain_small = remain[23:4] == 20'd0;
  assign too_many = remain_small && reaches(at_least, {1'b0, remain[3:0]} + 5'd1);
  assign exact = remain_small && reaches(at_least, {1'b0, remain[3:0]}) && !reaches(at_least, {1'b0, remain[3:0]} + 5'd1);
  assign wrong_section = finished || beat_code != section;
  assign section_end = nonempty && exact;

  always_comb begin
    case (section)
      AAD:     next_finished = !pay_nonzero && !decrypt;
      PAYLOAD: next_finished = !decrypt;
      default: next_finished = 1'b1;
    endcase
  end

  assign done_after = finished || (section_end && next_finished);
  assign bad = (nonempty && (!contiguous || wrong_section || too_many)) || (beat_last && !done_after);

  // key stream gating
  logic [4:0] span;
  logic       payload_beat;
  logic       ks_one;
  logic       ks_two;
  logic       key_ok;
  logic       mask_ok;
  logic       gate;

  assign span = {1'b0, phase} + {1'b0, count};
  assign payload_beat = nonempty && section == PAYLOAD;
  assign ks_one = !ks_ahead[23] && ks_ahead != 24'd0;
  assign ks_two = !ks_ahead[23] && ks_ahead[22:1] != 22'd0;
  assign key_ok = !payload_beat || (reaches(at_least, 5'd17 - {1'b0, phase}) ? ks_two : ks_one);
  assign mask_ok = !tm_ahead[7] && tm_ahead != 8'd0;
  assign gate = mask_ok && (bad || key_ok);

  // slot room after this cycle's pop
  logic       pop;
  logic       head_after;
  logic [1:0] full_after;
  logic       tail;
  logic [2:0] fill_now;
  logic [3:0] total;
  logic       spill;
  logic       room_one;
  logic       room_two;

  assign word_valid = full_count != 2'd0;
  assign pop = word_valid && word_ready;
  assign head_after = head ^ pop;
  assign full_after = full_count - {1'b0, pop};
  assign tail = head_after ^ full_after[0];
  assign fill_now = partial ? fill : 3'd0;
  assign total = {1'b0, fill_now} + count;
  assign spill = reaches(at_least, 5'd9 - {2'b0, fill_now});
  assign room_one = full_after != 2'd2;
  assign room_two = full_after == 2'd0;

  // beat acceptance
  logic data_beat;
  logic take;
  logic merge;
  logic cut_now;
  logic close;
  logic advance;

  assign data_beat = !drop && nonempty && !bad;
  assign beat_ready = open && (drop || (gate && (!data_beat || (spill ? room_two : room_one))));
  assign take = beat_valid && beat_ready;
  assign merge = take && data_beat;
  assign cut_now = take && !drop && bad;
  assign close = take && beat_last;
  assign advance = merge && section == PAYLOAD && span[4];

  // start and end words
  logic start;
  logic finish;

  assign start = !open && !end_due && desc_valid && room_one;
  assign finish = end_due && room_one;
  assign desc_ready = start;

  // descriptor decode
  logic [13:0] aad_words;
  logic [21:0] pay_words;
  logic [21:0] text_words;
  logic        held;
  logic [63:0] start_data;
  logic [1:0]  first_section;
  logic        first_finished;
  logic [23:0] first_remain;

  assign aad_words = 14'((17'(desc_aad_len) + 17'd7) >> 3);
  assign pay_words = 22'((25'(desc_pay_len) + 25'd7) >> 3);
  assign text_words = 22'(aad_words) + pay_words;
  assign held = desc_decrypt && desc_reject != 2'd1 && text_words <= 22'd1024;
  assign start_data = {14'd0, desc_slot, desc_reject, held, desc_decrypt, desc_aad_len, desc_pay_len};

  always_comb begin
    first_finished = 1'b0;
    if (desc_aad_len != 16'd0) begin
      first_section = AAD;
      first_remain = 24'(desc_aad_len);
    end else if (desc_pay_len != 24'd0) begin
      first_section = PAYLOAD;
      first_remain = desc_pay_len;
    end else begin
      first_section = TAG;
      first_remain = 24'd16;
      first_finished = !desc_decrypt;
    end
  end

  // section after the current one
  logic [1:0]  next_section;
  logic [23:0] next_remain;

  always_comb begin
    if (section == AAD && pay_nonzero) begin
      next_section = PAYLOAD;
      next_remain = pay_len;
    end else begin
      next_section = TAG;
      next_remain = 24'd16;
    end
  end

  // request control
  always_ff @(posedge clk) begin
    if (rst) begin
      open <= 1'b0;
      end_due <= 1'b0;
      drop <= 1'b0;
      cut <= 1'b0;
      rejected <= 1'b0;
      finished <= 1'b1;
      section <= AAD;
      phase <= 4'd0;
    end else begin
      if (start) begin
        open <= 1'b1;
        drop <= desc_reject != 2'd0;
        cut <= 1'b0;
        rejected <= desc_reject != 2'd0;
        section <= first_section;
        finished <= first_finished;
        phase <= 4'd0;
      end
      if (merge && section_end) begin
        section <= next_section;
        finished <= next_finished;
      end
      if (merge && section == PAYLOAD) begin
        phase <= span[3:0];
      end
      if (cut_now) begin
        cut <= 1'b1;
        drop <= 1'b1;
      end
      if (close) begin
        open <= 1'b0;
        end_due <= 1'b1;
      end
      if (finish) begin
        end_due <= 1'b0;
      end
    end
  end

  // request lengths
  logic length_clock;
  logic remain_clock;

  tunny_clock_gate u_length_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clock (length_clock)
  );

  always_ff @(posedge length_clock) begin
    pay_len <= desc_pay_len;
    pay_nonzero <= desc_pay_len != 24'd0;
    decrypt <= desc_decrypt;
  end

  tunny_clock_gate u_remain_gate (
    .clk         (clk),
    .enable      (start || merge),
    .test_enable (scan_en),
    .gated_clock (remain_clock)
  );

  always_ff @(posedge remain_clock) begin
    if (start) begin
      remain <= first_remain;
    end else if (section_end) begin
      remain <= next_remain;
    end else begin
      remain <= remain - 24'(count);
    end
  end

  // key stream blocks of the request
  logic [20:0] desc_blocks;
  logic        blocks_clock;

  assign desc_blocks = desc_reject != 2'd0 ? 21'd0 : 21'((25'(desc_pay_len) + 25'd15) >> 4);

  tunny_clock_gate u_blocks_gate (
    .clk         (clk),
    .enable      (start || advance),
    .test_enable (scan_en),
    .gated_clock (blocks_clock)
  );

  always_ff @(posedge blocks_clock) begin
    if (start) begin
      blocks_left <= desc_blocks;
    end else begin
      blocks_left <= blocks_left - 21'd1;
    end
  end

  // A closing request spends every block it has left, so the late blocks of a cut request still count against it.
  // the spend lands one cycle after the close to keep it off the beat decision. No beat of the next request is judged before then.
  logic [20:0] spend_due;
  logic        mask_due;
  logic [23:0] ks_base;
  logic [23:0] ks_less;
  logic        ks_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      spend_due <= 21'd0;
      mask_due <= 1'b0;
    end else begin
      spend_due <= close ? blocks_left - 21'(advance) : 21'd0;
      mask_due <= close && !rejected;
    end
  end

  assign ks_base = ks_ahead + 24'(ks_push) - 24'(spend_due);
  assign ks_less = ks_base - 24'd1;

  tunny_clock_gate u_ks_gate (
    .clk         (clk),
    .enable      (rst || ks_push || spend_due != 21'd0 || advance),
    .test_enable (scan_en),
    .gated_clock (ks_clock)
  );

  always_ff @(posedge ks_clock) begin
    if (rst) begin
      ks_ahead <= 24'd0;
    end else begin
      ks_ahead <= advance ? ks_less : ks_base;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tm_ahead <= 8'd0;
    end else begin
      tm_ahead <= tm_ahead + 8'(tm_push) - 8'(mask_due);
    end
  end

  // blocks pushed beyond those of the open request
  logic [23:0] ks_beyond;
  logic        beyond_clock;

  tunny_clock_gate u_beyond_gate (
    .clk         (clk),
    .enable      (rst || ks_push || start),
    .test_enable (scan_en),
    .gated_clock (beyond_clock)
  );

  always_ff @(posedge beyond_clock) begin
    if (rst) begin
      ks_beyond <= 24'd0;
    end else begin
      ks_beyond <= ks_beyond + 24'(ks_push) - (start ? 24'(desc_blocks) : 24'd0);
    end
  end

  // port admission
  // the port register can hold two beats ahead of the one taken, 24 bytes in all, so the port
  // waits for three key-stream blocks from the gate's block, or for all that its request has
  // left. A beat of the next request has at most one beat of that request ahead of it, so it
  // needs only the request's first block. The port runs at most one request ahead, and that
  // request's descriptor is then at the queue head.
  logic [1:0] port_requests;
  logic [1:0] port_ahead;
  logic       mask_owed;
  logic       mask_spare;
  logic       ks_three;
  logic       few_left;
  logic       current_keyed;
  logic       next_keyed;
  logic       current_ready;
  logic       next_ready;
  logic       admit;

  assign port_ahead = port_requests + 2'(port_last);
  assign mask_owed = open ? !rejected : mask_due;
  assign mask_spare = mask_owed ? (!tm_ahead[7] && tm_ahead[6:1] != 6'd0) : mask_ok;
  assign ks_three = !ks_ahead[23] && (ks_ahead[22:2] != 21'd0 || ks_ahead[1:0] == 2'd3);
  assign few_left = blocks_left[20:2] == 19'd0;
  assign current_keyed = blocks_left == 21'd0 || ks_three || (few_left && !ks_ahead[23] && ks_ahead[1:0] >= blocks_left[1:0]);
  assign next_keyed = desc_pay_len == 24'd0 || (!ks_beyond[23] && ks_beyond != 24'd0);
  assign current_ready = drop || (mask_ok && current_keyed);
  assign next_ready = desc_valid && (desc_reject != 2'd0 || (mask_spare && next_keyed));

  always_comb begin
    case (port_ahead)
      2'd0:    admit = open ? current_ready : next_ready;
      2'd1:    admit = open && next_ready;
      default: admit = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_requests <= 2'd0;
      port_admit <= 1'b0;
    end else begin
      port_requests <= port_ahead - 2'(close);
      port_admit <= admit;
    end
  end

  assign port_admit_next = !rst && admit;

  // beat placement
  logic [2:0]   shift;
  logic [127:0] doubled;
  logic [63:0]  rotated;
  logic [63:0]  keep_mask;
  logic [63:0]  first_mask;
  logic [63:0]  spill_mask;
  logic [63:0]  first_data;
  logic [63:0]  spill_data;
  logic         first_complete;
  logic [1:0]   completes;

  assign shift = fill_now - first_lane;
  assign doubled = {beat_data, beat_data} << {shift, 3'd0};
  assign rotated = doubled[127:64];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      keep_mask[8*lane +: 8] = {8{4'(lane) < {1'b0, fill_now}}};
      first_mask[8*lane +: 8] = {8{4'(lane) >= {1'b0, fill_now} && 4'(lane) < total}};
      spill_mask[8*lane +: 8] = {8{4'(lane) + 4'd8 < total}};
    end
  end

  assign first_data = (slot_data[tail] & keep_mask) | (rotated & first_mask);
  assign spill_data = rotated & spill_mask;
  assign first_complete = reaches(at_least, 5'd8 - {2'b0, fill_now}) || section_end;
  assign completes = {1'b0, first_complete} + {1'b0, spill && section_end};

  // slot control
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 1'b0;
      full_count <= 2'd0;
      partial <= 1'b0;
      fill <= 3'd0;
    end else begin
      head <= head_after;
      if (start || finish) begin
        full_count <= full_after + 2'd1;
      end else if (merge) begin
        full_count <= full_after + completes;
      end else begin
        full_count <= full_after;
      end
      if (merge) begin
        partial <= !first_complete || (spill && !section_end);
        fill <= total[2:0];
      end else if (cut_now) begin
        partial <= 1'b0;
      end
    end
  end

  // slot contents
  for (genvar index = 0; index < 2; index++) begin : g_slot
    logic        control_write;
    logic        first_write;
    logic        spill_write;
    logic        slot_clock;
    logic [63:0] data;
    logic [3:0]  bytes;
    logic [1:0]  code;
    logic [1:0]  kind;
    logic        last;
    logic        fault;

    assign control_write = (start || finish) && tail == 1'(index);
    assign first_write = merge && tail == 1'(index);
    assign spill_write = merge && spill && tail != 1'(index);

    tunny_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (control_write || first_write || spill_write),
      .test_enable (scan_en),
      .gated_clock (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      if (control_write) begin
        data <= start ? start_data : 64'd0;
        bytes <= 4'd0;
        code <= PAYLOAD;
        kind <= start ? KIND_START : KIND_END;
        last <= 1'b0;
        fault <= finish && cut;
      end else if (first_write) begin
        data <= first_data;
        bytes <= spill ? 4'd8 : total;
        code <= section;
        kind <= KIND_DATA;
        last <= section_end && !spill;
        fault <= 1'b0;
      end else begin
        data <= spill_data;
        bytes <= {1'b0, total[2:0]};
        code <= section;
        kind <= KIND_DATA;
        last <= section_end;
        fault <= 1'b0;
      end
    end

    assign slot_data[index] = data;
    assign slot_bytes[index] = bytes;
    assign slot_section[index] = code;
    assign slot_kind[index] = kind;
    assign slot_last[index] = last;
    assign slot_fault[index] = fault;
  end

  // word to the combiner
  assign word_data = slot_data[head];
  assign word_bytes = slot_bytes[head];
  assign word_section = slot_section[head];
  assign word_kind = slot_kind[head];
  assign word_sec_last = slot_last[head];
  assign word_fault = slot_fault[head];

endmodule
