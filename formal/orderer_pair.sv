module orderer_pair (
  input  logic         clk,
  input  logic         rst,
  input  logic         alloc_valid,
  input  logic [127:0] alloc_record,
  input  logic [15:0]  alloc_id,
  input  logic         hrec_ren,
  input  logic [5:0]   hrec_raddr,
  input  logic         done_valid,
  input  logic [5:0]   done_slot,
  input  logic [7:0]   done_status,
  input  logic [31:0]  done_length,
  input  logic         done_streamed,
  input  logic [5:0]   other_slot,
  input  logic [7:0]   other_status,
  input  logic [31:0]  other_length,
  input  logic         other_streamed,
  input  logic         ack_valid,
  input  logic [15:0]  ack_id,
  input  logic         cpl_ready
);

  logic scan_en;

  assign scan_en = 1'b0;

  // the copy sees other report values while done_valid is low
  logic [5:0]  copy_done_slot;
  logic [7:0]  copy_done_status;
  logic [31:0] copy_done_length;
  logic        copy_done_streamed;

  assign copy_done_slot = done_valid ? done_slot : other_slot;
  assign copy_done_status = done_valid ? done_status : other_status;
  assign copy_done_length = done_valid ? done_length : other_length;
  assign copy_done_streamed = done_valid ? done_streamed : other_streamed;

  // original outputs
  logic         original_alloc_ready;
  logic [5:0]   original_alloc_slot;
  logic [127:0] original_hrec_rdata;
  logic         original_hrec_write;
  logic         original_ack_ready;
  logic         original_cpl_valid;
  logic [63:0]  original_cpl_data;
  logic         original_slot_release;
  logic [15:0]  original_err_count_gray;
  logic [15:0]  original_badmsg_count_gray;
  logic [15:0]  original_invsess_count_gray;
  logic [15:0]  original_stray_count_gray;

  // copy outputs
  logic         copy_alloc_ready;
  logic [5:0]   copy_alloc_slot;
  logic [127:0] copy_hrec_rdata;
  logic         copy_hrec_write;
  logic         copy_ack_ready;
  logic         copy_cpl_valid;
  logic [63:0]  copy_cpl_data;
  logic         copy_slot_release;
  logic [15:0]  copy_err_count_gray;
  logic [15:0]  copy_badmsg_count_gray;
  logic [15:0]  copy_invsess_count_gray;
  logic [15:0]  copy_stray_count_gray;

  tunny_orderer original (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .alloc_valid        (alloc_valid),
    .alloc_ready        (original_alloc_ready),
    .alloc_slot         (original_alloc_slot),
    .alloc_record       (alloc_record),
    .alloc_id           (alloc_id),
    .hrec_ren           (hrec_ren),
    .hrec_raddr         (hrec_raddr),
    .hrec_rdata         (original_hrec_rdata),
    .hrec_write         (original_hrec_write),
    .done_valid         (done_valid),
    .done_slot          (done_slot),
    .done_status        (done_status),
    .done_length        (done_length),
    .done_streamed      (done_streamed),
    .ack_valid          (ack_valid),
    .ack_ready          (original_ack_ready),
    .ack_id             (ack_id),
    .cpl_valid          (original_cpl_valid),
    .cpl_ready          (cpl_ready),
    .cpl_data           (original_cpl_data),
    .slot_release       (original_slot_release),
    .err_count_gray     (original_err_count_gray),
    .badmsg_count_gray  (original_badmsg_count_gray),
    .invsess_count_gray (original_invsess_count_gray),
    .stray_count_gray   (original_stray_count_gray)
  );

  tunny_orderer_copy copy (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .alloc_valid        (alloc_valid),
    .alloc_ready        (copy_alloc_ready),
    .alloc_slot         (copy_alloc_slot),
    .alloc_record       (alloc_record),
    .alloc_id           (alloc_id),
    .hrec_ren           (hrec_ren),
    .hrec_raddr         (hrec_raddr),
    .hrec_rdata         (copy_hrec_rdata),
    .hrec_write         (copy_hrec_write),
    .done_valid         (done_valid),
    .done_slot          (copy_done_slot),
    .done_status        (copy_done_status),
    .done_length        (copy_done_length),
    .done_streamed      (copy_done_streamed),
    .ack_valid          (ack_valid),
    .ack_ready          (copy_ack_ready),
    .ack_id             (ack_id),
    .cpl_valid          (copy_cpl_valid),
    .cpl_ready          (cpl_ready),
    .cpl_data           (copy_cpl_data),
    .slot_release       (copy_slot_release),
    .err_count_gray     (copy_err_count_gray),
    .badmsg_count_gray  (copy_badmsg_count_gray),
    .invsess_count_gray (copy_invsess_count_gray),
    .stray_count_gray   (copy_stray_count_gray)
  );

  // first cycle
  // both copies start from the same free state, without a reset
  logic started = 1'b0;
  (* keep *) logic first_cycle;

  assign first_cycle = !started;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // open SRAMs
  // both copies read the same free data from each SRAM, which is sound while
  // they give it the same accesses, because the macro registers its read data.
  always_comb begin
    assume (original.u_sram_header_low.rdata == copy.u_sram_header_low.rdata);
    assume (original.u_sram_header_high.rdata == copy.u_sram_header_high.rdata);
    assume (original.u_sram_completion.rdata == copy.u_sram_completion.rdata);
  end

  always_comb begin
    header_low_write: assert (original.u_sram_header_low.we == copy.u_sram_header_low.we);
    header_low_read: assert (original.u_sram_header_low.re == copy.u_sram_header_low.re);
    header_high_write: assert (original.u_sram_header_high.we == copy.u_sram_header_high.we);
    header_high_read: assert (original.u_sram_header_high.re == copy.u_sram_header_high.re);
    completion_write: assert (original.u_sram_completion.we == copy.u_sram_completion.we);
    completion_read: assert (original.u_sram_completion.re == copy.u_sram_completion.re);
    if (original.u_sram_header_low.we) begin
      header_low_waddr: assert (original.u_sram_header_low.waddr == copy.u_sram_header_low.waddr);
      header_low_wdata: assert (original.u_sram_header_low.wdata == copy.u_sram_header_low.wdata);
    end
    if (original.u_sram_header_low.re) begin
      header_low_raddr: assert (original.u_sram_header_low.raddr == copy.u_sram_header_low.raddr);
    end
    if (original.u_sram_header_high.we) begin
      header_high_waddr: assert (original.u_sram_header_high.waddr == copy.u_sram_header_high.waddr);
      header_high_wdata: assert (original.u_sram_header_high.wdata == copy.u_sram_header_high.wdata);
    end
    if (original.u_sram_header_high.re) begin
      header_high_raddr: assert (original.u_sram_header_high.raddr == copy.u_sram_header_high.raddr);
    end
    if (original.u_sram_completion.we) begin
      completion_waddr: assert (original.u_sram_completion.waddr == copy.u_sram_completion.waddr);
      completion_wdata: assert (original.u_sram_completion.wdata == copy.u_sram_completion.wdata);
    end
    if (original.u_sram_completion.re) begin
      completion_raddr: assert (original.u_sram_completion.raddr == copy.u_sram_completion.raddr);
    end
  end

  // outputs
  always_comb begin
    alloc_ready_equal: assert (original_alloc_ready == copy_alloc_ready);
    alloc_slot_equal: assert (original_alloc_slot == copy_alloc_slot);
    hrec_rdata_equal: assert (original_hrec_rdata == copy_hrec_rdata);
    hrec_write_equal: assert (original_hrec_write == copy_hrec_write);
    ack_ready_equal: assert (original_ack_ready == copy_ack_ready);
    cpl_valid_equal: assert (original_cpl_valid == copy_cpl_valid);
    cpl_data_equal: assert (original_cpl_data == copy_cpl_data);
    slot_release_equal: assert (original_slot_release == copy_slot_release);
    err_count_equal: assert (original_err_count_gray == copy_err_count_gray);
    badmsg_count_equal: assert (original_badmsg_count_gray == copy_badmsg_count_gray);
    invsess_count_equal: assert (original_invsess_count_gray == copy_invsess_count_gray);
    stray_count_equal: assert (original_stray_count_gray == copy_stray_count_gray);
  end

endmodule
