package tunny_vectors_pkg;

  import tunny_model_pkg::*;

  typedef struct {
    string name;
    bit [1:0] key_len;
    string key;
    string iv;
    string hash;
    string aad;
    string plain;
    string cipher;
    string tag;
  } gcm_case_t;

  typedef struct {
    string name;
    bit [1:0] key_len;
    string key;
    string plain;
    string cipher;
  } aes_case_t;

  localparam int GCM_CASES = 8;
  localparam int AES_CASES = 3;

  function automatic octets_t hex_octets(string text);
    octets_t out = {};
    for (int i = 0; i + 1 < text.len(); i += 2)
      out.push_back(octet_t'(text.substr(i, i + 1).atohex()));
    return out;
  endfunction

  function automatic bit [255:0] hex_key(string text);
    octets_t bytes = hex_octets(text);
    bit [255:0] key = '0;
    foreach (bytes[i])
      key[255 - 8 * i -: 8] = bytes[i];
    return key;
  endfunction

  function automatic block_t hex_block(string text);
    return block_at(hex_octets(text), 0);
  endfunction

  function automatic bit [95:0] hex_iv(string text);
    octets_t bytes = hex_octets(text);
    bit [95:0] iv = '0;
    foreach (bytes[i])
      iv[95 - 8 * i -: 8] = bytes[i];
    return iv;
  endfunction

  // "The Galois/Counter Mode of Operation (GCM)", McGrew and Viega,
  // appendix B, test cases 1 to 4 (AES-128) and 13 to 16 (AES-256)
  function automatic gcm_case_t gcm_case(int index);
    gcm_case_t c;
    string key3 = "feffe9928665731c6d6a8f9467308308";
    string iv3 = "cafebabefacedbaddecaf888";
    string plain3 = {"d9313225f88406e5a55909c5aff5269a", "86a7a9531534f7da2e4c303d8a318a72",
                     "1c3c0c95956809532fcf0e2449a6b525", "b16aedf5aa0de657ba637b391aafd255"};
    string plain4 = {"d9313225f88406e5a55909c5aff5269a", "86a7a9531534f7da2e4c303d8a318a72",
                     "1c3c0c95956809532fcf0e2449a6b525", "b16aedf5aa0de657ba637b39"};
    string aad4 = "feedfacedeadbeeffeedfacedeadbeefabaddad2";
    c.aad = "";
    c.plain = "";
    c.cipher = "";
    case (index)
      0: begin
        c.name = "test case 1";
        c.key_len = 2'd0;
        c.key = "00000000000000000000000000000000";
        c.iv = "000000000000000000000000";
        c.hash = "66e94bd4ef8a2c3b884cfa59ca342b2e";
        c.tag = "58e2fccefa7e3061367f1d57a4e7455a";
      end
      1: begin
        c.name = "test case 2";
        c.key_len = 2'd0;
        c.key = "00000000000000000000000000000000";
        c.iv = "000000000000000000000000";
        c.hash = "66e94bd4ef8a2c3b884cfa59ca342b2e";
        c.plain = "00000000000000000000000000000000";
        c.cipher = "0388dace60b6a392f328c2b971b2fe78";
        c.tag = "ab6e47d42cec13bdf53a67b21257bddf";
      end
      2: begin
        c.name = "test case 3";
        c.key_len = 2'd0;
        c.key = key3;
        c.iv = iv3;
        c.hash = "b83b533708bf535d0aa6e52980d53b78";
        c.plain = plain3;
        c.cipher = {"42831ec2217774244b7221b784d0d49c", "e3aa212f2c02a4e035c17e2329aca12e",
                    "21d514b25466931c7d8f6a5aac84aa05", "1ba30b396a0aac973d58e091473f5985"};
        c.tag = "4d5c2af327cd64a62cf35abd2ba6fab4";
      end
      3: begin
        c.name = "test case 4";
        c.key_len = 2'd0;
        c.key = key3;
        c.iv = iv3;
        c.hash = "b83b533708bf535d0aa6e52980d53b78";
        c.aad = aad4;
        c.plain = plain4;
        c.cipher = {"42831ec2217774244b7221b784d0d49c", "e3aa212f2c02a4e035c17e2329aca12e",
                    "21d514b25466931c7d8f6a5aac84aa05", "1ba30b396a0aac973d58e091"};
        c.tag = "5bc94fbc3221a5db94fae95ae7121a47";
      end
      4: begin
        c.name = "test case 13";
        c.key_len = 2'd2;
        c.key = "0000000000000000000000000000000000000000000000000000000000000000";
        c.iv = "000000000000000000000000";
        c.hash = "dc95c078a2408989ad48a21492842087";
        c.tag = "530f8afbc74536b9a963b4f1c4cb738b";
      end
      5: begin
        c.name = "test case 14";
        c.key_len = 2'd2;
        c.key = "0000000000000000000000000000000000000000000000000000000000000000";
        c.iv = "000000000000000000000000";
        c.hash = "dc95c078a2408989ad48a21492842087";
        c.plain = "00000000000000000000000000000000";
        c.cipher = "cea7403d4d606b6e074ec5d3baf39d18";
        c.tag = "d0d1c8a799996bf0265b98b5d48ab919";
      end
      6: begin
        c.name = "test case 15";
        c.key_len = 2'd2;
        c.key = {key3, key3};
        c.iv = iv3;
        c.hash = "acbef20579b4b8ebce889bac8732dad7";
        c.plain = plain3;
        c.cipher = {"522dc1f099567d07f47f37a32a84427d", "643a8cdcbfe5c0c97598a2bd2555d1aa",
                    "8cb08e48590dbb3da7b08b1056828838", "c5f61e6393ba7a0abcc9f662898015ad"};
        c.tag = "b094dac5d93471bdec1a502270e3cc6c";
      end
      default: begin
        c.name = "test case 16";
        c.key_len = 2'd2;
        c.key = {key3, key3};
        c.iv = iv3;
        c.hash = "acbef20579b4b8ebce889bac8732dad7";
        c.aad = aad4;
        c.plain = plain4;
        c.cipher = {"522dc1f099567d07f47f37a32a84427d", "643a8cdcbfe5c0c97598a2bd2555d1aa",
                    "8cb08e48590dbb3da7b08b1056828838", "c5f61e6393ba7a0abcc9f662"};
        c.tag = "76fc6ece0f4e1768cddf8853bb2d551b";
      end
    endcase
    return c;
  endfunction

  // FIPS 197, Appendix C, examples C.1 to C.3
  function automatic aes_case_t aes_case(int index);
    aes_case_t c;
    c.plain = "00112233445566778899aabbccddeeff";
    case (index)
      0: begin
        c.name = "AES-128";
        c.key_len = 2'd0;
        c.key = "000102030405060708090a0b0c0d0e0f";
        c.cipher = "69c4e0d86a7b0430d8cdb78070b4c55a";
      end
      1: begin
        c.name = "AES-192";
        c.key_len = 2'd1;
        c.key = "000102030405060708090a0b0c0d0e0f1011121314151617";
        c.cipher = "dda97ca4864cdfe06eaf70a0ec0d7191";
      end
      default: begin
        c.name = "AES-256";
        c.key_len = 2'd2;
        c.key = "000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f";
        c.cipher = "8ea2b7ca516745bfeafc49904b496089";
      end
    endcase
    return c;
  endfunction

endpackage
