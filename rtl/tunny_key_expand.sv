module tunny_key_expand (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          start,
  input  logic          start_set,
  input  logic [1:0]    start_key_len,
  input  logic [255:0]  start_key,
  output logic          ready,
  output logic          busy,
  output logic [1:0]    done,
  output logic [3839:0] round_keys
);

  logic [3:0]   write_index;
  logic [3:0]   last_index;
  logic         expand_set;
  logic [1:0]   expand_len;
  logic [1:0]   phase;
  logic [7:0]   rcon;
  logic [31:0]  window [8];
  logic [127:0] newest;
  logic         window_clock;

  logic         is_192;
  logic         is_256;
  logic [1:0]   phase_next;
  logic         direct_low;
  logic         direct_high;
  logic         late_substitute;
  logic         first_substitute;
  logic         rotate;
  logic         rcon_used;
  logic         last_write;
  logic [31:0]  previous [4];
  logic [31:0]  substitute_in;
  logic [31:0]  substitute_next;
  logic         late_next;
  logic [31:0]  substituted;
  logic [31:0]  rotated;
  logic [31:0]  part [4];
  logic [31:0]  base [4];
  logic [31:0]  low_term;
  logic [31:0]  high_term;
  logic [31:0]  low_rcon;
  logic [31:0]  high_rcon;
  logic         low_rotated;
  logic         low_plain;
  logic         high_rotated;
  logic         high_plain;
  logic [31:0]  fresh [4];

  assign is_192 = expand_len == 2'd1;
  assign is_256 = expand_len[1];
  assign ready = !busy || last_write;

  assign phase_next = phase == 2'd2 ? 2'd0 : phase + 2'd1;
  assign rcon_used = (first_substitute && rotate) || late_substitute;

  // words w[i - nk] for the four new words
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (expand_len == 2'd0) begin
        previous[k] = window[4 + k];
      end else if (is_192) begin
        previous[k] = window[2 + k];
      end else begin
        previous[k] = window[k];
      end
    end
  end

  // subword, shared by every key length
  // its input word is a register, formed by the step before from the words that step produced
  for (genvar i = 0; i < 4; i++) begin : g_sbox
    tunny_aes_sbox u_sbox (
      .in_byte  (substitute_in[31 - 8 * i -: 8]),
      .out_byte (substituted[31 - 8 * i -: 8])
    );
  end

  assign rotated = {substituted[23:0], substituted[31:24]};

  // new words
  // each word is a base xor'ed with the subword, its rotation or zero, and rcon and the key words taken as they are go into the base
  // the subword result arrives last, so it passes only one and-or and one xor
  assign part[0] = previous[0] ^ (first_substitute ? 32'd0 : window[7]);
  assign part[1] = previous[1] ^ part[0];
  assign part[2] = previous[2] ^ (late_substitute ? 32'd0 : (direct_low ? window[1] : part[1]));
  assign part[3] = previous[3] ^ part[2];

  assign low_rotated = first_substitute && !direct_low && rotate;
  assign low_plain = first_substitute && !direct_low && !rotate;
  assign high_rotated = (late_substitute || (first_substitute && !direct_low)) && !direct_high && rotate;
  assign high_plain = (late_substitute || (first_substitute && !direct_low)) && !direct_high && !rotate;
  assign low_rcon = {low_rotated ? rcon : 8'h00, 24'h000000};
  assign high_rcon = {high_rotated ? rcon : 8'h00, 24'h000000};

  assign base[0] = direct_low ? window[0] : part[0] ^ low_rcon;
  assign base[1] = direct_low ? window[1] : part[1] ^ low_rcon;
  assign base[2] = direct_high ? window[2] : part[2] ^ high_rcon;
  assign base[3] = direct_high ? window[3] : part[3] ^ high_rcon;

  assign low_term = ({32{low_rotated}} & rotated) | ({32{low_plain}} & substituted);
  assign high_term = ({32{high_rotated}} & rotated) | ({32{high_plain}} & substituted);

  assign fresh[0] = base[0] ^ low_term;
  assign fresh[1] = base[1] ^ low_term;
  assign fresh[2] = base[2] ^ high_term;
  assign fresh[3] = base[3] ^ high_term;

  // control
  // last_write is registered a step ahead, since ready closes the keystream unit's start decision
  // the step that writes round key write_index computes round key write_index + 1 into the window
  // its word selects are registered a step ahead to keep decode logic out of the subword path
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      write_index <= 4'd0;
      last_index <= 4'd0;
      last_write <= 1'b0;
      expand_set <= 1'b0;
      expand_len <= 2'd0;
      phase <= 2'd0;
      rcon <= 8'h00;
      direct_low <= 1'b0;
      direct_high <= 1'b0;
      late_substitute <= 1'b0;
      first_substitute <= 1'b0;
      rotate <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      write_index <= 4'd0;
      last_write <= 1'b0;
      last_index <= start_key_len[1] ? 4'd14 : (start_key_len[0] ? 4'd12 : 4'd10);
      expand_set <= start_set;
      expand_len <= start_key_len;
      phase <= 2'd1;
      rcon <= 8'h01;
      direct_low <= start_key_len != 2'd0;
      direct_high <= start_key_len[1];
      late_substitute <= start_key_len == 2'd1;
      first_substitute <= start_key_len != 2'd1;
      rotate <= !start_key_len[1];
    end else if (busy) begin
      busy <= !last_write;
      write_index <= write_index + 4'd1;
      last_write <= write_index + 4'd1 == last_index;
      phase <= phase_next;
      if (rcon_used) begin
        rcon <= {rcon[6:0], 1'b0} ^ (rcon[7] ? 8'h1b : 8'h00);
      end
      direct_low <= 1'b0;
      direct_high <= 1'b0;
      late_substitute <= late_next;
      first_substitute <= !is_192 || phase_next == 2'd0;
      rotate <= !(is_256 && write_index[0]);
    end
  end

  // next subword input, w[i + 5] when the next aes-192 step substitutes its third word, else w[i + 3]
  assign late_next = is_192 && phase_next == 2'd1;
  assign substitute_next = base[3] ^ (late_next ? window[6] ^ window[7] : 32'd0) ^ high_term;

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 2'b00;
    end else begin
      for (int set = 0; set < 2; set++) begin
        if (start && start_set == set[0]) begin
          done[set] <= 1'b0;
        end else if (busy && last_write && expand_set == set[0]) begin
          done[set] <= 1'b1;
        end
      end
    end
  end

  // window of the last eight words, newest in window[7]
  // a copy of the newest four words feeds the 30 round-key registers, so their load stays off the subword path
  tunny_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (start || busy),
    .test_enable (scan_en),
    .gated_clock (window_clock)
  );

  // the loads select on ready rather than start, to keep the start decision off 400 mux selects. A
  // ready step without a start is the last of an expansion or idle, and its window is never used.
  always_ff @(posedge window_clock) begin
    substitute_in <= ready ? (start_key_len == 2'd1 ? start_key[95:64] : start_key[159:128]) : substitute_next;
    for (int k = 0; k < 4; k++) begin
      if (ready) begin
        window[k] <= start_key[127 - 32 * k -: 32];
        window[4 + k] <= start_key[255 - 32 * k -: 32];
        newest[127 - 32 * k -: 32] <= start_key[255 - 32 * k -: 32];
      end else begin
        window[k] <= window[4 + k];
        window[4 + k] <= fresh[k];
        newest[127 - 32 * k -: 32] <= fresh[k];
      end
    end
  end

  // round-key sets, written from the newest four words
  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar round = 0; round < 15; round++) begin : g_round
      logic key_clock;
      logic [127:0] round_key;

      tunny_clock_gate u_key_gate (
        .clk         (clk),
        .enable      (busy && expand_set == set && write_index == round),
        .test_enable (scan_en),
        .gated_clock (key_clock)
      );

      always_ff @(posedge key_clock) begin
        round_key <= newest;
      end

      assign round_keys[(15 * set + round) * 128 +: 128] = round_key;
    end
  end

endmodule
