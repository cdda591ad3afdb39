module tunny_aead #(
  parameter int ROUND_UNITS = 5
) (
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
  output logic         out_tvalid,
  input  logic         out_tready,
  output logic [63:0]  out_tdata,
  output logic [7:0]   out_tkeep,
  output logic         out_tlast,
  output logic [2:0]   out_tuser,
  input  logic         ack_valid,
  output logic         ack_ready,
  input  logic [15:0]  ack_id,
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [63:0]  cpl_data,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // clocks and resets
  logic rst;
  logic apb_clock;
  logic prst;

  tunny_reset_sync u_rst_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .scan_mode (scan_mode),
    .reset     (rst)
  );

  tunny_clock_mux u_pclk_mux (
    .clock_a (pclk),
    .clock_b (clk),
    .select  (scan_mode),
    .clock   (apb_clock)
  );

  tunny_reset_sync u_prst_sync (
    .clk       (apb_clock),
    .reset_n   (presetn),
    .scan_mode (scan_mode),
    .reset     (prst)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // parser to orderer
  logic         alloc_valid;
  logic         alloc_ready;
  logic [5:0]   alloc_slot;
  logic [127:0] alloc_record;
  logic [15:0]  alloc_id;

  // parser to session table
  logic         req_valid;
  logic         req_ready;
  logic [5:0]   req_slot;
  logic [95:0]  req_iv;
  logic [8:0]   req_session;
  logic         req_decrypt;
  logic [15:0]  req_aad_len;
  logic [23:0]  req_pay_len;
  logic         req_hdr_fault;

  // session table out
  logic         sreq_valid;
  logic         sreq_ready;
  logic [5:0]   sreq_slot;
  logic [95:0]  sreq_iv;
  logic         sreq_decrypt;
  logic [15:0]  sreq_aad_len;
  logic [23:0]  sreq_pay_len;
  logic [1:0]   sreq_reject;
  logic [1:0]   sreq_key_len;
  logic [255:0] sreq_key;
  logic [127:0] sreq_h;

  // fork to keystream, payload side of the parser and GHASH
  logic         sreq_push;
  logic         keystream_req_valid;
  logic         keystream_req_ready;
  logic         desc_valid;
  logic         desc_ready;
  logic         h_valid;
  logic         h_ready;

  // key load
  logic         load_valid;
  logic         load_ready;
  logic [255:0] load_key;
  logic [1:0]   load_key_len;
  logic         load_h_valid;
  logic         load_h_ready;
  logic [127:0] load_h;
  logic         apb_load_req;
  logic [8:0]   apb_load_session;
  logic [1:0]   apb_load_key_len;
  logic         apb_load_destroy;
  logic [255:0] apb_load_key;
  logic         load_ack;

  // key stream and tag masks
  logic         ks_valid;
  logic         ks_ready;
  logic [127:0] ks_data;
  logic         ks_push;
  logic         tm_valid;
  logic         tm_ready;
  logic [127:0] tm_data;
  logic         tm_push;

  // parser to combiner
  logic         word_valid;
  logic         word_ready;
  logic [63:0]  word_data;
  logic [3:0]   word_bytes;
  logic [1:0]   word_section;
  logic [1:0]   word_kind;
  logic         word_sec_last;
  logic         word_fault;
  logic         slot_release;

  // release buffer
  logic         rel_wvalid;
  logic         rel_wready;
  logic [63:0]  rel_wdata;
  logic         rel_rvalid;
  logic         rel_rready;
  logic [63:0]  rel_rdata;
  logic         rel_drop;
  logic [10:0]  rel_drop_words;

  // GHASH
  logic         gh_valid;
  logic         gh_ready;
  logic [63:0]  gh_digit;
  logic         gh_first;
  logic         gh_last;
  logic         s_valid;
  logic         s_ready;
  logic [127:0] s_data;

  // combiner to tag and output
  logic         sum_valid;
  logic         sum_ready;
  logic [1:0]   sum_reject;
  logic         sum_fault;
  logic         sum_decrypt;
  logic         sum_held;
  logic [21:0]  sum_words;
  logic [127:0] sum_tag_rx;
  logic         bnd_valid;
  logic         bnd_ready;
  logic [21:0]  bnd_words;

  // tag to output
  logic         res_valid;
  logic         res_ready;
  logic [7:0]   res_status;
  logic [127:0] res_tag;
  logic         res_decrypt;
  logic         res_held;
  logic [1:0]   res_reject;
  logic [21:0]  res_words;

  // output to orderer
  logic         hrec_ren;
  logic [5:0]   hrec_raddr;
  logic [127:0] hrec_rdata;
  logic         hrec_write;
  logic         done_valid;
  logic [5:0]   done_slot;
  logic [7:0]   done_status;
  logic [31:0]  done_length;
  logic         done_streamed;

  // error counters to the APB clock
  logic [15:0]  err_count_gray;
  logic [15:0]  badmsg_count_gray;
  logic [15:0]  invsess_count_gray;
  logic [15:0]  stray_count_gray;

  tunny_parser u_parser (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .hdr_valid     (hdr_valid),
    .hdr_ready     (hdr_ready),
    .hdr_data      (hdr_data),
    .hdr_last      (hdr_last),
    .in_tvalid     (in_tvalid),
    .in_tready     (in_tready),
    .in_tdata      (in_tdata),
    .in_tkeep      (in_tkeep),
    .in_tlast      (in_tlast),
    .in_tuser      (in_tuser),
    .alloc_valid   (alloc_valid),
    .alloc_ready   (alloc_ready),
    .alloc_slot    (alloc_slot),
    .alloc_record  (alloc_record),
    .alloc_id      (alloc_id),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_slot      (req_slot),
    .req_iv        (req_iv),
    .req_session   (req_session),
    .req_decrypt   (req_decrypt),
    .req_aad_len   (req_aad_len),
    .req_pay_len   (req_pay_len),
    .req_hdr_fault (req_hdr_fault),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_slot     (sreq_slot),
    .desc_decrypt  (sreq_decrypt),
    .desc_aad_len  (sreq_aad_len),
    .desc_pay_len  (sreq_pay_len),
    .desc_reject   (sreq_reject),
    .ks_push       (ks_push),
    .tm_push       (tm_push),
    .word_valid    (word_valid),
    .word_ready    (word_ready),
    .word_data     (word_data),
    .word_bytes    (word_bytes),
    .word_section  (word_section),
    .word_kind     (word_kind),
    .word_sec_last (word_sec_last),
    .word_fault    (word_fault),
    .slot_release  (slot_release)
  );

  tunny_session_table u_session (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_slot         (req_slot),
    .req_iv           (req_iv),
    .req_session      (req_session),
    .req_decrypt      (req_decrypt),
    .req_aad_len      (req_aad_len),
    .req_pay_len      (req_pay_len),
    .req_hdr_fault    (req_hdr_fault),
    .sreq_valid       (sreq_valid),
    .sreq_ready       (sreq_ready),
    .sreq_slot        (sreq_slot),
    .sreq_iv          (sreq_iv),
    .sreq_decrypt     (sreq_decrypt),
    .sreq_aad_len     (sreq_aad_len),
    .sreq_pay_len     (sreq_pay_len),
    .sreq_reject      (sreq_reject),
    .sreq_key_len     (sreq_key_len),
    .sreq_key         (sreq_key),
    .sreq_h           (sreq_h),
    .load_valid       (load_valid),
    .load_ready       (load_ready),
    .load_key         (load_key),
    .load_key_len     (load_key_len),
    .load_h_valid     (load_h_valid),
    .load_h_ready     (load_h_ready),
    .load_h           (load_h),
    .apb_load_req     (apb_load_req),
    .apb_load_session (apb_load_session),
    .apb_load_key_len (apb_load_key_len),
    .apb_load_destroy (apb_load_destroy),
    .apb_load_key     (apb_load_key),
    .load_ack         (load_ack)
  );

  // each branch has a ready that does not depend on valid, so a request leaves the session table only in a cycle in which all three take it.
  assign sreq_ready = keystream_req_ready && desc_ready && h_ready;
  assign sreq_push = sreq_valid && sreq_ready;
  assign keystream_req_valid = sreq_push;
  assign desc_valid = sreq_push;
  assign h_valid = sreq_push && sreq_reject == 2'd0;

  tunny_keystream #(
    .ROUND_UNITS (ROUND_UNITS)
  ) u_keystream (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .req_valid    (keystream_req_valid),
    .req_ready    (keystream_req_ready),
    .req_reject   (sreq_reject),
    .req_key_len  (sreq_key_len),
    .req_key      (sreq_key),
    .req_iv       (sreq_iv),
    .req_pay_len  (sreq_pay_len),
    .load_valid   (load_valid),
    .load_ready   (load_ready),
    .load_key     (load_key),
    .load_key_len (load_key_len),
    .load_h_valid (load_h_valid),
    .load_h_ready (load_h_ready),
    .load_h       (load_h),
    .ks_valid     (ks_valid),
    .ks_ready     (ks_ready),
    .ks_data      (ks_data),
    .ks_push      (ks_push),
    .tm_valid     (tm_valid),
    .tm_ready     (tm_ready),
    .tm_data      (tm_data),
    .tm_push      (tm_push)
  );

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
    .h_data   (sreq_h),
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
    .res_status  (res_status),
    .res_tag     (res_tag),
    .res_decrypt (res_decrypt),
    .res_held    (res_held),
    .res_reject  (res_reject),
    .res_words   (res_words)
  );

  tunny_release u_release (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .wvalid     (rel_wvalid),
    .wready     (rel_wready),
    .wdata      (rel_wdata),
    .rvalid     (rel_rvalid),
    .rready     (rel_rready),
    .rdata      (rel_rdata),
    .drop       (rel_drop),
    .drop_words (rel_drop_words)
  );

  tunny_output u_output (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_status  (res_status),
    .res_tag     (res_tag),
    .res_decrypt (res_decrypt),
    .res_held    (res_held),
    .res_reject  (res_reject),
    .res_words   (res_words),
    .bnd_valid   (bnd_valid),
    .bnd_ready   (bnd_ready),
    .bnd_words   (bnd_words),
    .rvalid      (rel_rvalid),
    .rready      (rel_rready),
    .rdata       (rel_rdata),
    .drop        (rel_drop),
    .drop_words  (rel_drop_words),
    .hrec_ren    (hrec_ren),
    .hrec_raddr  (hrec_raddr),
    .hrec_rdata  (hrec_rdata),
    .hrec_write  (hrec_write),
    .out_tvalid  (out_tvalid),
    .out_tready  (out_tready),
    .out_tdata   (out_tdata),
    .out_tkeep   (out_tkeep),
    .out_tlast   (out_tlast),
    .out_tuser   (out_tuser),
    .done_valid  (done_valid),
    .done_slot   (done_slot),
    .done_status (done_status),
    .done_length (done_length),
    .done_streamed (done_streamed)
  );

  tunny_orderer u_orderer (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .alloc_valid        (alloc_valid),
    .alloc_ready        (alloc_ready),
    .alloc_slot         (alloc_slot),
    .alloc_record       (alloc_record),
    .alloc_id           (alloc_id),
    .hrec_ren           (hrec_ren),
    .hrec_raddr         (hrec_raddr),
    .hrec_rdata         (hrec_rdata),
    .hrec_write         (hrec_write),
    .done_valid         (done_valid),
    .done_slot          (done_slot),
    .done_status        (done_status),
    .done_length        (done_length),
    .done_streamed      (done_streamed),
    .ack_valid          (ack_valid),
    .ack_ready          (ack_ready),
    .ack_id             (ack_id),
    .cpl_valid          (cpl_valid),
    .cpl_ready          (cpl_ready),
    .cpl_data           (cpl_data),
    .slot_release       (slot_release),
    .err_count_gray     (err_count_gray),
    .badmsg_count_gray  (badmsg_count_gray),
    .invsess_count_gray (invsess_count_gray),
    .stray_count_gray   (stray_count_gray)
  );

  tunny_apb u_apb (
    .pclk               (apb_clock),
    .prst               (prst),
    .scan_en            (scan_en),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .load_req           (apb_load_req),
    .load_session       (apb_load_session),
    .load_key_len       (apb_load_key_len),
    .load_destroy       (apb_load_destroy),
    .load_key           (apb_load_key),
    .load_ack           (load_ack),
    .err_count_gray     (err_count_gray),
    .badmsg_count_gray  (badmsg_count_gray),
    .invsess_count_gray (invsess_count_gray),
    .stray_count_gray   (stray_count_gray)
  );

endmodule
