module output_pair (
  input  logic         clk,
  input  logic         rst,
  input  logic         res_valid,
  input  logic [7:0]   res_status,
  input  logic [127:0] res_tag,
  input  logic         res_decrypt,
  input  logic         res_held,
  input  logic [1:0]   res_reject,
  input  logic [21:0]  res_words,
  input  logic         bnd_valid,
  input  logic [21:0]  bnd_words,
  input  logic         rvalid,
  input  logic [63:0]  rdata,
  input  logic [127:0] hrec_rdata,
  input  logic         hrec_write,
  input  logic         out_tready
);

  logic scan_en;

  assign scan_en = 1'b0;

  // original outputs
  logic         original_res_ready;
  logic         original_bnd_ready;
  logic         original_rready;
  logic         original_drop;
  logic [10:0]  original_drop_words;
  logic         original_hrec_ren;
  logic [5:0]   original_hrec_raddr;
  logic         original_out_tvalid;
  logic [63:0]  original_out_tdata;
  logic [7:0]   original_out_tkeep;
  logic         original_out_tlast;
  logic [2:0]   original_out_tuser;
  logic         original_done_valid;
  logic [5:0]   original_done_slot;
  logic [7:0]   original_done_status;
  logic [31:0]  original_done_length;
  logic         original_done_streamed;

  // mutant outputs
  logic         mutant_res_ready;
  logic         mutant_bnd_ready;
  logic         mutant_rready;
  logic         mutant_drop;
  logic [10:0]  mutant_drop_words;
  logic         mutant_hrec_ren;
  logic [5:0]   mutant_hrec_raddr;
  logic         mutant_out_tvalid;
  logic [63:0]  mutant_out_tdata;
  logic [7:0]   mutant_out_tkeep;
  logic         mutant_out_tlast;
  logic [2:0]   mutant_out_tuser;
  logic         mutant_done_valid;
  logic [5:0]   mutant_done_slot;
  logic [7:0]   mutant_done_status;
  logic [31:0]  mutant_done_length;
  logic         mutant_done_streamed;

  tunny_output original (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .res_valid   (res_valid),
    .res_ready   (original_res_ready),
    .res_status  (res_status),
    .res_tag     (res_tag),
    .res_decrypt (res_decrypt),
    .res_held    (res_held),
    .res_reject  (res_reject),
    .res_words   (res_words),
    .bnd_valid   (bnd_valid),
    .bnd_ready   (original_bnd_ready),
    .bnd_words   (bnd_words),
    .rvalid      (rvalid),
    .rready      (original_rready),
    .rdata       (rdata),
    .drop        (original_drop),
    .drop_words  (original_drop_words),
    .hrec_ren    (original_hrec_ren),
    .hrec_raddr  (original_hrec_raddr),
    .hrec_rdata  (hrec_rdata),
    .hrec_write  (hrec_write),
    .out_tvalid  (original_out_tvalid),
    .out_tready  (out_tready),
    .out_tdata   (original_out_tdata),
    .out_tkeep   (original_out_tkeep),
    .out_tlast   (original_out_tlast),
    .out_tuser   (original_out_tuser),
    .done_valid  (original_done_valid),
    .done_slot   (original_done_slot),
    .done_status (original_done_status),
    .done_length (original_done_length),
    .done_streamed (original_done_streamed)
  );

  tunny_output_mutant mutant (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .res_valid   (res_valid),
    .res_ready   (mutant_res_ready),
    .res_status  (res_status),
    .res_tag     (res_tag),
    .res_decrypt (res_decrypt),
    .res_held    (res_held),
    .res_reject  (res_reject),
    .res_words   (res_words),
    .bnd_valid   (bnd_valid),
    .bnd_ready   (mutant_bnd_ready),
    .bnd_words   (bnd_words),
    .rvalid      (rvalid),
    .rready      (mutant_rready),
    .rdata       (rdata),
    .drop        (mutant_drop),
    .drop_words  (mutant_drop_words),
    .hrec_ren    (mutant_hrec_ren),
    .hrec_raddr  (mutant_hrec_raddr),
    .hrec_rdata  (hrec_rdata),
    .hrec_write  (hrec_write),
    .out_tvalid  (mutant_out_tvalid),
    .out_tready  (out_tready),
    .out_tdata   (mutant_out_tdata),
    .out_tkeep   (mutant_out_tkeep),
    .out_tlast   (mutant_out_tlast),
    .out_tuser   (mutant_out_tuser),
    .done_valid  (mutant_done_valid),
    .done_slot   (mutant_done_slot),
    .done_status (mutant_done_status),
    .done_length (mutant_done_length),
    .done_streamed (mutant_done_streamed)
  );

  // first cycle
  // both copies start from the same free state, without a reset. Only
  // done_status may start apart, as it may in any cycle with done_valid low.
  logic started = 1'b0;
  (* keep *) logic first_cycle;

  assign first_cycle = !started;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!original_done_valid || original_done_status == mutant_done_status);
    end
  end

  // outputs
  always_comb begin
    res_ready_equal: assert (original_res_ready == mutant_res_ready);
    bnd_ready_equal: assert (original_bnd_ready == mutant_bnd_ready);
    rready_equal: assert (original_rready == mutant_rready);
    drop_equal: assert (original_drop == mutant_drop);
    drop_words_equal: assert (original_drop_words == mutant_drop_words);
    hrec_ren_equal: assert (original_hrec_ren == mutant_hrec_ren);
    hrec_raddr_equal: assert (original_hrec_raddr == mutant_hrec_raddr);
    out_tvalid_equal: assert (original_out_tvalid == mutant_out_tvalid);
    out_tdata_equal: assert (original_out_tdata == mutant_out_tdata);
    out_tkeep_equal: assert (original_out_tkeep == mutant_out_tkeep);
    out_tlast_equal: assert (original_out_tlast == mutant_out_tlast);
    out_tuser_equal: assert (original_out_tuser == mutant_out_tuser);
    done_valid_equal: assert (original_done_valid == mutant_done_valid);
    done_slot_equal: assert (original_done_slot == mutant_done_slot);
    done_length_equal: assert (original_done_length == mutant_done_length);
    done_streamed_equal: assert (original_done_streamed == mutant_done_streamed);
    if (original_done_valid) begin
      done_status_equal: assert (original_done_status == mutant_done_status);
    end
  end

endmodule
