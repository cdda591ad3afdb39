`timescale 1ps / 1ps

module xcheck_tb;
  localparam int CLK_PERIOD = 690;
  localparam int PCLK_PERIOD = 4000;
  localparam int RST_CYCLES = 8;
  localparam int PRESET_CYCLES = 4;
  localparam int WATCH_CYCLES = 200;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic core_released = 1'b0;
  logic apb_released = 1'b0;
  int failures = 0;

  logic hdr_ready;
  logic in_tready;
  logic out_tvalid;
  logic out_tlast;
  logic cpl_valid;
  logic ack_ready;
  logic apb_pready;
  logic apb_pslverr;

  tunny_aead dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .hdr_valid(1'b0),
    .hdr_ready(hdr_ready),
    .hdr_data(128'd0),
    .hdr_last(1'b0),
    .in_tvalid(1'b0),
    .in_tready(in_tready),
    .in_tdata(64'd0),
    .in_tkeep(8'd0),
    .in_tlast(1'b0),
    .in_tuser(2'd0),
    .out_tvalid(out_tvalid),
    .out_tready(1'b1),
    .out_tdata(),
    .out_tkeep(),
    .out_tlast(out_tlast),
    .out_tuser(),
    .ack_valid(1'b0),
    .ack_ready(ack_ready),
    .ack_id(16'd0),
    .cpl_valid(cpl_valid),
    .cpl_ready(1'b1),
    .cpl_data(),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out()
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // resets for their minimum lengths
  initial begin
    repeat (RST_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    repeat (PRESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    apb_released = 1'b1;
  end

  // control outputs
  always @(negedge clk) begin
    if (core_released && apb_released) begin
      if ($isunknown({hdr_ready, in_tready, out_tvalid, out_tlast, cpl_valid, ack_ready})) begin
        failures++;
        if (failures <= 10) begin
          $display("xcheck_tb: %0t ps hdr_ready %b in_tready %b out_tvalid %b out_tlast %b cpl_valid %b ack_ready %b",
                   $time, hdr_ready, in_tready, out_tvalid, out_tlast, cpl_valid, ack_ready);
        end
      end
    end
  end

  always @(negedge pclk) begin
    if (core_released && apb_released) begin
      if ($isunknown({apb_pready, apb_pslverr})) begin
        failures++;
        if (failures <= 10) begin
          $display("xcheck_tb: %0t ps apb_pready %b apb_pslverr %b", $time, apb_pready, apb_pslverr);
        end
      end
    end
  end

  initial begin
    wait (core_released && apb_released);
    repeat (WATCH_CYCLES) @(posedge clk);
    $display("xcheck_tb: %0d cycles watched after reset, %0d unknown samples", WATCH_CYCLES, failures);
    if (failures != 0) begin
      $error("xcheck_tb: control outputs unknown after reset");
    end
    $finish;
  end
endmodule
