`timescale 1ps / 1ps

module apb_tb;

  parameter int TRANSFERS = 6000;

  localparam int CORE_HALF = 345;
  localparam int APB_HALF = 2000;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic reset_capture = 1'b1;
  logic prst = 1'b1;
  logic scan_en = 1'b0;
  int   errors = 0;

  always #CORE_HALF clk = !clk;

  // presetn synchronizer of the top level, functional mode
  always @(posedge pclk) begin
    reset_capture <= !presetn;
    prst <= reset_capture;
  end

  initial begin
    #(5 * $urandom_range(700) + 3);
    forever #APB_HALF pclk = !pclk;
  end

  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         load_req;
  logic [8:0]   load_session;
  logic [1:0]   load_key_len;
  logic         load_destroy;
  logic [255:0] load_key;
  logic         load_ack = 1'b0;
  logic [15:0]  count_gray [4];

  tunny_apb dut (
    .pclk               (pclk),
    .prst               (prst),
    .scan_en            (scan_en),
    .apb_psel           (psel),
    .apb_penable        (penable),
    .apb_pwrite         (pwrite),
    .apb_paddr          (paddr),
    .apb_pwdata         (pwdata),
    .apb_prdata         (prdata),
    .apb_pready         (pready),
    .apb_pslverr        (pslverr),
    .load_req           (load_req),
    .load_session       (load_session),
    .load_key_len       (load_key_len),
    .load_destroy       (load_destroy),
    .load_key           (load_key),
    .load_ack           (load_ack),
    .err_count_gray     (count_gray[0]),
    .badmsg_count_gray  (count_gray[1]),
    .invsess_count_gray (count_gray[2]),
    .stray_count_gray   (count_gray[3])
  );

  // core side: error counters and the key-load acknowledgment
  longint       core_count [4];
  longint       count_history [4][$];
  realtime      count_time [4][$];
  logic         core_request_capture;
  logic         core_request;
  int           core_wait = -1;
  int           loads_seen = 0;
  int           counter_rate = 30;

  function automatic logic [15:0] binary_to_gray(input longint value);
    logic [15:0] binary;
    binary = 16'(value);
    return binary ^ (binary >> 1);
  endfunction

  initial begin
    for (int counter = 0; counter < 4; counter++) begin
      core_count[counter] = 0;
      count_gray[counter] = 16'd0;
      count_history[counter].push_back(0);
      count_time[counter].push_back(0);
    end
  end

  always @(posedge clk) begin
    for (int counter = 0; counter < 4; counter++) begin
      if ($urandom_range(99) < counter_rate) begin
        core_count[counter]++;
        count_gray[counter] <= binary_to_gray(core_count[counter]);
        count_history[counter].push_back(core_count[counter]);
        count_time[counter].push_back($realtime);
        while (count_time[counter].size() > 2 && count_time[counter][1] < $realtime - 20 * APB_HALF) begin
          void'(count_history[counter].pop_front());
          void'(count_time[counter].pop_front());
        end
      end
    end

    core_request_capture <= load_req;
    core_request <= core_request_capture;
    if (core_request && !load_ack && core_wait < 0) begin
      core_wait <= $urandom_range(40, 5);
    end else if (core_wait > 0) begin
      core_wait <= core_wait - 1;
    end else if (core_wait == 0) begin
      if (core_request) begin
        load_ack <= 1'b1;
        loads_seen++;
      end
      core_wait <= -1;
    end
    if (!core_request && load_ack) begin
      load_ack <= 1'b0;
    end
  end

  // reference registers on the APB clock
  logic [31:0]  model_key [8];
  logic [8:0]   model_session;
  logic [1:0]   model_key_len;
  logic         model_destroy;
  logic         model_request;
  logic         model_ack_capture;
  logic         model_ack;
  logic         model_error;
  logic [31:0]  model_rdata;
  logic         model_write;
  logic [9:0]   model_word;
  realtime      model_setup_time;
  logic         prst_before = 1'b0;
  logic         load_req_before = 1'b0;
  logic [268:0] command_before;
  int           transfers_done = 0;
  int           errors_answered = 0;
  int           busy_refusals = 0;
  int           busy_reads = 0;

  task automatic model_reset();
    for (int index = 0; index < 8; index++) begin
      model_key[index] = '0;
    end
    model_session = '0;
    model_key_len = '0;
    model_destroy = 1'b0;
    model_request = 1'b0;
    model_error = 1'b0;
    model_rdata = '0;
    model_write = 1'b0;
  endtask

  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] binary;
    binary[15] = gray[15];
    for (int bit_index = 14; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // a counter read must give a count that the core held within the last three APB cycles
  function automatic logic count_in_window(input int counter, input logic [15:0] value, input realtime sampled);
    longint low;
    longint high;
    low = -1;
    high = 0;
    for (int index = 0; index < count_history[counter].size(); index++) begin
      if (count_time[counter][index] <= sampled - 3 * 2 * APB_HALF) begin
        low = count_history[counter][index];
      end
      if (count_time[counter][index] <= sampled) begin
        high = count_history[counter][index];
      end
    end
    if (low < 0) begin
      low = 0;
    end
    return 16'(value - 16'(low)) <= 16'(high - low);
  endfunction

  always @(posedge pclk) begin
    logic busy;
    logic ready;
    logic [9:0] word;
    logic ack_before;

    busy = model_request || model_ack;
    ack_before = model_ack;
    model_ack = model_ack_capture;
    model_ack_capture = load_ack;

    if (prst) begin
      model_reset();
      if (prst_before && pready !== 1'b0) begin
        errors++;
        $error("pready high in reset");
      end
    end else begin
      ready = !prst_before;
      if (pready !== ready) begin
        errors++;
        $error("pready %b out of reset, expected %b", pready, ready);
      end

      // registers as the previous edge left them
      if (load_req !== model_request || load_session !== model_session || load_key_len !== model_key_len || load_destroy !== model_destroy) begin
        errors++;
        $error("load command %b %0d %0d %b, expected %b %0d %0d %b", load_req, load_session, load_key_len, load_destroy, model_request, model_session, model_key_len, model_destroy);
      end
      for (int index = 0; index < 8; index++) begin
        if (load_key[255 - 32 * index -: 32] !== model_key[index]) begin
          errors++;
          $error("KEY%0d holds %h, expected %h", index, load_key[255 - 32 * index -: 32], model_key[index]);
        end
      end

      // load command held while requested
      if (load_req_before && load_req && {load_key, load_session, load_key_len, load_destroy} !== command_before) begin
        errors++;
        $error("load command changed while load_req was high");
      end

      // an access whose setup phase fell in reset is decoded in its first access cycle out of reset
      if (psel && (!penable || !ready)) begin
        word = paddr[11:2];
        model_word = word;
        model_setup_time = $realtime;
        model_write = 1'b0;
        model_rdata = '0;
        if (pwrite) begin
          if (word < 10'd8) begin
            model_error = busy;
          end else if (word == 10'h008) begin
            model_error = busy || pwdata[17:16] == 2'd3;
          end else begin
            model_error = 1'b1;
          end
          model_write = !model_error;
          if (busy && word <= 10'h008) begin
            busy_refusals++;
          end
        end else begin
          model_error = !(word <= 10'h009 || (word >= 10'h00c && word <= 10'h00f));
          if (word == 10'h008) begin
            model_rdata = {11'd0, model_destroy, 2'd0, model_key_len, 7'd0, model_session};
          end else if (word == 10'h009) begin
            model_rdata = {31'd0, busy};
            if (busy) begin
              busy_reads++;
            end
          end
        end
      end

      if (psel && penable && ready) begin
        transfers_done++;
        if (pslverr !== model_error) begin
          errors++;
          $error("pslverr %b for %s of offset %h, expected %b", pslverr, pwrite ? "write" : "read", paddr, model_error);
        end
        if (model_error) begin
          errors_answered++;
        end
        if (!pwrite && !model_error) begin
          if (model_word >= 10'h00c && model_word <= 10'h00f) begin
            if (!count_in_window(int'(model_word - 10'h00c), prdata[15:0], model_setup_time) || prdata[31:16] !== 16'd0) begin
              errors++;
              $error("counter %0d read %0d, outside the counts of the last cycles", model_word - 10'h00c, prdata[15:0]);
            end
          end else if (prdata !== model_rdata) begin
            errors++;
            $error("read of offset %h gave %h, expected %h", paddr, prdata, model_rdata);
          end
        end
        if (model_write && model_word < 10'd8) begin
          model_key[model_word[2:0]] = pwdata;
        end
      end
      if (psel && penable && ready && model_write && model_word == 10'h008) begin
        model_session = pwdata[8:0];
        model_key_len = pwdata[17:16];
        model_destroy = pwdata[20];
        model_request = 1'b1;
      end else if (model_request && ack_before) begin
        model_request = 1'b0;
      end
      if (psel && penable && ready) begin
        model_write = 1'b0;
      end

    end
    prst_before = prst;
    load_req_before = load_req;
    command_before = {load_key, load_session, load_key_len, load_destroy};
  end

  // APB master
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    while (pready !== 1'b1) begin
      @(negedge pclk);
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwdata = $urandom;
  endtask

  // back to back, without an idle cycle between
  task automatic transfer_burst(input int count);
    for (int index = 0; index < count; index++) begin
      @(negedge pclk);
      psel = 1'b1;
      penable = 1'b0;
      pwrite = 1'($urandom);
      paddr = random_address();
      pwdata = random_data();
      @(negedge pclk);
      penable = 1'b1;
      while (pready !== 1'b1) begin
        @(negedge pclk);
      end
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  function automatic logic [11:0] random_address();
    logic [11:0] address;
    case ($urandom_range(9))
      0, 1, 2: address = 12'(4 * $urandom_range(7));
      3, 4: address = 12'h020;
      5: address = 12'h024;
      6, 7: address = 12'(12'h030 + 4 * $urandom_range(3));
      8: address = 12'(4 * $urandom_range(20));
      default: address = 12'($urandom);
    endcase
    return address | 12'($urandom_range(3));
  endfunction

  function automatic logic [31:0] random_data();
    logic [31:0] data;
    data = $urandom;
    if ($urandom_range(3) != 0 && data[17:16] == 2'd3) begin
      data[17] = 1'b0;
    end
    return data;
  endfunction

  // presetn rises at a random time between two edges
  task automatic apb_reset(input int length);
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    presetn = 1'b0;
    repeat (length) @(posedge pclk);
    #($urandom_range(2 * APB_HALF - 1, 1));
    presetn = 1'b1;
  endtask

  initial begin
    model_reset();
    model_ack = 1'b0;
    model_ack_capture = 1'b0;
    repeat (6) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    wait (!prst);

    // directed: key order, read-only and unlisted offsets
    for (int index = 0; index < 8; index++) begin
      transfer(1'b1, 12'(4 * index), 32'h1000_0000 * index + 32'h00a0_b0c0 + index);
    end
    if (load_key[255:224] !== 32'h00a0_b0c0 || load_key[31:0] !== 32'h70a0_b0c7) begin
      errors++;
      $error("KEY0 and KEY7 do not land at the ends of the key");
    end
    transfer(1'b0, 12'h000, '0);
    transfer(1'b1, 12'h024, 32'h1);
    transfer(1'b1, 12'h030, 32'h1);
    transfer(1'b0, 12'h028, '0);
    transfer(1'b1, 12'h02c, 32'h5);
    transfer(1'b0, 12'h040, '0);
    transfer(1'b0, 12'hffc, '0);
    transfer(1'b1, 12'h020, 32'h0003_0005);
    transfer(1'b1, 12'h020, 32'h0012_01ff);
    transfer(1'b0, 12'h024, '0);
    transfer(1'b1, 12'h004, 32'hdead_beef);
    transfer(1'b1, 12'h020, 32'h0000_0001);
    wait (!load_req && !model_ack);
    transfer(1'b0, 12'h020, '0);
    transfer(1'b0, 12'h024, '0);

    // setup phase in the first cycle after presetn rises
    apb_reset(5);
    @(posedge pclk);
    transfer(1'b1, 12'h000, 32'h5a5a_0f0f);
    if (load_key[255:224] !== 32'h5a5a_0f0f) begin
      errors++;
      $error("KEY0 written in the first cycle after the APB reset holds %h", load_key[255:224]);
    end
    apb_reset(5);
    @(posedge pclk);
    transfer(1'b1, 12'h020, 32'h0002_0123);
    if (load_req !== 1'b1 || load_session !== 9'h123 || load_key_len !== 2'd2) begin
      errors++;
      $error("LOAD written in the first cycle after the APB reset gave load_req %b, session %h, key length %0d", load_req, load_session, load_key_len);
    end
    wait (!load_req && !model_ack);
    transfer(1'b0, 12'h020, '0);

    // setup phase while presetn is low
    @(negedge pclk);
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    fork
      transfer(1'b1, 12'h004, 32'h1234_5678);
      begin
        repeat (2) @(posedge pclk);
        #($urandom_range(2 * APB_HALF - 1, 1));
        presetn = 1'b1;
      end
    join
    if (load_key[223:192] !== 32'h1234_5678) begin
      errors++;
      $error("KEY1 written during the APB reset holds %h", load_key[223:192]);
    end

    // random traffic, with APB resets and counters running fast enough to wrap
    counter_rate = 90;
    for (int index = 0; index < TRANSFERS; index++) begin
      if ($urandom_range(199) == 0) begin
        apb_reset(4);
        @(posedge pclk);
        repeat ($urandom_range(2)) @(posedge pclk);
        transfer($urandom_range(1) == 1, random_address(), random_data());
      end else if ($urandom_range(9) == 0) begin
        transfer_burst($urandom_range(6, 2));
      end else begin
        transfer($urandom_range(1) == 1, random_address(), random_data());
      end
      if ($urandom_range(49) == 0) begin
        repeat ($urandom_range(40)) @(posedge pclk);
      end
    end

    repeat (20) @(posedge pclk);
    $display("apb_tb: %0d transfers, %0d answered with an error, %0d refused while busy, %0d busy reads, %0d loads acknowledged, counts %0d %0d %0d %0d",
             transfers_done, errors_answered, busy_refusals, busy_reads, loads_seen, core_count[0], core_count[1], core_count[2], core_count[3]);
    if (busy_refusals == 0 || busy_reads == 0 || loads_seen < 10 || core_count[0] < 70000) begin
      errors++;
      $error("random traffic missed a case");
    end
    if (errors == 0) begin
      $display("PASS apb_tb");
    end else begin
      $display("FAIL apb_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1000000000;
    $display("FAIL apb_tb: time limit");
    $fatal(1, "time limit");
  end

endmodule
