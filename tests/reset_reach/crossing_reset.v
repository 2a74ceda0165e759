// An rclk acknowledge whose data comes from crossing control that vrst_n clears at once
module crossing_reset (rclk, vrst_n, rrst_n, ack_seen, reg_ack);
  input rclk;
  input vrst_n;
  input rrst_n;
  input ack_seen;
  output reg_ack;
  wire stage1;
  wire cross_rst_n;
  wire cross_req;
  wire accept;

  // reset synchronizer on rclk
  sg13g2_dfrbpq_1 \u_cross_reset.stage1  (.Q(stage1), .CLK(rclk), .D(1'b1), .RESET_B(vrst_n));
  sg13g2_dfrbpq_1 \u_cross_reset.stage2  (.Q(cross_rst_n), .CLK(rclk), .D(stage1), .RESET_B(vrst_n));

  // crossing control, cleared by the video reset, and an acknowledge that only rrst_n clears
  sg13g2_dfrbpq_1 cross_req_reg (.Q(cross_req), .CLK(rclk), .D(ack_seen), .RESET_B(vrst_n));
  sg13g2_and2_1 accept_gate (.X(accept), .A(cross_req), .B(ack_seen));
  sg13g2_dfrbpq_1 reg_ack_reg (.Q(reg_ack), .CLK(rclk), .D(accept), .RESET_B(rrst_n));
endmodule
