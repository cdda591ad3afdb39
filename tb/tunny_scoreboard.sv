module tunny_scoreboard (
  input logic        clk,
  input logic        rst_n,
  input logic        pclk,
  input logic        presetn,
  input logic        hdr_valid,
  input logic        hdr_ready,
  input logic        hdr_last,
  input logic        in_tready,
  input logic        out_tvalid,
  input logic        out_tready,
  input logic [63:0] out_tdata,
  input logic [7:0]  out_tkeep,
  input logic        out_tlast,
  input logic [2:0]  out_tuser,
  input logic        ack_valid,
  input logic        ack_ready,
  input logic [15:0] ack_id,
  input logic        cpl_valid,
  input logic        cpl_ready,
  input logic [63:0] cpl_data,
  input logic        apb_pready
);

  import tunny_model_pkg::*;
  import tunny_tb_pkg::*;

  longint cycle = 0;
  int low_run = 0;
  int high_run = 0;
  int apb_low_run = 0;
  int apb_high_run = 0;
  bit flushed = 1'b0;
  bit previous_active = 1'b0;
  bit out_waiting = 1'b0;
  bit cpl_waiting = 1'b0;
  logic [75:0] out_held = '0;
  logic [63:0] cpl_held = '0;
  int peak_outstanding = 0;

  function automatic bit same_effect(session_t a, session_t b);
    if (!a.valid && !b.valid)
      return 1'b1;
    return a == b;
  endfunction

  // expected outcomes for every session state the request may have read
  function automatic void prepare(tunny_request r);
    tunny_session session = sessions[r.session];
    if (r.options.size() != 0)
      return;
    for (int i = r.state_low; i <= session.high; i++) begin
      bit found = 1'b0;
      foreach (r.options[k])
        if (!found && same_effect(session.states[r.options[k].states[0]], session.states[i])) begin
          r.options[k].states.push_back(i);
          found = 1'b1;
        end
      if (!found) begin
        tunny_expectation e = new();
        tunny_oracle::predict(r.header, session.states[i], r.beats, e.beats, e.status, e.length);
        e.states.push_back(i);
        r.options.push_back(e);
        r.alive.push_back(1'b1);
      end
    end
  endfunction

  function automatic string beat_text(out_beat_t b);
    return $sformatf("data %h keep %b section %s error %b last %b", b.data, b.keep, section_name(b.section),
                     b.error, b.last);
  endfunction

  function automatic string request_text(tunny_request r);
    return $sformatf("request %0d (%s, id %h, session %0d)", r.serial, r.label, r.id, r.session);
  endfunction

  function automatic bit beat_matches(out_beat_t e);
    if ($isunknown({out_tkeep, out_tuser, out_tlast}))
      return 1'b0;
    if (out_tkeep != e.keep || out_tuser[1:0] != e.section || out_tuser[2] != e.error || out_tlast != e.last)
      return 1'b0;
    for (int j = 0; j < 8; j++)
      if (e.keep[j] && out_tdata[8 * j +: 8] !== e.data[8 * j +: 8])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int verdict_index(tunny_request r);
    tunny_expectation e = r.options[0];
    if (!r.fields.decrypt) begin
      foreach (e.beats[i])
        if (e.beats[i].section == SECTION_TAG)
          return i;
      return e.beats.size() - 1;
    end
    if (is_held(r.fields.aad_len, r.fields.pay_len))
      return 0;
    return e.beats.size() - 1;
  endfunction

  function automatic void note_presented();
    tunny_request r;
    if (expected.size() == 0)
      bench_fail($sformatf("output beat presented with no request outstanding (cycle %0d)", cycle));
    r = expected[0];
    prepare(r);
    if (r.measure_latency && r.verdict_at < 0 && r.out_count == verdict_index(r)) begin
      if (r.in_last_at < 0)
        bench_fail($sformatf("%s: tag or verdict beat before its last input beat", request_text(r)));
      r.verdict_at = cycle;
      r.latency = int'(cycle - r.in_last_at);
    end
  endfunction

  function automatic void take_beat();
    tunny_request r = expected[0];
    bit any = 1'b0;
    out_beat_t got;
    got.data = out_tdata;
    got.keep = out_tkeep;
    got.section = out_tuser[1:0];
    got.error = out_tuser[2];
    got.last = out_tlast;
    foreach (r.options[k])
      if (r.alive[k]) begin
        if (r.out_count >= r.options[k].beats.size() || !beat_matches(r.options[k].beats[r.out_count]))
          r.alive[k] = 1'b0;
        else
          any = 1'b1;
      end
    if (!any) begin
      $display("%s: output beat %0d mismatch at cycle %0d", request_text(r), r.out_count, cycle);
      $display("  got      %s", beat_text(got));
      foreach (r.options[k])
        if (r.out_count < r.options[k].beats.size())
          $display("  expected %s (state %0d, %0d beats)", beat_text(r.options[k].beats[r.out_count]),
                   r.options[k].states[0], r.options[k].beats.size());
        else
          $display("  expected no more beats (state %0d)", r.options[k].states[0]);
      bench_fail($sformatf("output mismatch, request %0d beat %0d", r.serial, r.out_count));
    end
    r.out_count++;
    if (out_tlast) begin
      r.out_last_at = cycle;
      void'(expected.pop_front());
      awaiting_ack.push_back(r);
      ack_queue.push_back(r);
    end
  endfunction

  // released beats of a held decrypt leave back to back
  function automatic void check_release_gap();
    tunny_request r;
    if (expected.size() == 0)
      return;
    r = expected[0];
    if (r.out_count == 0 || !r.fields.decrypt || !is_held(int'(r.fields.aad_len), int'(r.fields.pay_len)))
      return;
    bench_fail($sformatf("%s: held release stalled after beat %0d, out_tvalid low with out_tready high at cycle %0d",
                         request_text(r), r.out_count, cycle));
  endfunction

  // requests read their sessions in request order
  function automatic void apply_order_rule(tunny_request r, int alive_states[$]);
    tunny_session session = sessions[r.session];
    int chosen = -1;
    foreach (alive_states[i])
      if (alive_states[i] >= session.seen && (chosen < 0 || alive_states[i] < chosen))
        chosen = alive_states[i];
    if (chosen < 0)
      bench_fail($sformatf("%s saw session state %0d after a later state %0d was seen", request_text(r),
                           alive_states[0], session.seen));
    session.seen = chosen;
    r.final_state = chosen;
  endfunction

  function automatic void check_completion();
    tunny_request r;
    bit [15:0] id;
    bit [7:0] status;
    bit [31:0] length;
    int alive_states[$];
    if (!cpl_valid)
      return;
    if (completion_queue.size() == 0)
      bench_fail($sformatf("completion %h with no request outstanding", cpl_data));
    r = completion_queue[0];
    if (!r.acked)
      bench_fail($sformatf("%s: completion presented before its acknowledgment", request_text(r)));
    if (!cpl_ready)
      return;
    if ($isunknown(cpl_data))
      bench_fail($sformatf("%s: completion has unknown bits %h", request_text(r), cpl_data));
    id = cpl_data[15:0];
    status = cpl_data[23:16];
    length = cpl_data[63:32];
    if (id != r.id || cpl_data[31:24] != 8'h00)
      bench_fail($sformatf("%s: completion %h carries the wrong id", request_text(r), cpl_data));
    foreach (r.options[k])
      if (r.alive[k] && r.options[k].status == status && r.options[k].length == length)
        foreach (r.options[k].states[i])
          alive_states.push_back(r.options[k].states[i]);
    if (alive_states.size() == 0) begin
      foreach (r.options[k])
        $display("  expected status %0d length %0d (state %0d, beats %s)", r.options[k].status,
                 r.options[k].length, r.options[k].states[0], r.alive[k] ? "matched" : "differ");
      bench_fail($sformatf("%s: completion status %0d length %0d", request_text(r), status, length));
    end
    if (!r.fields.fault)
      apply_order_rule(r, alive_states);
    r.completed = 1'b1;
    void'(completion_queue.pop_front());
    outstanding--;
    completed_count++;
    sessions[r.session].users--;
    case (status)
      STATUS_ERR: error_count++;
      STATUS_BADMSG: badmsg_count++;
      STATUS_INVSESS: invsess_count++;
      default: ;
    endcase
  endfunction

  // the oldest request with this id whose last beat has left and which has no acknowledgment
  function automatic void take_ack();
    foreach (awaiting_ack[i])
      if (awaiting_ack[i].id == ack_id) begin
        awaiting_ack[i].acked = 1'b1;
        awaiting_ack.delete(i);
        return;
      end
    stray_count++;
  endfunction

  function automatic void flush();
    expected.delete();
    completion_queue.delete();
    awaiting_ack.delete();
    ack_queue.delete();
    outstanding = 0;
    error_count = 0;
    badmsg_count = 0;
    invsess_count = 0;
    stray_count = 0;
    foreach (sessions[s]) begin
      session_t cleared = sessions[s].now();
      cleared.valid = 1'b0;
      sessions[s].push(cleared);
      sessions[s].settle();
      sessions[s].users = 0;
    end
  endfunction

  always @(posedge clk) begin
    bit quiet;
    bit active;
    bit steady;
    int outstanding_before;
    quiet = low_run >= 3 && high_run <= 1;
    active = rst_n && high_run >= 2;
    steady = rst_n && high_run >= 4;
    outstanding_before = outstanding;
    cycle++;

    // ports held quiet while the core reset acts
    if (quiet && {hdr_ready, in_tready, ack_ready, out_tvalid, cpl_valid} !== 5'b0)
      bench_fail($sformatf("port active during core reset: hdr_ready %b in_tready %b ack_ready %b out_tvalid %b cpl_valid %b",
                           hdr_ready, in_tready, ack_ready, out_tvalid, cpl_valid));
    if (steady && $isunknown({hdr_ready, in_tready, ack_ready, out_tvalid, cpl_valid}))
      bench_fail("unknown value on a handshake output");
    if (steady && ack_ready !== 1'b1)
      bench_fail("ack_ready low out of reset");

    if (!rst_n) begin
      if (!flushed)
        flush();
      flushed = 1'b1;
    end else begin
      flushed = 1'b0;
    end

    if (active && previous_active) begin
      if (out_waiting && (out_tvalid !== 1'b1 || {out_tdata, out_tkeep, out_tlast, out_tuser} !== out_held))
        bench_fail("output beat changed or dropped before it was taken");
      if (cpl_waiting && (cpl_valid !== 1'b1 || cpl_data !== cpl_held))
        bench_fail("completion changed or dropped before it was taken");
    end

    if (active) begin
      if (out_tvalid && !(previous_active && out_waiting))
        note_presented();
      if (out_tready === 1'b1 && out_tvalid === 1'b0)
        check_release_gap();
      if (out_tvalid && out_tready)
        take_beat();
      check_completion();
      if (ack_valid && ack_ready)
        take_ack();
      if (hdr_valid && hdr_ready) begin
        if (outstanding_before >= 64)
          bench_fail("header beat accepted while 64 requests are outstanding");
        if (hdr_last)
          outstanding++;
      end
      if (outstanding > peak_outstanding)
        peak_outstanding = outstanding;
    end

    out_waiting = active && out_tvalid && !out_tready;
    cpl_waiting = active && cpl_valid && !cpl_ready;
    out_held = {out_tdata, out_tkeep, out_tlast, out_tuser};
    cpl_held = cpl_data;
    previous_active = active;
    core_in_reset = !active;

    if (!rst_n) begin
      if (high_run != 0) begin
        low_run = 0;
        high_run = 0;
      end
      low_run++;
    end else begin
      high_run++;
    end
  end

  always @(posedge pclk) begin
    bit quiet;
    quiet = apb_low_run >= 3 && apb_high_run <= 1;
    if (quiet && apb_pready !== 1'b0)
      bench_fail("apb_pready high while the APB reset acts");
    if (!presetn) begin
      if (apb_high_run != 0) begin
        apb_low_run = 0;
        apb_high_run = 0;
      end
      apb_low_run++;
    end else begin
      apb_high_run++;
    end
  end

endmodule
