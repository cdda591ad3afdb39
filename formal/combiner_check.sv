module combiner_check #(
  parameter bit LATE_SUBKEY = 1'b0,
  parameter int COUNT_LIMIT = 3
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         word_valid,
  input  logic [63:0]  word_data,
  input  logic [3:0]   word_bytes,
  input  logic [1:0]   word_section,
  input  logic [1:0]   word_kind,
  input  logic         word_sec_last,
  input  logic         word_fault,
  input  logic         h_offer,
  input  logic [127:0] h_data,
  input  logic         ks_valid,
  input  logic [127:0] ks_data,
  input  logic         tm_valid,
  input  logic [127:0] tm_data,
  input  logic         rel_wready,
  input  logic         bnd_ready,
  input  logic         res_ready
);

  localparam logic [1:0] AAD = 2'b01;
  localparam logic [1:0] PAYLOAD = 2'b00;
  localparam logic [1:0] TAG = 2'b10;
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;
  localparam logic [2:0] STAGE_AAD = 3'd0;
  localparam logic [2:0] STAGE_PAYLOAD = 3'd1;
  localparam logic [2:0] STAGE_TAG = 3'd2;
  localparam logic [2:0] STAGE_DONE = 3'd3;

  logic scan_en;

  assign scan_en = 1'b0;

  logic         word_ready;
  logic         ks_ready;
  logic         rel_wvalid;
  logic [63:0]  rel_wdata;
  logic         gh_valid;
  logic         gh_ready;
  logic [63:0]  gh_digit;
  logic         gh_first;
  logic         gh_last;
  logic         sum_valid;
  logic         sum_ready;
  logic [1:0]   sum_reject;
  logic         sum_fault;
  logic         sum_decrypt;
  logic         sum_held;
  logic [21:0]  sum_words;
  logic [127:0] sum_tag_rx;
  logic         bnd_valid;
  logic [21:0]  bnd_words;
  logic         h_valid;
  logic         h_ready;
  logic         s_valid;
  logic         s_ready;
  logic [127:0] s_data;
  logic         tm_ready;
  logic         res_valid;

  tunny_combiner u_combiner (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .word_valid    (word_valid),
    .word_ready    (word_ready),
    .word_data     (word_data),
    .word_bytes    (word_bytes),
    .word_section  (word_section),
    .word_kind     (word_kind),
    .word_sec_last (word_sec_last),
    .word_fault    (word_fault),
    .ks_valid      (ks_valid),
    .ks_ready      (ks_ready),
    .ks_data       (ks_data),
    .rel_wvalid    (rel_wvalid),
    .rel_wready    (rel_wready),
    .rel_wdata     (rel_wdata),
    .gh_valid      (gh_valid),
    .gh_ready      (gh_ready),
    .gh_digit      (gh_digit),
    .gh_first      (gh_first),
    .gh_last       (gh_last),
    .sum_valid     (sum_valid),
    .sum_ready     (sum_ready),
    .sum_reject    (sum_reject),
    .sum_fault     (sum_fault),
    .sum_decrypt   (sum_decrypt),
    .sum_held      (sum_held),
    .sum_words     (sum_words),
    .sum_tag_rx    (sum_tag_rx),
    .bnd_valid     (bnd_valid),
    .bnd_ready     (bnd_ready),
    .bnd_words     (bnd_words)
  );

  tunny_ghash u_ghash (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .h_valid  (h_valid),
    .h_ready  (h_ready),
    .h_data   (h_data),
    .gh_valid (gh_valid),
    .gh_ready (gh_ready),
    .gh_digit (gh_digit),
    .gh_first (gh_first),
    .gh_last  (gh_last),
    .s_valid  (s_valid),
    .s_ready  (s_ready),
    .s_data   (s_data)
  );

  tunny_tag u_tag (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .sum_valid   (sum_valid),
    .sum_ready   (sum_ready),
    .sum_reject  (sum_reject),
    .sum_fault   (sum_fault),
    .sum_decrypt (sum_decrypt),
    .sum_held    (sum_held),
    .sum_words   (sum_words),
    .sum_tag_rx  (sum_tag_rx),
    .s_valid     (s_valid),
    .s_ready     (s_ready),
    .s_data      (s_data),
    .tm_valid    (tm_valid),
    .tm_ready    (tm_ready),
    .tm_data     (tm_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_status  (),
    .res_tag     (),
    .res_decrypt (),
    .res_held    (),
    .res_reject  (),
    .res_words   ()
  );

  // reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // subkey port
  // the session request pushes the subkey and the descriptor in one cycle, and the
  // descriptor queue and the realigner put at least two cycles between that push
  // and the start word. Only one cycle is assumed here.
  assign h_valid = h_offer && h_ready;

  // word stream of the realigner
  logic       accept;
  logic       is_start;
  logic       is_end;
  logic       is_data;
  logic       start_rejected;
  logic       in_request;
  logic       rejected;
  logic       payload_none;
  logic [2:0] stage;
  logic [2:0] first_stage;
  logic [2:0] subkeys_ahead;

  assign accept = word_valid && word_ready;
  assign is_start = word_kind == KIND_START;
  assign is_end = word_kind == KIND_END;
  assign is_data = word_kind == KIND_DATA;
  assign start_rejected = word_data[43:42] != 2'd0;

  always_comb begin
    if (word_data[39:24] != 16'd0) begin
      first_stage = STAGE_AAD;
    end else if (word_data[23:0] != 24'd0) begin
      first_stage = STAGE_PAYLOAD;
    end else begin
      first_stage = STAGE_TAG;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_request <= 1'b0;
      rejected <= 1'b0;
      payload_none <= 1'b1;
      stage <= STAGE_DONE;
      subkeys_ahead <= 3'd0;
    end else begin
      subkeys_ahead <= subkeys_ahead + 3'(h_valid) - 3'(accept && is_start && !start_rejected);
      if (accept && is_start) begin
        in_request <= 1'b1;
        rejected <= start_rejected;
        payload_none <= word_data[23:0] == 24'd0;
        stage <= first_stage;
      end
      if (accept && is_end) begin
        in_request <= 1'b0;
      end
      if (accept && is_data && word_sec_last) begin
        if (word_section == AAD) begin
          stage <= payload_none ? STAGE_TAG : STAGE_PAYLOAD;
        end else if (word_section == PAYLOAD) begin
          stage <= STAGE_TAG;
        end else begin
          stage <= STAGE_DONE;
        end
      end
    end
  end

  always_comb begin
    if (started && !rst) begin
      assume (word_kind != 2'd3);
      if (accept && is_start) begin
        assume (!in_request);
        assume (LATE_SUBKEY || start_rejected || subkeys_ahead != 3'd0);
      end
      if (!LATE_SUBKEY) begin
        assert (subkeys_ahead <= 3'd2);
      end
      if (accept && !is_start) begin
        assume (in_request);
      end
      if (accept && is_data) begin
        assume (!rejected);
        case (word_section)
          AAD:     assume (stage == STAGE_AAD);
          PAYLOAD: assume (stage == STAGE_PAYLOAD);
          TAG:     assume (stage == STAGE_TAG);
          default: assume (1'b0);
        endcase
      end
    end
  end

  // digit queue
  logic [2:0] digit_total;

  assign digit_total = 3'(u_combiner.digit_base) + 3'(u_combiner.push_zero) + 3'(u_combiner.push_one);

  always_comb begin
    if (started && !rst) begin
      assert (digit_total <= 3'(COUNT_LIMIT));
      if (u_combiner.digit_count >= 2'd2) begin
        assert (gh_ready);
      end
    end
  end

  // reach checks
  always_comb begin
    if (started && !rst) begin
      cover (u_combiner.digit_count == 2'd3);
      cover (u_combiner.g_digit[2].write_one);
      cover (u_combiner.digit_count == 2'd1 && !gh_ready);
      cover (gh_valid && gh_ready && gh_last && s_valid && !s_ready);
      cover (sum_ready && sum_reject == 2'd0 && u_combiner.digit_count == 2'd2);
    end
  end

endmodule
