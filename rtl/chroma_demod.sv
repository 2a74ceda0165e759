// Chroma demodulation and 4:2:2 formatting.
// A sample-rate NCO gives every pixel the carrier phase at its own instant, so the grid
// restarts of the line lock never disturb the carrier. The products with sine and cosine are
// summed over the burst to correct the NCO and a chroma gain once per interval, and low-pass
// filtered for Cb and Cr, which go out with luma as 8-bit codes, Cb on even pixels.
module chroma_demod (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic signed [10:0] in_luma,
  input  logic signed [10:0] in_chroma,
  input  logic [7:0]         in_angle,
  input  logic               in_burst,
  input  logic               in_first,
  input  logic               in_active,
  input  logic [1:0]         interval_half,
  input  logic [9:0]         sync_height,
  input  logic               vsync,
  input  logic               locked,
  input  logic               reference_interval,
  output logic [9:0]         carrier_phase,
  output logic               vid_valid,
  output logic [15:0]        vid_pixel,
  output logic               vid_first,
  output logic [1:0]         vid_half,
  output logic               vid_locked,
  output logic               vid_vsync,
  output logic [9:0]         vid_sync_height
);

  localparam logic [23:0] CARRIER_NOMINAL = 24'h200000;
  localparam int          LPF_TAPS        = 9;
  localparam int          LPF_CENTRE      = 4;
  localparam int          BURST_PRESENT   = 2048;
  localparam int          FINE_LIMIT      = 7000;
  localparam int          FREQUENCY_SHIFT = 12;
  localparam int          BURST_NOMINAL   = 8192;
  localparam logic [11:0] GAIN_ONE        = 12'd1024;
  localparam int          GAIN_LEAST      = 512;
  localparam int          GAIN_MOST       = 4095;

  // quarter-wave addresses of the pixel's carrier angle, 256 steps a cycle
  logic [7:0] angle_cosine;
  logic       valid_address;
  logic [6:0] sine_address;
  logic [6:0] cosine_address;
  logic       sine_negative;
  logic       cosine_negative;
  logic signed [10:0] chroma_address;
  logic signed [10:0] luma_address;
  logic [2:0]         flags_address;
  logic               address_clk;

  logic [11:0]        chroma_gain;
  logic signed [23:0] chroma_product;
  logic signed [13:0] chroma_scaled;

  assign angle_cosine   = in_angle + 8'd64;
  assign chroma_product = 24'(in_chroma) * 24'(signed'({1'b0, chroma_gain}));
  assign chroma_scaled  = 14'((chroma_product + 24'sd512) >>> 10);

  clock_gate u_address_gate (.clk(clk), .en(in_valid), .test_en(scan_en), .gclk(address_clk));

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_address    <= '0;
      cosine_address  <= '0;
      sine_negative   <= 1'b0;
      cosine_negative <= 1'b0;
      chroma_address  <= '0;
      luma_address    <= '0;
      flags_address   <= '0;
    end else begin
      sine_address    <= in_angle[6] ? 7'd64 - 7'(in_angle[5:0]) : 7'(in_angle[5:0]);
      cosine_address  <= angle_cosine[6] ? 7'd64 - 7'(angle_cosine[5:0]) : 7'(angle_cosine[5:0]);
      sine_negative   <= in_angle[7];
      cosine_negative <= angle_cosine[7];
      chroma_address  <= chroma_scaled > 14'sd1023 ? 11'sd1023 : chroma_scaled < -14'sd1024 ? -11'sd1024 : 11'(chroma_scaled);
      luma_address    <= in_luma;
      flags_address   <= {in_burst, in_first, in_active};
    end
  end

  // sine and cosine
  logic [8:0] sine_magnitude;
  logic [8:0] cosine_magnitude;

  carrier_sine_rom u_sine (.angle(sine_address), .sine(sine_magnitude));
  carrier_sine_rom u_cosine (.angle(cosine_address), .sine(cosine_magnitude));

  logic               valid_a;
  logic               valid_b;
  logic signed [9:0]  sine_a;
  logic signed [9:0]  cosine_a;
  logic signed [10:0] chroma_a;
  logic signed [10:0] luma_a;
  logic [2:0]         flags_a;
  logic               stage_a_clk;

  clock_gate u_stage_a_gate (.clk(clk), .en(valid_address), .test_en(scan_en), .gclk(stage_a_clk));

  always_ff @(posedge stage_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_a   <= '0;
      cosine_a <= '0;
      chroma_a <= '0;
      luma_a   <= '0;
      flags_a  <= '0;
    end else begin
      sine_a   <= sine_negative ? -signed'({1'b0, sine_magnitude}) : signed'({1'b0, sine_magnitude});
      cosine_a <= cosine_negative ? -signed'({1'b0, cosine_magnitude}) : signed'({1'b0, cosine_magnitude});
      chroma_a <= chroma_address;
      luma_a   <= luma_address;
      flags_a  <= flags_address;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_address <= 1'b0;
      valid_a       <= 1'b0;
      valid_b       <= 1'b0;
    end else begin
      valid_address <= in_valid;
      valid_a       <= valid_address;
      valid_b       <= valid_a;
    end
  end

  // demodulation products, in quarter codes
  logic signed [20:0] full_sine;
  logic signed [20:0] full_cosine;
  logic signed [14:0] product_sine;
  logic signed [14:0] product_cosine;
  logic signed [10:0] luma_b;
  logic [2:0]         flags_b;
  logic               stage_b_clk;

  assign full_sine   = chroma_a * sine_a;
  assign full_cosine = chroma_a * cosine_a;

  clock_gate u_stage_b_gate (.clk(clk), .en(valid_a), .test_en(scan_en), .gclk(stage_b_clk));

  always_ff @(posedge stage_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_sine   <= '0;
      product_cosine <= '0;
      luma_b         <= '0;
      flags_b        <= '0;
    end else begin
      product_sine   <= 15'(full_sine >>> 6);
      product_cosine <= 15'(full_cosine >>> 6);
      luma_b         <= luma_a;
      flags_b        <= flags_a;
    end
  end

  // burst sums
  logic signed [14:0] line_sine [LPF_TAPS];
  logic signed [14:0] line_cosine [LPF_TAPS];
  // Each burst pixel q (-136 .. -73) adds its own products and those of pixel q + 2, and the sums
  // are halved. The pair nulls the double-frequency products (0.255 cycles a pixel), which a plain
  // 64-pixel sum leaves at up to 1.9% of the sum.
  logic signed [21:0] pair_sine;
  logic signed [21:0] pair_cosine;
  logic signed [21:0] burst_sine_double;
  logic signed [21:0] burst_cosine_double;
  logic signed [20:0] burst_sine;
  logic signed [20:0] burst_cosine;
  logic               burst_previous;
  logic [1:0]         burst_late;
  logic               burst_done;
  logic               burst_clk;

  assign pair_sine    = 22'(product_sine) + 22'(line_sine[1]);
  assign pair_cosine  = 22'(product_cosine) + 22'(line_cosine[1]);
  assign burst_sine   = 21'(burst_sine_double >>> 1);
  assign burst_cosine = 21'(burst_cosine_double >>> 1);

  clock_gate u_burst_gate (.clk(clk), .en(valid_b & burst_late[0]), .test_en(scan_en), .gclk(burst_clk));

  always_ff @(posedge burst_clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_sine_double   <= '0;
      burst_cosine_double <= '0;
    end else if (!burst_late[1]) begin
      burst_sine_double   <= pair_sine;
      burst_cosine_double <= pair_cosine;
    end else begin
      burst_sine_double   <= burst_sine_double + pair_sine;
      burst_cosine_double <= burst_cosine_double + pair_cosine;
    end
  end

  // burst flags of the pixels one, two and three places back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_previous <= 1'b0;
      burst_late     <= '0;
      burst_done     <= 1'b0;
    end else begin
      if (valid_b) begin
        burst_previous <= flags_b[2];
        burst_late     <= {burst_late[0], burst_previous};
      end
      burst_done <= valid_b && burst_late[0] && !burst_previous;
    end
  end

  // carrier NCO at the sample rate, corrected after every burst
  logic [23:0]        carrier;
  logic [23:0]        frequency;
  logic [20:0]        sine_magnitude_sum;
  logic [20:0]        cosine_magnitude_sum;
  logic               burst_present;
  logic signed [21:0] fine_bound;
  logic               fine;
  logic               settled;
  logic signed [13:0] fine_error;
  logic signed [23:0] correction;
  logic               frequency_clk;

  assign sine_magnitude_sum   = burst_sine[20] ? 21'(-burst_sine) : 21'(burst_sine);
  assign cosine_magnitude_sum = burst_cosine[20] ? 21'(-burst_cosine) : 21'(burst_cosine);
  assign burst_present        = sine_magnitude_sum + cosine_magnitude_sum >= 21'(BURST_PRESENT);
  // A quarter turn does not move the measured angle by exactly 90 degrees, so the fine region
  // reaches 3.4 degrees past 45 (|S_cos| up to 1.125 S_sin) to keep a turned error from being turned
  // back. The bound is taken from the signed sine sum, which keeps its magnitude off the path.
  assign fine_bound           = 22'(burst_sine) + 22'(burst_sine >>> 3);
  assign fine                 = !burst_sine[20] && fine_bound >= 22'(signed'({1'b0, cosine_magnitude_sum}));
  assign settled              = cosine_magnitude_sum < (sine_magnitude_sum >> 4);
  assign fine_error           = burst_cosine > 21'(FINE_LIMIT) ? 14'(FINE_LIMIT) :
                                burst_cosine < -21'(FINE_LIMIT) ? -14'(FINE_LIMIT) : 14'(burst_cosine);

  // burst decision, registered before the correction is formed
  logic               decided;
  logic               present_q;
  logic               fine_q;
  logic               settled_q;
  logic               quarter_q;
  logic               quarter_back_q;
  logic signed [13:0] fine_error_q;
  logic               decision_clk;

  clock_gate u_decision_gate (.clk(clk), .en(burst_done), .test_en(scan_en), .gclk(decision_clk));

  always_ff @(posedge decision_clk or negedge rst_n) begin
    if (!rst_n) begin
      present_q      <= 1'b0;
      fine_q         <= 1'b0;
      settled_q      <= 1'b0;
      quarter_q      <= 1'b0;
      quarter_back_q <= 1'b0;
      fine_error_q   <= '0;
    end else begin
      present_q      <= burst_present;
      fine_q         <= fine;
      settled_q      <= settled;
      quarter_q      <= cosine_magnitude_sum > sine_magnitude_sum;
      quarter_back_q <= burst_cosine[20];
      fine_error_q   <= fine_error;
    end
  end

  always_comb begin
    if (fine_q) begin
      correction = (24'(fine_error_q) <<< 8) + (24'(fine_error_q) <<< 6);
    end else if (quarter_q) begin
      correction = quarter_back_q ? -24'sh400000 : 24'sh400000;
    end else begin
      correction = 24'sh800000;
    end
  end

  logic signed [23:0] correction_q;
  logic               correct_phase;
  logic               correct_frequency;
  logic               correction_clk;

  clock_gate u_correction_gate (.clk(clk), .en(decided), .test_en(scan_en), .gclk(correction_clk));

  always_ff @(posedge correction_clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_q <= '0;
    end else begin
      correction_q <= correction;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided           <= 1'b0;
      correct_phase     <= 1'b0;
      correct_frequency <= 1'b0;
    end else begin
      decided           <= burst_done;
      correct_phase     <= decided && present_q;
      correct_frequency <= decided && present_q && fine_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier <= '0;
    end else if (correct_phase) begin
      carrier <= carrier + frequency + correction_q;
    end else begin
      carrier <= carrier + frequency;
    end
  end

  clock_gate u_frequency_gate (
    .clk     (clk),
    .en      (correct_frequency),
    .test_en (scan_en),
    .gclk    (frequency_clk)
  );

  always_ff @(posedge frequency_clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency <= CARRIER_NOMINAL;
    end else begin
      frequency <= frequency + 24'(correction_q >>> FREQUENCY_SHIFT);
    end
  end

  assign carrier_phase = carrier[23:14];

  // chroma gain (Q2.10), steered towards the nominal burst sum on half A and blanking intervals
  // An update takes out the whole error of the sum until this burst and the one of the last update
  // both lie within 3.6 degrees. From then on an error under 128 moves the gain by a quarter of it,
  // rounded, because the ADC codes of one burst leave its sum up to about 1% off.
  logic signed [20:0] burst_error;
  logic               gain_close;
  logic               gain_settled;
  logic signed [8:0]  close_error;
  logic signed [13:0] gain_error;
  logic signed [13:0] gain_next;
  logic               gain_clk;

  assign burst_error = 21'(BURST_NOMINAL) - burst_sine;
  assign gain_close  = burst_error[20:7] == '0 || burst_error[20:7] == '1;
  assign close_error = 9'(burst_error) + 9'sd16;
  assign gain_error  = settled_q && gain_settled && gain_close ? 14'(close_error >>> 5) : 14'(burst_error >>> 3);
  assign gain_next   = 14'(chroma_gain) + gain_error;

  clock_gate u_gain_gate (.clk(clk), .en(correct_frequency & reference_interval), .test_en(scan_en), .gclk(gain_clk));

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      chroma_gain  <= GAIN_ONE;
      gain_settled <= 1'b0;
    end else begin
      gain_settled <= settled_q;
      if (gain_next < 14'(GAIN_LEAST)) begin
        chroma_gain <= 12'(GAIN_LEAST);
      end else if (gain_next > 14'(GAIN_MOST)) begin
        chroma_gain <= 12'(GAIN_MOST);
      end else begin
        chroma_gain <= 12'(gain_next);
      end
    end
  end

  // low-pass lines for both products, and luma and flags to the centre
  logic signed [10:0] line_luma [LPF_CENTRE + 1];
  logic [1:0]         line_flags [LPF_CENTRE + 1];
  logic               line_clk;
  logic               valid_c;
  logic               valid_d;
  logic               valid_e;

  clock_gate u_line_gate (.clk(clk), .en(valid_b), .test_en(scan_en), .gclk(line_clk));

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < LPF_TAPS; k++) begin
        line_sine[k]   <= '0;
        line_cosine[k] <= '0;
      end
      for (int k = 0; k <= LPF_CENTRE; k++) begin
        line_luma[k]  <= '0;
        line_flags[k] <= '0;
      end
    end else begin
      line_sine[0]   <= product_sine;
      line_cosine[0] <= product_cosine;
      line_luma[0]   <= luma_b;
      line_flags[0]  <= flags_b[1:0];
      for (int k = 1; k < LPF_TAPS; k++) begin
        line_sine[k]   <= line_sine[k-1];
        line_cosine[k] <= line_cosine[k-1];
      end
      for (int k = 1; k <= LPF_CENTRE; k++) begin
        line_luma[k]  <= line_luma[k-1];
        line_flags[k] <= line_flags[k-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_c <= 1'b0;
      valid_d <= 1'b0;
      valid_e <= 1'b0;
    end else begin
      valid_c <= valid_b;
      valid_d <= valid_c;
      valid_e <= valid_d;
    end
  end

  // low-pass taps 1 4 8 12 14 12 8 4 1 over 64, in two parts
  function automatic logic signed [17:0] lowpass_outer(input logic signed [14:0] taps [LPF_TAPS]);
    return 18'(taps[0]) + 18'(taps[8]) + ((18'(taps[1]) + 18'(taps[7])) <<< 2);
  endfunction

  function automatic logic signed [20:0] lowpass_inner(input logic signed [14:0] taps [LPF_TAPS]);
    logic signed [20:0] pair2;
    logic signed [20:0] pair3;
    pair2 = 21'(taps[2]) + 21'(taps[6]);
    pair3 = 21'(taps[3]) + 21'(taps[5]);
    return (pair2 <<< 3) + (pair3 <<< 3) + (pair3 <<< 2) + (21'(taps[LPF_CENTRE]) <<< 4) - (21'(taps[LPF_CENTRE]) <<< 1);
  endfunction

  logic signed [17:0] outer_sine;
  logic signed [17:0] outer_cosine;
  logic signed [20:0] inner_sine;
  logic signed [20:0] inner_cosine;
  logic signed [10:0] luma_c;
  logic [1:0]         flags_c;
  logic               stage_c_clk;

  clock_gate u_stage_c_gate (.clk(clk), .en(valid_c), .test_en(scan_en), .gclk(stage_c_clk));

  always_ff @(posedge stage_c_clk or negedge rst_n) begin
    if (!rst_n) begin
      outer_sine   <= '0;
      outer_cosine <= '0;
      inner_sine   <= '0;
      inner_cosine <= '0;
      luma_c       <= '0;
      flags_c      <= '0;
    end else begin
      outer_sine   <= lowpass_outer(line_sine);
      outer_cosine <= lowpass_outer(line_cosine);
      inner_sine   <= lowpass_inner(line_sine);
      inner_cosine <= lowpass_inner(line_cosine);
      luma_c       <= line_luma[LPF_CENTRE];
      flags_c      <= line_flags[LPF_CENTRE];
    end
  end

  // filtered products in sixteenths of a code
  logic signed [20:0] sum_sine;
  logic signed [20:0] sum_cosine;
  logic signed [16:0] filtered_sine;
  logic signed [16:0] filtered_cosine;
  logic signed [10:0] luma_d;
  logic [1:0]         flags_d;
  logic               stage_d_clk;

  assign sum_sine   = 21'(outer_sine) + inner_sine;
  assign sum_cosine = 21'(outer_cosine) + inner_cosine;

  clock_gate u_stage_d_gate (.clk(clk), .en(valid_d), .test_en(scan_en), .gclk(stage_d_clk));

  always_ff @(posedge stage_d_clk or negedge rst_n) begin
    if (!rst_n) begin
      filtered_sine   <= '0;
      filtered_cosine <= '0;
      luma_d          <= '0;
      flags_d         <= '0;
    end else begin
      filtered_sine   <= 17'(sum_sine >>> 4);
      filtered_cosine <= 17'(sum_cosine >>> 4);
      luma_d          <= luma_c;
      flags_d         <= flags_c;
    end
  end

  // 8-bit scaling: Y = 16 + L * 1281 / 4096, Cb and Cr = 128 + filtered product
  logic signed [13:0] blue;
  logic signed [13:0] red;
  logic signed [22:0] luma_scaled;
  logic signed [10:0] luma_code;
  logic [7:0]         blue_code;
  logic [7:0]         red_code;
  logic [7:0]         luma_byte;

  assign blue        = 14'((filtered_sine + 17'sd8) >>> 4) + 14'sd128;
  assign red         = 14'((filtered_cosine + 17'sd8) >>> 4) + 14'sd128;
  assign luma_scaled = (23'(luma_d) <<< 10) + (23'(luma_d) <<< 8) + 23'(luma_d) + 23'sd2048;
  assign luma_code   = 11'(luma_scaled >>> 12) + 11'sd16;
  assign blue_code   = blue < 0 ? 8'd0 : blue > 14'sd255 ? 8'd255 : 8'(blue);
  assign red_code    = red < 0 ? 8'd0 : red > 14'sd255 ? 8'd255 : 8'(red);
  assign luma_byte   = luma_code < 0 ? 8'd0 : luma_code > 11'sd255 ? 8'd255 : 8'(luma_code);

  // 4:2:2 output
  logic odd;
  logic pixel_clk;

  clock_gate u_pixel_gate (.clk(clk), .en(valid_e & flags_d[0]), .test_en(scan_en), .gclk(pixel_clk));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vid_valid  <= 1'b0;
      vid_first  <= 1'b0;
      vid_locked <= 1'b0;
      vid_vsync  <= 1'b0;
      odd        <= 1'b0;
    end else begin
      vid_valid  <= valid_e && flags_d[0];
      vid_first  <= valid_e && flags_d[1];
      vid_locked <= locked;
      vid_vsync  <= vsync;
      if (valid_e && flags_d[0]) begin
        odd <= flags_d[1] || !odd;
      end
    end
  end

  always_ff @(posedge pixel_clk or negedge rst_n) begin
    if (!rst_n) begin
      vid_pixel <= 16'h8010;
    end else begin
      vid_pixel <= {(odd && !flags_d[1]) ? red_code : blue_code, luma_byte};
    end
  end

  // interval type from the first pixel on, sync height from the end of the burst on
  logic height_clk;

  clock_gate u_height_gate (.clk(clk), .en(burst_done), .test_en(scan_en), .gclk(height_clk));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vid_half <= '0;
    end else if (valid_e && flags_d[1]) begin
      vid_half <= interval_half;
    end
  end

  always_ff @(posedge height_clk or negedge rst_n) begin
    if (!rst_n) begin
      vid_sync_height <= '0;
    end else begin
      vid_sync_height <= sync_height;
    end
  end

endmodule
