// Plain 15 frame/s line intervals at an ADC, in short frames of grey ramps and without a cable
`timescale 1ns / 1ps

module video_source #(
  parameter int START = 0
) (
  input  logic       clk,
  output logic [9:0] sample
);

  localparam int INTERVAL     = 2240;
  localparam int BLANK        = 256;
  localparam int SYNC_TIP     = 32;
  localparam int FRAME_LINES  = 4;
  localparam int FRAME_BLANKS = 2;

  // burst: 64 codes of a subcarrier at one eighth of the sample rate
  localparam int BURST [8] = '{0, 45, 64, 45, 0, -45, -64, -45};

  int n = START % INTERVAL;
  int step = 0;

  function automatic int level(int position, int interval);
    bit vertical;
    bit half_a;
    int tag;
    vertical = interval < 3;
    half_a = (interval - 3 - FRAME_BLANKS) % 2 == 0;
    tag = interval < 3 + FRAME_BLANKS ? 0 : half_a ? 300 : 600;
    if (vertical) return position < 1792 ? SYNC_TIP : BLANK;
    if (position < 64) return SYNC_TIP;
    if (position >= 96 && position < 176) return BLANK + BURST[position % 8];
    if (position >= 176 && position < 208) return BLANK + tag;
    if (position >= 240 && position < 2208 && tag != 0) return BLANK + 100 + (position * 3) % 500;
    return BLANK;
  endfunction

  always @(posedge clk) begin
    sample <= 10'(level(n, step));
    n <= n + 1;
    if (n == INTERVAL - 1) begin
      n <= 0;
      step <= step == 3 + FRAME_BLANKS + 2 * FRAME_LINES - 1 ? 0 : step + 1;
    end
  end

  initial begin
    sample = 10'(BLANK);
  end

endmodule
