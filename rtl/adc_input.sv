// ADC pin register and blanking clamp.
// The blanking level is the mean of the back porch (n = 72 .. 95) of the same interval. We take
// the mean while the last porch sample is in the pin register, so the new level applies from
// n = 96 on and the next sync pulse is still clamped with it. A broad pulse's back porch lies
// inside its tip, so it takes the mean of n = 1,800 .. 1,823, after the pulse, instead.
module adc_input (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [9:0]         adc_data,
  input  logic               clamp_gate,
  input  logic               clamp_last,
  output logic signed [10:0] sample
);

  localparam logic [9:0]  BLANK_NOMINAL = 10'd256;
  localparam logic [13:0] ONE_24TH      = 14'd10923;

  logic [9:0]  adc_q;
  logic [9:0]  blank_level;
  logic [14:0] porch_sum;

  // pin register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_q <= '0;
    end else begin
      adc_q <= adc_data;
    end
  end

  // clamped output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
    end else begin
      sample <= signed'({1'b0, adc_q}) - signed'({1'b0, blank_level});
    end
  end

  // back porch sum, restarted by the first sample of the window
  logic gate_q;
  logic sum_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_q <= 1'b0;
    end else begin
      gate_q <= clamp_gate;
    end
  end

  clock_gate u_sum_gate (.clk(clk), .en(clamp_gate), .test_en(scan_en), .gclk(sum_clk));

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      porch_sum <= '0;
    end else begin
      porch_sum <= (gate_q ? porch_sum : 15'd0) + 15'(adc_q);
    end
  end

  // rounded mean of 24 samples: (sum + 12) * 10923 / 2^18 is exact for any sum of 24 codes
  logic [14:0] window_sum;
  logic [28:0] scaled;
  logic        level_clk;

  assign window_sum = porch_sum + 15'(adc_q) + 15'd12;
  assign scaled     = 29'(window_sum) * 29'(ONE_24TH);

  clock_gate u_level_gate (.clk(clk), .en(clamp_last), .test_en(scan_en), .gclk(level_clk));

  always_ff @(posedge level_clk or negedge rst_n) begin
    if (!rst_n) begin
      blank_level <= BLANK_NOMINAL;
    end else begin
      blank_level <= 10'(scaled >> 18);
    end
  end

endmodule
