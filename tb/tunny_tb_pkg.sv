package tunny_tb_pkg;

  import tunny_model_pkg::*;

  class tunny_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed * 64'h9e3779b97f4a7c15 + 64'h2545f4914f6cdd1d;
      void'(next());
    endfunction

    // xorshift64*
    function bit [31:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545f4914f6cdd1d) >> 32);
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function octets_t bytes(int count);
      octets_t out = {};
      for (int i = 0; i < count; i++)
        out.push_back(octet_t'(next()));
      return out;
    endfunction

    function bit [255:0] wide();
      bit [255:0] value;
      for (int i = 0; i < 8; i++)
        value[32 * i +: 32] = next();
      return value;
    endfunction

    function bit [63:0] pair();
      bit [63:0] value;
      value[31:0] = next();
      value[63:32] = next();
      return value;
    endfunction
  endclass

  class tunny_expectation;
    out_beats_t beats;
    bit [7:0] status;
    bit [31:0] length;
    int states[$];
  endclass

  class tunny_request;
    int serial;
    string label;
    header_beats_t header;
    in_beats_t beats;
    header_t fields;
    bit [15:0] id;
    int session;
    int state_low;
    tunny_expectation options[$];
    bit alive[$];
    int out_count;
    int in_count;
    bit acked;
    bit ack_withheld;
    bit completed;
    int final_state = -1;
    longint in_last_at = -1;
    longint out_last_at = -1;
    longint verdict_at = -1;
    bit measure_latency;
    int latency = -1;
  endclass

  class tunny_session;
    session_t states[$];
    int low;
    int high;
    int seen;
    int users;
    bit locked;

    function new();
      states.push_back('0);
      low = 0;
      high = 0;
      seen = 0;
      users = 0;
      locked = 1'b0;
    endfunction

    function session_t now();
      return states[high];
    endfunction

    function void push(session_t state);
      states.push_back(state);
      high = states.size() - 1;
    endfunction

    // the load clears the valid bit before it writes the new state
    function void start_load(session_t next, bit destroy);
      session_t cleared = states[high];
      cleared.valid = 1'b0;
      push(cleared);
      if (!destroy)
        push(next);
    endfunction

    function void settle();
      low = high;
    endfunction

    function void collapse(int index);
      push(states[index]);
      low = high;
    endfunction
  endclass

  // common to the partner models, the scoreboard and the test program
  tunny_session sessions[512];
  tunny_request header_queue[$];
  tunny_request payload_queue[$];
  tunny_request expected[$];
  tunny_request completion_queue[$];
  tunny_request ack_queue[$];
  tunny_request awaiting_ack[$];
  bit [15:0] stray_acks[$];
  int serial_next = 0;
  int completed_count = 0;
  int outstanding = 0;
  int error_count = 0;
  int badmsg_count = 0;
  int invsess_count = 0;
  int stray_count = 0;
  bit core_in_reset = 1'b1;

  // partner behaviour, set by the test program
  int header_idle_percent = 0;
  int payload_idle_percent = 0;
  int header_lead = 8;
  int out_ready_percent = 100;
  bit out_hold = 1'b0;
  int cpl_ready_percent = 100;
  bit cpl_hold = 1'b0;
  int ack_delay_max = 0;
  bit ack_hold = 1'b0;

  function automatic void bench_fail(string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic void init_sessions();
    foreach (sessions[s])
      if (sessions[s] == null)
        sessions[s] = new();
  endfunction

  function automatic string section_name(bit [1:0] code);
    case (code)
      SECTION_AAD: return "aad";
      SECTION_PAYLOAD: return "payload";
      SECTION_TAG: return "tag";
      default: return "code 11";
    endcase
  endfunction

  // one contiguous run of section bytes per beat, starting at the given lane
  function automatic void push_run(inout in_beats_t beats, input octets_t bytes, input int start,
                                   input int count, input int lane, input bit [1:0] code, tunny_random rng);
    int taken = 0;
    while (taken < count) begin
      in_beat_t beat;
      beat.data = rng.pair();
      beat.keep = '0;
      beat.user = code;
      beat.last = 1'b0;
      for (int j = lane; j < 8 && taken < count; j++) begin
        beat.data[8 * j +: 8] = bytes[start + taken];
        beat.keep[j] = 1'b1;
        taken++;
      end
      beats.push_back(beat);
      lane = 0;
    end
  endfunction

  function automatic void push_empty_beat(inout in_beats_t beats, input tunny_random rng);
    in_beat_t beat;
    beat.data = rng.pair();
    beat.keep = '0;
    beat.user = 2'(rng.next());
    beat.last = 1'b0;
    beats.push_back(beat);
  endfunction

  // fragments as a gather DMA fetches them from guest buffers, or full beats with style 0
  function automatic in_beats_t make_beats(octets_t aad, octets_t body, octets_t tag, int style,
                                           tunny_random rng);
    in_beats_t beats = {};
    bit [1:0] codes[3] = '{SECTION_AAD, SECTION_PAYLOAD, SECTION_TAG};
    bit tail = 1'b0;
    for (int s = 0; s < 3; s++) begin
      octets_t bytes;
      int done = 0;
      case (s)
        0: bytes = aad;
        1: bytes = body;
        default: bytes = tag;
      endcase
      while (done < bytes.size()) begin
        int count = bytes.size() - done;
        int lane = 0;
        if (style != 0) begin
          case (rng.range(0, 3))
            0: count = rng.range(1, 9);
            1: count = rng.range(1, 64);
            2: count = rng.range(1, 600);
            default: ;
          endcase
          if (count > bytes.size() - done)
            count = bytes.size() - done;
          lane = rng.range(0, 7);
          if (rng.chance(10))
            push_empty_beat(beats, rng);
        end
        push_run(beats, bytes, done, count, lane, codes[s], rng);
        done += count;
      end
    end
    if (style != 0)
      tail = rng.chance(10);
    if (beats.size() == 0 || tail)
      push_empty_beat(beats, rng);
    beats[beats.size() - 1].last = 1'b1;
    return beats;
  endfunction

  function automatic header_beats_t make_header(bit [95:0] iv, int session, bit decrypt, bit [15:0] id,
                                                int aad_len, int pay_len, int tag_offset, tunny_random rng);
    header_beats_t header = {};
    bit [255:0] noise = rng.wide();
    bit [127:0] first = noise[127:0];
    bit [127:0] last = noise[255:128];
    first[95:0] = iv;
    first[104:96] = 9'(session);
    first[105] = decrypt;
    last[15:0] = id;
    last[31:16] = 16'(aad_len);
    last[55:32] = 24'(pay_len);
    last[79:56] = 24'(tag_offset);
    header.push_back(first);
    header.push_back(last);
    return header;
  endfunction

  localparam int FAULT_NONE = 0;
  localparam int FAULT_ONE_BEAT = 1;
  localparam int FAULT_THREE_BEATS = 2;
  localparam int FAULT_TAG_OFFSET = 3;
  localparam int FAULT_ORDER = 4;
  localparam int FAULT_CODE = 5;
  localparam int FAULT_KEEP = 6;
  localparam int FAULT_TOO_MANY = 7;
  localparam int FAULT_EARLY_LAST = 8;
  localparam int FAULT_LATE_LAST = 9;
  localparam int FAULT_EMPTY_TAIL = 10;
  localparam int FAULT_KINDS = 11;

  function automatic string fault_name(int kind);
    case (kind)
      FAULT_NONE: return "none";
      FAULT_ONE_BEAT: return "one-beat header";
      FAULT_THREE_BEATS: return "long header";
      FAULT_TAG_OFFSET: return "tag offset";
      FAULT_ORDER: return "section order";
      FAULT_CODE: return "section code 11";
      FAULT_KEEP: return "non-contiguous keep";
      FAULT_TOO_MANY: return "too many bytes";
      FAULT_EARLY_LAST: return "early in_tlast";
      FAULT_LATE_LAST: return "late in_tlast";
      default: return "empty beats after the tag";
    endcase
  endfunction

  function automatic in_beat_t run_beat(bit [1:0] code, int lane, int count, tunny_random rng);
    in_beat_t beat;
    beat.data = rng.pair();
    beat.keep = '0;
    beat.user = code;
    beat.last = 1'b0;
    for (int j = lane; j < 8 && j < lane + count; j++)
      beat.keep[j] = 1'b1;
    return beat;
  endfunction

  function automatic void append_tail(inout in_beats_t beats, input bit with_bytes, input tunny_random rng);
    int extra = rng.range(1, 3);
    in_beat_t final_beat = beats[beats.size() - 1];
    bit [1:0] codes[3] = '{SECTION_AAD, SECTION_PAYLOAD, SECTION_TAG};
    final_beat.last = 1'b0;
    beats[beats.size() - 1] = final_beat;
    for (int i = 0; i < extra; i++)
      if (with_bytes) begin
        int lane = rng.range(0, 7);
        int count = rng.range(1, 8 - lane);
        int code = rng.range(0, 2);
        beats.push_back(run_beat(codes[code], lane, count, rng));
      end else begin
        push_empty_beat(beats, rng);
      end
    if (rng.chance(30))
      push_empty_beat(beats, rng);
    final_beat = beats[beats.size() - 1];
    final_beat.last = 1'b1;
    beats[beats.size() - 1] = final_beat;
  endfunction

  // one header or payload fault of the interface
  function automatic void inject_fault(inout header_beats_t header, inout in_beats_t beats, input int kind,
                                       input tunny_random rng);
    int carrying[$];
    int pick;
    in_beat_t beat;
    bit [127:0] row;
    foreach (beats[i])
      if (beats[i].keep != 0)
        carrying.push_back(i);
    if (carrying.size() == 0 && kind >= FAULT_ORDER && kind <= FAULT_EARLY_LAST)
      kind = FAULT_LATE_LAST;
    if (carrying.size() != 0)
      pick = carrying[rng.range(0, carrying.size() - 1)];
    case (kind)
      FAULT_ONE_BEAT: begin
        row = header[rng.range(0, 1)];
        header.delete();
        header.push_back(row);
      end
      FAULT_THREE_BEATS: begin
        header.insert(1, rng.wide());
        if (rng.chance(30))
          header.insert(1, rng.wide());
      end
      FAULT_TAG_OFFSET: begin
        row = header[1];
        case (rng.range(0, 3))
          0: row[79:56] = row[79:56] + 24'd1;
          1: row[79:56] = row[79:56] - 24'd1;
          2: row[79:56] = row[79:56] + 24'd16;
          default: row[79:56] = row[79:56] ^ (24'(rng.next()) | 24'd1);
        endcase
        header[1] = row;
      end
      FAULT_ORDER: begin
        bit [1:0] codes[3] = '{SECTION_AAD, SECTION_PAYLOAD, SECTION_TAG};
        beat = beats[pick];
        do
          beat.user = codes[rng.range(0, 2)];
        while (beat.user == beats[pick].user);
        beats[pick] = beat;
      end
      FAULT_CODE: begin
        beat = beats[pick];
        beat.user = 2'b11;
        beats[pick] = beat;
      end
      FAULT_KEEP: begin
        int first = -1;
        int top = -1;
        beat = beats[pick];
        for (int j = 0; j < 8; j++)
          if (beat.keep[j]) begin
            if (first < 0)
              first = j;
            top = j;
          end
        if (top <= 5)
          beat.keep[top + 2] = 1'b1;
        else if (first >= 2)
          beat.keep[first - 2] = 1'b1;
        else
          beat.keep[(first + top) / 2] = 1'b0;
        beats[pick] = beat;
      end
      FAULT_TOO_MANY: begin
        int ends[$];
        foreach (carrying[i]) begin
          int top = 0;
          bit section_end = i == carrying.size() - 1 || beats[carrying[i + 1]].user != beats[carrying[i]].user;
          for (int j = 0; j < 8; j++)
            if (beats[carrying[i]].keep[j])
              top = j;
          if (section_end && top < 7)
            ends.push_back(carrying[i]);
        end
        if (ends.size() != 0) begin
          int top = 0;
          int grow;
          pick = ends[rng.range(0, ends.size() - 1)];
          beat = beats[pick];
          for (int j = 0; j < 8; j++)
            if (beat.keep[j])
              top = j;
          grow = rng.range(1, 7 - top);
          for (int j = top + 1; j <= top + grow; j++)
            beat.keep[j] = 1'b1;
          beats[pick] = beat;
        end else begin
          pick = carrying[carrying.size() - 1];
          beat = run_beat(beats[pick].user, 0, rng.range(1, 3), rng);
          beat.last = beats[pick].last;
          beats.insert(pick + 1, beat);
          beat = beats[pick];
          beat.last = 1'b0;
          beats[pick] = beat;
        end
      end
      FAULT_EARLY_LAST: begin
        int final_index = carrying[carrying.size() - 1];
        bit drop = rng.chance(60);
        if (final_index > 0 && drop) begin
          int cut = rng.range(0, final_index - 1);
          beats = beats[0:cut];
        end else begin
          int cut = rng.range(0, final_index);
          if (cut == 0)
            beats.delete();
          else
            beats = beats[0:cut - 1];
          push_empty_beat(beats, rng);
        end
        beat = beats[beats.size() - 1];
        beat.last = 1'b1;
        beats[beats.size() - 1] = beat;
      end
      FAULT_LATE_LAST: append_tail(beats, 1'b1, rng);
      FAULT_EMPTY_TAIL: append_tail(beats, 1'b0, rng);
      default: ;
    endcase
  endfunction

  // the bench calls the model through this one class method, because a
  // package function is copied into every caller by Verilator
  class tunny_oracle;
    static function void predict(input header_beats_t header, input session_t session, input in_beats_t payload,
                                 output out_beats_t beats, output bit [7:0] status, output bit [31:0] length);
      model_request(header, session, payload, beats, status, length);
    endfunction
  endclass

  class tunny_apb_command;
    bit write;
    bit [11:0] address;
    bit [31:0] data;
    bit [31:0] read_data;
    bit error;
    bit done;
  endclass

  // the APB registers as the bench wrote them, and the key load in flight
  class tunny_registers;
    bit [31:0] key_words[8];
    int load_session = -1;
    session_t load_state;
    bit load_destroy;
    bit load_ambiguous;

    function new();
      cleared();
    endfunction

    function void cleared();
      foreach (key_words[n])
        key_words[n] = '0;
      load_session = -1;
    endfunction

    function void written(bit [11:0] address, bit [31:0] data);
      if (address[11:5] == 0)
        key_words[address[4:2]] = data;
      if (address[11:2] == 10'h008) begin
        load_state.valid = 1'b1;
        load_state.key_len = data[17:16];
        for (int n = 0; n < 8; n++)
          load_state.key[255 - 32 * n -: 32] = key_words[n];
        load_session = data[8:0];
        load_destroy = data[20];
        load_ambiguous = 1'b0;
        sessions[load_session].start_load(load_state, load_destroy);
      end
    endfunction

    function void finished();
      if (load_session >= 0 && !load_ambiguous)
        sessions[load_session].settle();
      load_session = -1;
    endfunction

    // a load in flight restarts after a core reset, unless its handshake had already returned
    function void core_reset_released();
      if (load_session >= 0) begin
        if (!load_destroy)
          sessions[load_session].push(load_state);
        load_ambiguous = 1'b1;
      end
    endfunction
  endclass

  class tunny_generator;
    tunny_random rng;
    bit [15:0] next_id = 16'h0100;

    function new(tunny_random source);
      rng = source;
    endfunction

    function tunny_request build(int session, bit decrypt, bit [95:0] iv, octets_t aad, octets_t body,
                                 octets_t tag, int style, int fault);
      tunny_request r = new();
      r.serial = serial_next++;
      r.header = make_header(iv, session, decrypt, next_id++, aad.size(), body.size(), aad.size() + body.size(),
                             rng);
      r.beats = make_beats(aad, body, tag, style, rng);
      if (fault != FAULT_NONE)
        inject_fault(r.header, r.beats, fault, rng);
      r.fields = decode_header(r.header);
      r.id = r.fields.id;
      r.session = r.fields.session;
      r.label = $sformatf("%s s%0d aad %0d pay %0d%s", decrypt ? "dec" : "enc", session, aad.size(), body.size(),
                          fault == FAULT_NONE ? "" : {" ", fault_name(fault)});
      return r;
    endfunction

    // random data; a decrypt carries the ciphertext and tag of the state given, spoiled in one bit when bad is set
    function tunny_request make_request(int session, bit decrypt, int aad_len, int pay_len, int style = 1,
                                        bit bad = 1'b0, int fault = FAULT_NONE, int state_index = -1);
      session_t state = state_index < 0 ? sessions[session].now() : sessions[session].states[state_index];
      bit [95:0] iv = rng.wide();
      octets_t aad = rng.bytes(aad_len);
      octets_t plain = rng.bytes(pay_len);
      octets_t body = plain;
      octets_t tag_bytes = {};
      block_t tag;
      tunny_request r;
      if (decrypt) begin
        if (state.valid)
          gcm_encrypt(state.key, state.key_len, iv, aad, plain, body, tag);
        else
          tag = rng.wide();
        for (int j = 0; j < 16; j++)
          tag_bytes.push_back(tag[127 - 8 * j -: 8]);
        if (bad) begin
          int where = rng.range(0, 2);
          int bit_index = rng.range(0, 7);
          int byte_index = rng.range(0, 1 << 20);
          octet_t flip = 8'h01 << bit_index;
          if (where == 1 && body.size() != 0) begin
            byte_index = byte_index % body.size();
            body[byte_index] = body[byte_index] ^ flip;
          end else if (where == 2 && aad.size() != 0) begin
            byte_index = byte_index % aad.size();
            aad[byte_index] = aad[byte_index] ^ flip;
          end else begin
            byte_index = byte_index % 16;
            tag_bytes[byte_index] = tag_bytes[byte_index] ^ flip;
          end
        end
      end
      r = build(session, decrypt, iv, aad, body, tag_bytes, style, fault);
      if (bad && decrypt)
        r.label = {r.label, " bad tag"};
      return r;
    endfunction

    function tunny_request short_request(int pool[$], int aad_max, int pay_max);
      int session = pool[rng.range(0, pool.size() - 1)];
      bit decrypt = rng.chance(50);
      int aad_len = rng.range(0, aad_max);
      int pay_len = rng.range(0, pay_max);
      return make_request(session, decrypt, aad_len, pay_len);
    endfunction

    // any kind of request: mostly short, some up to 8 KB, some to invalid sessions
    function tunny_request random_request(int pool[$], bit allow_faults);
      int session;
      bit decrypt = rng.chance(50);
      int aad_len;
      int pay_len;
      int style;
      bit bad;
      int fault = FAULT_NONE;
      int pick = rng.range(0, 99);
      tunny_request r;
      if (pick < 88)
        session = pool[rng.range(0, pool.size() - 1)];
      else if (pick < 96)
        session = 400 + rng.range(0, 3);
      else
        session = 30;
      pick = rng.range(0, 99);
      if (pick < 15)
        aad_len = 0;
      else if (pick < 45)
        aad_len = rng.range(1, 16);
      else if (pick < 75)
        aad_len = rng.range(0, 64);
      else if (pick < 95)
        aad_len = rng.range(0, 300);
      else
        aad_len = rng.range(0, 2000);
      pick = rng.range(0, 99);
      if (pick < 10)
        pay_len = 0;
      else if (pick < 35)
        pay_len = rng.range(1, 32);
      else if (pick < 65)
        pay_len = rng.range(0, 256);
      else if (pick < 90)
        pay_len = rng.range(0, 1000);
      else if (pick < 97)
        pay_len = rng.range(0, 4096);
      else
        pay_len = rng.range(4097, 8300);
      style = rng.chance(80) ? 1 : 0;
      bad = rng.chance(20);
      if (rng.chance(4) && allow_faults)
        fault = rng.range(1, FAULT_KINDS - 1);
      r = make_request(session, decrypt, aad_len, pay_len, style, decrypt && bad, fault);
      if (rng.chance(3)) begin
        bit [127:0] row = r.header[r.header.size() - 1];
        row[15:0] = next_id - 16'd2;
        r.header[r.header.size() - 1] = row;
        r.fields = decode_header(r.header);
        r.id = r.fields.id;
      end
      return r;
    endfunction
  endclass

endpackage
