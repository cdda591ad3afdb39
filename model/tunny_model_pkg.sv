package tunny_model_pkg;

  typedef bit [7:0] octet_t;
  typedef octet_t octets_t[$];
  typedef bit [127:0] block_t;
  typedef bit [31:0] word_t;
  typedef bit [59:0][31:0] schedule_t;
  typedef bit [127:0] header_beats_t[$];

  typedef struct packed {
    bit [63:0] data;
    bit [7:0] keep;
    bit [1:0] user;
    bit last;
  } in_beat_t;

  typedef in_beat_t in_beats_t[$];

  typedef struct packed {
    bit [63:0] data;
    bit [7:0] keep;
    bit [1:0] section;
    bit error;
    bit last;
  } out_beat_t;

  typedef out_beat_t out_beats_t[$];

  typedef struct packed {
    bit valid;
    bit [1:0] key_len;
    bit [255:0] key;
  } session_t;

  typedef struct packed {
    bit fault;
    bit [95:0] iv;
    bit [8:0] session;
    bit decrypt;
    bit [15:0] id;
    bit [15:0] aad_len;
    bit [23:0] pay_len;
    bit [23:0] tag_offset;
  } header_t;

  localparam bit [7:0] STATUS_OK = 8'd0;
  localparam bit [7:0] STATUS_ERR = 8'd1;
  localparam bit [7:0] STATUS_BADMSG = 8'd2;
  localparam bit [7:0] STATUS_INVSESS = 8'd4;

  localparam bit [1:0] SECTION_PAYLOAD = 2'b00;
  localparam bit [1:0] SECTION_AAD = 2'b01;
  localparam bit [1:0] SECTION_TAG = 2'b10;

  localparam int HELD_WORDS = 1024;

  // s-box table, built on first use
  octet_t sbox_table[256];
  bit sbox_built = 1'b0;

  function automatic octet_t xtime(octet_t a);
    return {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic octet_t gf8_multiply(octet_t a, octet_t b);
    octet_t product = 8'h00;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product ^= a;
      a = xtime(a);
    end
    return product;
  endfunction

  // FIPS 197 section 5.1.1: inverse in GF(2^8), then the affine map
  function automatic octet_t sbox_of(octet_t x);
    octet_t inverse = 8'h01;
    octet_t result;
    for (int i = 0; i < 254; i++)
      inverse = gf8_multiply(inverse, x);
    if (x == 8'h00)
      inverse = 8'h00;
    result = 8'h63;
    for (int i = 0; i < 5; i++)
      result ^= (inverse << i) | (inverse >> (8 - i));
    return result;
  endfunction

  function automatic void build_sbox();
    if (sbox_built)
      return;
    for (int i = 0; i < 256; i++)
      sbox_table[i] = sbox_of(octet_t'(i));
    sbox_built = 1'b1;
  endfunction

  function automatic word_t sub_word(word_t w);
    return {sbox_table[w[31:24]], sbox_table[w[23:16]], sbox_table[w[15:8]], sbox_table[w[7:0]]};
  endfunction

  function automatic int key_words(bit [1:0] key_len);
    return 4 + 2 * key_len;
  endfunction

  function automatic int rounds_of(bit [1:0] key_len);
    return 10 + 2 * key_len;
  endfunction

  // key expansion, FIPS 197 section 5.2; key byte 0 in bits 255:248
  function automatic schedule_t expand_key(bit [255:0] key, bit [1:0] key_len);
    schedule_t w;
    octet_t rcon = 8'h01;
    int nk = key_words(key_len);
    int total = 4 * (rounds_of(key_len) + 1);
    build_sbox();
    w = '0;
    for (int i = 0; i < nk; i++)
      w[i] = key[255 - 32 * i -: 32];
    for (int i = nk; i < total; i++) begin
      word_t temp = w[i - 1];
      if (i % nk == 0) begin
        temp = sub_word({temp[23:0], temp[31:24]}) ^ {rcon, 24'h0};
        rcon = xtime(rcon);
      end else if (nk > 6 && i % nk == 4) begin
        temp = sub_word(temp);
      end
      w[i] = w[i - nk] ^ temp;
    end
    return w;
  endfunction

  // cipher, FIPS 197 section 5.1; state byte 4c+r is row r, column c
  function automatic block_t aes_encrypt_block(schedule_t w, bit [1:0] key_len, block_t in);
    octet_t state[16];
    octet_t shifted[16];
    int nr = rounds_of(key_len);
    block_t out;
    for (int i = 0; i < 16; i++)
      state[i] = in[127 - 8 * i -: 8] ^ w[i / 4][31 - 8 * (i % 4) -: 8];
    for (int round = 1; round <= nr; round++) begin
      for (int c = 0; c < 4; c++)
        for (int r = 0; r < 4; r++)
          shifted[4 * c + r] = sbox_table[state[4 * ((c + r) % 4) + r]];
      for (int c = 0; c < 4; c++) begin
        octet_t a0 = shifted[4 * c];
        octet_t a1 = shifted[4 * c + 1];
        octet_t a2 = shifted[4 * c + 2];
        octet_t a3 = shifted[4 * c + 3];
        octet_t all = a0 ^ a1 ^ a2 ^ a3;
        if (round == nr) begin
          state[4 * c] = a0;
          state[4 * c + 1] = a1;
          state[4 * c + 2] = a2;
          state[4 * c + 3] = a3;
        end else begin
          // {02}a ^ {03}b = xtime(a ^ b) ^ b
          state[4 * c] = a0 ^ all ^ xtime(a0 ^ a1);
          state[4 * c + 1] = a1 ^ all ^ xtime(a1 ^ a2);
          state[4 * c + 2] = a2 ^ all ^ xtime(a2 ^ a3);
          state[4 * c + 3] = a3 ^ all ^ xtime(a3 ^ a0);
        end
        for (int r = 0; r < 4; r++)
          state[4 * c + r] ^= w[4 * round + c][31 - 8 * r -: 8];
      end
    end
    for (int i = 0; i < 16; i++)
      out[127 - 8 * i -: 8] = state[i];
    return out;
  endfunction

  function automatic block_t aes_encrypt(bit [255:0] key, bit [1:0] key_len, block_t in);
    return aes_encrypt_block(expand_key(key, key_len), key_len, in);
  endfunction

  // multiplication in GF(2^128), Algorithm 1 of the GCM recommendation
  function automatic block_t gf_multiply(block_t x, block_t y);
    block_t z = '0;
    block_t v = y;
    for (int i = 0; i < 128; i++) begin
      if (x[127 - i])
        z ^= v;
      if (v[0])
        v = (v >> 1) ^ {8'he1, 120'h0};
      else
        v = v >> 1;
    end
    return z;
  endfunction

  function automatic block_t block_at(octets_t bytes, int start);
    block_t b = '0;
    for (int j = 0; j < 16; j++)
      if (start + j < bytes.size())
        b[127 - 8 * j -: 8] = bytes[start + j];
    return b;
  endfunction

  function automatic block_t ghash_absorb(block_t y, block_t h, octets_t bytes);
    for (int i = 0; i < bytes.size(); i += 16)
      y = gf_multiply(y ^ block_at(bytes, i), h);
    return y;
  endfunction

  function automatic block_t ghash(block_t h, octets_t aad, octets_t text);
    block_t y = '0;
    bit [63:0] aad_bits = 64'(aad.size()) * 8;
    bit [63:0] text_bits = 64'(text.size()) * 8;
    y = ghash_absorb(y, h, aad);
    y = ghash_absorb(y, h, text);
    return gf_multiply(y ^ {aad_bits, text_bits}, h);
  endfunction

  function automatic block_t inc32(block_t b);
    return {b[127:32], b[31:0] + 32'd1};
  endfunction

  function automatic octets_t gctr(schedule_t w, bit [1:0] key_len, block_t icb, octets_t in);
    octets_t out = {};
    block_t counter = icb;
    for (int i = 0; i < in.size(); i += 16) begin
      block_t stream = aes_encrypt_block(w, key_len, counter);
      for (int j = 0; j < 16 && i + j < in.size(); j++)
        out.push_back(in[i + j] ^ stream[127 - 8 * j -: 8]);
      counter = inc32(counter);
    end
    return out;
  endfunction

  function automatic block_t hash_subkey(bit [255:0] key, bit [1:0] key_len);
    return aes_encrypt(key, key_len, '0);
  endfunction

  // GCM-AE, section 7.1 of the recommendation, 96-bit IV
  function automatic void gcm_encrypt(input bit [255:0] key, input bit [1:0] key_len, input bit [95:0] iv,
                                      input octets_t aad, input octets_t plain,
                                      output octets_t cipher, output block_t tag);
    schedule_t w = expand_key(key, key_len);
    block_t h = aes_encrypt_block(w, key_len, '0);
    block_t j0 = {iv, 32'd1};
    cipher = gctr(w, key_len, inc32(j0), plain);
    tag = aes_encrypt_block(w, key_len, j0) ^ ghash(h, aad, cipher);
  endfunction

  // GCM-AD, section 7.2 of the recommendation
  function automatic void gcm_decrypt(input bit [255:0] key, input bit [1:0] key_len, input bit [95:0] iv,
                                      input octets_t aad, input octets_t cipher, input block_t tag,
                                      output octets_t plain, output bit pass);
    schedule_t w = expand_key(key, key_len);
    block_t h = aes_encrypt_block(w, key_len, '0);
    block_t j0 = {iv, 32'd1};
    plain = gctr(w, key_len, inc32(j0), cipher);
    pass = (aes_encrypt_block(w, key_len, j0) ^ ghash(h, aad, cipher)) == tag;
  endfunction

  // request level

  function automatic header_t decode_header(header_beats_t beats);
    header_t h;
    bit [127:0] first = beats[0];
    bit [127:0] last = beats[beats.size() - 1];
    h.iv = first[95:0];
    h.session = first[104:96];
    h.decrypt = first[105];
    h.id = last[15:0];
    h.aad_len = last[31:16];
    h.pay_len = last[55:32];
    h.tag_offset = last[79:56];
    h.fault = beats.size() != 2 || 25'(h.tag_offset) != 25'(h.aad_len) + 25'(h.pay_len);
    return h;
  endfunction

  function automatic int words_of(int bytes);
    return (bytes + 7) / 8;
  endfunction

  function automatic bit is_held(int aad_len, int pay_len);
    return words_of(aad_len) + words_of(pay_len) <= HELD_WORDS;
  endfunction

  function automatic void pack_section(input octets_t bytes, input bit [1:0] section, inout out_beats_t beats);
    for (int i = 0; i < bytes.size(); i += 8) begin
      out_beat_t beat = '0;
      beat.section = section;
      for (int j = 0; j < 8 && i + j < bytes.size(); j++) begin
        beat.data[8 * j +: 8] = bytes[i + j];
        beat.keep[j] = 1'b1;
      end
      beats.push_back(beat);
    end
  endfunction

  function automatic void push_empty(inout out_beats_t beats);
    out_beat_t beat = '0;
    beats.push_back(beat);
  endfunction

  function automatic bit keep_contiguous(bit [7:0] keep);
    int first = -1;
    int last = -1;
    for (int j = 0; j < 8; j++)
      if (keep[j]) begin
        if (first < 0)
          first = j;
        last = j;
      end
    for (int j = first; j <= last; j++)
      if (!keep[j])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int section_index(bit [1:0] user);
    case (user)
      SECTION_AAD: return 0;
      SECTION_PAYLOAD: return 1;
      SECTION_TAG: return 2;
      default: return -1;
    endcase
  endfunction

  function automatic octets_t prefix(octets_t bytes, int count);
    octets_t out = {};
    for (int i = 0; i < count && i < bytes.size(); i++)
      out.push_back(bytes[i]);
    return out;
  endfunction

  // output beats, status and length written of one request
  function automatic void model_request(input header_beats_t header, input session_t session,
                                        input in_beats_t payload, output out_beats_t beats,
                                        output bit [7:0] status, output bit [31:0] length);
    header_t h = decode_header(header);
    int remaining[3];
    octets_t aad = {};
    octets_t body = {};
    octets_t tag_bytes = {};
    int current;
    bit fault = 1'b0;
    bit held;
    octets_t text;
    block_t tag_rx;
    block_t tag;
    bit pass;

    beats = {};
    length = 0;
    if (h.fault || !session.valid) begin
      push_empty(beats);
      beats[0].error = 1'b1;
      beats[0].last = 1'b1;
      status = h.fault ? STATUS_ERR : STATUS_INVSESS;
      return;
    end

    // walk the input beats and find the first format fault
    remaining[0] = h.aad_len;
    remaining[1] = h.pay_len;
    remaining[2] = h.decrypt ? 16 : 0;
    current = 0;
    while (current < 3 && remaining[current] == 0)
      current++;
    foreach (payload[b]) begin
      in_beat_t beat = payload[b];
      int count = $countones(beat.keep);
      int next = current;
      if (count != 0) begin
        int s = section_index(beat.user);
        if (s < 0 || !keep_contiguous(beat.keep) || current == 3 || s != current || count > remaining[current]) begin
          fault = 1'b1;
          break;
        end
        next = current;
        if (count == remaining[current]) begin
          next = current + 1;
          while (next < 3 && remaining[next] == 0)
            next++;
        end
      end
      if (beat.last && next < 3) begin
        fault = 1'b1;
        break;
      end
      if (count != 0) begin
        for (int j = 0; j < 8; j++)
          if (beat.keep[j])
            case (current)
              0: aad.push_back(beat.data[8 * j +: 8]);
              1: body.push_back(beat.data[8 * j +: 8]);
              default: tag_bytes.push_back(beat.data[8 * j +: 8]);
            endcase
        remaining[current] -= count;
        current = next;
      end
      if (beat.last)
        break;
    end

    held = h.decrypt && is_held(h.aad_len, h.pay_len);
    for (int j = 0; j < 16; j++)
      tag_rx[127 - 8 * j -: 8] = tag_bytes.size() > j ? tag_bytes[j] : 8'h00;

    if (fault) begin
      // forward the whole words of each section, drop a partial word in progress
      if (remaining[0] != 0)
        aad = prefix(aad, aad.size() / 8 * 8);
      if (remaining[1] != 0)
        body = prefix(body, body.size() / 8 * 8);
      if (!held) begin
        schedule_t w = expand_key(session.key, session.key_len);
        text = gctr(w, session.key_len, inc32({h.iv, 32'd1}), body);
        pack_section(aad, SECTION_AAD, beats);
        pack_section(text, SECTION_PAYLOAD, beats);
        length = aad.size() + text.size();
      end
      push_empty(beats);
      beats[beats.size() - 1].error = 1'b1;
      beats[beats.size() - 1].last = 1'b1;
      status = STATUS_ERR;
      return;
    end

    if (!h.decrypt) begin
      gcm_encrypt(session.key, session.key_len, h.iv, aad, body, text, tag);
      pack_section(aad, SECTION_AAD, beats);
      pack_section(text, SECTION_PAYLOAD, beats);
      for (int half = 0; half < 2; half++) begin
        out_beat_t beat = '0;
        beat.section = SECTION_TAG;
        beat.keep = 8'hff;
        for (int j = 0; j < 8; j++)
          beat.data[8 * j +: 8] = tag[127 - 64 * half - 8 * j -: 8];
        beats.push_back(beat);
      end
      beats[beats.size() - 1].last = 1'b1;
      length = aad.size() + text.size() + 16;
      status = STATUS_OK;
      return;
    end

    gcm_decrypt(session.key, session.key_len, h.iv, aad, body, tag_rx, text, pass);
    status = pass ? STATUS_OK : STATUS_BADMSG;
    if (!held || pass) begin
      pack_section(aad, SECTION_AAD, beats);
      pack_section(text, SECTION_PAYLOAD, beats);
      length = aad.size() + text.size();
    end
    if (beats.size() == 0 || (held && !pass)) begin
      beats = {};
      push_empty(beats);
      length = 0;
    end
    beats[beats.size() - 1].error = !pass;
    beats[beats.size() - 1].last = 1'b1;
  endfunction

endpackage
