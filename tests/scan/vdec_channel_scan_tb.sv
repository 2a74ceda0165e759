// Scan shift through the four chains of the channel partition
`timescale 1ns / 1ps

module vdec_channel_scan_tb;

  localparam real SHIFT_PERIOD = 40.0;

  logic       clk = 1'b1;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // the first edge is a falling one, on which the checker drives the first bit
  always #(SHIFT_PERIOD / 2) clk = ~clk;

  vdec_channel dut (
    .vclk       (clk),
    .rst_n      (1'b1),
    .adc_data   (10'd0),
    .pix_valid  (),
    .pix_data   (),
    .pix_sol    (),
    .pix_eol    (),
    .pix_sof    (),
    .cfg_valid  (1'b0),
    .cfg_write  (1'b0),
    .cfg_addr   (8'd0),
    .cfg_wdata  (32'd0),
    .cfg_ack    (),
    .cfg_rdata  (),
    .bist_mode  (1'b0),
    .bist_valid (1'b0),
    .bist_write (1'b0),
    .bist_addr  (8'd0),
    .bist_data  (1'b0),
    .bist_fail  (),
    .bist_ready (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_checker #(
    .CHAINS (4)
  ) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
