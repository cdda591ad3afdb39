`timescale 1ps / 1ps

module counters_tb;

  parameter int EXTRA_EVENTS = 600;

  // each counter moves at most once in six core cycles (4.14 ns), longer than the APB period, so that two
  // successive samples of the synchronized word can differ by one code at most.
  localparam int SPACING = 6;
  localparam int CORE_HALF = 345;
  localparam int APB_HALF = 2000;
  localparam logic [7:0] STATUS_CODE [3] = '{8'd1, 8'd2, 8'd4};
  localparam logic [11:0] COUNT_ADDRESS [4] = '{12'h030, 12'h034, 12'h038, 12'h03c};

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst = 1'b1;
  logic prst = 1'b1;
  logic scan_en = 1'b0;
  longint cycle = 0;
  int errors = 0;

  always #CORE_HALF clk = !clk;

  // pclk edges lie 3 ps off the 5 ps grid of the core edges, so the two never coincide
  initial begin
    #(5 * $urandom_range(700) + 3);
    forever #APB_HALF pclk = !pclk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic         alloc_valid = 1'b0;
  logic         alloc_ready;
  logic [5:0]   alloc_slot;
  logic [15:0]  alloc_id = '0;
  logic [127:0] hrec_rdata;
  logic         done_valid = 1'b0;
  logic [5:0]   done_slot = '0;
  logic [7:0]   done_status = '0;
  logic         ack_valid = 1'b0;
  logic         ack_ready;
  logic [15:0]  ack_id = '0;
  logic         cpl_valid;
  logic [63:0]  cpl_data;
  logic         slot_release;
  logic [15:0]  count_gray [4];

  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         load_req;
  logic [8:0]   load_session;
  logic [1:0]   load_key_len;
  logic         load_destroy;
  logic [255:0] load_key;

  tunny_orderer u_orderer (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .alloc_valid        (alloc_valid),
    .alloc_ready        (alloc_ready),
    .alloc_slot         (alloc_slot),
    .alloc_record       (128'd0),
    .alloc_id           (alloc_id),
    .hrec_ren           (1'b0),
    .hrec_raddr         (6'd0),
    .hrec_rdata         (hrec_rdata),
    .done_valid         (done_valid),
    .done_slot          (done_slot),
    .done_status        (done_status),
    .done_length        (32'd64),
    .done_streamed      (1'b0),
    .ack_valid          (ack_valid),
    .ack_ready          (ack_ready),
    .ack_id             (ack_id),
    .cpl_valid          (cpl_valid),
    .cpl_ready          (1'b1),
    .cpl_data           (cpl_data),
    .slot_release       (slot_release),
    .err_count_gray     (count_gray[0]),
    .badmsg_count_gray  (count_gray[1]),
    .invsess_count_gray (count_gray[2]),
    .stray_count_gray   (count_gray[3])
  );

  tunny_apb u_apb (
    .pclk               (pclk),
    .prst               (prst),
    .scan_en            (scan_en),
    .apb_psel           (psel),
    .apb_penable        (penable),
    .apb_pwrite         (pwrite),
    .apb_paddr          (paddr),
    .apb_pwdata         (32'd0),
    .apb_prdata         (prdata),
    .apb_pready         (pready),
    .apb_pslverr        (pslverr),
    .load_req           (load_req),
    .load_session       (load_session),
    .load_key_len       (load_key_len),
    .load_destroy       (load_destroy),
    .load_key           (load_key),
    .load_ack           (1'b0),
    .err_count_gray     (count_gray[0]),
    .badmsg_count_gray  (count_gray[1]),
    .invsess_count_gray (count_gray[2]),
    .stray_count_gray   (count_gray[3])
  );

  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] binary;
    binary[15] = gray[15];
    for (int bit_index = 14; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  function automatic logic [15:0] expected_count(input int count);
    return count >= 16'hffff ? 16'hffff : 16'(count);
  endfunction

  // reference counts, taken from the events that the orderer samples
  int          model_count [4];
  int          target [4];
  int          launched [4];
  int          outstanding;
  int          completions;
  logic [5:0]  waiting_slot [$];
  logic [15:0] waiting_id [$];
  logic [15:0] ack_queue [$];
  logic [15:0] done_id;
  logic        alloc_taken = 1'b0;

  task automatic model_reset();
    for (int counter = 0; counter < 4; counter++) begin
      model_count[counter] = 0;
      target[counter] = 0;
      launched[counter] = 0;
    end
    outstanding = 0;
    waiting_slot.delete();
    waiting_id.delete();
    ack_queue.delete();
    alloc_taken = 1'b0;
  endtask

  always @(posedge clk) begin
    if (rst) begin
      model_reset();
    end else begin
      if (ack_ready !== 1'b1 && ack_valid) begin
        errors++;
        $error("ack_ready low with an acknowledgment waiting at cycle %0d", cycle);
      end
      alloc_taken = alloc_valid && alloc_ready;
      if (alloc_taken) begin
        waiting_slot.push_back(alloc_slot);
        waiting_id.push_back(alloc_id);
        outstanding++;
      end
      if (done_valid) begin
        ack_queue.push_back(done_id);
        for (int counter = 0; counter < 3; counter++) begin
          if (done_status == STATUS_CODE[counter]) begin
            model_count[counter]++;
          end
        end
      end
      if (ack_valid && ack_ready && ack_id[15]) begin
        model_count[3]++;
      end
      if (cpl_valid) begin
        outstanding--;
        completions++;
      end
    end
  end

  // agents, driven at the falling edge
  // dones of the three statuses and the stray acknowledgment each have their own cycle of the frame
  always @(negedge clk) begin
    int frame_cycle;
    frame_cycle = int'(cycle % SPACING);
    done_valid = 1'b0;
    if (rst) begin
      alloc_valid = 1'b0;
      ack_valid = 1'b0;
    end else begin
      int wanted;
      wanted = 0;
      for (int counter = 0; counter < 3; counter++) begin
        wanted += target[counter] - launched[counter];
      end

      // allocation, a few requests ahead of their dones
      if (!alloc_valid || alloc_taken) begin
        alloc_valid = waiting_slot.size() < 8 && wanted > waiting_slot.size();
        if (alloc_taken) begin
          alloc_id = 16'((alloc_id + 1) % 16'h8000);
        end
      end

      // done report
      if (frame_cycle < 3 && launched[frame_cycle] < target[frame_cycle] && waiting_slot.size() != 0) begin
        done_valid = 1'b1;
        done_slot = waiting_slot.pop_front();
        done_status = STATUS_CODE[frame_cycle];
        done_id = waiting_id.pop_front();
        launched[frame_cycle]++;
      end

      // acknowledgments, with ids of bit 15 set for the stray ones
      ack_valid = 1'b0;
      if (frame_cycle == 3) begin
        if (launched[3] < target[3]) begin
          ack_valid = 1'b1;
          ack_id = 16'h8000 | 16'($urandom);
          launched[3]++;
        end
      end else if (ack_queue.size() != 0) begin
        ack_valid = 1'b1;
        ack_id = ack_queue.pop_front();
      end
    end
  end

  // Gray words at both sides
  // a saturated word must never change again, except to zero after a core reset
  logic [15:0] last_core [4];
  logic [15:0] last_sync [4];
  logic        core_saturated [4];
  logic        sync_saturated [4];
  logic        core_cleared = 1'b0;
  logic        sync_cleared = 1'b0;
  logic        watching = 1'b0;
  int          core_changes = 0;
  int          sync_changes = 0;

  task automatic watch_reset();
    for (int counter = 0; counter < 4; counter++) begin
      last_core[counter] = count_gray[counter];
      last_sync[counter] = u_apb.count_sync[counter];
      core_saturated[counter] = 1'b0;
      sync_saturated[counter] = 1'b0;
    end
  endtask

  always @(posedge clk) begin
    if (rst) begin
      core_cleared = 1'b1;
      sync_cleared = 1'b1;
    end
  end

  always @(negedge clk) begin
    if (watching && !rst) begin
      for (int counter = 0; counter < 4; counter++) begin
        logic [15:0] now;
        now = count_gray[counter];
        if (now !== last_core[counter]) begin
          core_changes++;
          if ($countones(now ^ last_core[counter]) != 1) begin
            errors++;
            $error("counter %0d changed %h to %h in one core cycle", counter, last_core[counter], now);
          end
          if (core_saturated[counter] && !(core_cleared && now == 16'h0000)) begin
            errors++;
            $error("counter %0d left 0xffff for %0d at cycle %0d", counter, gray_to_binary(now), cycle);
          end
          core_saturated[counter] = 1'b0;
        end
        if (gray_to_binary(now) === 16'hffff) begin
          core_saturated[counter] = 1'b1;
        end
        last_core[counter] = now;
      end
      core_cleared = 1'b0;
    end
  end

  always @(negedge pclk) begin
    if (watching) begin
      logic changed;
      changed = 1'b0;
      for (int counter = 0; counter < 4; counter++) begin
        logic [15:0] now;
        now = u_apb.count_sync[counter];
        if (now !== last_sync[counter]) begin
          sync_changes++;
          if ($countones(now ^ last_sync[counter]) != 1) begin
            errors++;
            $error("synchronized counter %0d changed %h to %h in one APB cycle", counter, last_sync[counter], now);
          end
          if (sync_saturated[counter] && !(sync_cleared && now == 16'h0000)) begin
            errors++;
            $error("synchronized counter %0d left 0xffff for %0d", counter, gray_to_binary(now));
          end
          sync_saturated[counter] = 1'b0;
          changed = 1'b1;
        end
        if (gray_to_binary(now) === 16'hffff) begin
          sync_saturated[counter] = 1'b1;
        end
        last_sync[counter] = now;
      end
      if (changed) begin
        sync_cleared = 1'b0;
      end
    end
  end

  // APB reads
  int reads = 0;

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = address;
    @(negedge pclk);
    penable = 1'b1;
    data = prdata;
    if (pslverr !== 1'b0) begin
      errors++;
      $error("read of offset %h answered with pslverr %b", address, pslverr);
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    reads++;
  endtask

  task automatic check_counters(input string when);
    logic [31:0] data;
    for (int counter = 0; counter < 4; counter++) begin
      if (gray_to_binary(count_gray[counter]) !== expected_count(model_count[counter])) begin
        errors++;
        $error("%s: counter %0d holds %0d, expected %0d", when, counter, gray_to_binary(count_gray[counter]),
               expected_count(model_count[counter]));
      end
      apb_read(COUNT_ADDRESS[counter], data);
      if (data !== {16'd0, expected_count(model_count[counter])}) begin
        errors++;
        $error("%s: offset %h reads %h, expected %h", when, COUNT_ADDRESS[counter], data,
               expected_count(model_count[counter]));
      end
    end
  endtask

  task automatic run_events(input int count);
    for (int counter = 0; counter < 4; counter++) begin
      target[counter] += count;
    end
  endtask

  function automatic logic all_launched();
    for (int counter = 0; counter < 4; counter++) begin
      if (launched[counter] != target[counter]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_quiet();
    while (!all_launched() || waiting_slot.size() != 0 || ack_queue.size() != 0 || outstanding != 0 || alloc_valid) begin
      @(negedge clk);
    end
    repeat (10) @(posedge clk);
    repeat (4) @(posedge pclk);
  endtask

  task automatic core_reset(input int length);
    @(negedge clk);
    rst = 1'b1;
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
  endtask

  task automatic apb_reset(input int length);
    @(negedge pclk);
    prst = 1'b1;
    repeat (length) @(posedge pclk);
    @(negedge pclk);
    prst = 1'b0;
  endtask

  initial begin
    logic [31:0] data;
    logic        top_read [4];
    completions = 0;
    model_reset();
    repeat (6) @(posedge pclk);
    @(negedge clk);
    rst = 1'b0;
    @(negedge pclk);
    prst = 1'b0;
    repeat (4) @(posedge pclk);
    watch_reset();
    watching = 1'b1;
    check_counters("after reset");

    // one below the top
    run_events(16'hfffe);
    wait_quiet();
    check_counters("at 0xfffe");

    // past the top, read while the events go on
    for (int counter = 0; counter < 4; counter++) begin
      top_read[counter] = 1'b0;
    end
    run_events(EXTRA_EVENTS);
    while (!all_launched()) begin
      for (int counter = 0; counter < 4; counter++) begin
        apb_read(COUNT_ADDRESS[counter], data);
        if ((data !== 32'h0000_fffe && data !== 32'h0000_ffff) || (top_read[counter] && data !== 32'h0000_ffff)) begin
          errors++;
          $error("offset %h reads %h past the top", COUNT_ADDRESS[counter], data);
        end
        top_read[counter] = top_read[counter] || data === 32'h0000_ffff;
      end
    end
    wait_quiet();
    check_counters("past the top");
    for (int counter = 0; counter < 4; counter++) begin
      if (!core_saturated[counter] || !sync_saturated[counter]) begin
        errors++;
        $error("counter %0d not seen at 0xffff on both sides", counter);
      end
    end

    // an APB reset keeps the counts, a core reset clears them
    apb_reset(4);
    repeat (2) @(posedge pclk);
    check_counters("after an APB reset");
    core_reset(8);
    repeat (4) @(posedge pclk);
    check_counters("after a core reset");
    run_events(5);
    wait_quiet();
    check_counters("counting again");

    if (completions != 3 * (16'hfffe + EXTRA_EVENTS + 5)) begin
      errors++;
      $error("%0d completions, expected %0d", completions, 3 * (16'hfffe + EXTRA_EVENTS + 5));
    end
    $display("counters_tb: %0d events a counter before the core reset, %0d completions, %0d core changes, %0d synchronized changes, %0d reads",
             16'hfffe + EXTRA_EVENTS, completions, core_changes, sync_changes, reads);
    if (errors == 0) begin
      $display("PASS counters_tb");
    end else begin
      $display("FAIL counters_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1000000000;
    $display("FAIL counters_tb: time limit");
    $fatal(1, "time limit");
  end

endmodule
