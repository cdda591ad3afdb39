module release_tb;

  localparam int WORDS = 12000;
  localparam int CAPACITY = 2048;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        wvalid;
  logic        wready;
  logic [63:0] wdata;
  logic        rvalid;
  logic        rready;
  logic [63:0] rdata;
  logic        drop;
  logic [10:0] drop_words;

  int  errors = 0;
  int  written = 0;
  int  taken = 0;
  int  write_percent = 90;
  int  read_percent = 90;
  int  cycle = 0;
  int  full_seen = 0;
  int  rate_cycles = 0;
  int  rate_words = 0;
  bit  measure = 1'b0;
  int  written_at [WORDS];
  int  latency_worst = 0;
  int  collisions = 0;
  int  drop_percent = 0;
  int  drops = 0;
  int  drops_small = 0;
  int  drops_whole = 0;
  int  drops_in_flight = 0;
  int  drops_part = 0;
  int  drop_resume = -1;
  int  resume_worst = 0;

  tunny_release dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .wvalid     (wvalid),
    .wready     (wready),
    .wdata      (wdata),
    .rvalid     (rvalid),
    .rready     (rready),
    .rdata      (rdata),
    .drop       (drop),
    .drop_words (drop_words)
  );

  always #5 clk = !clk;

  function automatic logic [63:0] word_of(input int index);
    return {index[31:0] ^ 32'h5a5a0000, ~index[31:0]};
  endfunction

  // inputs change at the falling edge and are sampled with the outputs just
  // before the rising edge.
  initial begin
    wvalid = 1'b0;
    wdata = '0;
    rready = 1'b0;
    drop = 1'b0;
    drop_words = '0;
    wait (!rst);
    forever begin
      @(negedge clk);
      cycle++;
      wvalid = (written < WORDS) && ($urandom % 100 < write_percent);
      wdata = wvalid ? word_of(written) : 'x;
      rready = $urandom % 100 < read_percent;
      drop = 1'b0;
      drop_words = 'x;
      // a drop takes any number of the words written so far, up to a held request
      if (written > taken && $urandom % 100 < drop_percent) begin
        automatic int most = (written - taken > 1024) ? 1024 : written - taken;
        drop = 1'b1;
        rready = 1'b0;
        case ($urandom % 3)
          0: drop_words = 11'($urandom % ((most < 6 ? most : 6) + 1));
          1: drop_words = 11'(most);
          default: drop_words = 11'($urandom % (most + 1));
        endcase
      end
      #3;
      if (!wready && written - taken < CAPACITY) begin
        $display("cycle %0d: wready low with %0d words held", cycle, written - taken);
        errors++;
      end
      if (!wready) begin
        full_seen++;
      end
      if (rvalid && taken >= written) begin
        $display("cycle %0d: word %0d shown before it was written", cycle, taken);
        errors++;
      end
      if (drop_resume >= 0 && rvalid) begin
        if (cycle - drop_resume > resume_worst) begin
          resume_worst = cycle - drop_resume;
        end
        drop_resume = -1;
      end
      if (drop) begin
        drops++;
        if (drop_words < 11'd6) begin
          drops_small++;
        end
        if (int'(drop_words) == written - taken) begin
          drops_whole++;
        end
        if (dut.arriving != 2'd0) begin
          drops_in_flight++;
        end
        if (drop_words != 11'd0 && 4'(drop_words) < dut.queue_used) begin
          drops_part++;
        end
        taken += int'(drop_words);
        drop_resume = written > taken ? cycle : -1;
      end
      if (rvalid && rready) begin
        if (rdata !== word_of(taken)) begin
          $display("word %0d: %016h, expected %016h", taken, rdata, word_of(taken));
          errors++;
        end
        if (measure && cycle - written_at[taken] > latency_worst) begin
          latency_worst = cycle - written_at[taken];
        end
        taken++;
      end
      if (dut.write && dut.stored != 12'd0 && dut.queue_used < 4'd4 && dut.write_pointer[2:0] == dut.fetch_pointer[2:0]) begin
        collisions++;
      end
      if (wvalid && wready) begin
        written_at[written] = cycle;
        written++;
      end
      if (measure) begin
        rate_cycles++;
        if (rvalid && rready) begin
          rate_words++;
        end
      end
    end
  end

  // phases: random, fill to full, drain, collisions, full rate, latency
  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    wait (written >= 2000);
    write_percent = 100;
    read_percent = 0;
    wait (full_seen > 20);
    write_percent = 50;
    read_percent = 100;
    wait (written >= 5000);
    write_percent = 100;
    read_percent = 100;
    repeat (200) @(negedge clk);
    write_percent = 0;
    read_percent = 100;
    wait (taken == written);
    write_percent = 100;
    read_percent = 0;
    wait (written - taken == 16);
    write_percent = 100;
    read_percent = 100;
    repeat (50) @(negedge clk);
    measure = 1'b1;
    repeat (400) @(negedge clk);
    measure = 1'b0;
    if (rate_words != rate_cycles) begin
      $display("full rate: %0d words in %0d cycles", rate_words, rate_cycles);
      errors++;
    end
    // writes that pause now and then bring the banks together again and again
    read_percent = 0;
    wait (written - taken >= 80);
    write_percent = 95;
    read_percent = 100;
    rate_cycles = 0;
    rate_words = 0;
    measure = 1'b1;
    repeat (400) @(negedge clk);
    measure = 1'b0;
    if (rate_words != rate_cycles) begin
      $display("behind pausing writes: %0d words in %0d cycles", rate_words, rate_cycles);
      errors++;
    end
    write_percent = 0;
    wait (taken == written);
    write_percent = 100;
    read_percent = 100;
    measure = 1'b1;
    latency_worst = 0;
    rate_cycles = 0;
    rate_words = 0;
    repeat (100) @(negedge clk);
    measure = 1'b0;
    if (latency_worst > 3) begin
      $display("write to read takes %0d cycles", latency_worst);
      errors++;
    end
    // drops among reads and writes, then the rest drains
    write_percent = 70;
    read_percent = 60;
    drop_percent = 4;
    wait (written >= WORDS - 1500);
    drop_percent = 0;
    wait (written == WORDS);
    write_percent = 0;
    read_percent = 100;
    fork
      begin
        wait (taken == WORDS);
      end
      begin
        repeat (100000) @(negedge clk);
        $display("timeout with %0d words taken", taken);
        errors++;
      end
    join_any
    repeat (10) @(negedge clk);
    if (rvalid) begin
      $display("word shown after the last");
      errors++;
    end
    if (full_seen == 0) begin
      $display("the buffer never filled");
      errors++;
    end
    if (collisions == 0) begin
      $display("no fetch ever waited for a write");
      errors++;
    end
    if (drops_small == 0 || drops_whole == 0 || drops_in_flight == 0 || drops_part == 0 || drops < 50) begin
      $display("drops: %0d, %0d small, %0d of every word held", drops, drops_small, drops_whole);
      errors++;
    end
    // fetch, read and prefetch, and a cycle more when a write takes the bank
    if (resume_worst > 4) begin
      $display("a word after a drop shows %0d cycles later", resume_worst);
      errors++;
    end
    $display("words %0d, full cycles %0d, fetches behind a write %0d, write to read %0d cycles", taken, full_seen, collisions, latency_worst);
    $display("drops %0d (%0d small, %0d of every word held, %0d with words in flight, %0d inside the prefetch queue), next word at most %0d cycles after a drop", drops, drops_small, drops_whole, drops_in_flight, drops_part, resume_worst);
    if (errors == 0) begin
      $display("release_tb PASS");
      $finish;
    end else begin
      $display("release_tb FAIL: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
