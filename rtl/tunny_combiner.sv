module tunny_combiner (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         word_valid,
  output logic         word_ready,
  input  logic [63:0]  word_data,
  input  logic [3:0]   word_bytes,
  input  logic [1:0]   word_section,
  input  logic [1:0]   word_kind,
  input  logic         word_sec_last,
  input  logic         word_fault,
  input  logic         ks_valid,
  output logic         ks_ready,
  input  logic [127:0] ks_data,
  output logic         rel_wvalid,
  input  logic         rel_wready,
  output logic [63:0]  rel_wdata,
  output logic         gh_valid,
  input  logic         gh_ready,
  output logic [63:0]  gh_digit,
  output logic         gh_first,
  output logic         gh_last,
  output logic         sum_valid,
  input  logic         sum_ready,
  output logic [1:0]   sum_reject,
  output logic         sum_fault,
  output logic         sum_decrypt,
  output logic         sum_held,
  output logic [21:0]  sum_words,
  output logic [127:0] sum_tag_rx,
  output logic         bnd_valid,
  input  logic         bnd_ready,
  output logic [21:0]  bnd_words
);

  localparam logic [1:0] AAD = 2'b01;
  localparam logic [1:0] PAYLOAD = 2'b00;
  localparam logic [1:0] TAG = 2'b10;
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;
  localparam logic [1:0] PENDING_NONE = 2'd0;
  localparam logic [1:0] PENDING_BOTH = 2'd1;
  localparam logic [1:0] PENDING_TEXT = 2'd2;

  // word decode
  logic is_start;
  logic is_end;
  logic is_aad;
  logic is_payload;
  logic is_tag;
  logic is_text;

  assign is_start = word_kind == KIND_START;
  assign is_end = word_kind == KIND_END;
  assign is_aad = word_kind == KIND_DATA && word_section == AAD;
  assign is_payload = word_kind == KIND_DATA && word_section == PAYLOAD;
  assign is_tag = word_kind == KIND_DATA && word_section == TAG;
  assign is_text = is_aad || is_payload;

  // request context
  logic [1:0]  reject;
  logic        decrypt;
  logic        held;
  logic        pay_zero;
  logic        aad_odd;
  logic        pay_odd;
  logic        aad_open;
  logic        pay_open;
  logic        lengths_done;
  logic        first_due;
  logic        tag_second;
  logic [1:0]  pending;
  logic [21:0] words;
  logic [15:0] aad_bytes;
  logic [23:0] pay_bytes;
  logic [20:0] blocks_left;
  logic [21:0] discard;
  logic [21:0] discard_next;
  logic [63:0] tag_half [2];

  // digit queue state
  logic [1:0]  digit_count;
  logic [63:0] digit_value [3];
  logic        digit_first [3];
  logic        digit_last [3];
  logic        digit_room;

  assign digit_room = digit_count <= 2'd2;

  // outgoing buffers
  logic         release_ready;
  logic         summary_ready;
  logic         boundary_ready;

  // key stream for this word
  logic        key_clear;
  logic [63:0] key_word;
  logic [63:0] lane_mask;
  logic [63:0] text_out;
  logic [63:0] cipher;


  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      key_word[8*lane +: 8] = pay_odd ? ks_data[63-8*lane -: 8] : ks_data[127-8*lane -: 8];
      lane_mask[8*lane +: 8] = {8{4'(lane) < word_bytes}};
    end
  end

  assign text_out = is_payload ? (word_data ^ key_word) & lane_mask : word_data;
  assign cipher = decrypt ? word_data : text_out;

  // acceptance
  logic accept;

  assign word_ready = digit_room && (pending == PENDING_NONE || !is_text) && (!is_text || release_ready) && (!is_payload || (ks_valid && key_clear)) && (!is_end || (summary_ready && boundary_ready));
  assign accept = word_valid && word_ready;

  // key stream pops
  logic use_pop;
  logic discard_pop;

  assign use_pop = accept && is_payload && (pay_odd || word_sec_last);
  assign discard_pop = !key_clear && ks_valid;
  assign ks_ready = use_pop || discard_pop;

  // lengths passed so far
  // only a length pushed second, behind a last AAD word, needs that word's bytes. The others come
  // from the counts alone, off the handshake, because they can go straight to GHASH.
  logic [15:0] aad_total;
  logic [23:0] pay_total;
  logic [63:0] aad_bits;
  logic [63:0] aad_held_bits;
  logic [63:0] pay_bits;
  logic [63:0] length_aad;
  logic [63:0] length_aad_held;
  logic [63:0] length_text;

  assign aad_total = aad_bytes + (accept && is_aad ? 16'(word_bytes) : 16'd0);
  assign pay_total = pay_bytes + (accept && is_payload ? 24'(word_bytes) : 24'd0);
  assign aad_bits = {45'd0, aad_total, 3'd0};
  assign aad_held_bits = {45'd0, aad_bytes, 3'd0};
  assign pay_bits = {37'd0, pay_bytes, 3'd0};

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      length_aad[8*index +: 8] = aad_bits[63-8*index -: 8];
      length_aad_held[8*index +: 8] = aad_held_bits[63-8*index -: 8];
      length_text[8*index +: 8] = pay_bits[63-8*index -: 8];
    end
  end

  // digits of this word
  logic end_pad;
  logic has_text;
  logic has_pad;
  logic has_lengths;

  assign end_pad = is_end && ((aad_open && aad_odd) || (pay_open && pay_odd));
  assign has_text = accept && is_text;
  assign has_pad = accept && ((is_aad && word_sec_last && !aad_odd) || (is_payload && word_sec_last && !pay_odd) || end_pad);
  assign has_lengths = accept && !lengths_done && ((is_aad && word_sec_last && pay_zero) || (is_payload && word_sec_last) || is_tag || is_end);

  // at most two digits enter a cycle. What is left of the length block waits as pending and goes in the next cycle.
  logic        push_zero;
  logic        push_one;
  logic [63:0] value_zero;
  logic [63:0] value_one;
  logic        first_zero;
  logic        last_zero;
  logic        last_one;
  logic [1:0]  pending_next;

  always_comb begin
    push_zero = 1'b0;
    push_one = 1'b0;
    value_one = 64'd0;
    last_one = 1'b0;
    pending_next = pending;
    if (digit_room && pending == PENDING_BOTH) begin
      push_zero = 1'b1;
      push_one = 1'b1;
      value_one = length_text;
      last_one = 1'b1;
      pending_next = PENDING_NONE;
    end else if (digit_room && pending == PENDING_TEXT) begin
      push_zero = 1'b1;
      pending_next = PENDING_NONE;
    end else if (has_text) begin
      push_zero = 1'b1;
      if (has_pad) begin
        push_one = 1'b1;
        pending_next = has_lengths ? PENDING_BOTH : PENDING_NONE;
      end else if (has_lengths) begin
        push_one = 1'b1;
        value_one = length_aad;
        pending_next = PENDING_TEXT;
      end
    end else if (has_pad) begin
      push_zero = 1'b1;
      if (has_lengths) begin
        push_one = 1'b1;
        value_one = length_aad;
        pending_next = PENDING_TEXT;
      end
    end else if (has_lengths) begin
      push_zero = 1'b1;
      push_one = 1'b1;
      value_one = length_text;
      last_one = 1'b1;
    end
  end

  // the first digit is chosen from the word and the pending lengths without the handshake,
  // since it can go straight to GHASH. A pad without text comes only with an end word.
  assign first_zero = pending == PENDING_NONE && first_due;
  assign last_zero = pending == PENDING_TEXT;

  always_comb begin
    case (pending)
      PENDING_BOTH: value_zero = length_aad_held;
      PENDING_TEXT: value_zero = length_text;
      default:      value_zero = is_text ? cipher : (end_pad ? 64'd0 : length_aad_held);
    endcase
  end

  // request control
  always_ff @(posedge clk) begin
    if (rst) begin
      reject <= 2'd0;
      decrypt <= 1'b0;
      held <= 1'b0;
      pay_zero <= 1'b1;
      aad_odd <= 1'b0;
      pay_odd <= 1'b0;
      aad_open <= 1'b0;
      pay_open <= 1'b0;
      lengths_done <= 1'b1;
      first_due <= 1'b0;
      tag_second <= 1'b0;
      pending <= PENDING_NONE;
    end else begin
      pending <= pending_next;
      if (push_zero) begin
        first_due <= 1'b0;
      end
      if (has_lengths) begin
        lengths_done <= 1'b1;
      end
      if (accept && is_start) begin
        reject <= word_data[43:42];
        decrypt <= word_data[40];
        held <= word_data[41];
        pay_zero <= word_data[23:0] == 24'd0;
        aad_odd <= 1'b0;
        pay_odd <= 1'b0;
        aad_open <= 1'b0;
        pay_open <= 1'b0;
        lengths_done <= word_data[43:42] != 2'd0;
        first_due <= 1'b1;
        tag_second <= 1'b0;
      end
      if (accept && is_aad) begin
        aad_odd <= !aad_odd;
        aad_open <= !word_sec_last;
      end
      if (accept && is_payload) begin
        pay_odd <= !pay_odd;
        pay_open <= !word_sec_last;
      end
      if (accept && is_tag) begin
        tag_second <= 1'b1;
      end
    end
  end

  // counts of the request
  logic count_clock;

  tunny_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (accept && (is_start || is_text)),
    .test_enable (scan_en),
    .gated_clock (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (is_start) begin
      words <= 22'd0;
      aad_bytes <= 16'd0;
      pay_bytes <= 24'd0;
    end else begin
      words <= words + 22'd1;
      aad_bytes <= aad_total;
      pay_bytes <= pay_total;
    end
  end

  // key stream blocks owed by the request
  logic blocks_clock;

  tunny_clock_gate u_blocks_gate (
    .clk         (clk),
    .enable      ((accept && is_start) || use_pop),
    .test_enable (scan_en),
    .gated_clock (blocks_clock)
  );

  always_ff @(posedge blocks_clock) begin
    if (use_pop) begin
      blocks_left <= blocks_left - 21'd1;
    end else if (word_data[43:42] != 2'd0) begin
      blocks_left <= 21'd0;
    end else begin
      blocks_left <= 21'((25'(word_data[23:0]) + 25'd15) >> 4);
    end
  end

  // blocks that a request did not use are dropped as they arrive, ahead of the next request's own.
  logic discard_clock;
  logic discard_add;

  assign discard_add = accept && is_end;

  assign discard_next = discard - 22'(discard_pop) + (discard_add ? 22'(blocks_left) : 22'd0);

  tunny_clock_gate u_discard_gate (
    .clk         (clk),
    .enable      (rst || discard_pop || discard_add),
    .test_enable (scan_en),
    .gated_clock (discard_clock)
  );

  always_ff @(posedge discard_clock) begin
    if (rst) begin
      discard <= 22'd0;
      key_clear <= 1'b1;
    end else begin
      discard <= discard_next;
      key_clear <= discard_next == 22'd0;
    end
  end

  // received tag
  for (genvar half = 0; half < 2; half++) begin : g_tag
    logic        tag_clock;
    logic [63:0] tag_bytes;
    logic [63:0] value;

    always_comb begin
      for (int lane = 0; lane < 8; lane++) begin
        tag_bytes[63-8*lane -: 8] = word_data[8*lane +: 8];
      end
    end

    tunny_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (accept && is_tag && tag_second == 1'(half)),
      .test_enable (scan_en),
      .gated_clock (tag_clock)
    );

    always_ff @(posedge tag_clock) begin
      value <= tag_bytes;
    end

    assign tag_half[half] = value;
  end

  // release buffer write
  tunny_skid #(.WIDTH(64), .HOLD_EMPTY(1'b1)) u_release_skid (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (accept && is_text),
    .in_ready  (release_ready),
    .in_data   (text_out),
    .out_valid (rel_wvalid),
    .out_ready (rel_wready),
    .out_data  (rel_wdata)
  );

  // summary and boundary
  logic [154:0] summary;

  tunny_queue #(.WIDTH(155), .DEPTH(2)) u_summary_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (accept && is_end),
    .in_ready  (summary_ready),
    .in_data   ({reject, word_fault, decrypt, held, words, tag_half[0], tag_half[1]}),
    .out_valid (sum_valid),
    .out_ready (sum_ready),
    .out_data  (summary)
  );

  assign sum_reject = summary[154:153];
  assign sum_fault = summary[152];
  assign sum_decrypt = summary[151];
  assign sum_held = summary[150];
  assign sum_words = summary[149:128];
  assign sum_tag_rx = summary[127:0];

  tunny_queue #(.WIDTH(22), .DEPTH(4)) u_boundary_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (accept && is_end),
    .in_ready  (boundary_ready),
    .in_data   (words),
    .out_valid (bnd_valid),
    .out_ready (bnd_ready),
    .out_data  (bnd_words)
  );

  // the digit queue shifts toward entry 0. While it is empty, the first digit pushed goes
  // straight to GHASH, whose input stage registers it, and a base of -1 drops it from the queue.
  // three entries are enough, because GHASH never stalls while two digits wait. Its subkey comes
  // ahead of the words, and a full result store holds back only a last digit with none behind it.
  logic       queue_empty;
  logic       digit_pop;
  logic [2:0] digit_base;

  assign queue_empty = digit_count == 2'd0;
  assign digit_pop = gh_valid && gh_ready;
  assign digit_base = {1'b0, digit_count} - 3'(digit_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      digit_count <= 2'd0;
    end else begin
      digit_count <= 2'(digit_base + 3'(push_zero) + 3'(push_one));
    end
  end

  for (genvar entry = 0; entry < 3; entry++) begin : g_digit
    logic        write_zero;
    logic        write_one;
    logic        shift;
    logic        digit_clock;
    logic [63:0] value;
    logic        first;
    logic        last;

    assign write_zero = push_zero && digit_base == 3'(entry);
    assign write_one = push_one && digit_base + 3'd1 == 3'(entry);
    assign shift = digit_pop && digit_count > 2'(entry + 1);

    tunny_clock_gate u_digit_gate (
      .clk         (clk),
      .enable      (write_zero || write_one || shift),
      .test_enable (scan_en),
      .gated_clock (digit_clock)
    );

    always_ff @(posedge digit_clock) begin
      if (write_zero) begin
        value <= value_zero;
        first <= first_zero;
        last <= last_zero;
      end else if (shift) begin
        value <= digit_value[(entry + 1) % 3];
        first <= digit_first[(entry + 1) % 3];
        last <= digit_last[(entry + 1) % 3];
      end else begin
        value <= value_one;
        first <= 1'b0;
        last <= last_one;
      end
    end

    assign digit_value[entry] = value;
    assign digit_first[entry] = first;
    assign digit_last[entry] = last;
  end

  assign gh_valid = !queue_empty || push_zero;
  assign gh_digit = queue_empty ? value_zero : digit_value[0];
  assign gh_first = queue_empty ? first_zero : digit_first[0];
  assign gh_last = queue_empty ? last_zero : digit_last[0];

endmodule
