module tunny_aes_round (
  input  logic [127:0] state,
  input  logic [127:0] round_key,
  output logic [127:0] full_round,
  output logic [127:0] final_round
);

  logic [7:0] substituted [16];
  logic [7:0] shifted [16];
  logic [7:0] doubled [16];
  logic [7:0] key_byte [16];

  // subbytes
  for (genvar i = 0; i < 16; i++) begin : g_sbox
    tunny_aes_sbox u_sbox (
      .in_byte  (state[127 - 8 * i -: 8]),
      .out_byte (substituted[i])
    );
  end

  // shiftrows, byte i sits in row i % 4 and column i / 4
  for (genvar column = 0; column < 4; column++) begin : g_shift_column
    for (genvar row = 0; row < 4; row++) begin : g_shift_row
      assign shifted[4 * column + row] = substituted[4 * ((column + row) % 4) + row];
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_byte
    assign key_byte[i] = round_key[127 - 8 * i -: 8];
    assign doubled[i] = {shifted[i][6:0], 1'b0} ^ {3'b000, shifted[i][7], shifted[i][7], 1'b0, shifted[i][7], shifted[i][7]};
    assign final_round[127 - 8 * i -: 8] = shifted[i] ^ key_byte[i];
  end

  // mixcolumns and addroundkey as one xor tree
  for (genvar column = 0; column < 4; column++) begin : g_mix
    localparam int B = 4 * column;
    assign full_round[127 - 8 * B -: 8] = doubled[B] ^ doubled[B + 1] ^ shifted[B + 1] ^ shifted[B + 2] ^ shifted[B + 3] ^ key_byte[B];
    assign full_round[119 - 8 * B -: 8] = shifted[B] ^ doubled[B + 1] ^ doubled[B + 2] ^ shifted[B + 2] ^ shifted[B + 3] ^ key_byte[B + 1];
    assign full_round[111 - 8 * B -: 8] = shifted[B] ^ shifted[B + 1] ^ doubled[B + 2] ^ doubled[B + 3] ^ shifted[B + 3] ^ key_byte[B + 2];
    assign full_round[103 - 8 * B -: 8] = doubled[B] ^ shifted[B] ^ shifted[B + 1] ^ shifted[B + 2] ^ doubled[B + 3] ^ key_byte[B + 3];
  end

endmodule
