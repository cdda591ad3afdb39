module tunny_gather (
  input  logic         clk,
  input  logic         rst_n,
  output logic         hdr_valid,
  input  logic         hdr_ready,
  output logic [127:0] hdr_data,
  output logic         hdr_last,
  output logic         in_tvalid,
  input  logic         in_tready,
  output logic [63:0]  in_tdata,
  output logic [7:0]   in_tkeep,
  output logic         in_tlast,
  output logic [1:0]   in_tuser
);

  import tunny_model_pkg::*;
  import tunny_tb_pkg::*;

  tunny_random rng;
  tunny_request header_request;
  tunny_request payload_request;
  int header_index;
  int payload_index;
  longint cycle;
  bit flushed;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(64'(seed) * 4 + 1);
    cycle = 0;
    flushed = 1'b0;
    header_request = null;
    payload_request = null;
    header_index = 0;
    payload_index = 0;
    hdr_valid = 1'b0;
    hdr_data = '0;
    hdr_last = 1'b0;
    in_tvalid = 1'b0;
    in_tdata = '0;
    in_tkeep = '0;
    in_tlast = 1'b0;
    in_tuser = '0;
  end

  function automatic bit lead_open();
    return payload_queue.size() + (payload_request != null) < header_lead;
  endfunction

  task automatic drive_header();
    bit free = !hdr_valid;
    if (hdr_valid && hdr_ready) begin
      free = 1'b1;
      if (header_index == header_request.header.size() - 1) begin
        header_request.state_low = sessions[header_request.session].low;
        expected.push_back(header_request);
        completion_queue.push_back(header_request);
        payload_queue.push_back(header_request);
        header_request = null;
      end else begin
        header_index++;
      end
    end
    if (!free)
      return;
    if (header_request == null && header_queue.size() != 0 && lead_open())
      if (!sessions[header_queue[0].session].locked) begin
        header_request = header_queue.pop_front();
        header_index = 0;
      end
    if (header_request != null && !rng.chance(header_idle_percent)) begin
      hdr_valid <= 1'b1;
      hdr_data <= header_request.header[header_index];
      hdr_last <= header_index == header_request.header.size() - 1;
    end else begin
      hdr_valid <= 1'b0;
      hdr_data <= rng.wide();
      hdr_last <= rng.next() % 2 == 0;
    end
  endtask

  task automatic drive_payload();
    bit free = !in_tvalid;
    if (in_tvalid && in_tready) begin
      free = 1'b1;
      if (payload_index == payload_request.beats.size() - 1) begin
        payload_request.in_last_at = cycle;
        payload_request.in_count = payload_request.beats.size();
        payload_request = null;
      end else begin
        payload_index++;
      end
    end
    if (!free)
      return;
    if (payload_request == null && payload_queue.size() != 0) begin
      payload_request = payload_queue.pop_front();
      payload_index = 0;
    end
    if (payload_request != null && !rng.chance(payload_idle_percent)) begin
      in_beat_t beat = payload_request.beats[payload_index];
      in_tvalid <= 1'b1;
      in_tdata <= beat.data;
      in_tkeep <= beat.keep;
      in_tlast <= beat.last;
      in_tuser <= beat.user;
    end else begin
      in_tvalid <= 1'b0;
      in_tdata <= rng.pair();
      in_tkeep <= 8'(rng.next());
      in_tlast <= rng.next() % 2 == 0;
      in_tuser <= 2'(rng.next());
    end
  endtask

  // reset with the core: every request in progress is dropped
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (!flushed) begin
        header_queue.delete();
        payload_queue.delete();
      end
      flushed = 1'b1;
      header_request = null;
      payload_request = null;
      hdr_valid <= 1'b0;
      in_tvalid <= 1'b0;
    end else begin
      flushed = 1'b0;
      drive_header();
      drive_payload();
    end
  end

endmodule
