module tunny_keystream #(
  parameter int ROUND_UNITS = 5
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [1:0]   req_reject,
  input  logic [1:0]   req_key_len,
  input  logic [255:0] req_key,
  input  logic [95:0]  req_iv,
  input  logic [23:0]  req_pay_len,
  input  logic         load_valid,
  output logic         load_ready,
  input  logic [255:0] load_key,
  input  logic [1:0]   load_key_len,
  output logic         load_h_valid,
  input  logic         load_h_ready,
  output logic [127:0] load_h,
  output logic         ks_valid,
  input  logic         ks_ready,
  output logic [127:0] ks_data,
  output logic         ks_push,
  output logic         tm_valid,
  input  logic         tm_ready,
  output logic [127:0] tm_data,
  output logic         tm_push
);

  localparam int KS_DEPTH = 2 * ROUND_UNITS + 2;
  localparam int TM_DEPTH = 4;
  localparam int KS_CREDIT_BITS = $clog2(KS_DEPTH + 1);
  localparam int TM_CREDIT_BITS = $clog2(TM_DEPTH + 1);
  localparam logic [1:0] DEST_KS = 2'd0;
  localparam logic [1:0] DEST_TM = 2'd1;
  localparam logic [1:0] DEST_LOAD = 2'd2;

  typedef enum logic [1:0] {
    SET_FREE,
    SET_EXPAND,
    SET_READY,
    SET_DRAIN
  } set_state_t;

  // round-key set jobs
  set_state_t  set_state [2];
  logic        set_load [2];
  logic [1:0]  set_len [2];
  logic        set_j0 [2];
  logic [95:0] set_iv [2];
  logic [31:0] set_count [2];
  logic [23:0] set_left [2];
  logic        set_last [2];
  logic        set_resume [2];
  logic [3:0]  set_inflight [2];
  logic        head;
  logic        head_pending;
  logic        head_finishing;

  // key expansion
  logic          expand_ready;
  logic [1:0]    expand_done;
  logic [3839:0] round_keys;

  // allocation
  logic          any_free;
  logic          free_set;
  logic          can_start;
  logic          load_active;
  logic          load_allowed;
  logic          displace;
  logic          displaced;
  logic [1:0]    resume;
  logic          alloc_load;
  logic          alloc_request;
  logic          start;
  logic          start_set;
  logic [255:0]  start_key;
  logic [1:0]    start_len;
  logic [255:0]  newest_key;
  logic [1:0]    newest_len;
  logic          newest_clock;

  // issue
  logic [1:0]    load_waiting;
  logic          load_set;
  logic          head_ready;
  logic          head_credit;
  logic          pick_load;
  logic          pick_request;
  logic          issue_take;
  logic          issue_load;
  logic          issue_set;
  logic          issue_clock;

  // issue register
  logic          cand_valid;
  logic [127:0]  cand_block;
  logic          cand_set;
  logic [1:0]    cand_len;
  logic [1:0]    cand_dest;
  logic          ring_ready;
  logic          admit;

  // ring exit
  logic          ring_out_valid;
  logic [127:0]  ring_out_block;
  logic          ring_out_set;
  logic [1:0]    ring_out_dest;
  logic          load_result;
  logic          load_clock;
  logic          ks_in_ready;
  logic          tm_in_ready;

  // credits
  logic [KS_CREDIT_BITS-1:0] ks_credit;
  logic [TM_CREDIT_BITS-1:0] tm_credit;
  logic          load_credit;
  logic          ks_take;
  logic          tm_take;
  logic          load_take;
  logic          ks_return;
  logic          tm_return;
  logic          load_return;

  // allocation, a key load before a request
  // only one load holds a set at a time, so subkeys return in load order and a second load never blocks both sets
  assign any_free = set_state[0] == SET_FREE || set_state[1] == SET_FREE;
  assign free_set = set_state[0] != SET_FREE;
  assign can_start = any_free && expand_ready;
  assign load_active = (set_load[0] && set_state[0] != SET_FREE) || (set_load[1] && set_state[1] != SET_FREE);
  assign load_allowed = load_valid && !load_active;

  // with no free set, a load takes the set of the request waiting behind the head, which has issued nothing yet
  // both sets can otherwise stay with requests whose blocks wait for credits while the output is held
  assign displace = !any_free && set_state[!head] == SET_READY;
  assign load_ready = expand_ready && (any_free || displace) && !load_active;
  assign req_ready = req_reject != 2'd0 || (can_start && !load_allowed && !displaced);
  assign alloc_load = load_valid && load_ready;
  assign alloc_request = req_valid && req_reject == 2'd0 && can_start && !load_allowed && !displaced;

  // the displaced request is expanded again once the load block has left the ring, before any later request
  assign displaced = set_resume[0] || set_resume[1];
  assign start = alloc_load || alloc_request || (|resume);
  assign start_set = displaced ? set_resume[1] : (any_free ? free_set : !head);

  // the key select needs no start decision: without a start the expander ignores it
  assign start_key = displaced ? newest_key : (load_allowed ? load_key : req_key);
  assign start_len = displaced ? newest_len : (load_allowed ? load_key_len : req_key_len);

  // newest request key
  tunny_clock_gate u_newest_gate (
    .clk         (clk),
    .enable      (alloc_request),
    .test_enable (scan_en),
    .gated_clock (newest_clock)
  );

  always_ff @(posedge newest_clock) begin
    newest_key <= req_key;
    newest_len <= req_key_len;
  end

  tunny_key_expand u_key_expand (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .start         (start),
    .start_set     (start_set),
    .start_key_len (start_len),
    .start_key     (start_key),
    .ready         (expand_ready),
    .busy          (),
    .done          (expand_done),
    .round_keys    (round_keys)
  );

  // issue choice, a load block before the head request
  assign load_waiting[0] = set_state[0] == SET_READY && set_load[0];
  assign load_waiting[1] = set_state[1] == SET_READY && set_load[1];
  assign load_set = !load_waiting[0];
  assign pick_load = (|load_waiting) && load_credit;
  assign head_ready = set_state[head] == SET_READY && !set_load[head];
  assign head_credit = set_j0[head] ? tm_credit != '0 : ks_credit != '0;
  assign pick_request = head_ready && head_credit && !pick_load;
  assign issue_take = !cand_valid || admit;
  assign issue_load = issue_take && (pick_load || pick_request);
  assign issue_set = pick_load ? load_set : head;
  assign head_finishing = issue_load && pick_request && set_last[head];
  assign head_pending = (set_state[head] == SET_EXPAND || set_state[head] == SET_READY) && !set_load[head];

  for (genvar set = 0; set < 2; set++) begin : g_set
    logic alloc_here;
    logic request_here;
    logic issue_here;
    logic step_here;
    logic exit_here;
    logic        iv_clock;
    logic        count_clock;
    logic        left_clock;
    logic [95:0] iv_q;
    logic [31:0] count_q;
    logic [23:0] left_q;

    // payload bytes not yet covered by an issued block
    // a request ends with j0 when its payload is empty, else with the block that covers its last 16 bytes or fewer
    assign set_last[set] = set_j0[set] ? set_left[set] == 24'd0 : set_left[set] <= 24'd16;
    assign alloc_here = start && start_set == set;
    assign request_here = alloc_request && free_set == set;
    assign issue_here = issue_load && issue_set == set;
    assign step_here = issue_here && !set_load[set];
    assign exit_here = ring_out_valid && ring_out_set == set;
    assign resume[set] = set_resume[set] && set_state[set] == SET_DRAIN && set_inflight[set] == 4'd0;

    always_ff @(posedge clk) begin
      if (rst) begin
        set_state[set] <= SET_FREE;
        set_load[set] <= 1'b0;
        set_resume[set] <= 1'b0;
        set_len[set] <= 2'd0;
        set_j0[set] <= 1'b0;
        set_inflight[set] <= 4'd0;
      end else begin
        case (set_state[set])
          SET_FREE: begin
            if (alloc_here) begin
              set_state[set] <= SET_EXPAND;
            end
          end
          SET_EXPAND: begin
            if (expand_done[set]) begin
              set_state[set] <= SET_READY;
            end
          end
          SET_READY: begin
            if (alloc_here) begin
              set_state[set] <= SET_EXPAND;
            end else if (issue_here && (set_last[set] || set_load[set])) begin
              set_state[set] <= SET_DRAIN;
            end
          end
          default: begin
            if (alloc_here) begin
              set_state[set] <= SET_EXPAND;
            end else if (set_inflight[set] == 4'd0) begin
              set_state[set] <= SET_FREE;
            end
          end
        endcase

        // a displacing load leaves the request's counter fields as they are
        if (alloc_here) begin
          set_load[set] <= alloc_load;
          set_resume[set] <= alloc_load && set_state[set] == SET_READY;
          set_len[set] <= start_len;
        end

        if (request_here) begin
          set_j0[set] <= 1'b1;
        end else if (step_here) begin
          set_j0[set] <= 1'b0;
        end

        if (issue_here && !exit_here) begin
          set_inflight[set] <= set_inflight[set] + 4'd1;
        end else if (exit_here && !issue_here) begin
          set_inflight[set] <= set_inflight[set] - 4'd1;
        end
      end
    end

    tunny_clock_gate u_left_gate (
      .clk         (clk),
      .enable      (request_here || (step_here && !set_j0[set]) || rst),
      .test_enable (scan_en),
      .gated_clock (left_clock)
    );

    always_ff @(posedge left_clock) begin
      if (rst) begin
        left_q <= 24'd0;
      end else if (request_here) begin
        left_q <= req_pay_len;
      end else begin
        left_q <= {left_q[23:4] - 20'd1, left_q[3:0]};
      end
    end

    assign set_left[set] = left_q;

    tunny_clock_gate u_iv_gate (
      .clk         (clk),
      .enable      (request_here),
      .test_enable (scan_en),
      .gated_clock (iv_clock)
    );

    always_ff @(posedge iv_clock) begin
      iv_q <= req_iv;
    end

    assign set_iv[set] = iv_q;

    // counter field, 1 for j0, wrapping at 2^32
    tunny_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (request_here || step_here),
      .test_enable (scan_en),
      .gated_clock (count_clock)
    );

    always_ff @(posedge count_clock) begin
      count_q <= request_here ? 32'd1 : count_q + 32'd1;
    end

    assign set_count[set] = count_q;
  end

  // oldest request with blocks left to issue
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 1'b0;
    end else if (alloc_request && !(head_pending && !head_finishing)) begin
      head <= free_set;
    end else if (head_finishing) begin
      head <= !head;
    end
  end

  // credits
  assign ks_take = issue_load && pick_request && !set_j0[head];
  assign tm_take = issue_load && pick_request && set_j0[head];
  assign load_take = issue_load && pick_load;
  assign ks_return = ks_valid && ks_ready;
  assign tm_return = tm_valid && tm_ready;
  assign load_return = load_h_valid && load_h_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      ks_credit <= KS_CREDIT_BITS'(KS_DEPTH);
      tm_credit <= TM_CREDIT_BITS'(TM_DEPTH);
      load_credit <= 1'b1;
    end else begin
      if (ks_take && !ks_return) begin
        ks_credit <= ks_credit - 1'b1;
      end else if (ks_return && !ks_take) begin
        ks_credit <= ks_credit + 1'b1;
      end
      if (tm_take && !tm_return) begin
        tm_credit <= tm_credit - 1'b1;
      end else if (tm_return && !tm_take) begin
        tm_credit <= tm_credit + 1'b1;
      end
      if (load_take) begin
        load_credit <= 1'b0;
      end else if (load_return) begin
        load_credit <= 1'b1;
      end
    end
  end

  // issue register, holds the next block and its credit until the ring admits it
  always_ff @(posedge clk) begin
    if (rst) begin
      cand_valid <= 1'b0;
    end else if (issue_take) begin
      cand_valid <= pick_load || pick_request;
    end
  end

  tunny_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_load),
    .test_enable (scan_en),
    .gated_clock (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    cand_block <= pick_load ? 128'd0 : {set_iv[head], set_count[head]};
    cand_set <= issue_set;
    cand_len <= set_len[issue_set];
    cand_dest <= pick_load ? DEST_LOAD : (set_j0[head] ? DEST_TM : DEST_KS);
  end

  assign admit = cand_valid && ring_ready;

  tunny_aes_ring #(
    .ROUND_UNITS (ROUND_UNITS)
  ) u_ring (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .round_keys (round_keys),
    .in_valid   (cand_valid),
    .in_ready   (ring_ready),
    .in_block   (cand_block),
    .in_set     (cand_set),
    .in_key_len (cand_len),
    .in_dest    (cand_dest),
    .out_valid  (ring_out_valid),
    .out_block  (ring_out_block),
    .out_set    (ring_out_set),
    .out_dest   (ring_out_dest)
  );

  // destinations
  assign ks_push = ring_out_valid && ring_out_dest == DEST_KS;
  assign tm_push = ring_out_valid && ring_out_dest == DEST_TM;
  assign load_result = ring_out_valid && ring_out_dest == DEST_LOAD;

  tunny_queue #(
    .WIDTH (128),
    .DEPTH (KS_DEPTH)
  ) u_ks_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (ks_push),
    .in_ready  (ks_in_ready),
    .in_data   (ring_out_block),
    .out_valid (ks_valid),
    .out_ready (ks_ready),
    .out_data  (ks_data)
  );

  tunny_queue #(
    .WIDTH (128),
    .DEPTH (TM_DEPTH)
  ) u_tm_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (tm_push),
    .in_ready  (tm_in_ready),
    .in_data   (ring_out_block),
    .out_valid (tm_valid),
    .out_ready (tm_ready),
    .out_data  (tm_data)
  );

  // load result, one entry
  always_ff @(posedge clk) begin
    if (rst) begin
      load_h_valid <= 1'b0;
    end else if (load_result) begin
      load_h_valid <= 1'b1;
    end else if (load_h_ready) begin
      load_h_valid <= 1'b0;
    end
  end

  tunny_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_result),
    .test_enable (scan_en),
    .gated_clock (load_clock)
  );

  always_ff @(posedge load_clock) begin
    load_h <= ring_out_block;
  end

  // credit checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(ks_push && !ks_in_ready)) else $error("keystream queue pushed while full");
      assert (!(tm_push && !tm_in_ready)) else $error("tag-mask queue pushed while full");
      assert (!(load_result && load_h_valid)) else $error("load result written while full");
      assert (!((|resume) && !expand_ready)) else $error("displaced request restarted during an expansion");
    end
  end

endmodule
