module tunny_orderer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         alloc_valid,
  output logic         alloc_ready,
  output logic [5:0]   alloc_slot,
  input  logic [127:0] alloc_record,
  input  logic [15:0]  alloc_id,
  input  logic         hrec_ren,
  input  logic [5:0]   hrec_raddr,
  output logic [127:0] hrec_rdata,
  output logic         hrec_write,
  input  logic         done_valid,
  input  logic [5:0]   done_slot,
  input  logic [7:0]   done_status,
  input  logic [31:0]  done_length,
  input  logic         done_streamed,
  input  logic         ack_valid,
  output logic         ack_ready,
  input  logic [15:0]  ack_id,
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [63:0]  cpl_data,
  output logic         slot_release,
  output logic [15:0]  err_count_gray,
  output logic [15:0]  badmsg_count_gray,
  output logic [15:0]  invsess_count_gray,
  output logic [15:0]  stray_count_gray
);

  localparam int SLOTS = 64;
  localparam logic [7:0] STATUS_ERR = 8'd1;
  localparam logic [7:0] STATUS_BADMSG = 8'd2;
  localparam logic [7:0] STATUS_INVSESS = 8'd4;

  logic [SLOTS-1:0] busy;
  logic [SLOTS-1:0] done;
  logic [SLOTS-1:0] acked;
  logic [15:0]      slot_id [SLOTS];
  logic [5:0]       head;
  logic [5:0]       release_slot;
  logic [6:0]       outstanding;
  logic [6:0]       outstanding_next;

  logic             alloc;
  logic [SLOTS-1:0] alloc_select;
  logic [SLOTS-1:0] done_select;
  logic [SLOTS-1:0] free_select;
  logic             taken;

  // allocation
  assign alloc = alloc_valid && alloc_ready;
  assign hrec_write = alloc;
  assign alloc_select = {{(SLOTS-1){1'b0}}, alloc} << alloc_slot;

  tunny_sram_64x64 u_sram_header_low (
    .clk   (clk),
    .scan_en (scan_en),
    .we    (alloc),
    .waddr (alloc_slot),
    .wdata (alloc_record[63:0]),
    .re    (hrec_ren),
    .raddr (hrec_raddr),
    .rdata (hrec_rdata[63:0])
  );

  tunny_sram_64x64 u_sram_header_high (
    .clk   (clk),
    .scan_en (scan_en),
    .we    (alloc),
    .waddr (alloc_slot),
    .wdata (alloc_record[127:64]),
    .re    (hrec_ren),
    .raddr (hrec_raddr),
    .rdata (hrec_rdata[127:64])
  );

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_id
    logic        id_clock;
    logic [15:0] id_value;

    tunny_clock_gate u_id_gate (
      .clk         (clk),
      .enable      (alloc_select[slot]),
      .test_enable (scan_en),
      .gated_clock (id_clock)
    );

    always_ff @(posedge id_clock) begin
      id_value <= alloc_id;
    end

    assign slot_id[slot] = id_value;
  end

  // acknowledgment match
  logic             ack_taken;
  logic [15:0]      ack_value;
  logic [SLOTS-1:0] candidate;
  logic [SLOTS-1:0] older;
  logic [SLOTS-1:0] candidate_older;
  logic [SLOTS-1:0] first_older;
  logic [SLOTS-1:0] first_any;
  logic [SLOTS-1:0] ack_select;
  logic             stray;

  // acknowledgment register: every ack is taken, so no skid entry is needed
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_ready <= 1'b0;
      ack_taken <= 1'b0;
    end else begin
      ack_ready <= 1'b1;
      ack_taken <= ack_valid && ack_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (ack_valid && ack_ready) begin
      ack_value <= ack_id;
    end
  end

  function automatic logic [SLOTS-1:0] lowest_set(input logic [SLOTS-1:0] vector);
    logic [SLOTS-1:0] below;
    below = vector << 1;
    for (int step = 1; step < SLOTS; step = step * 2) begin
      below = below | (below << step);
    end
    return vector & ~below;
  endfunction

  // busy slots at or above the head are older than those below it, so the oldest match is the lowest one at or above the head, else the lowest one overall.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_match
    assign candidate[slot] = busy[slot] && done[slot] && !acked[slot] && slot_id[slot] == ack_value;
  end

  assign older = {SLOTS{1'b1}} << head;

  assign candidate_older = candidate & older;
  assign first_older = lowest_set(candidate_older);
  assign first_any = lowest_set(candidate);
  assign ack_select = !ack_taken ? '0 : (|candidate_older ? first_older : first_any);
  assign stray = ack_taken && !(|candidate);

  // completion write
  logic [63:0] completion;

  // done_slot has no reset, so the shift is taken only with done_valid to keep an unknown slot out of the flags
  assign done_select = done_valid ? {{(SLOTS-1){1'b0}}, 1'b1} << done_slot : '0;
  assign completion = {done_length, 7'h00, done_streamed, done_status, slot_id[done_slot]};

  // release in slot order
  logic        release_read;
  logic        read_pending;
  logic [63:0] completion_rdata;
  logic [1:0]  in_flight;
  logic        queue_valid;
  logic [63:0] queue_data;
  logic        skid_ready;
  logic        pop;
  logic        queue_ready;

  // A read is issued only while the queue will have room when its data arrives a cycle later, so the queue never refuses it.
  assign pop = queue_valid && skid_ready;
  assign release_read = busy[release_slot] && done[release_slot] && acked[release_slot] && (in_flight - 2'(pop)) < 2'd2;

  tunny_sram_64x64 u_sram_completion (
    .clk   (clk),
    .scan_en (scan_en),
    .we    (done_valid),
    .waddr (done_slot),
    .wdata (completion),
    .re    (release_read),
    .raddr (release_slot),
    .rdata (completion_rdata)
  );

  tunny_queue #(
    .WIDTH (64),
    .DEPTH (2)
  ) u_completion_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (read_pending),
    .in_ready  (queue_ready),
    .in_data   (completion_rdata),
    .out_valid (queue_valid),
    .out_ready (skid_ready),
    .out_data  (queue_data)
  );

  tunny_skid #(
    .WIDTH (64)
  ) u_cpl_skid (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (queue_valid),
    .in_ready  (skid_ready),
    .in_data   (queue_data),
    .out_valid (cpl_valid),
    .out_ready (cpl_ready),
    .out_data  (cpl_data)
  );

  // slot flags, each clocked only in the cycles that can change it
  logic busy_clock;
  logic done_clock;
  logic acked_clock;

  tunny_clock_gate u_busy_gate (
    .clk         (clk),
    .enable      (rst || alloc || taken),
    .test_enable (scan_en),
    .gated_clock (busy_clock)
  );

  tunny_clock_gate u_done_gate (
    .clk         (clk),
    .enable      (rst || alloc || done_valid),
    .test_enable (scan_en),
    .gated_clock (done_clock)
  );

  tunny_clock_gate u_acked_gate (
    .clk         (clk),
    .enable      (rst || alloc || ack_taken),
    .test_enable (scan_en),
    .gated_clock (acked_clock)
  );

  always_ff @(posedge busy_clock) begin
    busy <= rst ? '0 : (busy | alloc_select) & ~free_select;
  end

  always_ff @(posedge done_clock) begin
    done <= rst ? '0 : (done | done_select) & ~alloc_select;
  end

  always_ff @(posedge acked_clock) begin
    acked <= rst ? '0 : (acked | ack_select) & ~alloc_select;
  end

  // A slot stays outstanding until its completion leaves the port. The handshake is registered first to keep cpl_ready off the slot logic.
  assign free_select = {{(SLOTS-1){1'b0}}, taken} << head;
  assign outstanding_next = outstanding + 7'(alloc) - 7'(taken);
  assign slot_release = taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_slot <= '0;
      alloc_ready <= 1'b0;
      head <= '0;
      release_slot <= '0;
      outstanding <= '0;
      taken <= 1'b0;
      read_pending <= 1'b0;
      in_flight <= '0;
    end else begin
      if (alloc) begin
        alloc_slot <= alloc_slot + 6'd1;
      end
      alloc_ready <= outstanding_next != 7'(SLOTS);
      if (taken) begin
        head <= head + 6'd1;
      end
      if (release_read) begin
        release_slot <= release_slot + 6'd1;
      end
      outstanding <= outstanding_next;
      taken <= cpl_valid && cpl_ready;
      read_pending <= release_read;
      in_flight <= in_flight + 2'(release_read) - 2'(pop);
    end
  end

  // error counters, which saturate at 0xffff
  logic [3:0]  count_event;
  logic [15:0] count_gray [4];
  logic        stray_seen;

  // the stray match is registered on its own, a cycle ahead of its count
  // event, to keep the late reset away from the 64-slot match.
  always_ff @(posedge clk) begin
    stray_seen <= stray;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_event <= '0;
    end else begin
      count_event[0] <= done_valid && done_status == STATUS_ERR;
      count_event[1] <= done_valid && done_status == STATUS_BADMSG;
      count_event[2] <= done_valid && done_status == STATUS_INVSESS;
      count_event[3] <= stray_seen;
    end
  end

  for (genvar counter = 0; counter < 4; counter++) begin : g_counter
    logic        count_clock;
    logic [15:0] binary;
    logic [15:0] gray;
    logic [15:0] binary_next;

    // a count at its top value holds until the core reset
    assign binary_next = rst ? 16'd0 : binary + 16'(binary != 16'hffff);

    tunny_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (count_event[counter] || rst),
      .test_enable (scan_en),
      .gated_clock (count_clock)
    );

    always_ff @(posedge count_clock) begin
      binary <= binary_next;
      gray <= binary_next ^ (binary_next >> 1);
    end

    assign count_gray[counter] = gray;
  end

  assign err_count_gray = count_gray[0];
  assign badmsg_count_gray = count_gray[1];
  assign invsess_count_gray = count_gray[2];
  assign stray_count_gray = count_gray[3];

  // slot checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!done_valid || (busy[done_slot] && !done[done_slot])) else $error("done for a slot that is free or already done");
      assert (!read_pending || queue_ready) else $error("completion read with the queue full");
    end
  end

endmodule
