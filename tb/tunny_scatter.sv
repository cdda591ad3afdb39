module tunny_scatter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        out_tvalid,
  output logic        out_tready,
  input  logic [63:0] out_tdata,
  input  logic [7:0]  out_tkeep,
  input  logic        out_tlast,
  input  logic [2:0]  out_tuser,
  output logic        ack_valid,
  input  logic        ack_ready,
  output logic [15:0] ack_id
);

  import tunny_model_pkg::*;
  import tunny_tb_pkg::*;

  tunny_random rng;
  tunny_request pending[$];
  longint due[$];
  longint cycle;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(64'(seed) * 4 + 2);
    cycle = 0;
    out_tready = 1'b0;
    ack_valid = 1'b0;
    ack_id = '0;
  end

  task automatic drive_ack();
    int ready[$];
    if (ack_valid && !ack_ready)
      return;
    // the scoreboard queues a request in the cycle its last beat leaves
    while (ack_queue.size() != 0) begin
      if (ack_queue[0].out_last_at >= cycle)
        break;
      pending.push_back(ack_queue.pop_front());
      due.push_back(cycle + rng.range(0, ack_delay_max));
    end
    if (stray_acks.size() != 0) begin
      ack_valid <= 1'b1;
      ack_id <= stray_acks.pop_front();
      return;
    end
    if (!ack_hold)
      foreach (pending[i])
        if (due[i] <= cycle && !pending[i].ack_withheld)
          ready.push_back(i);
    if (ready.size() != 0) begin
      int pick = ready[rng.range(0, ready.size() - 1)];
      ack_valid <= 1'b1;
      ack_id <= pending[pick].id;
      pending.delete(pick);
      due.delete(pick);
    end else begin
      ack_valid <= 1'b0;
      ack_id <= 16'(rng.next());
    end
  endtask

  // reset with the core: no acknowledgment crosses it
  always @(posedge clk) begin
    bit ready;
    cycle++;
    if (!rst_n) begin
      pending.delete();
      due.delete();
      ack_queue.delete();
      out_tready <= 1'b0;
      ack_valid <= 1'b0;
    end else begin
      ready = rng.chance(out_ready_percent);
      out_tready <= !out_hold && ready;
      drive_ack();
    end
  end

endmodule
