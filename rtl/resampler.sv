// Polyphase resampler: six taps, 64 phases of a Lanczos-3 kernel.
// A pixel lies nu = fraction / inc samples before the sample in which the accumulator carried.
// We wait two samples for the taps after it, then multiply, sum and saturate in three
// registered stages. Each pixel takes the carrier angle at its own instant and flags from its
// index, pixel 0 only on a grid that a restart has set.
module resampler (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic signed [10:0] equalized,
  input  logic               pixel_event,
  input  logic signed [12:0] pixel_index,
  input  logic               pixel_grid,
  input  logic [11:0]        pixel_fraction,
  input  logic [9:0]         carrier_phase,
  output logic               out_valid,
  output logic signed [10:0] out_value,
  output logic [7:0]         out_angle,
  output logic               out_burst,
  output logic               out_first,
  output logic               out_active
);

  localparam int BURST_FIRST = -136;
  localparam int BURST_LAST  = -73;
  localparam int ACTIVE_LAST = 1943;

  // sample history
  logic signed [10:0] history [5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 5; k++) begin
        history[k] <= '0;
      end
    end else begin
      history[0] <= equalized;
      for (int k = 1; k < 5; k++) begin
        history[k] <= history[k-1];
      end
    end
  end

  // sub-sample offset in 64ths: fraction * 64 / 0.98, rounded
  logic [6:0]  scaled;
  logic [6:0]  offset;

  assign scaled = 7'(((19'(pixel_fraction) << 6) + 19'(pixel_fraction) + 19'(pixel_fraction >> 2)
                      + 19'(pixel_fraction >> 4) - 19'(pixel_fraction >> 7) + 19'd2048) >> 12);
  assign offset = scaled > 7'd64 ? 7'd64 : scaled;

  // event pipeline
  logic       valid1;
  logic       valid2;
  logic       valid3;
  logic       valid4;
  logic [6:0] offset1;
  logic [6:0] offset2;
  logic [7:0] angle1;
  logic [7:0] angle2;
  logic [7:0] angle3;
  logic [7:0] angle4;
  logic [2:0] flags1;
  logic [2:0] flags2;
  logic [2:0] flags3;
  logic [2:0] flags4;
  logic [2:0] flags_now;

  assign flags_now[0] = pixel_index >= 13'(BURST_FIRST) && pixel_index <= 13'(BURST_LAST);
  assign flags_now[1] = pixel_grid && pixel_index == 13'sd0;
  assign flags_now[2] = pixel_index >= 13'sd0 && pixel_index <= 13'(ACTIVE_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
    end else begin
      valid1 <= pixel_event;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
    end
  end

  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;
  logic stage4_clk;

  clock_gate u_stage1_gate (.clk(clk), .en(pixel_event), .test_en(scan_en), .gclk(stage1_clk));
  clock_gate u_stage2_gate (.clk(clk), .en(valid1), .test_en(scan_en), .gclk(stage2_clk));
  clock_gate u_stage3_gate (.clk(clk), .en(valid2), .test_en(scan_en), .gclk(stage3_clk));
  clock_gate u_stage4_gate (.clk(clk), .en(valid3), .test_en(scan_en), .gclk(stage4_clk));

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset1  <= '0;
      angle1 <= '0;
      flags1   <= '0;
    end else begin
      offset1  <= offset;
      angle1 <= 8'((carrier_phase - {2'b00, offset, 1'b0} + 10'd2) >> 2);
      flags1   <= flags_now;
    end
  end

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset2  <= '0;
      angle2 <= '0;
      flags2   <= '0;
    end else begin
      offset2  <= offset1;
      angle2 <= angle1;
      flags2   <= flags1;
    end
  end

  // coefficients, mirrored for offsets past half a sample
  logic       mirror;
  logic [5:0] rom_phase;
  logic [4:0] rom_tap0;
  logic [6:0] rom_tap1;
  logic [9:0] rom_tap2;
  logic [9:0] rom_tap3;
  logic [6:0] rom_tap4;
  logic [4:0] rom_tap5;

  assign mirror    = offset2 > 7'd32;
  assign rom_phase = mirror ? 6'(7'd64 - offset2) : offset2[5:0];

  resampler_coef_rom u_rom (
    .phase         (rom_phase),
    .tap0          (rom_tap0),
    .tap1_negative (rom_tap1),
    .tap2          (rom_tap2),
    .tap3          (rom_tap3),
    .tap4_negative (rom_tap4),
    .tap5          (rom_tap5)
  );

  logic [4:0]         outer_left;
  logic [6:0]         inner_left;
  logic [9:0]         centre_left;
  logic [9:0]         centre_right;
  logic [6:0]         inner_right;
  logic [4:0]         outer_right;
  logic signed [10:0] window [6];

  always_ff @(posedge stage3_clk or negedge rst_n) begin
    if (!rst_n) begin
      outer_left   <= '0;
      inner_left   <= '0;
      centre_left  <= '0;
      centre_right <= '0;
      inner_right  <= '0;
      outer_right  <= '0;
      angle3     <= '0;
      flags3       <= '0;
      for (int k = 0; k < 6; k++) begin
        window[k] <= '0;
      end
    end else begin
      outer_left   <= mirror ? rom_tap5 : rom_tap0;
      inner_left   <= mirror ? rom_tap4 : rom_tap1;
      centre_left  <= mirror ? rom_tap3 : rom_tap2;
      centre_right <= mirror ? rom_tap2 : rom_tap3;
      inner_right  <= mirror ? rom_tap1 : rom_tap4;
      outer_right  <= mirror ? rom_tap0 : rom_tap5;
      angle3     <= angle2;
      flags3       <= flags2;
      window[5]    <= equalized;
      for (int k = 0; k < 5; k++) begin
        window[k] <= history[4-k];
      end
    end
  end

  // products, the wide ones split into the upper and lower part of the sample
  logic signed [16:0] product_outer_left;
  logic signed [16:0] product_outer_right;
  logic signed [16:0] product_centre_left_high;
  logic signed [16:0] product_centre_right_high;
  logic [14:0]        product_centre_left_low;
  logic [14:0]        product_centre_right_low;
  logic signed [13:0] product_inner_left_high;
  logic signed [13:0] product_inner_right_high;
  logic [11:0]        product_inner_left_low;
  logic [11:0]        product_inner_right_low;

  always_ff @(posedge stage4_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_outer_left        <= '0;
      product_outer_right       <= '0;
      product_centre_left_high  <= '0;
      product_centre_right_high <= '0;
      product_centre_left_low   <= '0;
      product_centre_right_low  <= '0;
      product_inner_left_high   <= '0;
      product_inner_right_high  <= '0;
      product_inner_left_low    <= '0;
      product_inner_right_low   <= '0;
      angle4                  <= '0;
      flags4                    <= '0;
    end else begin
      product_outer_left        <= window[0] * signed'({1'b0, outer_left});
      product_outer_right       <= window[5] * signed'({1'b0, outer_right});
      product_centre_left_high  <= signed'(window[2][10:5]) * signed'({1'b0, centre_left});
      product_centre_right_high <= signed'(window[3][10:5]) * signed'({1'b0, centre_right});
      product_centre_left_low   <= window[2][4:0] * centre_left;
      product_centre_right_low  <= window[3][4:0] * centre_right;
      product_inner_left_high   <= signed'(window[1][10:5]) * signed'({1'b0, inner_left});
      product_inner_right_high  <= signed'(window[4][10:5]) * signed'({1'b0, inner_right});
      product_inner_left_low    <= window[1][4:0] * inner_left;
      product_inner_right_low   <= window[4][4:0] * inner_right;
      angle4                  <= angle3;
      flags4                    <= flags3;
    end
  end

  // sum
  logic signed [23:0] total;
  logic signed [23:0] total5;
  logic [7:0]         angle5;
  logic [2:0]         flags5;
  logic               valid5;
  logic               stage5_clk;

  assign total = ((24'(product_centre_left_high) + 24'(product_centre_right_high)
                   - 24'(product_inner_left_high) - 24'(product_inner_right_high)) <<< 5)
               + 24'(product_centre_left_low) + 24'(product_centre_right_low)
               - 24'(product_inner_left_low) - 24'(product_inner_right_low)
               + 24'(product_outer_left) + 24'(product_outer_right) + 24'sd256;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid5    <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid5    <= valid4;
      out_valid <= valid5;
    end
  end

  clock_gate u_stage5_gate (.clk(clk), .en(valid4), .test_en(scan_en), .gclk(stage5_clk));

  always_ff @(posedge stage5_clk or negedge rst_n) begin
    if (!rst_n) begin
      total5   <= '0;
      angle5 <= '0;
      flags5   <= '0;
    end else begin
      total5   <= total;
      angle5 <= angle4;
      flags5   <= flags4;
    end
  end

  // round and saturate
  logic signed [14:0] scaled_total;
  logic               output_clk;

  assign scaled_total = 15'(total5 >>> 9);

  clock_gate u_output_gate (.clk(clk), .en(valid5), .test_en(scan_en), .gclk(output_clk));

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_value   <= '0;
      out_angle   <= '0;
      out_burst   <= 1'b0;
      out_first   <= 1'b0;
      out_active  <= 1'b0;
    end else begin
      if (scaled_total > 15'sd1023) begin
        out_value <= 11'sd1023;
      end else if (scaled_total < -15'sd1024) begin
        out_value <= -11'sd1024;
      end else begin
        out_value <= 11'(scaled_total);
      end
      out_angle   <= angle5;
      out_burst   <= flags5[0];
      out_first   <= flags5[1];
      out_active  <= flags5[2];
    end
  end

endmodule
