module tunny_aes_ring #(
  parameter int ROUND_UNITS = 5
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [3839:0] round_keys,
  input  logic          in_valid,
  output logic          in_ready,
  input  logic [127:0]  in_block,
  input  logic          in_set,
  input  logic [1:0]    in_key_len,
  input  logic [1:0]    in_dest,
  output logic          out_valid,
  output logic [127:0]  out_block,
  output logic          out_set,
  output logic [1:0]    out_dest
);

  localparam int UNITS = ROUND_UNITS;

  // slot registers, one in front of each unit
  logic [UNITS-1:0] slot_valid;
  logic             slot_last [UNITS];
  logic             slot_set [UNITS];
  logic [127:0]     slot_state [UNITS];
  logic [3:0]       slot_round [UNITS];
  logic [3:0]       slot_rounds [UNITS];
  logic [1:0]       slot_dest [UNITS];
  logic [127:0]     unit_key [UNITS];

  // what reaches each slot at the next edge
  logic [UNITS-1:0] arrive_valid;
  logic             arrive_set [UNITS];
  logic [127:0]     arrive_state [UNITS];
  logic [3:0]       arrive_round [UNITS];
  logic [3:0]       arrive_rounds [UNITS];
  logic [1:0]       arrive_dest [UNITS];
  logic [127:0]     arrive_key [UNITS];

  logic [127:0]     full_round [UNITS];
  logic [127:0]     final_round [UNITS];
  logic [UNITS-1:0] final_select;

  logic [3:0]       in_rounds;
  logic [127:0]     entry_key;
  logic [127:0]     entry_state;
  logic             slot_free;
  logic [3:0]       exit_wait;
  logic             admit;

  logic [127:0]     exit_state;
  logic             exit_set;
  logic [1:0]       exit_dest;
  logic             exit_clock;

  // admission
  assign in_rounds = in_key_len[1] ? 4'd14 : (in_key_len[0] ? 4'd12 : 4'd10);
  assign slot_free = !slot_valid[UNITS-1] || slot_last[UNITS-1];
  assign in_ready = slot_free && (in_rounds > exit_wait);
  assign admit = in_valid && in_ready;

  // cycles until the last admitted block reaches the exit register
  always_ff @(posedge clk) begin
    if (rst) begin
      exit_wait <= 4'd0;
    end else if (admit) begin
      exit_wait <= in_rounds - 4'd1;
    end else if (exit_wait != 4'd0) begin
      exit_wait <= exit_wait - 4'd1;
    end
  end

  // entry
  assign entry_key = in_set ? round_keys[15 * 128 +: 128] : round_keys[0 +: 128];
  assign entry_state = in_block ^ entry_key;

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    localparam int BEFORE = (u + UNITS - 1) % UNITS;

    logic         slot_clock;
    logic         key_clock;
    logic [127:0] state_q;
    logic [3:0]   round_q;
    logic [3:0]   rounds_q;
    logic         last_q;
    logic         set_q;
    logic [1:0]   dest_q;
    logic [127:0] key_q;

    tunny_aes_round u_round (
      .state       (slot_state[u]),
      .round_key   (unit_key[u]),
      .full_round  (full_round[u]),
      .final_round (final_round[u])
    );

    assign final_select[u] = slot_valid[u] && slot_last[u];

    if (u == 0) begin : g_entry
      assign arrive_valid[u] = admit || (slot_valid[BEFORE] && !slot_last[BEFORE]);
      assign arrive_state[u] = admit ? entry_state : full_round[BEFORE];
      assign arrive_round[u] = admit ? 4'd1 : slot_round[BEFORE] + 4'd1;
      assign arrive_rounds[u] = admit ? in_rounds : slot_rounds[BEFORE];
      assign arrive_set[u] = admit ? in_set : slot_set[BEFORE];
      assign arrive_dest[u] = admit ? in_dest : slot_dest[BEFORE];
    end else begin : g_pass
      assign arrive_valid[u] = slot_valid[BEFORE] && !slot_last[BEFORE];
      assign arrive_state[u] = full_round[BEFORE];
      assign arrive_round[u] = slot_round[BEFORE] + 4'd1;
      assign arrive_rounds[u] = slot_rounds[BEFORE];
      assign arrive_set[u] = slot_set[BEFORE];
      assign arrive_dest[u] = slot_dest[BEFORE];
    end

    // round key preselect
    // a block enters unit 0 in round 1 and keeps its slot, so unit u only sees rounds u + 1 + k * UNITS and only those keys reach its mux
    always_comb begin
      arrive_key[u] = '0;
      for (int round = u + 1; round <= 14; round += UNITS) begin
        for (int set = 0; set < 2; set++) begin
          arrive_key[u] |= {128{arrive_set[u] == set[0] && arrive_round[u] == round[3:0]}} & round_keys[(15 * set + round) * 128 +: 128];
        end
      end
    end

    tunny_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (arrive_valid[u]),
      .test_enable (scan_en),
      .gated_clock (slot_clock)
    );

    tunny_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (arrive_valid[u]),
      .test_enable (scan_en),
      .gated_clock (key_clock)
    );

    always_ff @(posedge slot_clock) begin
      state_q <= arrive_state[u];
      round_q <= arrive_round[u];
      rounds_q <= arrive_rounds[u];
      last_q <= arrive_round[u] == arrive_rounds[u];
      set_q <= arrive_set[u];
      dest_q <= arrive_dest[u];
    end

    always_ff @(posedge key_clock) begin
      key_q <= arrive_key[u];
    end

    assign slot_state[u] = state_q;
    assign slot_round[u] = round_q;
    assign slot_rounds[u] = rounds_q;
    assign slot_last[u] = last_q;
    assign slot_set[u] = set_q;
    assign slot_dest[u] = dest_q;
    assign unit_key[u] = key_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= arrive_valid;
    end
  end

  // exit register
  logic [127:0] exit_state_next;
  logic         exit_set_next;
  logic [1:0]   exit_dest_next;

  always_comb begin
    exit_state_next = '0;
    exit_set_next = 1'b0;
    exit_dest_next = 2'd0;
    for (int u = 0; u < UNITS; u++) begin
      exit_state_next |= {128{final_select[u]}} & final_round[u];
      exit_set_next |= final_select[u] && slot_set[u];
      exit_dest_next |= {2{final_select[u]}} & slot_dest[u];
    end
  end

  tunny_clock_gate u_exit_gate (
    .clk         (clk),
    .enable      (|final_select),
    .test_enable (scan_en),
    .gated_clock (exit_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= |final_select;
    end
  end

  always_ff @(posedge exit_clock) begin
    exit_state <= exit_state_next;
    exit_set <= exit_set_next;
    exit_dest <= exit_dest_next;
  end

  assign out_block = exit_state;
  assign out_set = exit_set;
  assign out_dest = exit_dest;

  // slot and exit checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(admit && slot_valid[UNITS-1] && !slot_last[UNITS-1])) else $error("ring slot entered while occupied");
      assert ($onehot0(final_select)) else $error("two blocks leave the ring in one cycle");
    end
  end

endmodule
