module tunny_apb (
  input  logic         pclk,
  input  logic         prst,
  input  logic         scan_en,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         load_req,
  output logic [8:0]   load_session,
  output logic [1:0]   load_key_len,
  output logic         load_destroy,
  output logic [255:0] load_key,
  input  logic         load_ack,
  input  logic [15:0]  err_count_gray,
  input  logic [15:0]  badmsg_count_gray,
  input  logic [15:0]  invsess_count_gray,
  input  logic [15:0]  stray_count_gray
);

  localparam logic [9:0] WORD_LOAD = 10'h008;
  localparam logic [9:0] WORD_STATUS = 10'h009;
  localparam logic [9:0] WORD_ERR_COUNT = 10'h00C;
  localparam logic [9:0] WORD_BADMSG_COUNT = 10'h00D;
  localparam logic [9:0] WORD_INVSESS_COUNT = 10'h00E;
  localparam logic [9:0] WORD_STRAY_COUNT = 10'h00F;

  logic        ack;
  logic        busy;
  logic [15:0] count_gray [4];
  logic [15:0] count_sync [4];
  logic [15:0] count_value [4];

  // crossings from the core clock
  tunny_sync u_ack_sync (
    .clk (pclk),
    .d   (load_ack),
    .q   (ack)
  );

  assign count_gray[0] = err_count_gray;
  assign count_gray[1] = badmsg_count_gray;
  assign count_gray[2] = invsess_count_gray;
  assign count_gray[3] = stray_count_gray;

  for (genvar counter = 0; counter < 4; counter++) begin : g_counter
    tunny_sync #(
      .WIDTH (16)
    ) u_count_sync (
      .clk (pclk),
      .d   (count_gray[counter]),
      .q   (count_sync[counter])
    );

    always_comb begin
      count_value[counter][15] = count_sync[counter][15];
      for (int bit_index = 14; bit_index >= 0; bit_index--) begin
        count_value[counter][bit_index] = count_value[counter][bit_index + 1] ^ count_sync[counter][bit_index];
      end
    end
  end

  assign busy = load_req || ack;

  // address decode
  logic [9:0]  word;
  logic        setup;
  logic        access;
  logic        decode;
  logic        is_key;
  logic        is_load;
  logic        is_status;
  logic        is_counter;
  logic        error;
  logic [31:0] read_value;

  assign setup = apb_psel && !apb_penable;
  assign access = apb_psel && apb_penable;
  assign decode = setup || (access && !apb_pready);
  assign word = apb_paddr[11:2];
  assign is_key = word < 10'h008;
  assign is_load = word == WORD_LOAD;
  assign is_status = word == WORD_STATUS;
  assign is_counter = word >= WORD_ERR_COUNT && word <= WORD_STRAY_COUNT;

  always_comb begin
    if (apb_pwrite) begin
      if (is_key) begin
        error = busy;
      end else if (is_load) begin
        error = busy || apb_pwdata[17:16] == 2'd3;
      end else begin
        error = 1'b1;
      end
    end else begin
      error = !(is_key || is_load || is_status || is_counter);
    end
  end

  always_comb begin
    read_value = '0;
    case (word)
      WORD_LOAD: begin
        read_value[8:0] = load_session;
        read_value[17:16] = load_key_len;
        read_value[20] = load_destroy;
      end
      WORD_STATUS: begin
        read_value[0] = busy;
      end
      WORD_ERR_COUNT: begin
        read_value[15:0] = count_value[0];
      end
      WORD_BADMSG_COUNT: begin
        read_value[15:0] = count_value[1];
      end
      WORD_INVSESS_COUNT: begin
        read_value[15:0] = count_value[2];
      end
      WORD_STRAY_COUNT: begin
        read_value[15:0] = count_value[3];
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  // the response and the write it allows are registered at the end of the setup phase and used in the access phase.
  // an access whose setup phase ended in reset is decoded in its first access cycle out of reset instead, while pready is still low.
  logic [7:0] key_write;
  logic       load_write;
  logic       read_clock;

  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      key_write <= '0;
      load_write <= 1'b0;
    end else begin
      apb_pready <= 1'b1;
      if (decode) begin
        apb_pslverr <= error;
        key_write <= {8{apb_pwrite && is_key && !error}} & (8'd1 << word[2:0]);
        load_write <= apb_pwrite && is_load && !error;
      end else if (access) begin
        apb_pslverr <= 1'b0;
        key_write <= '0;
        load_write <= 1'b0;
      end
    end
  end

  tunny_clock_gate u_read_gate (
    .clk         (pclk),
    .enable      (decode),
    .test_enable (scan_en),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    apb_prdata <= apb_pwrite || error ? 32'd0 : read_value;
  end

  // key words, KEY0 in the top bits of the key
  for (genvar index = 0; index < 8; index++) begin : g_key
    logic        key_clock;
    logic [31:0] key_word;

    tunny_clock_gate u_key_gate (
      .clk         (pclk),
      .enable      ((access && key_write[index]) || prst),
      .test_enable (scan_en),
      .gated_clock (key_clock)
    );

    always_ff @(posedge key_clock) begin
      if (prst) begin
        key_word <= '0;
      end else begin
        key_word <= apb_pwdata;
      end
    end

    assign load_key[255 - 32 * index -: 32] = key_word;
  end

  // load command and request
  always_ff @(posedge pclk) begin
    if (prst) begin
      load_session <= '0;
      load_key_len <= '0;
      load_destroy <= 1'b0;
      load_req <= 1'b0;
    end else if (access && load_write) begin
      load_session <= apb_pwdata[8:0];
      load_key_len <= apb_pwdata[17:16];
      load_destroy <= apb_pwdata[20];
      load_req <= 1'b1;
    end else if (ack) begin
      load_req <= 1'b0;
    end
  end

endmodule
