module tunny_output (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         res_valid,
  output logic         res_ready,
  input  logic [7:0]   res_status,
  input  logic [127:0] res_tag,
  input  logic         res_decrypt,
  input  logic         res_held,
  input  logic [1:0]   res_reject,
  input  logic [21:0]  res_words,
  input  logic         bnd_valid,
  output logic         bnd_ready,
  input  logic [21:0]  bnd_words,
  input  logic         rvalid,
  output logic         rready,
  input  logic [63:0]  rdata,
  output logic         drop,
  output logic [10:0]  drop_words,
  output logic         hrec_ren,
  output logic [5:0]   hrec_raddr,
  input  logic [127:0] hrec_rdata,
  input  logic         hrec_write,
  output logic         out_tvalid,
  input  logic         out_tready,
  output logic [63:0]  out_tdata,
  output logic [7:0]   out_tkeep,
  output logic         out_tlast,
  output logic [2:0]   out_tuser,
  output logic         done_valid,
  output logic [5:0]   done_slot,
  output logic [7:0]   done_status,
  output logic [31:0]  done_length,
  output logic         done_streamed
);

  localparam logic [7:0] STATUS_OK = 8'd0;
  localparam logic [7:0] STATUS_ERR = 8'd1;
  localparam logic [1:0] SECTION_PAYLOAD = 2'b00;
  localparam logic [1:0] SECTION_AAD = 2'b01;
  localparam logic [1:0] SECTION_TAG = 2'b10;
  localparam int BEAT_WIDTH = 116;

  typedef enum logic [1:0] {
    PHASE_WORDS,
    PHASE_TAG,
    PHASE_DROP
  } phase_t;

  typedef enum logic [2:0] {
    EMIT_NONE,
    EMIT_WORD,
    EMIT_TAG_FIRST,
    EMIT_TAG_SECOND,
    EMIT_EMPTY
  } emit_t;

  // header record window
  localparam int WINDOW = 4;

  logic [5:0]  head_slot;
  logic [1:0]  rotation;
  logic [2:0]  refresh;
  logic        record_clock;
  logic [5:0]  read_slot;
  logic [5:0]  read_slot_q;
  logic        read_q;
  logic [5:0]  record_slot;
  logic        record_valid;
  logic [57:0] record;
  logic [5:0]  record_offset;
  logic        record_kept;
  logic        record_head;
  logic        record_next;
  logic [59:0] record_sizes;
  logic [59:0] window_sizes [WINDOW];
  logic [WINDOW-1:0] window_ok;
  logic [1:0]  next_index;

  // head request
  logic [2:0]  record_aad_tail;
  logic [2:0]  record_pay_tail;
  logic [59:0] current_next;
  logic        clock_current;
  logic        current_ok;
  logic [13:0] current_aad_words;
  logic [13:0] current_aad_end;
  logic [21:0] current_final;
  logic [3:0]  current_aad_bytes;
  logic [3:0]  current_pay_bytes;
  logic        current_decrypt;
  logic        current_held;

  // progress
  phase_t      phase;
  logic [21:0] words_done;
  logic [24:0] bytes_done;
  logic        have_result;
  logic        clock_result;
  logic [7:0]  result_status;
  logic [127:0] result_tag;
  logic        result_decrypt;
  logic        result_held;
  logic [1:0]  result_reject;
  logic [21:0] result_words;

  // decision
  logic        result_here;
  logic [7:0]  status;
  logic [63:0] tag_first;
  logic        decrypt;
  logic        held;
  logic [1:0]  reject;
  logic [21:0] words;
  logic        passed;
  logic        rejected;
  logic        cut;
  logic        more_words;
  logic        bound;
  logic        in_aad;
  logic        aad_end;
  logic        final_word;
  logic [3:0]  word_bytes;
  emit_t       emit;
  logic        emit_last;
  logic        can_load;
  logic        emit_go;
  logic        word_go;
  logic        finish;
  logic        advance;

  // beat register
  logic        beat_valid;
  logic        beat_ready;
  logic        clock_beat;
  logic [63:0] beat_data;
  logic [7:0]  beat_keep;
  logic        beat_last;
  logic [2:0]  beat_user;
  logic [7:0]  beat_status;
  logic [24:0] beat_length;
  logic [5:0]  beat_slot;
  logic        beat_streamed;
  logic [63:0] beat_data_next;
  logic [7:0]  beat_keep_next;
  logic [1:0]  beat_section;
  logic [3:0]  beat_bytes;
  logic [24:0] done_bytes;
  logic [24:0] port_bytes;
  logic [7:0]  port_status;
  logic [5:0]  port_slot;
  logic        port_streamed;
  logic        port_done;

  // the head and the next three slots are read in turn, the newest first
  // after a move, so no record in the window is more than a few cycles old.
  // A slot may be read before its header is written. That is harmless
  // because a record is used only for words, which come long after it.
  // Reads stop seven cycles after the last header write or move, since until
  // the next one every read would return what the window already holds.
  assign read_slot = head_slot + {4'd0, rotation};
  assign hrec_ren = !rst && (refresh != 3'd0);
  assign hrec_raddr = read_slot;

  tunny_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gated_clock (record_clock)
  );

  always_ff @(posedge record_clock) begin
    record <= {hrec_rdata[113:64], hrec_rdata[58], hrec_rdata[56], hrec_rdata[18:16], hrec_rdata[34:32]};
    record_slot <= read_slot_q;
  end

  always_ff @(posedge clk) begin
    read_slot_q <= read_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rotation <= '0;
      refresh <= 3'd7;
      read_q <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      rotation <= advance ? 2'd3 : rotation + 2'd1;
      if (hrec_write || advance) begin
        refresh <= 3'd7;
      end else if (refresh != 3'd0) begin
        refresh <= refresh - 3'd1;
      end
      read_q <= hrec_ren;
      record_valid <= read_q;
    end
  end

  // section sizes, counted in words at header intake
  assign record_pay_tail = record[2:0];
  assign record_aad_tail = record[5:3];

  always_comb begin
    record_sizes[13:0] = record[21:8];
    record_sizes[27:14] = record[35:22];
    record_sizes[49:28] = record[57:36];
    record_sizes[53:50] = (record_aad_tail == 3'd0) ? 4'd8 : {1'b0, record_aad_tail};
    record_sizes[57:54] = (record_pay_tail == 3'd0) ? 4'd8 : {1'b0, record_pay_tail};
    record_sizes[58] = record[6];
    record_sizes[59] = record[7];
  end

  // window entries, indexed by slot
  assign record_offset = record_slot - head_slot;
  assign record_kept = record_valid && (advance ? (record_offset - 6'd1 < 6'(WINDOW)) : (record_offset < 6'(WINDOW)));
  assign record_head = record_valid && (record_offset == 6'd0);
  assign record_next = record_valid && (record_offset == 6'd1);
  assign next_index = head_slot[1:0] + 2'd1;

  for (genvar e = 0; e < WINDOW; e++) begin : window
    logic        clock_entry;
    logic [59:0] entry;
    logic        entry_ok;

    tunny_clock_gate u_gate (
      .clk         (clk),
      .enable      (record_kept && (record_slot[1:0] == 2'(e))),
      .test_enable (scan_en),
      .gated_clock (clock_entry)
    );

    always_ff @(posedge clock_entry) begin
      entry <= record_sizes;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_ok <= 1'b0;
      end else if (record_kept && (record_slot[1:0] == 2'(e))) begin
        entry_ok <= 1'b1;
      end else if (advance && (head_slot[1:0] == 2'(e))) begin
        entry_ok <= 1'b0;
      end
    end

    assign window_sizes[e] = entry;
    assign window_ok[e] = entry_ok;
  end

  // head sizes, from the arriving record or the window
  assign current_next = (advance && !record_next) ? window_sizes[next_index] : record_sizes;

  tunny_clock_gate u_gate_current (
    .clk         (clk),
    .enable      (advance || record_head),
    .test_enable (scan_en),
    .gated_clock (clock_current)
  );

  always_ff @(posedge clock_current) begin
    current_aad_words <= current_next[13:0];
    current_aad_end <= current_next[27:14];
    current_final <= current_next[49:28];
    current_aad_bytes <= current_next[53:50];
    current_pay_bytes <= current_next[57:54];
    current_decrypt <= current_next[58];
    current_held <= current_next[59];
  end

  // result, used in the cycle it arrives
  assign res_ready = !have_result;
  assign result_here = have_result || res_valid;
  assign status = have_result ? result_status : res_status;
  assign tag_first = have_result ? result_tag[127:64] : res_tag[127:64];
  assign decrypt = have_result ? result_decrypt : res_decrypt;
  assign held = have_result ? result_held : res_held;
  assign reject = have_result ? result_reject : res_reject;
  assign words = have_result ? result_words : res_words;

  tunny_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (res_valid && res_ready),
    .test_enable (scan_en),
    .gated_clock (clock_result)
  );

  always_ff @(posedge clock_result) begin
    result_status <= res_status;
    result_tag <= res_tag;
    result_decrypt <= res_decrypt;
    result_held <= res_held;
    result_reject <= res_reject;
    result_words <= res_words;
  end

  // a format fault is the only ERR of a request that was not rejected
  assign passed = status == STATUS_OK;
  assign rejected = reject != 2'd0;
  assign cut = !rejected && (status == STATUS_ERR);
  assign more_words = words_done != words;
  assign bound = bnd_valid && (words_done == bnd_words);

  // word position
  assign in_aad = words_done < {8'd0, current_aad_words};
  assign aad_end = in_aad && (words_done[13:0] == current_aad_end);
  assign final_word = words_done == current_final;

  always_comb begin
    if (aad_end) begin
      word_bytes = current_aad_bytes;
    end else if (final_word) begin
      word_bytes = current_pay_bytes;
    end else begin
      word_bytes = 4'd8;
    end
  end

  // next beat
  always_comb begin
    emit = EMIT_NONE;
    emit_last = 1'b0;
    case (phase)
      PHASE_DROP: begin
      end
      PHASE_TAG: begin
        emit = EMIT_TAG_SECOND;
        emit_last = 1'b1;
      end
      default: begin
        if (result_here) begin
          if (rejected || (decrypt && held && !passed)) begin
            emit = EMIT_EMPTY;
            emit_last = 1'b1;
          end else if (more_words) begin
            if (rvalid && current_ok) begin
              emit = EMIT_WORD;
              emit_last = decrypt && !cut && final_word;
            end
          end else if (!decrypt && !cut) begin
            emit = EMIT_TAG_FIRST;
          end else begin
            emit = EMIT_EMPTY;
            emit_last = 1'b1;
          end
        end else if (current_ok && rvalid && !bound && !(current_decrypt && (current_held || final_word))) begin
          emit = EMIT_WORD;
        end
      end
    endcase
  end

  assign can_load = !beat_valid || beat_ready;
  assign emit_go = (emit != EMIT_NONE) && can_load;
  assign word_go = emit_go && (emit == EMIT_WORD);
  assign rready = word_go;
  assign finish = emit_go && emit_last;
  assign advance = bnd_valid && ((finish && (word_go || !more_words)) || (phase == PHASE_DROP && (!more_words || drop)));
  assign bnd_ready = advance;

  // the words of a failed held decrypt leave the release buffer in one drop,
  // a cycle after its empty beat.
  always_ff @(posedge clk) begin
    if (rst) begin
      drop <= 1'b0;
    end else begin
      drop <= emit_go && (emit == EMIT_EMPTY) && more_words;
    end
  end

  always_ff @(posedge clk) begin
    drop_words <= words[10:0] - words_done[10:0];
  end

  // beat contents
  always_comb begin
    beat_data_next = '0;
    beat_keep_next = '0;
    beat_section = SECTION_PAYLOAD;
    beat_bytes = 4'd0;
    case (emit)
      EMIT_WORD: begin
        beat_data_next = rdata;
        beat_bytes = word_bytes;
        beat_section = in_aad ? SECTION_AAD : SECTION_PAYLOAD;
      end
      EMIT_TAG_FIRST: begin
        for (int i = 0; i < 8; i++) begin
          beat_data_next[8 * i +: 8] = tag_first[63 - 8 * i -: 8];
        end
        beat_bytes = 4'd8;
        beat_section = SECTION_TAG;
      end
      EMIT_TAG_SECOND: begin
        for (int i = 0; i < 8; i++) begin
          beat_data_next[8 * i +: 8] = result_tag[63 - 8 * i -: 8];
        end
        beat_bytes = 4'd8;
        beat_section = SECTION_TAG;
      end
      default: begin
      end
    endcase
    for (int i = 0; i < 8; i++) begin
      beat_keep_next[i] = 4'(i) < beat_bytes;
    end
  end

  tunny_clock_gate u_gate_beat (
    .clk         (clk),
    .enable      (emit_go),
    .test_enable (scan_en),
    .gated_clock (clock_beat)
  );

  always_ff @(posedge clock_beat) begin
    beat_data <= beat_data_next;
    beat_keep <= beat_keep_next;
    beat_last <= emit_last;
    beat_user <= {emit_last && !passed, beat_section};
    beat_status <= status;
    beat_length <= bytes_done + {21'd0, beat_bytes};
    beat_slot <= head_slot;
    beat_streamed <= decrypt && !held && !rejected;
  end

  // progress of the head request
  always_ff @(posedge clk) begin
    if (rst) begin
      head_slot <= '0;
      current_ok <= 1'b0;
      phase <= PHASE_WORDS;
      words_done <= '0;
      bytes_done <= '0;
      have_result <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      if (can_load) begin
        beat_valid <= emit_go;
      end
      if (advance) begin
        current_ok <= record_next || window_ok[next_index];
      end else if (record_head) begin
        current_ok <= 1'b1;
      end
      if (advance) begin
        head_slot <= head_slot + 6'd1;
        phase <= PHASE_WORDS;
        words_done <= '0;
        bytes_done <= '0;
        have_result <= 1'b0;
      end else begin
        if (finish) begin
          phase <= PHASE_DROP;
        end else if (emit_go && (emit == EMIT_TAG_FIRST)) begin
          phase <= PHASE_TAG;
        end
        if (drop) begin
          words_done <= words;
        end else if (rready) begin
          words_done <= words_done + 22'd1;
        end
        if (emit_go) begin
          bytes_done <= bytes_done + {21'd0, beat_bytes};
        end
        if (res_valid && res_ready) begin
          have_result <= 1'b1;
        end
      end
    end
  end

  // boundary register
  tunny_skid #(
    .WIDTH      (BEAT_WIDTH),
    .RESET_BITS (4)
  ) u_skid (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (beat_valid),
    .in_ready  (beat_ready),
    .in_data   ({beat_streamed, beat_data, beat_keep, beat_status, beat_length, beat_slot, beat_last, beat_user}),
    .out_valid (out_tvalid),
    .out_ready (out_tready),
    .out_data  ({port_streamed, out_tdata, out_tkeep, port_status, port_bytes, port_slot, out_tlast, out_tuser})
  );

  // completion report, registered so that out_tready reaches only the skid
  assign port_done = out_tvalid && out_tready && out_tlast;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= port_done;
    end
  end

  always_ff @(posedge clk) begin
    if (port_done) begin
      done_status <= port_status;
      done_bytes <= port_bytes;
      done_slot <= port_slot;
      done_streamed <= port_streamed;
    end
  end
  assign done_length = {7'd0, done_bytes};

endmodule
