`timescale 1ns/1ps

module tunny_tb;

  import tunny_model_pkg::*;
  import tunny_tb_pkg::*;
  import tunny_vectors_pkg::*;

  localparam bit [11:0] KEY0 = 12'h000;
  localparam bit [11:0] LOAD = 12'h020;
  localparam bit [11:0] STATUS = 12'h024;
  localparam bit [11:0] ERR_COUNT = 12'h030;
  localparam bit [11:0] BADMSG_COUNT = 12'h034;
  localparam bit [11:0] INVSESS_COUNT = 12'h038;
  localparam bit [11:0] STRAY_ACK_COUNT = 12'h03c;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic hdr_valid;
  logic hdr_ready;
  logic [127:0] hdr_data;
  logic hdr_last;
  logic in_tvalid;
  logic in_tready;
  logic [63:0] in_tdata;
  logic [7:0] in_tkeep;
  logic in_tlast;
  logic [1:0] in_tuser;
  logic out_tvalid;
  logic out_tready;
  logic [63:0] out_tdata;
  logic [7:0] out_tkeep;
  logic out_tlast;
  logic [2:0] out_tuser;
  logic ack_valid;
  logic ack_ready;
  logic [15:0] ack_id;
  logic cpl_valid;
  logic cpl_ready;
  logic [63:0] cpl_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  tunny_aead dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .hdr_valid   (hdr_valid),
    .hdr_ready   (hdr_ready),
    .hdr_data    (hdr_data),
    .hdr_last    (hdr_last),
    .in_tvalid   (in_tvalid),
    .in_tready   (in_tready),
    .in_tdata    (in_tdata),
    .in_tkeep    (in_tkeep),
    .in_tlast    (in_tlast),
    .in_tuser    (in_tuser),
    .out_tvalid  (out_tvalid),
    .out_tready  (out_tready),
    .out_tdata   (out_tdata),
    .out_tkeep   (out_tkeep),
    .out_tlast   (out_tlast),
    .out_tuser   (out_tuser),
    .ack_valid   (ack_valid),
    .ack_ready   (ack_ready),
    .ack_id      (ack_id),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (cpl_ready),
    .cpl_data    (cpl_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  tunny_gather gather (
    .clk       (clk),
    .rst_n     (rst_n),
    .hdr_valid (hdr_valid),
    .hdr_ready (hdr_ready),
    .hdr_data  (hdr_data),
    .hdr_last  (hdr_last),
    .in_tvalid (in_tvalid),
    .in_tready (in_tready),
    .in_tdata  (in_tdata),
    .in_tkeep  (in_tkeep),
    .in_tlast  (in_tlast),
    .in_tuser  (in_tuser)
  );

  tunny_scatter scatter (
    .clk        (clk),
    .rst_n      (rst_n),
    .out_tvalid (out_tvalid),
    .out_tready (out_tready),
    .out_tdata  (out_tdata),
    .out_tkeep  (out_tkeep),
    .out_tlast  (out_tlast),
    .out_tuser  (out_tuser),
    .ack_valid  (ack_valid),
    .ack_ready  (ack_ready),
    .ack_id     (ack_id)
  );

  tunny_ring_manager ring (
    .clk       (clk),
    .rst_n     (rst_n),
    .cpl_valid (cpl_valid),
    .cpl_ready (cpl_ready),
    .cpl_data  (cpl_data)
  );

  tunny_scoreboard scoreboard (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .hdr_valid  (hdr_valid),
    .hdr_ready  (hdr_ready),
    .hdr_last   (hdr_last),
    .in_tready  (in_tready),
    .out_tvalid (out_tvalid),
    .out_tready (out_tready),
    .out_tdata  (out_tdata),
    .out_tkeep  (out_tkeep),
    .out_tlast  (out_tlast),
    .out_tuser  (out_tuser),
    .ack_valid  (ack_valid),
    .ack_ready  (ack_ready),
    .ack_id     (ack_id),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (cpl_ready),
    .cpl_data   (cpl_data),
    .apb_pready (apb_pready)
  );

  // clocks
  real period_ns = 0.690;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.690;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.117;
    forever #2.0 pclk = ~pclk;
  end

  // bench state
  tunny_random rng;
  tunny_random noise_rng;
  tunny_random apb_rng;
  tunny_random side_rng;
  tunny_generator gen;
  tunny_registers regs;
  tunny_apb_command apb_commands[$];
  string test_name;
  int seed;
  int apb_high_edges = 0;
  longint cycle = 0;
  longint watchdog_cycles = 400000;
  int pool[$];

  always @(posedge clk) begin
    cycle++;
    scan_in <= 16'(noise_rng.next());
    if (cycle > watchdog_cycles)
      bench_fail($sformatf("watchdog after %0d cycles", cycle));
  end

  always @(posedge pclk)
    apb_high_edges = presetn ? apb_high_edges + 1 : 0;

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_core_ready();
    do
      @(negedge clk);
    while (core_in_reset);
  endtask

  // APB master, one access at a time from the command queue
  // inputs change on the falling edge of pclk, because in Verilator a process
  // woken by a rising edge can update signals before the flops of that edge

  initial begin
    tunny_apb_command command;
    int waits;
    bit steady;
    forever begin
      @(negedge pclk);
      if (apb_commands.size() != 0) begin
        command = apb_commands.pop_front();
        steady = apb_high_edges >= 4;
        waits = 0;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = command.write;
        apb_paddr = command.address;
        apb_pwdata = command.write ? command.data : apb_rng.next();
        @(negedge pclk);
        apb_penable = 1'b1;
        @(posedge pclk);
        while (apb_pready !== 1'b1) begin
          waits++;
          if (waits > 16)
            bench_fail($sformatf("APB access to %h never completed", command.address));
          @(posedge pclk);
        end
        command.read_data = apb_prdata;
        command.error = apb_pslverr;
        if (steady && waits != 0)
          bench_fail($sformatf("APB access to %h took %0d wait states", command.address, waits));
        if ($isunknown(command.error) || (!command.write && $isunknown(command.read_data)))
          bench_fail($sformatf("APB access to %h returned unknown bits", command.address));
        command.done = 1'b1;
        @(negedge pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'(apb_rng.next());
        apb_paddr = 12'(apb_rng.next());
      end
    end
  end

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit error);
    tunny_apb_command command = new();
    command.write = write;
    command.address = address;
    command.data = data;
    apb_commands.push_back(command);
    while (!command.done)
      @(negedge pclk);
    read_data = command.read_data;
    error = command.error;
  endtask

  task automatic apb_write(bit [11:0] address, bit [31:0] data, bit error_expected = 1'b0);
    bit [31:0] read_data;
    bit error;
    apb_access(1'b1, address, data, read_data, error);
    if (error != error_expected)
      bench_fail($sformatf("APB write %h to %h: pslverr %b, expected %b", data, address, error, error_expected));
    if (!error)
      regs.written(address, data);
  endtask

  task automatic apb_read(input bit [11:0] address, output bit [31:0] data, input bit error_expected = 1'b0);
    bit error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error != error_expected)
      bench_fail($sformatf("APB read of %h: pslverr %b, expected %b", address, error, error_expected));
  endtask

  task automatic apb_expect(bit [11:0] address, bit [31:0] mask, bit [31:0] value);
    bit [31:0] data;
    apb_read(address, data);
    if ((data & mask) != value)
      bench_fail($sformatf("APB read of %h gave %h, expected %h", address, data & mask, value));
  endtask

  // key loads

  function automatic bit [31:0] load_word(int session, bit [1:0] key_len, bit destroy);
    return {11'h0, destroy, 2'b00, key_len, 7'h0, 9'(session)};
  endfunction

  task automatic wait_load_done(output int reads);
    bit [31:0] data;
    reads = 0;
    do begin
      apb_read(STATUS, data);
      reads++;
      if (reads > 400)
        bench_fail("STATUS.busy never fell");
    end while (data[0]);
    regs.finished();
  endtask

  task automatic write_key(bit [255:0] key);
    for (int n = 0; n < 8; n++)
      apb_write(KEY0 + 12'(4 * n), key[255 - 32 * n -: 32]);
  endtask

  // waits until no request to the session is in flight, so that each request sees one state
  task automatic load_key(int session, bit [1:0] key_len, bit [255:0] key, bit destroy = 1'b0);
    int reads;
    if (!destroy)
      write_key(key);
    while (sessions[session].users != 0)
      @(negedge clk);
    sessions[session].locked = 1'b1;
    apb_write(LOAD, load_word(session, key_len, destroy));
    wait_load_done(reads);
    sessions[session].locked = 1'b0;
  endtask

  task automatic load_pool(int first, int count, int key_len = -1);
    for (int i = 0; i < count; i++) begin
      load_key(first + i, key_len < 0 ? 2'(i % 3) : 2'(key_len), rng.wide());
      pool.push_back(first + i);
    end
  endtask

  task automatic reload_pool();
    int sessions_now[$] = pool;
    pool.delete();
    foreach (sessions_now[i]) begin
      load_key(sessions_now[i], 2'(i % 3), rng.wide());
      pool.push_back(sessions_now[i]);
    end
  endtask

  // resets

  task automatic core_reset(int length = 8);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    regs.core_reset_released();
  endtask

  task automatic apb_reset(int length = 4);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (length) @(negedge pclk);
    presetn = 1'b1;
    regs.cleared();
  endtask

  // requests

  task automatic send(tunny_request r);
    sessions[r.session].users++;
    header_queue.push_back(r);
  endtask

  task automatic send_paced(tunny_request r, int depth = 12);
    while (header_queue.size() >= depth)
      @(negedge clk);
    send(r);
  endtask

  task automatic wait_done(tunny_request r, int limit = 100000);
    int waited = 0;
    while (!r.completed) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        bench_fail($sformatf("request %0d (%s) never completed", r.serial, r.label));
    end
  endtask

  task automatic drain(int limit = 200000);
    int waited = 0;
    while (header_queue.size() != 0 || payload_queue.size() != 0 || expected.size() != 0 ||
           completion_queue.size() != 0 || outstanding != 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        bench_fail($sformatf("traffic did not drain: %0d headers, %0d outputs, %0d completions waiting",
                             header_queue.size(), expected.size(), completion_queue.size()));
    end
  endtask

  // an encrypt to the session, giving the state it saw
  task automatic probe(input int session, output int state);
    tunny_request r = gen.make_request(session, 1'b0, 8, 16, 0);
    r.label = {r.label, " probe"};
    send(r);
    wait_done(r);
    state = r.final_state;
    sessions[session].collapse(state);
  endtask

  // a counter holds at 0xffff until the core reset
  function automatic bit [31:0] counter_value(int count);
    return count >= 32'hffff ? 32'hffff : 32'(count);
  endfunction

  task automatic check_counters();
    cycles(40);
    repeat (2) @(negedge pclk);
    apb_expect(ERR_COUNT, 32'hffff, counter_value(error_count));
    apb_expect(BADMSG_COUNT, 32'hffff, counter_value(badmsg_count));
    apb_expect(INVSESS_COUNT, 32'hffff, counter_value(invsess_count));
    apb_expect(STRAY_ACK_COUNT, 32'hffff, counter_value(stray_count));
  endtask

  task automatic set_partners(int out_ready, int cpl_ready, int ack_delay, int header_idle, int payload_idle,
                              int lead);
    out_ready_percent = out_ready;
    cpl_ready_percent = cpl_ready;
    ack_delay_max = ack_delay;
    header_idle_percent = header_idle;
    payload_idle_percent = payload_idle;
    header_lead = lead;
  endtask

  task automatic quiet_partners();
    set_partners(100, 100, 0, 0, 0, 8);
    out_hold = 1'b0;
    cpl_hold = 1'b0;
    ack_hold = 1'b0;
  endtask

  task automatic finish_test();
    drain();
    if (awaiting_ack.size() != 0)
      bench_fail("acknowledgments left unmatched");
    quiet_partners();
    cycles(100);
    check_counters();
    $display("requests %0d completed, %0d ERR, %0d BADMSG, %0d INVSESS, %0d stray acks, peak outstanding %0d",
             completed_count, error_count, badmsg_count, invsess_count, stray_count, scoreboard.peak_outstanding);
    $display("BENCH PASS");
    $finish;
  endtask

  // random traffic

  task automatic random_profile(int profile);
    case (profile % 6)
      0: set_partners(100, 100, 0, 0, 0, 8);
      1: set_partners(50, 70, 20, 20, 20, 4);
      2: set_partners(80, 90, 5, 0, 5, 80);
      3: set_partners(30, 30, 100, 10, 10, 16);
      4: set_partners(90, 100, 3, 50, 50, 1);
      default: begin
        int draws[6];
        foreach (draws[i])
          draws[i] = rng.range(0, 99);
        set_partners(20 + draws[0] * 80 / 100, 20 + draws[1] * 80 / 100, draws[2] * 60 / 100, draws[3] * 40 / 100,
                     draws[4] * 40 / 100, 1 + draws[5] * 70 / 100);
      end
    endcase
  endtask

  // short requests against held acknowledgments or completions, past 64 outstanding
  task automatic fill_outstanding(bit hold_acks);
    ack_hold = hold_acks;
    cpl_hold = !hold_acks;
    for (int i = 0; i < 90; i++)
      send_paced(gen.short_request(pool, 20, 40), 100);
    for (int waited = 0; waited < 20000 && outstanding < 64 && header_queue.size() != 0; waited++)
      @(negedge clk);
    cycles(300);
    ack_hold = 1'b0;
    cpl_hold = 1'b0;
  endtask

  task automatic run_random();
    load_pool(16, 9);
    load_key(30, 2'd1, rng.wide());
    load_key(30, 2'd0, '0, 1'b1);
    for (int phase = 0; phase < 7; phase++) begin
      random_profile(phase);
      $display("phase %0d: out_ready %0d%% cpl_ready %0d%% ack delay %0d lead %0d", phase, out_ready_percent,
               cpl_ready_percent, ack_delay_max, header_lead);
      if (phase == 2 || phase == 4)
        fill_outstanding(phase == 2);
      for (int i = 0; i < 30; i++) begin
        send_paced(gen.random_request(pool, 1'b1));
        if (i == 15 && phase % 2 == 1) begin
          int session = pool[rng.range(0, pool.size() - 1)];
          int key_len = rng.range(0, 2);
          load_key(session, 2'(key_len), rng.wide());
        end
      end
    end
    finish_test();
  endtask

  // typed-in cases through the block

  task automatic run_vectors();
    set_partners(70, 80, 10, 10, 10, 4);
    for (int n = 0; n < GCM_CASES; n++) begin
      automatic gcm_case_t c = gcm_case(n);
      load_key(40 + n, c.key_len, hex_key(c.key));
    end
    for (int n = 0; n < GCM_CASES; n++) begin
      automatic gcm_case_t c = gcm_case(n);
      automatic octets_t aad = hex_octets(c.aad);
      automatic octets_t plain = hex_octets(c.plain);
      automatic octets_t cipher = hex_octets(c.cipher);
      automatic octets_t tag = hex_octets(c.tag);
      automatic octets_t none;
      automatic octets_t spoiled = tag;
      for (int style = 0; style < 2; style++) begin
        automatic tunny_request r = gen.build(40 + n, 1'b0, hex_iv(c.iv), aad, plain, none, style, FAULT_NONE);
        out_beats_t beats;
        bit [7:0] status;
        bit [31:0] length;
        octets_t got = {};
        octets_t want = cipher;
        tunny_oracle::predict(r.header, sessions[40 + n].now(), r.beats, beats, status, length);
        foreach (beats[i])
          if (beats[i].section != SECTION_AAD)
            for (int j = 0; j < 8; j++)
              if (beats[i].keep[j])
                got.push_back(beats[i].data[8 * j +: 8]);
        foreach (tag[j])
          want.push_back(tag[j]);
        if (got != want || status != STATUS_OK)
          bench_fail({"model disagrees with ", c.name});
        r.label = {c.name, " encrypt"};
        send(r);
        r = gen.build(40 + n, 1'b1, hex_iv(c.iv), aad, cipher, tag, style, FAULT_NONE);
        r.label = {c.name, " decrypt"};
        send(r);
      end
      spoiled[15] ^= 8'h01;
      begin
        automatic tunny_request r = gen.build(40 + n, 1'b1, hex_iv(c.iv), aad, cipher, spoiled, 1, FAULT_NONE);
        r.label = {c.name, " decrypt, spoiled tag"};
        send(r);
      end
    end
    finish_test();
  endtask

  // faults, each followed by a good request

  task automatic run_faults();
    int sizes[8][2] = '{'{13, 100}, '{0, 37}, '{20, 0}, '{0, 8}, '{7, 1}, '{40, 300}, '{0, 8250}, '{16, 16}};
    int faults_seen = 0;
    load_pool(16, 3);
    load_key(30, 2'd0, '0, 1'b1);
    set_partners(70, 80, 10, 10, 10, 6);
    for (int kind = 1; kind < FAULT_KINDS; kind++)
      for (int variant = 0; variant < 8; variant++) begin
        automatic int session = pool[variant % 3];
        automatic bit decrypt = variant % 2 == 1 || variant == 6;
        automatic tunny_request r = gen.make_request(session, decrypt, sizes[variant][0], sizes[variant][1],
                                                 variant == 3 ? 0 : 1, variant == 5, kind);
        out_beats_t beats;
        bit [7:0] status;
        bit [31:0] length;
        tunny_oracle::predict(r.header, sessions[session].now(), r.beats, beats, status, length);
        if ((kind == FAULT_EMPTY_TAIL) == (status == STATUS_ERR))
          bench_fail($sformatf("fault %s did not give the status expected (%0d)", fault_name(kind), status));
        if (status == STATUS_ERR)
          faults_seen++;
        send(r);
        send(gen.short_request(pool, 30, 90));
      end

    // precedence: header fault over an invalid session, invalid session over a format fault
    send(gen.make_request(30, 1'b0, 8, 8, 1, 1'b0, FAULT_TAG_OFFSET));
    send(gen.make_request(30, 1'b1, 8, 8, 1, 1'b0, FAULT_ONE_BEAT));
    send(gen.make_request(30, 1'b0, 8, 8, 1, 1'b0, FAULT_CODE));
    send(gen.make_request(30, 1'b1, 8, 8, 1, 1'b0, FAULT_EARLY_LAST));
    send(gen.make_request(pool[0], 1'b1, 8, 8, 1, 1'b1, FAULT_LATE_LAST));
    $display("%0d faulty requests sent", faults_seen);

    // equal ids acknowledged one at a time, at a spread of positions
    for (int round = 0; round < 8; round++)
      equal_ids_round(1 + round % 2);
    finish_test();
  endtask

  // the single acknowledgment belongs to the older request, so its completion
  // must not wait for the one withheld from the younger request.
  task automatic equal_ids_round(int between);
    tunny_request group[$];
    tunny_request older;
    tunny_request younger;
    bit [127:0] row;
    int waited = 0;
    drain();
    older = gen.short_request(pool, 16, 40);
    group.push_back(older);
    for (int i = 0; i < between; i++)
      group.push_back(gen.short_request(pool, 16, 40));
    younger = gen.short_request(pool, 16, 40);
    row = younger.header[1];
    row[15:0] = older.id;
    younger.header[1] = row;
    younger.fields = decode_header(younger.header);
    younger.id = younger.fields.id;
    younger.label = {younger.label, " equal id"};
    group.push_back(younger);
    foreach (group[i]) begin
      group[i].ack_withheld = 1'b1;
      send(group[i]);
    end

    while (younger.out_last_at < 0) begin
      @(negedge clk);
      if (++waited > 20000)
        bench_fail("requests with equal ids never left the output");
    end
    cycles(8);
    older.ack_withheld = 1'b0;
    waited = 0;
    while (!older.completed) begin
      @(negedge clk);
      if (++waited > 400)
        bench_fail($sformatf("request %0d with id %h waited for the acknowledgment of a younger request with its id",
                             older.serial, older.id));
    end

    foreach (group[i])
      group[i].ack_withheld = 1'b0;
  endtask

  // held and streamed decrypts at the limit

  task automatic run_held();
    int limits[8][2] = '{'{13, 8171}, '{13, 8179}, '{1, 8184}, '{1, 8185}, '{0, 8192}, '{0, 8193},
                        '{8189, 0}, '{8193, 0}};
    load_pool(16, 3);
    set_partners(100, 100, 5, 0, 0, 4);
    for (int n = 0; n < 8; n++) begin
      send(gen.make_request(pool[n % 3], 1'b1, limits[n][0], limits[n][1], n % 2, 1'b0));
      send(gen.make_request(pool[(n + 1) % 3], 1'b1, limits[n][0], limits[n][1], 1, 1'b1));
    end
    drain();

    // a held decrypt followed at once by others
    set_partners(100, 100, 2, 0, 0, 8);
    send(gen.make_request(pool[0], 1'b1, 13, 8171, 0));
    send(gen.make_request(pool[0], 1'b0, 0, 8184, 0));
    send(gen.make_request(pool[1], 1'b1, 13, 8171, 0, 1'b1));
    send(gen.make_request(pool[2], 1'b1, 5, 4000, 0));
    send(gen.make_request(pool[0], 1'b1, 0, 16, 0));
    send(gen.make_request(pool[0], 1'b0, 0, 0, 0));
    send(gen.make_request(pool[1], 1'b1, 13, 8179, 0));
    send(gen.make_request(pool[0], 1'b1, 0, 4096, 0));
    drain();

    // held decrypts between long encrypts, output always ready
    quiet_partners();
    for (int n = 0; n < 3; n++) begin
      send(gen.make_request(pool[0], 1'b1, 0, 8184, 0));
      send(gen.make_request(pool[2], 1'b0, 0, 8192, 0));
    end
    drain();

    failed_run();

    set_partners(60, 70, 20, 10, 10, 8);
    for (int n = 0; n < 6; n++) begin
      automatic int aad_len = rng.range(0, 40);
      automatic int pay_len = rng.range(3000, 8180);
      send(gen.make_request(pool[n % 3], n % 3 != 2, aad_len, pay_len, 1, n == 3));
    end
    finish_test();
  endtask

  // failed held decrypts queued behind a held output
  // A failed held decrypt holds the output for its empty beat and one cycle of drop. A request
  // whose input ended more than 12 cycles before that beat has its verdict, so its own beat must
  // leave at most two cycles later.
  task automatic failed_run();
    tunny_request failed[$];
    longint gap;
    quiet_partners();
    out_hold = 1'b1;
    for (int n = 0; n < 8; n++) begin
      automatic tunny_request r = gen.make_request(pool[n % 3], 1'b1, 0, 8 * (n % 3 + 1), 0, 1'b1);
      failed.push_back(r);
      send(r);
    end
    cycles(300);
    out_hold = 1'b0;
    drain();
    for (int n = 1; n < failed.size(); n++) begin
      gap = failed[n].out_last_at - failed[n - 1].out_last_at;
      $display("failed held decrypt %0d: empty beat %0d cycles after the one before", n, gap);
      if (failed[n].in_last_at + 12 < failed[n - 1].out_last_at && gap > 2)
        bench_fail($sformatf("%s: empty beat %0d cycles after a failed held decrypt, more than 2",
                             failed[n].label, gap));
    end
  endtask

  // reloads, destroys and requests to the session meanwhile

  int seen_old = 0;
  int seen_invalid = 0;
  int seen_new = 0;

  task automatic keyload_round(int session, bit [1:0] key_len, bit destroy, int delay);
    session_t old_state = sessions[session].now();
    int base = sessions[session].high;
    tunny_request around[$];
    int neighbours[$];
    bit [255:0] key = rng.wide();
    bit loaded = 1'b0;
    int reads;
    neighbours.push_back(51);
    write_key(key);
    fork
      begin
        for (int i = 0; i < 16; i++) begin
          automatic bit decrypt = rng.chance(50);
          automatic int aad_len = rng.range(0, 24);
          automatic int pay_len = rng.range(0, 96);
          automatic bit new_key = rng.chance(60);
          automatic tunny_request r;
          r = gen.make_request(session, decrypt, aad_len, pay_len, 1, 1'b0, FAULT_NONE,
                               loaded && new_key ? sessions[session].high : base);
          around.push_back(r);
          send(r);
          send(gen.short_request(neighbours, 16, 48));
          cycles(rng.range(0, 12));
        end
      end
      begin
        cycles(delay);
        apb_write(LOAD, load_word(session, key_len, destroy));
        loaded = 1'b1;
        wait_load_done(reads);
      end
    join
    drain();
    foreach (around[i]) begin
      session_t state = sessions[session].states[around[i].final_state];
      if (!state.valid)
        seen_invalid++;
      else if (state == old_state)
        seen_old++;
      else
        seen_new++;
    end
    // once busy has fallen, the new state is certain
    send(gen.make_request(session, 1'b1, 4, 20));
    drain();
  endtask

  task automatic run_keyload();
    set_partners(80, 90, 10, 5, 5, 8);
    load_key(50, 2'd0, rng.wide());
    load_key(51, 2'd2, rng.wide());
    for (int round = 0; round < 10; round++)
      keyload_round(50, 2'(round % 3), round == 4 || round == 7, rng.range(0, 60));
    $display("requests during loads saw the old key %0d times, INVSESS %0d times, the new key %0d times",
             seen_old, seen_invalid, seen_new);
    finish_test();
  endtask

  // alternating key lengths and directions with credit stalls

  task automatic run_mix();
    tunny_request rate[$];
    longint beats = 0;
    longint span;
    bit stalls_done = 1'b0;
    load_key(60, 2'd0, rng.wide());
    load_key(61, 2'd1, rng.wide());
    load_key(62, 2'd2, rng.wide());
    load_key(63, 2'd2, rng.wide());
    set_partners(100, 100, 4, 0, 0, 12);
    fork
      begin
        for (int i = 0; i < 45; i++) begin
          automatic int session = i % 9 == 8 ? 63 : 60 + i % 3;
          automatic int aad_len = rng.range(0, 64);
          automatic int pay_len = rng.range(16, 1500);
          automatic int key_len = rng.range(0, 2);
          if (rng.chance(20))
            pay_len = 4096;
          send_paced(gen.make_request(session, (i / 3) % 2 == 1, aad_len, pay_len, 0), 6);
          if (i % 9 == 4)
            load_key(63, 2'(key_len), rng.wide());
        end
        drain();
        stalls_done = 1'b1;
      end
      begin
        while (!stalls_done) begin
          cycles(side_rng.range(200, 900));
          if (!stalls_done) begin
            out_hold = 1'b1;
            cycles(side_rng.range(100, 1500));
            out_hold = 1'b0;
          end
        end
      end
    join

    // alternating 4 KB decrypts and encrypts
    quiet_partners();
    for (int i = 0; i < 12; i++) begin
      automatic tunny_request r = gen.make_request(60, i % 2 == 0, 0, 4096, 0);
      rate.push_back(r);
      send(r);
    end
    drain();
    for (int i = 1; i < rate.size(); i++)
      beats += rate[i].options[0].beats.size();
    span = rate[rate.size() - 1].out_last_at - rate[0].out_last_at;
    $display("alternating_beats_per_kcycle %0d", beats * 1000 / span);
    finish_test();
  endtask

  // sustained AES-128 rate

  task automatic run_throughput();
    tunny_request encrypts[$];
    tunny_request decrypts[$];
    longint beats = 0;
    load_key(70, 2'd0, rng.wide());
    quiet_partners();
    header_lead = 4;
    for (int i = 0; i < 10; i++) begin
      automatic tunny_request r = gen.make_request(70, 1'b0, 0, 4096, 0);
      encrypts.push_back(r);
      send(r);
    end
    for (int i = 0; i < 10; i++) begin
      automatic tunny_request r = gen.make_request(70, 1'b1, 0, 4096, 0);
      decrypts.push_back(r);
      send(r);
    end
    drain();
    for (int i = 1; i < encrypts.size(); i++)
      beats += encrypts[i].options[0].beats.size();
    $display("FIGURE enc128_beats_per_kcycle %0d",
             beats * 1000 / (encrypts[encrypts.size() - 1].out_last_at - encrypts[0].out_last_at));
    beats = 0;
    for (int i = 1; i < decrypts.size(); i++)
      beats += decrypts[i].in_count;
    $display("FIGURE dec128_beats_per_kcycle %0d",
             beats * 1000 / (decrypts[decrypts.size() - 1].in_last_at - decrypts[0].in_last_at));
    finish_test();
  endtask

  // power virus

  task automatic run_workload();
    tunny_request requests[$];
    longint beats = 0;
    for (int s = 0; s < 6; s++)
      load_key(80 + s, 2'd2, rng.wide());
    quiet_partners();
    header_lead = 4;
    fork
      for (int i = 0; i < 24; i++) begin
        automatic tunny_request r = gen.make_request(80 + i % 6, 1'b0, 0, 4096, 0);
        requests.push_back(r);
        send_paced(r, 2);
      end
      // one load for every four requests, on a session three requests away
      for (int j = 0; j < 6; j++) begin
        while (requests.size() < 4 * j + 4)
          @(negedge clk);
        load_key(80 + (4 * j + 6) % 6, 2'd2, side_rng.wide());
      end
    join
    drain();
    for (int i = 1; i < requests.size(); i++)
      beats += requests[i].options[0].beats.size();
    $display("FIGURE enc256_beats_per_kcycle %0d",
             beats * 1000 / (requests[requests.size() - 1].out_last_at - requests[0].out_last_at));
    finish_test();
  endtask

  // tag and verdict latency on an idle output

  task automatic latency_case(int session, bit decrypt, int aad_len, int pay_len, int style, bit bad,
                              inout int worst);
    tunny_request r;
    drain();
    cycles(rng.range(20, 200));
    r = gen.make_request(session, decrypt, aad_len, pay_len, style, bad);
    r.measure_latency = 1'b1;
    send(r);
    wait_done(r);
    $display("latency %0d cycles: %s", r.latency, r.label);
    if (r.latency < 0)
      bench_fail($sformatf("no latency measured for %s", r.label));
    if (r.latency > worst)
      worst = r.latency;
  endtask

  // the AAD again in beats of 8, 6 and 3 bytes from lane 0, so that its last beat completes two words
  function automatic void split_aad(tunny_request r);
    in_beats_t beats = {};
    octets_t aad = {};
    foreach (r.beats[i])
      if (r.beats[i].user == SECTION_AAD)
        for (int j = 0; j < 8; j++)
          if (r.beats[i].keep[j])
            aad.push_back(r.beats[i].data[8 * j +: 8]);
    push_run(beats, aad, 0, 8, 0, SECTION_AAD, rng);
    push_run(beats, aad, 8, 6, 0, SECTION_AAD, rng);
    push_run(beats, aad, 14, 3, 0, SECTION_AAD, rng);
    foreach (r.beats[i])
      if (r.beats[i].user != SECTION_AAD)
        beats.push_back(r.beats[i]);
    r.beats = beats;
  endfunction

  task automatic latency_split_case(int session, int pay_len, inout int worst);
    tunny_request r;
    drain();
    cycles(rng.range(20, 200));
    r = gen.make_request(session, 1'b0, 17, pay_len, 0);
    split_aad(r);
    r.label = {r.label, " aad in 8, 6 and 3 bytes"};
    r.measure_latency = 1'b1;
    send(r);
    wait_done(r);
    $display("latency %0d cycles: %s", r.latency, r.label);
    if (r.latency < 0)
      bench_fail($sformatf("no latency measured for %s", r.label));
    if (r.latency > worst)
      worst = r.latency;
  endtask

  task automatic run_latency();
    int worst = 0;
    load_key(90, 2'd0, rng.wide());
    load_key(91, 2'd2, rng.wide());
    load_key(92, 2'd1, rng.wide());
    quiet_partners();
    header_lead = 1;
    for (int k = 0; k < 3; k++) begin
      automatic int session = 90 + k;
      latency_case(session, 1'b0, 0, 0, 0, 1'b0, worst);
      latency_case(session, 1'b0, 0, 1, 0, 1'b0, worst);
      latency_case(session, 1'b0, 0, 16, 0, 1'b0, worst);
      latency_case(session, 1'b0, 13, 0, 1, 1'b0, worst);
      latency_case(session, 1'b0, 20, 60, 1, 1'b0, worst);
      latency_case(session, 1'b1, 0, 0, 0, 1'b0, worst);
      latency_case(session, 1'b1, 0, 0, 0, 1'b1, worst);
      latency_case(session, 1'b1, 0, 16, 0, 1'b0, worst);
      latency_case(session, 1'b1, 13, 0, 1, 1'b0, worst);
      latency_case(session, 1'b1, 20, 60, 1, 1'b1, worst);
    end
    latency_case(90, 1'b0, 0, 4096, 0, 1'b0, worst);
    latency_case(91, 1'b0, 30, 4096, 0, 1'b0, worst);
    latency_case(90, 1'b1, 0, 4096, 0, 1'b0, worst);
    latency_case(91, 1'b1, 0, 4096, 0, 1'b1, worst);
    latency_case(90, 1'b1, 0, 8200, 0, 1'b0, worst);
    latency_case(91, 1'b1, 13, 8179, 1, 1'b1, worst);
    latency_case(92, 1'b1, 1, 8185, 0, 1'b0, worst);

    // lone encrypts of 5k blocks, whose last block starts a group of ring entries with 5 round units
    for (int blocks = 5; blocks <= 40; blocks += 5) begin
      latency_case(91, 1'b0, 0, 16 * blocks, 0, 1'b0, worst);
      latency_case(92, 1'b0, 0, 16 * blocks, 0, 1'b0, worst);
      latency_case(92, 1'b0, 17, 16 * blocks, 0, 1'b0, worst);
    end

    // an AAD end that completes two words in the beat before a short payload beat
    for (int pay_len = 1; pay_len <= 8; pay_len++)
      latency_split_case(90, pay_len, worst);
    $display("FIGURE tag_latency_cycles %0d", worst);
    if (worst > 12)
      bench_fail($sformatf("tag latency %0d cycles, more than 12", worst));
    finish_test();
  endtask

  // registers

  task automatic run_apb();
    bit [31:0] data;
    bit [255:0] key = rng.wide();
    bit [11:0] unlisted[6] = '{12'h028, 12'h02c, 12'h040, 12'h100, 12'h800, 12'hffc};
    int reads;
    int state;
    int counts[4];
    set_partners(80, 80, 10, 5, 5, 8);

    // reset values
    for (int n = 0; n < 8; n++)
      apb_expect(KEY0 + 12'(4 * n), 32'hffffffff, 32'h0);
    apb_expect(LOAD, 32'h001301ff, 32'h0);
    apb_expect(STATUS, 32'h1, 32'h0);
    apb_expect(ERR_COUNT, 32'hffff, 32'h0);
    apb_expect(BADMSG_COUNT, 32'hffff, 32'h0);
    apb_expect(INVSESS_COUNT, 32'hffff, 32'h0);
    apb_expect(STRAY_ACK_COUNT, 32'hffff, 32'h0);

    // key words are write-only
    write_key(key);
    for (int n = 0; n < 8; n++)
      apb_expect(KEY0 + 12'(4 * n) + 12'(n % 4), 32'hffffffff, 32'h0);

    // writes while busy are refused, one right after each load command
    apb_write(LOAD, load_word(3, 2'd2, 1'b0));
    apb_write(KEY0, ~key[255:224], 1'b1);
    apb_expect(STATUS, 32'h1, 32'h1);
    apb_expect(LOAD, 32'h001301ff, load_word(3, 2'd2, 1'b0));
    wait_load_done(reads);
    $display("key load busy for %0d STATUS reads", reads);
    apb_write(LOAD, load_word(3, 2'd2, 1'b0));
    apb_write(KEY0 + 12'h01c, 32'h0, 1'b1);
    apb_expect(STATUS, 32'h1, 32'h1);
    wait_load_done(reads);
    apb_write(LOAD, load_word(3, 2'd2, 1'b0));
    apb_write(LOAD, load_word(4, 2'd0, 1'b0), 1'b1);
    apb_expect(STATUS, 32'h1, 32'h1);
    wait_load_done(reads);
    apb_expect(LOAD + 12'h3, 32'h001301ff, load_word(3, 2'd2, 1'b0));

    // a second load from the same key words, through paddr[1:0] set
    apb_write(LOAD + 12'h2, load_word(4, 2'd2, 1'b0));
    wait_load_done(reads);
    send(gen.make_request(3, 1'b0, 5, 40));
    send(gen.make_request(4, 1'b1, 0, 33));
    drain();

    // key length code 3, read-only and unlisted registers
    apb_write(LOAD, {14'h0, 2'b11, 7'h0, 9'd5}, 1'b1);
    apb_expect(STATUS, 32'h1, 32'h0);
    apb_expect(LOAD, 32'h001301ff, load_word(4, 2'd2, 1'b0));
    foreach (unlisted[i]) begin
      apb_write(unlisted[i], rng.next(), 1'b1);
      apb_read(unlisted[i], data, 1'b1);
    end
    for (bit [11:0] address = STATUS; address <= STRAY_ACK_COUNT; address += 4)
      if (address != 12'h028 && address != 12'h02c)
        apb_write(address, rng.next(), 1'b1);
    send(gen.make_request(5, 1'b0, 0, 16));
    drain();

    // counters after known errors
    load_key(6, 2'd1, rng.wide());
    counts = '{error_count, badmsg_count, invsess_count, stray_count};
    send(gen.make_request(6, 1'b0, 8, 8, 1, 1'b0, FAULT_ONE_BEAT));
    send(gen.make_request(6, 1'b0, 8, 8, 1, 1'b0, FAULT_THREE_BEATS));
    send(gen.make_request(6, 1'b1, 8, 8, 1, 1'b0, FAULT_TAG_OFFSET));
    send(gen.make_request(6, 1'b0, 8, 30, 1, 1'b0, FAULT_EARLY_LAST));
    send(gen.make_request(6, 1'b1, 8, 30, 1, 1'b0, FAULT_KEEP));
    send(gen.make_request(6, 1'b1, 12, 30, 1, 1'b1));
    send(gen.make_request(6, 1'b1, 0, 3000, 1, 1'b1));
    for (int i = 0; i < 4; i++)
      send(gen.make_request(7 + i, i % 2 == 1, 4, 4));
    drain();
    for (int i = 0; i < 5; i++)
      stray_acks.push_back(16'hf000 + 16'(i));
    cycles(40);
    check_counters();
    if (error_count - counts[0] != 5 || badmsg_count - counts[1] != 2 || invsess_count - counts[2] != 4 ||
        stray_count - counts[3] != 5)
      bench_fail("the known error requests were not counted as planned");

    // destroy
    load_key(6, 2'd0, '0, 1'b1);
    send(gen.make_request(6, 1'b0, 0, 16));
    drain();
    check_counters();

    // an APB reset clears the registers but not the counters
    apb_reset(4);
    apb_expect(LOAD, 32'h001301ff, 32'h0);
    apb_expect(STATUS, 32'h1, 32'h0);
    apb_write(LOAD, load_word(8, 2'd0, 1'b0));
    wait_load_done(reads);
    probe(8, state);
    if (!sessions[8].now().valid || sessions[8].now().key != '0)
      bench_fail("a load after the APB reset did not use cleared key words");
    check_counters();
    finish_test();
  endtask

  // resets

  task automatic burst(int count, bit allow_faults = 1'b1);
    for (int i = 0; i < count; i++)
      send_paced(gen.random_request(pool, allow_faults));
  endtask

  task automatic measure_busy(input int session, output int pclk_cycles);
    int reads;
    write_key(rng.wide());
    apb_write(LOAD, load_word(session, 2'd0, 1'b0));
    wait_load_done(reads);
    pclk_cycles = 3 * reads;
  endtask

  task automatic run_resets();
    int busy_cycles;
    int reads;
    int state;
    int outcomes[3] = '{0, 0, 0};
    tunny_request r;
    set_partners(80, 80, 8, 5, 5, 8);
    load_pool(16, 6);

    // core reset alone in mid-traffic, traffic queued to start at once
    burst(40);
    cycles(rng.range(300, 900));
    fork
      core_reset(8);
      begin
        cycles(2);
        stray_acks.push_back(16'hfeed);
        burst(4, 1'b0);
      end
    join
    drain();
    check_counters();
    if (stray_count != 1)
      bench_fail("the acknowledgment in the first cycle after the reset was not counted");
    reload_pool();
    burst(30);
    drain();

    // APB reset alone in mid-traffic, then an access at once
    burst(40);
    cycles(rng.range(100, 400));
    apb_reset(4);
    apb_expect(STATUS, 32'h1, 32'h0);
    drain();
    check_counters();
    load_key(pool[0], 2'd2, rng.wide());

    // APB reset between loads and during a load
    apb_reset(4);
    apb_expect(LOAD, 32'h001301ff, 32'h0);
    write_key(rng.wide());
    apb_write(LOAD, load_word(pool[1], 2'd1, 1'b0));
    repeat (3) @(negedge pclk);
    apb_reset(4);
    cycles(60);
    probe(pool[1], state);
    load_key(pool[1], 2'd1, rng.wide());
    burst(20);
    drain();

    // both resets together, in mid-traffic and mid-load
    burst(30);
    write_key(rng.wide());
    apb_write(LOAD, load_word(pool[2], 2'd0, 1'b0));
    fork
      core_reset(8);
      apb_reset(4);
    join
    apb_expect(STATUS, 32'h1, 32'h0);
    cycles(60);
    probe(pool[2], state);
    if (sessions[pool[2]].now().valid)
      bench_fail("a load dropped by both resets left its session valid");
    reload_pool();
    burst(20);
    drain();

    // APB reset at each cycle of a key-load handshake
    measure_busy(pool[3], busy_cycles);
    $display("key load handshake lasts about %0d pclk cycles", busy_cycles);
    for (int k = 0; k <= busy_cycles + 2; k++) begin
      automatic session_t old_state = sessions[pool[3]].now();
      automatic bit [255:0] key = rng.wide();
      write_key(key);
      apb_write(LOAD, load_word(pool[3], 2'd0, 1'b0));
      repeat (k) @(negedge pclk);
      apb_reset(4);
      cycles(60);
      probe(pool[3], state);
      if (!sessions[pool[3]].now().valid)
        outcomes[1]++;
      else if (sessions[pool[3]].now() == old_state)
        outcomes[0]++;
      else
        outcomes[2]++;
      if (k > busy_cycles + 1 && !(sessions[pool[3]].now().valid && sessions[pool[3]].now().key[255 -: 128] == key[255 -: 128]))
        bench_fail($sformatf("a load finished before the APB reset (%0d cycles) was lost", k));
    end
    $display("APB reset during a load: old key %0d, invalid %0d, new key %0d", outcomes[0], outcomes[1],
             outcomes[2]);

    // core reset at each cycle of a key-load handshake
    outcomes = '{0, 0, 0};
    for (int k = 0; k < busy_cycles * 6 + 12; k++) begin
      write_key(rng.wide());
      apb_write(LOAD, load_word(pool[4], 2'd1, 1'b0));
      cycles(k);
      core_reset(8);
      wait_core_ready();
      wait_load_done(reads);
      probe(pool[4], state);
      outcomes[sessions[pool[4]].now().valid ? 2 : 1]++;
    end
    $display("core reset during a load: invalid %0d, new key %0d", outcomes[1], outcomes[2]);

    // a load across a core reset restarts from the key words
    write_key(rng.wide());
    apb_write(LOAD, load_word(pool[5], 2'd2, 1'b0));
    core_reset(8);
    wait_core_ready();
    wait_load_done(reads);
    r = gen.make_request(pool[5], 1'b0, 3, 3, 0);
    send(r);
    wait_done(r);
    if (!sessions[pool[5]].states[r.final_state].valid)
      bench_fail("a key load across a core reset did not restart");
    sessions[pool[5]].collapse(r.final_state);

    // destroy restarted after a core reset
    // the core reset ends a cycle later in each round, so the APB reset drops the restarted destroy at each of its steps
    for (int k = 0; k < 24; k++) begin
      @(negedge clk);
      rst_n = 1'b0;
      apb_write(LOAD, load_word(pool[5], 2'd0, 1'b1));
      fork
        apb_reset(4);
        begin
          @(negedge pclk);
          cycles(k);
          rst_n = 1'b1;
          regs.core_reset_released();
        end
      join
      wait_core_ready();
      wait_load_done(reads);
      probe(pool[5], state);
      if (sessions[pool[5]].now().valid)
        bench_fail($sformatf("a destroy dropped by an APB reset (round %0d) left its session valid", k));
      load_key(pool[5], 2'd0, rng.wide());
      probe(pool[5], state);
      if (!sessions[pool[5]].now().valid)
        bench_fail($sformatf("a load after a dropped destroy (round %0d) did not run", k));
    end

    // a longer core reset with traffic afterwards
    burst(20);
    cycles(200);
    core_reset(40);
    wait_core_ready();
    pool.delete();
    load_pool(16, 6);
    burst(30);
    finish_test();
  endtask

  // stray acknowledgments past the top of STRAY_ACK_COUNT

  task automatic send_strays(int count);
    for (int i = 0; i < count; i++)
      stray_acks.push_back(16'hf000 + 16'(i % 4096));
  endtask

  task automatic run_saturate();
    int reads = 0;
    quiet_partners();

    // one a cycle, up to the top value
    send_strays(32'hffff);
    while (stray_acks.size() != 0)
      @(negedge clk);
    check_counters();

    // more of them, read while they arrive
    send_strays(600);
    while (stray_acks.size() != 0) begin
      apb_expect(STRAY_ACK_COUNT, 32'hffff, 32'hffff);
      reads++;
    end
    check_counters();
    $display("STRAY_ACK_COUNT read %0d times while %0d stray acks arrived past 0xffff", reads, stray_count - 32'hffff);

    // an APB reset leaves it at the top, a core reset clears it
    apb_reset(4);
    check_counters();
    core_reset(8);
    wait_core_ready();
    send_strays(3);
    check_counters();
    finish_test();
  endtask

  // test selection

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    rng = new(64'(seed) * 8);
    noise_rng = new(64'(seed) * 8 + 5);
    apb_rng = new(64'(seed) * 8 + 6);
    side_rng = new(64'(seed) * 8 + 7);
    gen = new(rng);
    regs = new();
    init_sessions();
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "throughput", "workload": watchdog_cycles = 120000;
      "latency", "vectors", "apb", "saturate": watchdog_cycles = 100000;
      default: watchdog_cycles = 400000;
    endcase

    // both resets at their minimum lengths from power-up
    fork
      begin
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    wait_core_ready();
    repeat (4) @(negedge pclk);

    case (test_name)
      "vectors": run_vectors();
      "random": run_random();
      "faults": run_faults();
      "held": run_held();
      "keyload": run_keyload();
      "mix": run_mix();
      "resets": run_resets();
      "throughput": run_throughput();
      "workload": run_workload();
      "latency": run_latency();
      "apb": run_apb();
      "saturate": run_saturate();
      default: bench_fail({"unknown test ", test_name});
    endcase
  end

endmodule
