module tunny_release (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        wvalid,
  output logic        wready,
  input  logic [63:0] wdata,
  output logic        rvalid,
  input  logic        rready,
  output logic [63:0] rdata,
  input  logic        drop,
  input  logic [10:0] drop_words
);

  localparam int BANKS = 8;
  localparam int PREFETCH = 4;

  logic [10:0] write_pointer;
  logic [10:0] fetch_pointer;
  logic [11:0] stored;
  logic [1:0]  arriving;
  logic [2:0]  arriving_bank;
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;

  logic        write;
  logic [10:0] second_pointer;
  logic [3:0]  queue_used;
  logic        fetch_first;
  logic        fetch_second;
  logic [1:0]  fetch_count;
  logic        pop;
  logic [63:0] bank_rdata [BANKS];
  logic [63:0] arrived_first;
  logic [63:0] arrived_second;
  logic [63:0] queue_data [PREFETCH];
  logic [3:0]  drop_queued;
  logic [10:0] drop_stored;
  logic [10:0] fetch_step;
  logic [2:0]  head_step;

  // write side, full at 2048 words
  assign wready = !stored[11];
  assign write = wvalid && wready;

  // A fetch needs room in the prefetch queue for every word in flight. The
  // count leaves out this cycle's pop, which keeps rready off the SRAM
  // enables. A fetch waits a cycle when the write uses its bank. The next
  // word is fetched alongside when there is room, which wins back the cycle.
  assign second_pointer = fetch_pointer + 11'd1;
  assign queue_used = {1'b0, queue_count} + {2'd0, arriving};
  assign fetch_first = (stored != 12'd0) && (queue_used < 4'(PREFETCH)) && !(write && (write_pointer[2:0] == fetch_pointer[2:0])) && !drop;
  assign fetch_second = fetch_first && (stored > 12'd1) && (queue_used < 4'(PREFETCH - 1)) && !(write && (write_pointer[2:0] == second_pointer[2:0]));
  assign fetch_count = {1'b0, fetch_first} + {1'b0, fetch_second};

  // A drop takes its words first from the prefetch queue, counting the words
  // that land in it this cycle, and the rest straight off the fetch pointer.
  // fetches pause for the drop cycle, so no dropped word is still in flight.
  assign drop_queued = (drop_words >= 11'(queue_used)) ? queue_used : drop_words[3:0];
  assign drop_stored = drop_words - 11'(drop_queued);
  assign fetch_step = drop ? drop_stored : 11'(fetch_count);
  assign head_step = drop ? drop_queued[2:0] : {2'd0, pop};

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic       bank_write;
    logic       bank_fetch;
    logic [7:0] bank_address;

    assign bank_write = write && (write_pointer[2:0] == 3'(b));
    assign bank_fetch = (fetch_first && (fetch_pointer[2:0] == 3'(b))) || (fetch_second && (second_pointer[2:0] == 3'(b)));

    always_comb begin
      if (bank_write) begin
        bank_address = write_pointer[10:3];
      end else if (fetch_pointer[2:0] == 3'(b)) begin
        bank_address = fetch_pointer[10:3];
      end else begin
        bank_address = second_pointer[10:3];
      end
    end

    tunny_sram_256x64 u_sram (
      .clk   (clk),
      .scan_en (scan_en),
      .ce    (bank_write || bank_fetch),
      .we    (bank_write),
      .addr  (bank_address),
      .wdata (wdata),
      .rdata (bank_rdata[b])
    );
  end

  assign arrived_first = bank_rdata[arriving_bank];
  assign arrived_second = bank_rdata[arriving_bank + 3'd1];

  // prefetch queue
  assign rvalid = queue_count != 3'd0;
  assign rdata = queue_data[queue_head];
  assign pop = rvalid && rready;

  for (genvar e = 0; e < PREFETCH; e++) begin : entry
    logic        takes_first;
    logic        takes_second;
    logic        clock_word;
    logic [63:0] word;

    assign takes_first = (arriving != 2'd0) && (queue_tail == 2'(e));
    assign takes_second = (arriving == 2'd2) && (queue_tail + 2'd1 == 2'(e));

    tunny_clock_gate u_gate (
      .clk         (clk),
      .enable      (takes_first || takes_second),
      .test_enable (scan_en),
      .gated_clock (clock_word)
    );

    always_ff @(posedge clock_word) begin
      word <= takes_first ? arrived_first : arrived_second;
    end

    assign queue_data[e] = word;
  end

  always_ff @(posedge clk) begin
    arriving_bank <= fetch_pointer[2:0];
  end

  // pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      fetch_pointer <= '0;
      stored <= '0;
      arriving <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 11'd1;
      end
      fetch_pointer <= fetch_pointer + fetch_step;
      stored <= stored + {11'd0, write} - {1'b0, fetch_step};
      arriving <= fetch_count;
      queue_tail <= queue_tail + arriving;
      queue_head <= queue_head + head_step[1:0];
      queue_count <= queue_count + {1'b0, arriving} - head_step;
    end
  end

  // drop checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(drop && rready)) else $error("read in the cycle of a drop");
      assert (!drop || {1'b0, drop_stored} <= stored) else $error("drop of words not yet written");
    end
  end

endmodule
