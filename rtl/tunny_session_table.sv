module tunny_session_table (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [5:0]   req_slot,
  input  logic [95:0]  req_iv,
  input  logic [8:0]   req_session,
  input  logic         req_decrypt,
  input  logic [15:0]  req_aad_len,
  input  logic [23:0]  req_pay_len,
  input  logic         req_hdr_fault,
  output logic         sreq_valid,
  input  logic         sreq_ready,
  output logic [5:0]   sreq_slot,
  output logic [95:0]  sreq_iv,
  output logic         sreq_decrypt,
  output logic [15:0]  sreq_aad_len,
  output logic [23:0]  sreq_pay_len,
  output logic [1:0]   sreq_reject,
  output logic [1:0]   sreq_key_len,
  output logic [255:0] sreq_key,
  output logic [127:0] sreq_h,
  output logic         load_valid,
  input  logic         load_ready,
  output logic [255:0] load_key,
  output logic [1:0]   load_key_len,
  input  logic         load_h_valid,
  output logic         load_h_ready,
  input  logic [127:0] load_h,
  input  logic         apb_load_req,
  input  logic [8:0]   apb_load_session,
  input  logic [1:0]   apb_load_key_len,
  input  logic         apb_load_destroy,
  input  logic [255:0] apb_load_key,
  output logic         load_ack
);

  localparam int SESSIONS = 512;
  localparam logic [1:0] REJECT_NONE = 2'd0;
  localparam logic [1:0] REJECT_HEADER = 2'd1;
  localparam logic [1:0] REJECT_SESSION = 2'd2;

  typedef enum logic [2:0] {
    LOAD_IDLE,
    LOAD_SETTLE,
    LOAD_CLEAR,
    LOAD_SEND,
    LOAD_RESULT,
    LOAD_WRITE,
    LOAD_CHECK,
    LOAD_ACK
  } load_state_t;

  logic [SESSIONS-1:0] session_valid;
  logic [1:0]          session_key_len [SESSIONS];

  load_state_t state;
  load_state_t state_next;
  logic        request;
  logic        dropped;
  logic        abandon;
  logic [1:0]  settle_count;
  logic        capture;
  logic        result_taken;
  logic        write_cycle;

  logic [8:0]   load_session;
  logic         load_destroy;
  logic [127:0] load_subkey;

  // key-load request from the APB clock
  tunny_sync u_request_sync (
    .clk (clk),
    .d   (apb_load_req),
    .q   (request)
  );

  // an APB reset clears the key words with the request, and a new request can follow before this load ends, so a load is abandoned once its request is seen low after the capture. The capture waits four cycles to let a racing reset show.
  assign abandon = dropped || !request;
  assign capture = state == LOAD_IDLE && request;
  assign result_taken = load_h_valid && load_h_ready;
  assign write_cycle = state == LOAD_WRITE;
  assign load_valid = state == LOAD_SEND;
  assign load_h_ready = state == LOAD_RESULT;

  // load sequence
  always_comb begin
    state_next = state;
    case (state)
      LOAD_IDLE: begin
        if (request) begin
          state_next = LOAD_SETTLE;
        end
      end
      LOAD_SETTLE: begin
        if (settle_count == 2'd0) begin
          state_next = abandon ? LOAD_IDLE : LOAD_CLEAR;
        end
      end
      LOAD_CLEAR: begin
        if (load_destroy) begin
          state_next = abandon ? LOAD_IDLE : LOAD_ACK;
        end else begin
          state_next = LOAD_SEND;
        end
      end
      LOAD_SEND: begin
        if (load_ready) begin
          state_next = LOAD_RESULT;
        end
      end
      LOAD_RESULT: begin
        if (load_h_valid) begin
          state_next = LOAD_WRITE;
        end
      end
      LOAD_WRITE: begin
        state_next = LOAD_CHECK;
      end
      LOAD_CHECK: begin
        state_next = abandon ? LOAD_IDLE : LOAD_ACK;
      end
      default: begin
        if (!request) begin
          state_next = LOAD_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= LOAD_IDLE;
      load_ack <= 1'b0;
      dropped <= 1'b0;
      settle_count <= '0;
    end else begin
      state <= state_next;
      load_ack <= state_next == LOAD_ACK;
      dropped <= !capture && (dropped || !request);
      if (capture) begin
        settle_count <= 2'd3;
      end else if (settle_count != 2'd0) begin
        settle_count <= settle_count - 2'd1;
      end
    end
  end

  // load command, captured from the APB clock while its request is held
  logic capture_clock;

  tunny_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    load_session <= apb_load_session;
    load_key_len <= apb_load_key_len;
    load_destroy <= apb_load_destroy;
    load_key <= apb_load_key;
  end

  logic subkey_clock;

  tunny_clock_gate u_subkey_gate (
    .clk         (clk),
    .enable      (result_taken),
    .test_enable (scan_en),
    .gated_clock (subkey_clock)
  );

  always_ff @(posedge subkey_clock) begin
    load_subkey <= load_h;
  end

  // valid bits and key lengths, clocked only in reset and in the two load states that change them
  logic status_clock;

  tunny_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (rst || state == LOAD_CLEAR || state == LOAD_CHECK),
    .test_enable (scan_en),
    .gated_clock (status_clock)
  );

  always_ff @(posedge status_clock) begin
    if (rst) begin
      session_valid <= '0;
    end else if (state == LOAD_CLEAR) begin
      session_valid[load_session] <= 1'b0;
    end else if (state == LOAD_CHECK && !abandon) begin
      session_valid[load_session] <= 1'b1;
    end
  end

  always_ff @(posedge status_clock) begin
    if (state == LOAD_CHECK && !abandon) begin
      session_key_len[load_session] <= load_key_len;
    end
  end

  // request read
  localparam int SELECT_COPIES = 12;

  logic         accept;
  logic         reading;
  logic         read_valid;
  logic         move;
  logic         sram_write;
  logic [7:0]   sram_addr;
  logic [1:0]   bank_enable;
  logic [127:0] key_high_rdata [2];
  logic [127:0] key_low_rdata [2];
  logic [127:0] subkey_rdata [2];

  // A request is read into the read stage and moves on to the result register
  // once that is empty. A new request is taken only while the read stage is
  // empty or moving on, and never in the cycle of the key write.
  assign accept = req_valid && req_ready;
  assign move = read_valid && !sreq_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_ready <= 1'b0;
      reading <= 1'b0;
      read_valid <= 1'b0;
      sreq_valid <= 1'b0;
    end else begin
      req_ready <= !accept && !reading && !(read_valid && sreq_valid) && state_next != LOAD_WRITE;
      reading <= accept;
      read_valid <= reading || (read_valid && sreq_valid);
      sreq_valid <= move || (sreq_valid && !sreq_ready);
    end
  end

  // session memories, one bank of three for each half of the sessions
  assign sram_write = write_cycle;
  assign sram_addr = write_cycle ? load_session[7:0] : req_session[7:0];
  assign bank_enable[0] = (accept && !req_session[8]) || (write_cycle && !load_session[8]);
  assign bank_enable[1] = (accept && req_session[8]) || (write_cycle && load_session[8]);

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    tunny_sram_256x128 u_sram_key_high (
      .clk   (clk),
      .scan_en (scan_en),
      .ce    (bank_enable[bank]),
      .we    (sram_write),
      .addr  (sram_addr),
      .wdata (load_key[255:128]),
      .rdata (key_high_rdata[bank])
    );

    tunny_sram_256x128 u_sram_key_low (
      .clk   (clk),
      .scan_en (scan_en),
      .ce    (bank_enable[bank]),
      .we    (sram_write),
      .addr  (sram_addr),
      .wdata (load_key[127:0]),
      .rdata (key_low_rdata[bank])
    );

    tunny_sram_256x128 u_sram_subkey (
      .clk   (clk),
      .scan_en (scan_en),
      .ce    (bank_enable[bank]),
      .we    (sram_write),
      .addr  (sram_addr),
      .wdata (load_subkey),
      .rdata (subkey_rdata[bank])
    );
  end

  // request fields, with the valid bit and key length read in the same cycle as the memories
  logic                     fields_clock;
  logic [5:0]               read_slot;
  logic [95:0]              read_iv;
  logic                     read_decrypt;
  logic [15:0]              read_aad_len;
  logic [23:0]              read_pay_len;
  logic [1:0]               read_reject;
  logic [1:0]               read_key_len;
  logic [SELECT_COPIES-1:0] read_bank;

  tunny_clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clock (fields_clock)
  );

  always_ff @(posedge fields_clock) begin
    read_slot <= req_slot;
    read_iv <= req_iv;
    read_decrypt <= req_decrypt;
    read_aad_len <= req_aad_len;
    read_pay_len <= req_pay_len;
    read_key_len <= session_valid[req_session] ? session_key_len[req_session] : 2'd0;
    read_bank <= {SELECT_COPIES{req_session[8]}};
    if (req_hdr_fault) begin
      read_reject <= REJECT_HEADER;
    end else if (!session_valid[req_session]) begin
      read_reject <= REJECT_SESSION;
    end else begin
      read_reject <= REJECT_NONE;
    end
  end

  // read data registers, one set per bank, loaded only from the bank that was read
  logic [383:0] bank_data [2];
  logic [383:0] selected;

  for (genvar bank = 0; bank < 2; bank++) begin : g_read
    logic         data_clock;
    logic [383:0] data;

    tunny_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (reading && read_bank[0] == 1'(bank)),
      .test_enable (scan_en),
      .gated_clock (data_clock)
    );

    always_ff @(posedge data_clock) begin
      data <= {key_high_rdata[bank], key_low_rdata[bank], subkey_rdata[bank]};
    end

    assign bank_data[bank] = data;
  end

  // bank select, each copy of the bank bit choosing 32 bits
  always_comb begin
    for (int copy = 0; copy < SELECT_COPIES; copy++) begin
      selected[32 * copy +: 32] = read_bank[copy] ? bank_data[1][32 * copy +: 32] : bank_data[0][32 * copy +: 32];
    end
  end

  // result register
  logic result_clock;

  tunny_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock) begin
    sreq_slot <= read_slot;
    sreq_iv <= read_iv;
    sreq_decrypt <= read_decrypt;
    sreq_aad_len <= read_aad_len;
    sreq_pay_len <= read_pay_len;
    sreq_reject <= read_reject;
    sreq_key_len <= read_key_len;
    sreq_key <= selected[383:128];
    sreq_h <= selected[127:0];
  end

  // load checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(accept && write_cycle)) else $error("session read in the cycle of a key write");
    end
  end

endmodule
