// Scan shift through the 20 chains of the decoder top, partitions included
`timescale 1ns / 1ps

module vdec_scan_tb;

  localparam real SHIFT_PERIOD = 40.0;

  logic        clk = 1'b1;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  // the first edge is a falling one, on which the checker drives the first bit
  always #(SHIFT_PERIOD / 2) clk = ~clk;

  // both clocks run the shift clock, and test mode takes the resets straight from their pins
  vdec dut (
    .vclk      (clk),
    .vrst_n    (1'b1),
    .rclk      (clk),
    .rrst_n    (1'b1),
    .adc0_data (10'd0),
    .adc1_data (10'd0),
    .adc2_data (10'd0),
    .adc3_data (10'd0),
    .out_data  (),
    .out_chan  (),
    .out_sol   (),
    .out_eol   (),
    .out_sof   (),
    .out_valid (),
    .out_ready (1'b0),
    .reg_req   (1'b0),
    .reg_write (1'b0),
    .reg_addr  (16'd0),
    .reg_wdata (32'd0),
    .reg_ack   (),
    .reg_rdata (),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_checker #(
    .CHAINS (20)
  ) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
