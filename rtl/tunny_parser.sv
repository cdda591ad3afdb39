module tunny_parser (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [127:0] hdr_data,
  input  logic         hdr_last,
  input  logic         in_tvalid,
  output logic         in_tready,
  input  logic [63:0]  in_tdata,
  input  logic [7:0]   in_tkeep,
  input  logic         in_tlast,
  input  logic [1:0]   in_tuser,
  output logic         alloc_valid,
  input  logic         alloc_ready,
  input  logic [5:0]   alloc_slot,
  output logic [127:0] alloc_record,
  output logic [15:0]  alloc_id,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [5:0]   req_slot,
  output logic [95:0]  req_iv,
  output logic [8:0]   req_session,
  output logic         req_decrypt,
  output logic [15:0]  req_aad_len,
  output logic [23:0]  req_pay_len,
  output logic         req_hdr_fault,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [5:0]   desc_slot,
  input  logic         desc_decrypt,
  input  logic [15:0]  desc_aad_len,
  input  logic [23:0]  desc_pay_len,
  input  logic [1:0]   desc_reject,
  input  logic         ks_push,
  input  logic         tm_push,
  output logic         word_valid,
  input  logic         word_ready,
  output logic [63:0]  word_data,
  output logic [3:0]   word_bytes,
  output logic [1:0]   word_section,
  output logic [1:0]   word_kind,
  output logic         word_sec_last,
  output logic         word_fault,
  input  logic         slot_release
);

  // header port
  logic         beat_valid;
  logic         beat_ready;
  logic [128:0] beat;

  // a request is outstanding from its last header beat at the port until its slot is released. the count sees the
  // handshake a cycle late, and a last beat at the port only picks between two limits, to keep the header pins off the adder.
  logic [6:0] requests;
  logic [6:0] requests_next;
  logic       last_taken;
  logic       last_at_port;
  logic       room_for_one;
  logic       room_for_two;

  assign requests_next = requests + 7'(last_taken) - 7'(slot_release);
  assign room_for_one = requests_next < 7'd64;
  assign room_for_two = requests_next < 7'd63;
  assign last_at_port = hdr_valid && hdr_ready && hdr_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      requests <= '0;
      last_taken <= 1'b0;
    end else begin
      requests <= requests_next;
      last_taken <= last_at_port;
    end
  end

  tunny_skid #(.WIDTH(129), .HOLD_EMPTY(1'b1)) u_header_skid (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_allow  (last_at_port ? room_for_two : room_for_one),
    .in_valid  (hdr_valid),
    .in_ready  (hdr_ready),
    .in_data   ({hdr_last, hdr_data}),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  (beat)
  );

  // header assembly
  logic         beat_last;
  logic         beat_take;
  logic [1:0]   beat_count;
  logic [105:0] first_row;
  logic         first_clock;
  logic [105:0] row;
  logic [24:0]  text_end;
  logic         fault;
  logic [13:0]  aad_words;
  logic [21:0]  payload_words;
  logic [21:0]  text_words;
  logic         held;
  logic [213:0] header;
  logic         record_ready;

  assign beat_last = beat[128];
  assign beat_ready = !beat_last || record_ready;
  assign beat_take = beat_valid && beat_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= 2'd0;
    end else if (beat_take) begin
      if (beat_last) begin
        beat_count <= 2'd0;
      end else if (beat_count != 2'd2) begin
        beat_count <= beat_count + 2'd1;
      end
    end
  end

  tunny_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (beat_take && beat_count == 2'd0),
    .test_enable (scan_en),
    .gated_clock (first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_row <= beat[105:0];
  end

  // A one-beat header takes both rows from its own beat.
  assign row = beat_count == 2'd0 ? beat[105:0] : first_row;
  assign text_end = 25'(beat[31:16]) + 25'(beat[55:32]);
  assign fault = beat_count != 2'd1 || text_end != 25'(beat[79:56]);
  assign aad_words = 14'((17'(beat[31:16]) + 17'd7) >> 3);
  assign payload_words = 22'((25'(beat[55:32]) + 25'd7) >> 3);
  assign text_words = 22'(aad_words) + payload_words;
  assign held = row[105] && !fault && text_words <= 22'd1024;
  assign header = {text_words - 22'd1, aad_words - 14'd1, aad_words, row[95:0], row[104:96], row[105], beat[15:0], beat[31:16], beat[55:32], fault, held};

  // header queue
  logic         record_valid;
  logic         record_take;
  logic [213:0] record;
  logic         allocated;
  logic         alloc_take;
  logic [5:0]   slot;

  tunny_queue #(.WIDTH(214), .DEPTH(2)) u_header_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (beat_valid && beat_last),
    .in_ready  (record_ready),
    .in_data   (header),
    .out_valid (record_valid),
    .out_ready (record_take),
    .out_data  (record)
  );

  // the slot is taken first and the session request follows from the same queue entry, so each channel keeps its own handshake.
  assign alloc_valid = record_valid && !allocated;
  assign alloc_take = alloc_valid && alloc_ready;
  assign req_valid = allocated;
  assign record_take = allocated && req_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      allocated <= 1'b0;
    end else if (alloc_take) begin
      allocated <= 1'b1;
    end else if (record_take) begin
      allocated <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_take) begin
      slot <= alloc_slot;
    end
  end

  assign alloc_id = record[57:42];
  assign alloc_record = {14'd0, record[213:164], 5'd0, record[0], record[1], record[58], record[25:2], record[41:26], record[57:42]};
  assign req_slot = slot;
  assign req_iv = record[163:68];
  assign req_session = record[67:59];
  assign req_decrypt = record[58];
  assign req_aad_len = record[41:26];
  assign req_pay_len = record[25:2];
  assign req_hdr_fault = record[1];

  // descriptor queue
  logic        next_valid;
  logic        next_ready;
  logic [48:0] next_desc;

  tunny_queue #(.WIDTH(49), .DEPTH(2)) u_descriptor_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (desc_valid),
    .in_ready  (desc_ready),
    .in_data   ({desc_reject, desc_pay_len, desc_aad_len, desc_decrypt, desc_slot}),
    .out_valid (next_valid),
    .out_ready (next_ready),
    .out_data  (next_desc)
  );

  // payload port, held by the realigner's admission
  logic        port_admit;
  logic        port_ready;
  logic        port_last;
  logic        payload_valid;
  logic        payload_ready;
  logic [74:0] payload;

  logic        port_admit_next;

  assign in_tready = port_ready;
  assign port_last = in_tvalid && in_tready && in_tlast;

  tunny_skid #(.WIDTH(75), .HOLD_EMPTY(1'b1)) u_payload_skid (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_allow  (port_admit_next),
    .in_valid  (in_tvalid),
    .in_ready  (port_ready),
    .in_data   ({in_tuser, in_tlast, in_tkeep, in_tdata}),
    .out_valid (payload_valid),
    .out_ready (payload_ready),
    .out_data  (payload)
  );

  tunny_realign u_realign (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .beat_valid    (payload_valid),
    .beat_ready    (payload_ready),
    .beat_data     (payload[63:0]),
    .beat_keep     (payload[71:64]),
    .beat_last     (payload[72]),
    .beat_code     (payload[74:73]),
    .desc_valid    (next_valid),
    .desc_ready    (next_ready),
    .desc_slot     (next_desc[5:0]),
    .desc_decrypt  (next_desc[6]),
    .desc_aad_len  (next_desc[22:7]),
    .desc_pay_len  (next_desc[46:23]),
    .desc_reject   (next_desc[48:47]),
    .ks_push       (ks_push),
    .tm_push       (tm_push),
    .port_last     (port_last),
    .port_admit    (port_admit),
    .port_admit_next (port_admit_next),
    .word_valid    (word_valid),
    .word_ready    (word_ready),
    .word_data     (word_data),
    .word_bytes    (word_bytes),
    .word_section  (word_section),
    .word_kind     (word_kind),
    .word_sec_last (word_sec_last),
    .word_fault    (word_fault)
  );

endmodule
