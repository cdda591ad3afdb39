`timescale 1ns / 1ps

module scan_tb;
  localparam int CHAINS = 16;
  localparam real PERIOD = 5.0;

  logic clk = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int inverted [CHAINS];
  int longest;
  int checked;
  int errors;
  bit pattern [CHAINS][$];

  tunny_aead dut (
    .clk(clk),
    .rst_n(1'b0),
    .pclk(1'b0),
    .presetn(1'b0),
    .hdr_valid(1'b0),
    .hdr_ready(),
    .hdr_data(128'd0),
    .hdr_last(1'b0),
    .in_tvalid(1'b0),
    .in_tready(),
    .in_tdata(64'd0),
    .in_tkeep(8'd0),
    .in_tlast(1'b0),
    .in_tuser(2'd0),
    .out_tvalid(),
    .out_tready(1'b0),
    .out_tdata(),
    .out_tkeep(),
    .out_tlast(),
    .out_tuser(),
    .ack_valid(1'b0),
    .ack_ready(),
    .ack_id(16'd0),
    .cpl_valid(),
    .cpl_ready(1'b0),
    .cpl_data(),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // chain report
  initial begin
    string path;
    string line;
    int file;
    int count;
    int flops;
    int chain;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_tb: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan_tb: cannot read %s", path);
    end
    void'($fgets(line, file));
    if ($sscanf(line, "chains %d flops %d", count, flops) != 2 || count != CHAINS) begin
      $fatal(1, "scan_tb: %s does not report %0d chains", path, CHAINS);
    end
    void'($fgets(line, file));
    longest = 0;
    for (int row = 0; row < CHAINS; row++) begin
      void'($fgets(line, file));
      if ($sscanf(line, "%d %d %d", chain, length[row], inverted[row]) != 3 || chain != row) begin
        $fatal(1, "scan_tb: bad line for chain %0d in %s", row, path);
      end
      longest = (length[row] > longest) ? length[row] : longest;
    end
    $fclose(file);
    $display("scan_tb: %0d chains, %0d flops, longest %0d", CHAINS, flops, longest);
  end

  // flush
  initial begin
    int cycles;
    bit bit_in;
    logic expected;

    checked = 0;
    errors = 0;
    #(PERIOD / 4);
    cycles = 2 * longest + 32;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit_in = $urandom;
      pattern[chain].push_back(bit_in);
      scan_in[chain] = bit_in;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] - 1) begin
          expected = pattern[chain][cycle - length[chain] + 1] ^ inverted[chain][0];
          checked++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 20) begin
              $display("scan_tb: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
          end
        end
        bit_in = $urandom;
        pattern[chain].push_back(bit_in);
        scan_in[chain] = bit_in;
      end
    end

    $display("scan_tb: %0d bits checked, %0d errors", checked, errors);
    if (errors != 0) begin
      $error("scan_tb: shift failed");
    end
    $finish;
  end
endmodule
