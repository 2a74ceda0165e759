// Luma and chroma separation at the pixel rate.
// Chroma is an 11-tap symmetric band-pass centred on the subcarrier (0.1276 cycles a pixel)
// whose coefficients sum to zero, and luma is the centre pixel minus that chroma, so the two
// always add up to the input. The carrier angle and flags of the centre pixel travel with it.
module yc_sep (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic signed [10:0] in_value,
  input  logic [7:0]         in_angle,
  input  logic               in_burst,
  input  logic               in_first,
  input  logic               in_active,
  output logic               out_valid,
  output logic signed [10:0] out_luma,
  output logic signed [10:0] out_chroma,
  output logic [7:0]         out_angle,
  output logic               out_burst,
  output logic               out_first,
  output logic               out_active
);

  localparam int TAPS   = 11;
  localparam int CENTRE = 5;

  // pixel delay line
  logic signed [10:0] line [TAPS];
  logic [10:0]        tags [CENTRE + 1];
  logic               line_clk;

  clock_gate u_line_gate (.clk(clk), .en(in_valid), .test_en(scan_en), .gclk(line_clk));

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TAPS; k++) begin
        line[k] <= '0;
      end
      for (int k = 0; k <= CENTRE; k++) begin
        tags[k] <= '0;
      end
    end else begin
      line[0] <= in_value;
      tags[0] <= {in_angle, in_burst, in_first, in_active};
      for (int k = 1; k < TAPS; k++) begin
        line[k] <= line[k-1];
      end
      for (int k = 1; k <= CENTRE; k++) begin
        tags[k] <= tags[k-1];
      end
    end
  end

  // pair sums
  logic signed [11:0] pair [CENTRE];
  logic signed [10:0] centre1;
  logic [10:0]        tags1;
  logic               valid1;
  logic               valid2;
  logic               valid3;
  logic               stage1_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1    <= 1'b0;
      valid2    <= 1'b0;
      valid3    <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid1    <= in_valid;
      valid2    <= valid1;
      valid3    <= valid2;
      out_valid <= valid3;
    end
  end

  clock_gate u_stage1_gate (.clk(clk), .en(valid1), .test_en(scan_en), .gclk(stage1_clk));

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < CENTRE; k++) begin
        pair[k] <= '0;
      end
      centre1 <= '0;
      tags1   <= '0;
    end else begin
      for (int k = 0; k < CENTRE; k++) begin
        pair[k] <= 12'(line[k]) + 12'(line[TAPS-1-k]);
      end
      centre1 <= line[CENTRE];
      tags1   <= tags[CENTRE];
    end
  end

  // band-pass taps -19 -34 -27 5 44 62, in two partial sums
  logic signed [19:0] outer_sum;
  logic signed [19:0] inner_sum;
  logic signed [10:0] centre2;
  logic [10:0]        tags2;
  logic               stage2_clk;

  clock_gate u_stage2_gate (.clk(clk), .en(valid2), .test_en(scan_en), .gclk(stage2_clk));

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      outer_sum <= '0;
      inner_sum <= '0;
      centre2   <= '0;
      tags2     <= '0;
    end else begin
      outer_sum <= -((20'(pair[0]) <<< 4) + (20'(pair[0]) <<< 1) + 20'(pair[0]))
                   - ((20'(pair[1]) <<< 5) + (20'(pair[1]) <<< 1))
                   - ((20'(pair[2]) <<< 5) - (20'(pair[2]) <<< 2) - 20'(pair[2]));
      inner_sum <= (20'(pair[3]) <<< 2) + 20'(pair[3])
                   + (20'(pair[4]) <<< 5) + (20'(pair[4]) <<< 3) + (20'(pair[4]) <<< 2)
                   + (20'(centre1) <<< 6) - (20'(centre1) <<< 1) + 20'sd128;
      centre2   <= centre1;
      tags2     <= tags1;
    end
  end

  // chroma and the luma remainder
  logic signed [19:0] chroma_sum;
  logic signed [11:0] chroma;
  logic signed [11:0] luma;
  logic               stage3_clk;

  assign chroma_sum = outer_sum + inner_sum;
  assign chroma     = 12'(chroma_sum >>> 8);
  assign luma       = 12'(centre2) - chroma;

  clock_gate u_stage3_gate (.clk(clk), .en(valid3), .test_en(scan_en), .gclk(stage3_clk));

  always_ff @(posedge stage3_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_luma   <= '0;
      out_chroma <= '0;
      out_angle  <= '0;
      out_burst  <= 1'b0;
      out_first  <= 1'b0;
      out_active <= 1'b0;
    end else begin
      out_luma   <= luma > 12'sd1023 ? 11'sd1023 : luma < -12'sd1024 ? -11'sd1024 : 11'(luma);
      out_chroma <= chroma > 12'sd1023 ? 11'sd1023 : chroma < -12'sd1024 ? -11'sd1024 : 11'(chroma);
      out_angle  <= tags2[10:3];
      out_burst  <= tags2[2];
      out_first  <= tags2[1];
      out_active <= tags2[0];
    end
  end

endmodule
