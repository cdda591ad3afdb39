module orderer_tb;

  parameter int TRAFFIC_CYCLES = 40000;
  parameter int RESET_CYCLE = 15000;
  parameter int ID_POOL = 12;

  localparam int SLOTS = 64;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  longint cycle = 0;
  int errors = 0;

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic         alloc_valid = 1'b0;
  logic         alloc_ready;
  logic [5:0]   alloc_slot;
  logic [127:0] alloc_record = '0;
  logic [15:0]  alloc_id = '0;
  logic         hrec_ren = 1'b0;
  logic [5:0]   hrec_raddr = '0;
  logic [127:0] hrec_rdata;
  logic         done_valid = 1'b0;
  logic [5:0]   done_slot = '0;
  logic [7:0]   done_status = '0;
  logic [31:0]  done_length = '0;
  logic         done_streamed = 1'b0;
  logic         ack_valid = 1'b0;
  logic         ack_ready;
  logic [15:0]  ack_id = '0;
  logic         cpl_valid;
  logic         cpl_ready = 1'b0;
  logic [63:0]  cpl_data;
  logic         slot_release;
  logic [15:0]  count_gray [4];

  tunny_orderer dut (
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
    .err_count_gray     (count_gray[0]),
    .badmsg_count_gray  (count_gray[1]),
    .invsess_count_gray (count_gray[2]),
    .stray_count_gray   (count_gray[3])
  );

  // reference state, one entry a slot
  logic         model_busy [SLOTS];
  logic         model_done [SLOTS];
  logic         model_acked [SLOTS];
  logic [15:0]  model_id [SLOTS];
  logic [127:0] model_record [SLOTS];
  logic [63:0]  model_completion [SLOTS];
  int           model_outstanding;
  int           model_tail;
  int           model_head;
  logic         model_taken;
  logic         model_ack_pending;
  logic [15:0]  model_ack_value;
  int           model_count [4];
  logic [15:0]  last_gray [4];
  int           requests_allocated;
  int           requests_completed;
  int           acks_applied;
  int           acks_stray;
  int           duplicate_matches;
  int           full_cycles;
  int           held_cycles;

  // what the previous edge sampled
  logic        rst_before = 1'b1;
  int          since_reset = 0;
  logic        hrec_ren_before = 1'b0;
  logic [5:0]  hrec_raddr_before = '0;

  always @(posedge clk) begin
    rst_before <= rst;
    since_reset <= rst ? 0 : since_reset + 1;
    hrec_ren_before <= hrec_ren && !rst;
    hrec_raddr_before <= hrec_raddr;
  end

  task automatic model_reset();
    for (int slot = 0; slot < SLOTS; slot++) begin
      model_busy[slot] = 1'b0;
      model_done[slot] = 1'b0;
      model_acked[slot] = 1'b0;
    end
    model_outstanding = 0;
    model_tail = 0;
    model_head = 0;
    model_taken = 1'b0;
    model_ack_pending = 1'b0;
    for (int counter = 0; counter < 4; counter++) begin
      model_count[counter] = 0;
      last_gray[counter] = 16'd0;
    end
  endtask

  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] binary;
    binary[15] = gray[15];
    for (int bit_index = 14; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // oldest outstanding slot with this id whose done has come and which has no acknowledgment yet
  function automatic int model_match(input logic [15:0] id);
    for (int age = 0; age < model_outstanding; age++) begin
      int slot;
      slot = (model_head + age) % SLOTS;
      if (model_busy[slot] && model_done[slot] && !model_acked[slot] && model_id[slot] == id) begin
        return slot;
      end
    end
    return -1;
  endfunction

  function automatic int model_matches(input logic [15:0] id);
    int found;
    found = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (model_busy[slot] && model_done[slot] && !model_acked[slot] && model_id[slot] == id) begin
        found++;
      end
    end
    return found;
  endfunction

  // reference model, updated at every edge from the values that the edge samples
  always @(posedge clk) begin
    if (rst) begin
      model_reset();
    end else begin
      int slot;

      if (ack_ready !== 1'b1 && since_reset > 0) begin
        errors++;
        $error("ack_ready low out of reset at cycle %0d", cycle);
      end

      if (alloc_ready !== (model_outstanding != SLOTS) && since_reset > 0) begin
        errors++;
        $error("alloc_ready %b with %0d outstanding at cycle %0d", alloc_ready, model_outstanding, cycle);
      end
      if (model_outstanding == SLOTS) begin
        full_cycles++;
      end

      // acknowledgments landed on the slots that the reference picked
      for (int check = 0; check < SLOTS; check++) begin
        if (model_busy[check] && dut.acked[check] !== model_acked[check]) begin
          errors++;
          $error("slot %0d acknowledged %b, expected %b at cycle %0d", check, dut.acked[check], model_acked[check], cycle);
        end
      end

      // acknowledgment taken at the previous edge
      if (model_ack_pending) begin
        slot = model_match(model_ack_value);
        if (model_matches(model_ack_value) > 1) begin
          duplicate_matches++;
        end
        if (slot < 0) begin
          model_count[3]++;
          acks_stray++;
        end else begin
          model_acked[slot] = 1'b1;
          acks_applied++;
        end
      end
      model_ack_pending = ack_valid && ack_ready;
      model_ack_value = ack_id;

      // done report
      if (done_valid) begin
        if (!model_busy[done_slot] || model_done[done_slot]) begin
          errors++;
          $error("testbench sent done for slot %0d that is not waiting", done_slot);
        end
        model_done[done_slot] = 1'b1;
        model_completion[done_slot] = {done_length, 7'h00, done_streamed, done_status, model_id[done_slot]};
        case (done_status)
          8'd1: model_count[0]++;
          8'd2: model_count[1]++;
          8'd4: model_count[2]++;
          default: ;
        endcase
      end

      // completion leaving the port, in slot order and only once acknowledged
      if (cpl_valid && !cpl_ready) begin
        held_cycles++;
      end
      // slot release, the cycle after a completion leaves
      if (slot_release !== model_taken) begin
        errors++;
        $error("slot_release %b, expected %b at cycle %0d", slot_release, model_taken, cycle);
      end
      if (model_taken) begin
        model_busy[model_head] = 1'b0;
        model_head = (model_head + 1) % SLOTS;
        model_outstanding--;
      end
      model_taken = 1'b0;
      if (cpl_valid && cpl_ready) begin
        int expected_slot;
        expected_slot = model_head;
        if (!model_busy[expected_slot] || !model_acked[expected_slot]) begin
          errors++;
          $error("completion released for slot %0d before its acknowledgment at cycle %0d", expected_slot, cycle);
        end else if (cpl_data !== model_completion[expected_slot]) begin
          errors++;
          $error("completion %h for slot %0d, expected %h", cpl_data, expected_slot, model_completion[expected_slot]);
        end
        model_taken = 1'b1;
        requests_completed++;
      end

      // allocation
      if (alloc_valid && alloc_ready) begin
        if (alloc_slot !== 6'(model_tail)) begin
          errors++;
          $error("alloc_slot %0d, expected %0d", alloc_slot, model_tail);
        end
        model_busy[model_tail] = 1'b1;
        model_done[model_tail] = 1'b0;
        model_acked[model_tail] = 1'b0;
        model_id[model_tail] = alloc_id;
        model_record[model_tail] = alloc_record;
        model_tail = (model_tail + 1) % SLOTS;
        model_outstanding++;
        requests_allocated++;
      end

      // counters move by at most one code a cycle
      for (int counter = 0; counter < 4; counter++) begin
        if ($countones(count_gray[counter] ^ last_gray[counter]) > 1) begin
          errors++;
          $error("counter %0d changed %h to %h in one cycle", counter, last_gray[counter], count_gray[counter]);
        end
        last_gray[counter] = count_gray[counter];
      end
    end
  end

  // reset outputs
  always @(posedge clk) begin
    if (rst_before && rst && cycle > 2) begin
      if (ack_ready !== 1'b0 || cpl_valid !== 1'b0 || alloc_ready !== 1'b0) begin
        errors++;
        $error("ack_ready %b cpl_valid %b alloc_ready %b in reset", ack_ready, cpl_valid, alloc_ready);
      end
    end
  end

  // agents, driven at the falling edge
  logic traffic = 1'b1;
  int   request_index;
  int   output_state;
  int   output_slot;
  int   output_wait;
  int   alloc_rate;
  int   cpl_rate;
  int   cpl_phase;
  longint ack_due [$];
  logic [15:0] ack_queue [$];

  task automatic agents_reset();
    alloc_valid = 1'b0;
    hrec_ren = 1'b0;
    done_valid = 1'b0;
    ack_valid = 1'b0;
    request_index = 0;
    output_state = 0;
    ack_due.delete();
    ack_queue.delete();
  endtask

  always @(negedge clk) begin
    if (rst) begin
      agents_reset();
    end else begin
      // parser: new request when the last one was taken
      if (!alloc_valid || alloc_ready) begin
        alloc_valid = traffic && ($urandom_range(99) < alloc_rate);
        alloc_id = 16'($urandom_range(ID_POOL - 1));
        alloc_record = {$urandom, $urandom, $urandom, $urandom};
      end

      // output stage: header read, then done, one request at a time in slot order
      // done_streamed changes in every cycle, because the orderer may take it only with done_valid
      hrec_ren = 1'b0;
      done_valid = 1'b0;
      done_streamed = 1'($urandom);
      case (output_state)
        0: begin
          output_slot = request_index % SLOTS;
          if (model_busy[output_slot] && !model_done[output_slot]) begin
            hrec_ren = 1'b1;
            hrec_raddr = 6'(output_slot);
            output_state = 1;
          end
        end
        1: begin
          output_wait = $urandom_range(3) == 0 ? 0 : $urandom_range(6);
          output_state = 2;
        end
        default: begin
          if (output_wait == 0) begin
            done_valid = 1'b1;
            done_slot = 6'(output_slot);
            done_length = $urandom;
            case ($urandom_range(7))
              0: done_status = 8'd1;
              1: done_status = 8'd2;
              2: done_status = 8'd4;
              default: done_status = 8'd0;
            endcase
            ack_due.push_back(cycle + 1 + ($urandom_range(3) == 0 ? 0 : $urandom_range(60)));
            ack_queue.push_back(model_id[output_slot]);
            request_index++;
            output_state = 0;
          end else begin
            output_wait--;
          end
        end
      endcase

      // scatter DMA: acknowledgments in any order, with stray ones mixed in
      if (!ack_valid || ack_ready) begin
        int pick;
        ack_valid = 1'b0;
        pick = -1;
        for (int index = 0; index < ack_queue.size(); index++) begin
          if (ack_due[index] <= cycle && (pick < 0 || $urandom_range(2) == 0)) begin
            pick = index;
          end
        end
        if (pick >= 0 && $urandom_range(3) != 0) begin
          ack_valid = 1'b1;
          ack_id = ack_queue[pick];
          ack_queue.delete(pick);
          ack_due.delete(pick);
        end else if ($urandom_range(49) == 0) begin
          ack_valid = 1'b1;
          ack_id = $urandom_range(4) == 0 ? 16'($urandom_range(ID_POOL - 1)) : 16'($urandom_range(16'hffff, 16'h0100));
        end else if (!traffic && ack_queue.size() == 0) begin
          // an acknowledgment taken by a stray one leaves its request waiting, so resend for every such request
          for (int age = 0; age < model_outstanding; age++) begin
            int slot;
            slot = (model_head + age) % SLOTS;
            if (model_done[slot] && !model_acked[slot] && !ack_valid) begin
              ack_valid = 1'b1;
              ack_id = model_id[slot];
            end
          end
        end
      end

      // completion back-pressure in phases
      if (cpl_phase == 0) begin
        cpl_rate = $urandom_range(7) == 0 ? 0 : ($urandom_range(1) == 0 ? 100 : $urandom_range(100, 20));
        cpl_phase = $urandom_range(400, 50);
      end else begin
        cpl_phase--;
      end
      cpl_ready = $urandom_range(99) < cpl_rate;
    end
  end

  // hrec read data, the cycle after the read
  always @(posedge clk) begin
    if (!rst && hrec_ren_before) begin
      if (hrec_rdata !== model_record[hrec_raddr_before]) begin
        errors++;
        $error("header record of slot %0d is %h, expected %h", hrec_raddr_before, hrec_rdata, model_record[hrec_raddr_before]);
      end
    end
  end

  task automatic check_counters(input string when);
    for (int counter = 0; counter < 4; counter++) begin
      if (gray_to_binary(count_gray[counter]) !== 16'(model_count[counter])) begin
        errors++;
        $error("%s: counter %0d reads %0d, expected %0d", when, counter, gray_to_binary(count_gray[counter]), model_count[counter]);
      end
    end
  endtask

  initial begin
    alloc_rate = 60;
    cpl_phase = 0;
    requests_allocated = 0;
    requests_completed = 0;
    acks_applied = 0;
    acks_stray = 0;
    duplicate_matches = 0;
    full_cycles = 0;
    held_cycles = 0;
    model_reset();
    agents_reset();
    repeat (6) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // traffic, cut by a core reset
    repeat (RESET_CYCLE) @(posedge clk);
    @(negedge clk);
    rst = 1'b1;
    repeat (4) @(posedge clk);
    check_counters("in reset");
    @(negedge clk);
    rst = 1'b0;
    for (int phase = 0; phase < 4; phase++) begin
      alloc_rate = phase == 1 ? 100 : 5 + 25 * phase;
      repeat (TRAFFIC_CYCLES / 4) @(posedge clk);
    end

    // drain
    @(negedge clk);
    traffic = 1'b0;
    alloc_rate = 0;
    cpl_phase = 100000;
    cpl_rate = 100;
    wait (model_outstanding == 0 && !alloc_valid);
    repeat (20) @(posedge clk);
    check_counters("after drain");

    $display("orderer_tb: %0d requests, %0d completions, %0d acknowledgments applied, %0d stray, %0d with equal ids pending, %0d cycles full, %0d cycles held",
             requests_allocated, requests_completed, acks_applied, acks_stray, duplicate_matches, full_cycles, held_cycles);
    if (full_cycles == 0 || duplicate_matches == 0 || acks_stray == 0) begin
      errors++;
      $error("traffic missed a case: full %0d, equal ids %0d, stray %0d", full_cycles, duplicate_matches, acks_stray);
    end
    if (errors == 0) begin
      $display("PASS orderer_tb");
    end else begin
      $display("FAIL orderer_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL orderer_tb: time limit");
    $fatal(1, "time limit");
  end

endmodule
