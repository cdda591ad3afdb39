module model_tb;

  import tunny_model_pkg::*;
  import tunny_vectors_pkg::*;

  int failures = 0;

  task automatic check(bit ok, string what);
    if (ok) begin
      $display("ok    %s", what);
    end else begin
      $display("FAIL  %s", what);
      failures++;
    end
  endtask

  function automatic bit same(octets_t a, octets_t b);
    if (a.size() != b.size())
      return 1'b0;
    foreach (a[i])
      if (a[i] != b[i])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic octets_t joined(out_beats_t beats, bit [1:0] section);
    octets_t out = {};
    foreach (beats[i])
      if (beats[i].section == section)
        for (int j = 0; j < 8; j++)
          if (beats[i].keep[j])
            out.push_back(beats[i].data[8 * j +: 8]);
    return out;
  endfunction

  // sections in beats of eight bytes, lane 0 first
  function automatic in_beats_t beats_of(octets_t aad, octets_t text, octets_t tag);
    in_beats_t beats = {};
    octets_t sections[3];
    bit [1:0] codes[3] = '{SECTION_AAD, SECTION_PAYLOAD, SECTION_TAG};
    sections[0] = aad;
    sections[1] = text;
    sections[2] = tag;
    for (int s = 0; s < 3; s++)
      for (int i = 0; i < sections[s].size(); i += 8) begin
        in_beat_t beat = '0;
        beat.user = codes[s];
        for (int j = 0; j < 8 && i + j < sections[s].size(); j++) begin
          beat.data[8 * j +: 8] = sections[s][i + j];
          beat.keep[j] = 1'b1;
        end
        beats.push_back(beat);
      end
    if (beats.size() == 0)
      beats.push_back('0);
    beats[beats.size() - 1].last = 1'b1;
    return beats;
  endfunction

  function automatic header_beats_t header_of(bit [95:0] iv, bit decrypt, int aad_len, int pay_len);
    header_beats_t header = {};
    header.push_back({22'h0, decrypt, 9'd5, iv});
    header.push_back({48'h0, 24'(aad_len + pay_len), 24'(pay_len), 16'(aad_len), 16'h1234});
    return header;
  endfunction

  initial begin
    out_beats_t beats;
    bit [7:0] status;
    bit [31:0] length;
    session_t session;
    octets_t text;
    block_t tag;
    bit pass;
    octets_t nothing;

    // cipher
    for (int n = 0; n < AES_CASES; n++) begin
      automatic aes_case_t c = aes_case(n);
      check(aes_encrypt(hex_key(c.key), c.key_len, hex_block(c.plain)) == hex_block(c.cipher),
            {"FIPS 197 C ", c.name});
    end

    // GCM cases
    for (int n = 0; n < GCM_CASES; n++) begin
      automatic gcm_case_t c = gcm_case(n);
      automatic bit [255:0] key = hex_key(c.key);
      automatic bit [95:0] iv = hex_iv(c.iv);
      automatic octets_t aad = hex_octets(c.aad);
      automatic octets_t plain = hex_octets(c.plain);
      automatic octets_t cipher = hex_octets(c.cipher);
      automatic block_t expected = hex_block(c.tag);
      automatic octets_t tag_bytes = hex_octets(c.tag);

      check(hash_subkey(key, c.key_len) == hex_block(c.hash), {"GCM ", c.name, " H"});
      gcm_encrypt(key, c.key_len, iv, aad, plain, text, tag);
      check(same(text, cipher) && tag == expected, {"GCM ", c.name, " encrypt"});
      gcm_decrypt(key, c.key_len, iv, aad, cipher, expected, text, pass);
      check(same(text, plain) && pass, {"GCM ", c.name, " decrypt"});
      gcm_decrypt(key, c.key_len, iv, aad, cipher, expected ^ 128'h1, text, pass);
      check(!pass, {"GCM ", c.name, " decrypt, bad tag"});

      // whole requests
      session = '{valid: 1'b1, key_len: c.key_len, key: key};
      model_request(header_of(iv, 1'b0, aad.size(), plain.size()), session,
                    beats_of(aad, plain, nothing), beats, status, length);
      check(status == STATUS_OK && length == aad.size() + plain.size() + 16 &&
            same(joined(beats, SECTION_AAD), aad) && same(joined(beats, SECTION_PAYLOAD), cipher) &&
            same(joined(beats, SECTION_TAG), tag_bytes) && beats[beats.size() - 1].last,
            {"request ", c.name, " encrypt"});
      model_request(header_of(iv, 1'b1, aad.size(), plain.size()), session,
                    beats_of(aad, cipher, tag_bytes), beats, status, length);
      check(status == STATUS_OK && length == aad.size() + plain.size() &&
            same(joined(beats, SECTION_AAD), aad) && same(joined(beats, SECTION_PAYLOAD), plain) &&
            !beats[beats.size() - 1].error,
            {"request ", c.name, " decrypt"});
      tag_bytes[15] ^= 8'h80;
      model_request(header_of(iv, 1'b1, aad.size(), plain.size()), session,
                    beats_of(aad, cipher, tag_bytes), beats, status, length);
      check(status == STATUS_BADMSG && length == 0 && beats.size() == 1 && beats[0].keep == 0 &&
            beats[0].error && beats[0].last,
            {"request ", c.name, " decrypt, bad tag"});
    end

    // request rules on test case 4: invalid session, early in_tlast, section code 11
    begin
      automatic gcm_case_t c = gcm_case(3);
      automatic octets_t aad = hex_octets(c.aad);
      automatic octets_t plain = hex_octets(c.plain);
      automatic octets_t cipher = hex_octets(c.cipher);
      in_beats_t stream;
      session = '{valid: 1'b0, key_len: c.key_len, key: hex_key(c.key)};
      model_request(header_of(hex_iv(c.iv), 1'b0, aad.size(), plain.size()), session,
                    beats_of(aad, plain, nothing), beats, status, length);
      check(status == STATUS_INVSESS && beats.size() == 1 && beats[0].error, "request, invalid session");

      session.valid = 1'b1;
      stream = beats_of(aad, plain, nothing);
      stream = stream[0:stream.size() - 4];
      stream[stream.size() - 1].last = 1'b1;
      model_request(header_of(hex_iv(c.iv), 1'b0, aad.size(), plain.size()), session,
                    stream, beats, status, length);
      check(status == STATUS_ERR && length == 20 + 32 && beats.size() == 3 + 4 + 1 &&
            same(joined(beats, SECTION_PAYLOAD), prefix(cipher, 32)) && beats[beats.size() - 1].error,
            "request, early in_tlast");

      stream = beats_of(aad, plain, nothing);
      stream[4].user = 2'b11;
      model_request(header_of(hex_iv(c.iv), 1'b0, aad.size(), plain.size()), session,
                    stream, beats, status, length);
      check(status == STATUS_ERR && length == 20 + 8 && beats.size() == 3 + 1 + 1, "request, section code 11");
    end

    if (failures == 0)
      $display("PASS");
    else
      $display("FAIL %0d checks", failures);
    $finish;
  end

endmodule
