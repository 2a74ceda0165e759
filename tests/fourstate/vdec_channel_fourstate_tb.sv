// Four-state reset check of the channel partition
`timescale 1ns / 1ps

module vdec_channel_fourstate_tb;

  localparam real VIDEO_PERIOD = 6.6138;
  localparam int  RUN_CYCLES   = 80000;
  localparam int  LINES_WANTED = 2;
  localparam int  REPORT_LIMIT = 10;

  logic        vclk = 1'b0;
  logic        rst_n = 1'b1;
  logic [9:0]  adc_data;
  logic        pix_valid;
  logic [15:0] pix_data;
  logic        pix_sol;
  logic        pix_eol;
  logic        pix_sof;
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [7:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [3:0]  bist_fail;
  logic        bist_ready;
  logic [3:0]  scan_out;

  // The clock starts only once the reset is low. An edge of a gated clock that is still unknown
  // would load whatever its register's inputs hold, and a register without a reset could come
  // out known by chance.
  bit clocks_on = 1'b0;

  initial begin
    wait (clocks_on);
    forever #(VIDEO_PERIOD / 2) vclk = ~vclk;
  end

  vdec_channel dut (
    .vclk       (vclk),
    .rst_n      (rst_n),
    .adc_data   (adc_data),
    .pix_valid  (pix_valid),
    .pix_data   (pix_data),
    .pix_sol    (pix_sol),
    .pix_eol    (pix_eol),
    .pix_sof    (pix_sof),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .bist_mode  (1'b0),
    .bist_valid (1'b0),
    .bist_write (1'b0),
    .bist_addr  (8'd0),
    .bist_data  (1'b0),
    .bist_fail  (bist_fail),
    .bist_ready (bist_ready),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  // video at the ADC, and whole lines out
  int cycle = 0;
  int lines = 0;

  video_source u_source (
    .clk    (vclk),
    .sample (adc_data)
  );

  always @(posedge vclk) begin
    cycle <= cycle + 1;
    if (pix_valid === 1'b1 && pix_eol === 1'b1) begin
      lines <= lines + 1;
    end
  end

  // control outputs, sampled between clock edges
  bit checking = 1'b0;
  int checked = 0;
  int misses = 0;

  task automatic flag(string name);
    misses++;
    if (misses <= REPORT_LIMIT) begin
      $display("unknown %s at %0t, cycle %0d", name, $realtime, cycle);
    end
  endtask

  always @(negedge vclk) begin
    if (checking) begin
      checked++;
      if ($isunknown(pix_valid)) flag("pix_valid");
      if ($isunknown(pix_sol)) flag("pix_sol");
      if ($isunknown(pix_eol)) flag("pix_eol");
      if ($isunknown(pix_sof)) flag("pix_sof");
      if ($isunknown(cfg_ack)) flag("cfg_ack");
      if ($isunknown(bist_ready)) flag("bist_ready");
      if ($isunknown(bist_fail)) flag("bist_fail");
      if (pix_valid === 1'b1 && $isunknown(pix_data)) flag("pix_data while pix_valid");
      if (cfg_ack === 1'b1 && $isunknown(cfg_rdata)) flag("cfg_rdata while cfg_ack");
    end
  end

  // one request on the cfg bus, acknowledged within 8 cycles
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data);
    int waited;
    @(posedge vclk);
    cfg_valid <= 1'b1;
    cfg_write <= write;
    cfg_addr  <= address;
    cfg_wdata <= data;
    @(posedge vclk);
    cfg_valid <= 1'b0;
    waited = 1;
    while (cfg_ack !== 1'b1 && waited < 8) begin
      @(posedge vclk);
      waited++;
    end
    if (cfg_ack !== 1'b1) begin
      $display("no acknowledge for %s of 0x%02h", write ? "write" : "read", address);
      misses++;
    end else begin
      $display("%s 0x%02h: 0x%08h", write ? "write" : "read", address, write ? data : cfg_rdata);
    end
    repeat (2) @(posedge vclk);
  endtask

  // The reset is pulsed high, low, high, and the clock starts while it is low. Held low from
  // time 0 instead, a flop behind a clock gate would see no edge on its reset pin and stay
  // unknown in a four-state run. The design's assertions wait for the end of the reset, since
  // nothing is known before it.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    $assertoff(0, dut);
    #20 rst_n = 1'b0;
    #5 clocks_on = 1'b1;
    repeat (2) @(posedge vclk);
    checking = 1'b1;
    repeat (4) @(posedge vclk);
    #1 rst_n = 1'b1;
    repeat (20) @(posedge vclk);
    $asserton(0, dut);

    access(1'b0, 8'h00, '0);
    access(1'b0, 8'h01, '0);
    access(1'b1, 8'h02, 32'h0000_0002);
    access(1'b0, 8'h02, '0);

    // the video path on, until lines come out
    access(1'b1, 8'h00, 32'h5);
    while (lines < LINES_WANTED && cycle < RUN_CYCLES) begin
      @(posedge vclk);
    end
    if (lines < LINES_WANTED) begin
      $display("only %0d of %0d lines out after %0d cycles", lines, LINES_WANTED, cycle);
      misses++;
    end
    if (misses == 0) begin
      $display("FOURSTATE PASS vdec_channel: %0d cycles checked after reset, %0d lines out", checked, lines);
    end else begin
      $error("FOURSTATE FAIL vdec_channel: %0d misses in %0d cycles", misses, checked);
    end
    $finish;
  end

endmodule
