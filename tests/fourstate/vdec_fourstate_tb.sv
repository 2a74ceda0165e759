// Four-state reset check of the decoder top
`timescale 1ns / 1ps

module vdec_fourstate_tb;

  localparam real VIDEO_PERIOD    = 6.6138;
  localparam real REGISTER_PERIOD = 37.037;
  localparam int  RUN_CYCLES      = 80000;
  localparam int  LINES_WANTED    = 4;
  localparam int  REPORT_LIMIT    = 10;

  logic        vclk = 1'b0;
  logic        rclk = 1'b0;
  logic        vrst_n = 1'b1;
  logic        rrst_n = 1'b1;
  logic [9:0]  adc_data [4];
  logic [63:0] out_data;
  logic [1:0]  out_chan;
  logic        out_sol;
  logic        out_eol;
  logic        out_sof;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [19:0] scan_out;

  // The clocks start only once the resets are low. An edge of a gated clock that is still unknown
  // would load whatever its register's inputs hold, and a register without a reset could come
  // out known by chance.
  bit clocks_on = 1'b0;

  initial begin
    wait (clocks_on);
    forever #(VIDEO_PERIOD / 2) vclk = ~vclk;
  end

  initial begin
    wait (clocks_on);
    forever #(REGISTER_PERIOD / 2) rclk = ~rclk;
  end

  vdec dut (
    .vclk      (vclk),
    .vrst_n    (vrst_n),
    .rclk      (rclk),
    .rrst_n    (rrst_n),
    .adc0_data (adc_data[0]),
    .adc1_data (adc_data[1]),
    .adc2_data (adc_data[2]),
    .adc3_data (adc_data[3]),
    .out_data  (out_data),
    .out_chan  (out_chan),
    .out_sol   (out_sol),
    .out_eol   (out_eol),
    .out_sof   (out_sof),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (20'd0),
    .scan_out  (scan_out)
  );

  // video on all four channels, each starting at another point of the line
  int cycle = 0;

  always @(posedge vclk) begin
    cycle <= cycle + 1;
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_source
    video_source #(
      .START (517 * channel)
    ) u_source (
      .clk    (vclk),
      .sample (adc_data[channel])
    );
  end

  // the packetizer stalls one cycle in seven
  always @(posedge vclk) begin
    out_ready <= cycle % 7 != 3;
  end

  // lines on the stream
  int lines = 0;

  always @(posedge vclk) begin
    if (out_valid === 1'b1 && out_ready === 1'b1 && out_eol === 1'b1) begin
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
      if ($isunknown(out_valid)) flag("out_valid");
      if ($isunknown(out_sol)) flag("out_sol");
      if ($isunknown(out_eol)) flag("out_eol");
      if ($isunknown(out_sof)) flag("out_sof");
      if ($isunknown(out_chan)) flag("out_chan");
      if ($isunknown(reg_ack)) flag("reg_ack");
      if (out_valid === 1'b1 && $isunknown(out_data)) flag("out_data while out_valid");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) flag("reg_rdata while reg_ack");
    end
  end

  // one register access, four-phase
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data);
    int waited;
    @(posedge rclk);
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    reg_req   <= 1'b1;
    waited = 0;
    do begin
      @(posedge rclk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200);
    if (reg_ack !== 1'b1) begin
      $display("no acknowledge for %s of 0x%04h", write ? "write" : "read", address);
      misses++;
    end else begin
      $display("%s 0x%04h: 0x%08h", write ? "write" : "read", address, write ? data : reg_rdata);
    end
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge rclk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 200);
  endtask

  // Both resets are pulsed high, low, high, and the clocks start while they are low. Held low
  // from time 0 instead, a flop behind a clock gate would see no edge on its reset pin and stay
  // unknown in a four-state run. The design's assertions wait for the end of the reset, since
  // nothing is known before it.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    $assertoff(0, dut);
    #20 vrst_n = 1'b0;
    rrst_n = 1'b0;
    #5 clocks_on = 1'b1;
    repeat (2) @(posedge vclk);
    checking = 1'b1;
    repeat (2) @(posedge rclk);
    #1 vrst_n = 1'b1;
    repeat (3) @(posedge rclk);
    #1 rrst_n = 1'b1;
    repeat (20) @(posedge vclk);
    $asserton(0, dut);

    access(1'b0, 16'h0000, '0);
    access(1'b0, 16'h1000, '0);
    access(1'b1, 16'h0003, 32'h5a5a_a5a5);
    access(1'b0, 16'h0003, '0);

    // every channel and FIFO on, until lines come out
    for (int channel = 0; channel < 4; channel++) begin
      access(1'b1, 16'h1000 + 16'(channel * 16'h100), 32'h5);
    end
    access(1'b1, 16'h0001, 32'hf);
    while (lines < LINES_WANTED && cycle < RUN_CYCLES) begin
      @(posedge vclk);
    end
    if (lines < LINES_WANTED) begin
      $display("only %0d of %0d lines on the stream after %0d cycles", lines, LINES_WANTED, cycle);
      misses++;
    end
    if (misses == 0) begin
      $display("FOURSTATE PASS vdec: %0d cycles checked after reset, %0d lines out", checked, lines);
    end else begin
      $error("FOURSTATE FAIL vdec: %0d misses in %0d cycles", misses, checked);
    end
    $finish;
  end

endmodule
