// Channel partition testbench: chroma loop acquisition at the decision boundaries, and chroma gain and Cb against Cr under lock
`timescale 1ns/1ps

module vdec_channel_chroma_tb;

  // line format, in samples of a line interval
  localparam int T15 = 2240;
  localparam int T12 = 2688;
  localparam int BLANK = 256;
  localparam int SYNC_TIP = 32;
  localparam int SYNC_END = 64;
  localparam int VSYNC_END = 1792;
  localparam int ACTIVE_FIRST = 232;
  localparam int ACTIVE_END = 2216;
  localparam int PIXEL_ZERO = 240;
  localparam int HALF_PIXELS = 1928;
  localparam int GUARD = 8;
  localparam int B_FIRST = 1912;
  localparam int LINE_PIXELS = 3840;
  localparam int BURST_AMPLITUDE = 64;

  localparam int KIND_VSYNC = 0;
  localparam int KIND_BLANK = 1;
  localparam int KIND_A = 2;
  localparam int KIND_B = 3;

  localparam logic [7:0] CH_CTRL = 8'h00;

  localparam real PI = 3.14159265358979;

  // The NCO starts at phase 0 with the first edge out of reset, so a source that starts at phase
  // NCO_OFFSET + e (cycles) meets the first burst with the start error e. The offset is the mean
  // angle of the first burst's sums, less their flooring bias of 0.22 degrees, over eight start
  // phases 45 degrees apart.
  localparam real NCO_OFFSET = 0.00044;

  // Chroma is judged from the half A whose own burst is the tenth counted from the sixth interval
  // after the enable (design plan, section Acquisition).
  localparam int LOCK_INTERVALS = 5;
  localparam int ACQUISITION_BURSTS = 10;
  localparam real PHASE_TOLERANCE = 2.0;
  localparam real GAIN_TOLERANCE = 0.01;

  logic vclk = 1'b0;
  logic rst_n = 1'b1;
  real vclk_half = 3.3069;
  longint cycle = 0;
  string test_name = "chroma_band";
  int errors = 0;

  // device under test
  logic [9:0] adc_data = '0;
  logic pix_valid;
  logic [15:0] pix_data;
  logic pix_sol;
  logic pix_eol;
  logic pix_sof;
  logic cfg_valid = 1'b0;
  logic cfg_write = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic [3:0] bist_fail;
  logic bist_ready;
  logic [3:0] scan_out;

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
    .bist_addr  (8'h0),
    .bist_data  (1'b0),
    .bist_fail  (bist_fail),
    .bist_ready (bist_ready),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (4'h0),
    .scan_out   (scan_out)
  );

  always #(vclk_half) vclk = ~vclk;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL: %s cycle %0d: %s", test_name, cycle, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Source

  // Each frame is three vertical sync intervals, two blanking intervals and its lines. Sample 0 of
  // the source is sample src_start of the first vertical sync interval.
  int src_interval = T15;
  int src_lines = 2;
  int src_start = 10;
  int src_picture = 0;
  real src_phase = 0.0;
  real src_step = 0.125;
  real src_burst_swing = 0.0;
  longint src_count = 0;

  function automatic int frame_intervals();
    return 5 + 2 * src_lines;
  endfunction

  function automatic int step_kind(int step);
    if (step < 3)
      return KIND_VSYNC;
    if (step < 5)
      return KIND_BLANK;
    return (step - 5) % 2 == 0 ? KIND_A : KIND_B;
  endfunction

  // global interval count, and the line that a half-A or half-B interval carries
  function automatic longint interval_of(longint count);
    return (count + src_start) / src_interval;
  endfunction

  function automatic int line_of(longint interval);
    int step;
    step = int'(interval % frame_intervals());
    return int'(interval / frame_intervals()) * src_lines + (step - 5) / 2;
  endfunction

  // The picture: a tag block of line % 16 at each end, and fields of chroma magnitude 100 codes
  // between. The band pictures are colour bars at four hues in each half. The gain picture is a
  // magenta field up to pixel RAMP_FIRST and then a ramp through grey on which Cb and Cr are equal,
  // rising on even lines and falling on odd ones.
  localparam int TAG_PIXELS = 256;
  localparam int BAR_PIXELS = 400;
  localparam int BARS = 4;
  localparam real CHROMA_SIZE = 100.0;
  localparam real BAR_HUE [0:BARS-1] = '{30.0, 120.0, 210.0, 300.0};
  localparam real MAGENTA_HUE = 36.87;
  localparam int FIELD_LUMA = 128;
  localparam int RAMP_FIRST = 2048;
  localparam int RAMP_PIXELS = LINE_PIXELS - TAG_PIXELS - RAMP_FIRST;
  localparam real RAMP_SIZE = 70.0;

  function automatic int tag_luma(int tag);
    return 30 + 12 * tag;
  endfunction

  function automatic int luma_code(int y);
    return int'(real'(y - 16) * 700.0 / 219.0);
  endfunction

  // first pixel of bar k of a half
  function automatic int bar_first(int half, int k);
    return (half == 0 ? TAG_PIXELS : LINE_PIXELS - TAG_PIXELS - BARS * BAR_PIXELS) + k * BAR_PIXELS;
  endfunction

  // Cb and Cr of the ramp at pixel p of a line, less 128, odd about the ramp's centre
  function automatic real ramp_level(int line_number, int p);
    return (line_number % 2 == 0 ? RAMP_SIZE : -RAMP_SIZE) * real'(2 * (p - RAMP_FIRST) + 1 - RAMP_PIXELS)
           / real'(RAMP_PIXELS);
  endfunction

  // hue of pixel p of a line, or -1 for grey; -2 for the ramp
  function automatic real pixel_hue(int p);
    if (p < TAG_PIXELS || p >= LINE_PIXELS - TAG_PIXELS)
      return -1.0;
    if (src_picture == 1)
      return p < RAMP_FIRST ? MAGENTA_HUE : -2.0;
    for (int half = 0; half < 2; half++)
      if (p >= bar_first(half, 0) && p < bar_first(half, BARS))
        return BAR_HUE[(p - bar_first(half, 0)) / BAR_PIXELS];
    return -1.0;
  endfunction

  function automatic real source_level(longint count);
    longint position;
    int n;
    int step;
    int kind;
    real phase;
    real level;
    position = count + src_start;
    n = int'(position % src_interval);
    step = int'((position / src_interval) % frame_intervals());
    kind = step_kind(step);
    phase = 2.0 * PI * (src_phase + src_step * real'(count));
    level = BLANK;
    if (kind == KIND_VSYNC) begin
      if (n < VSYNC_END)
        level = SYNC_TIP;
    end else if (n < SYNC_END) begin
      level = SYNC_TIP;
    end else if (n >= 96 && n < 176) begin
      real amplitude;
      amplitude = BURST_AMPLITUDE;
      if (kind == KIND_A)
        amplitude *= line_of(position / src_interval) % 2 == 0 ? 1.0 + src_burst_swing : 1.0 - src_burst_swing;
      level = BLANK + amplitude * $sin(phase);
    end else if (n >= 176 && n < 208) begin
      level = BLANK + (kind == KIND_A ? 300 : kind == KIND_B ? 600 : 0);
    end else if (n >= ACTIVE_FIRST && n < ACTIVE_END && kind >= KIND_A) begin
      int p;
      real hue;
      // nearest pixel, guard pixels included; the offset keeps the division a floor
      p = ((n - PIXEL_ZERO) * 98 + 50 + 1000) / 100 - 10;
      if (p > HALF_PIXELS + GUARD - 1)
        p = HALF_PIXELS + GUARD - 1;
      if (kind == KIND_B)
        p = p + B_FIRST;
      if (p < 0)
        p = 0;
      if (p > LINE_PIXELS - 1)
        p = LINE_PIXELS - 1;
      hue = pixel_hue(p);
      if (hue == -2.0) begin
        level = BLANK + luma_code(FIELD_LUMA)
                + 2.0 * ramp_level(line_of(position / src_interval), p) * ($sin(phase) + $cos(phase));
      end else if (hue < 0.0) begin
        level = BLANK + luma_code(tag_luma(line_of(position / src_interval) % 16));
      end else begin
        // Cb = 128 + C sin(hue), Cr = 128 + C cos(hue)
        level = BLANK + luma_code(FIELD_LUMA)
                + 2.0 * CHROMA_SIZE * ($sin(hue * PI / 180.0) * $sin(phase) + $cos(hue * PI / 180.0) * $cos(phase));
      end
    end
    return level;
  endfunction

  function automatic logic [9:0] source_code(longint count);
    int code;
    code = int'(source_level(count));
    if (code < 0)
      code = 0;
    if (code > 1023)
      code = 1023;
    return code[9:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Lines at the output

  localparam int MAX_LINES = 64;

  bit line_open = 1'b0;
  int line_pixels = 0;
  int lines_seen = 0;
  int last_line = -1;
  logic [15:0] line [0:LINE_PIXELS-1];

  // per line out: its source line, and phase error and gain of each half
  int out_count = 0;
  int out_line [0:MAX_LINES-1];
  real out_phase [0:MAX_LINES-1][0:1];
  real out_gain [0:MAX_LINES-1][0:1];
  real out_offset [0:MAX_LINES-1];

  function automatic real mean_luma(int first, int last);
    int sum;
    sum = 0;
    for (int p = first; p <= last; p++)
      sum += int'(line[p][7:0]);
    return real'(sum) / real'(last - first + 1);
  endfunction

  // Source line of the line just out, from its tag; tags count lines modulo 16 and lines come out
  // in order.
  function automatic int line_number();
    int tag;
    int number;
    tag = int'((mean_luma(16, TAG_PIXELS - 16) - 30.0) / 12.0 + 0.5);
    number = last_line + 1;
    while (number % 16 != tag % 16)
      number++;
    return number;
  endfunction

  // Phase error (degrees) and gain of a half against the picture, from the mean Cb (even pixels)
  // and Cr (odd pixels) of each field, 48 pixels clear of its edges for the low-pass.
  real sum_cross;
  real sum_dot;
  real sum_wanted;
  real sum_decoded;

  function automatic void add_field(int first, int last, real hue);
    real cb;
    real cr;
    real want_cb;
    real want_cr;
    int count;
    cb = 0.0;
    cr = 0.0;
    count = 0;
    for (int p = first + 48; p + 1 <= last - 48; p += 2) begin
      cb += real'(line[p][15:8]);
      cr += real'(line[p + 1][15:8]);
      count++;
    end
    cb = cb / count - 128.0;
    cr = cr / count - 128.0;
    want_cb = CHROMA_SIZE * $sin(hue * PI / 180.0);
    want_cr = CHROMA_SIZE * $cos(hue * PI / 180.0);
    sum_cross += want_cr * cb - want_cb * cr;
    sum_dot += want_cb * cb + want_cr * cr;
    sum_wanted += want_cb * want_cb + want_cr * want_cr;
    sum_decoded += cb * cb + cr * cr;
  endfunction

  function automatic void judge_half(int half, output real phase, output real gain);
    sum_cross = 0.0;
    sum_dot = 0.0;
    sum_wanted = 0.0;
    sum_decoded = 0.0;
    if (src_picture == 1) begin
      add_field(half == 0 ? 352 : 2392, half == 0 ? 1447 : 3487, MAGENTA_HUE);
    end else begin
      for (int k = 0; k < BARS; k++)
        add_field(bar_first(half, k), bar_first(half, k) + BAR_PIXELS - 1, BAR_HUE[k]);
    end
    phase = $atan2(sum_cross, sum_dot) * 180.0 / PI;
    gain = $sqrt(sum_decoded / sum_wanted);
  endfunction

  // Mean Cb less mean Cr over the ramp, from windows with the same centre, so that the ramp itself
  // cancels
  localparam int RAMP_EDGE = 48;

  function automatic real ramp_offset();
    int first;
    int last;
    real cb;
    real cr;
    first = RAMP_FIRST + RAMP_EDGE;
    last = RAMP_FIRST + RAMP_PIXELS - RAMP_EDGE - 2;
    cb = 0.0;
    cr = 0.0;
    for (int p = first; p <= last; p += 2)
      cb += real'(line[p][15:8]);
    for (int p = first + 1; p <= last - 1; p += 2)
      cr += real'(line[p][15:8]);
    return cb / real'((last - first) / 2 + 1) - cr / real'((last - first) / 2);
  endfunction

  function automatic void line_out();
    int number;
    number = line_number();
    last_line = number;
    if (out_count >= MAX_LINES)
      return;
    out_line[out_count] = number;
    judge_half(0, out_phase[out_count][0], out_gain[out_count][0]);
    if (src_picture == 1)
      out_offset[out_count] = ramp_offset();
    else
      judge_half(1, out_phase[out_count][1], out_gain[out_count][1]);
    out_count++;
  endfunction

  // ---------------------------------------------------------------------------
  // Port monitors, judged at the falling edge

  bit cfg_pending = 1'b0;
  longint cfg_sent = 0;

  function automatic void watch_outputs();
    if (!rst_n)
      return;
    if ($isunknown(cfg_ack)) begin
      fail("cfg_ack unknown");
    end else if (cfg_ack) begin
      if (!cfg_pending)
        fail("cfg_ack without a request");
      cfg_pending = 1'b0;
    end else if (cfg_pending && cycle - cfg_sent > 8) begin
      fail("no cfg_ack within 8 cycles");
      cfg_pending = 1'b0;
    end

    if ($isunknown(pix_valid)) begin
      fail("pix_valid unknown");
    end else if (pix_valid) begin
      if ($isunknown({pix_sol, pix_eol, pix_data}))
        fail("unknown pixel or flags with pix_valid");
      if (pix_sol) begin
        if (line_open)
          fail($sformatf("pix_sol after %0d pixels of a line", line_pixels));
        line_open = 1'b1;
        line_pixels = 0;
      end else if (!line_open) begin
        fail("pixel outside a line");
      end
      if (line_pixels < LINE_PIXELS)
        line[line_pixels] = pix_data;
      line_pixels++;
      if (pix_eol) begin
        if (line_pixels != LINE_PIXELS)
          fail($sformatf("pix_eol on pixel %0d", line_pixels));
        line_open = 1'b0;
        lines_seen++;
        line_out();
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Cycle driver

  bit cfg_go = 1'b0;
  logic [7:0] cfg_go_addr = '0;
  logic [31:0] cfg_go_data = '0;

  task automatic step();
    @(negedge vclk);
    cycle++;
    watch_outputs();
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    if (cfg_go) begin
      cfg_valid = 1'b1;
      cfg_write = 1'b1;
      cfg_addr = cfg_go_addr;
      cfg_wdata = cfg_go_data;
      cfg_pending = 1'b1;
      cfg_sent = cycle;
      cfg_go = 1'b0;
    end
    adc_data = source_code(src_count);
    src_count++;
  endtask

  // ---------------------------------------------------------------------------
  // One run of the channel from reset

  function automatic string rate_name(int interval);
    string name;
    name = interval == T15 ? "15" : "12.5";
    return name;
  endfunction

  // Reset, release at a falling edge so that the next rising edge takes sample 0 of the source,
  // write CTRL enable_after cycles later and run for the given intervals. Returns the first line
  // on which chroma is judged.
  task automatic run_channel(int interval, int lines, real start_error, real ppm, int intervals, output int judged_from);
    longint enable_interval;
    longint counted;
    longint burst_interval;
    longint stop;
    src_interval = interval;
    src_lines = lines;
    src_phase = NCO_OFFSET + start_error / 360.0;
    src_step = 0.125 * (1.0 + ppm * 1.0e-6);
    out_count = 0;
    last_line = -1;
    line_open = 1'b0;
    cfg_pending = 1'b0;

    @(negedge vclk);
    rst_n = 1'b0;
    repeat (4) @(negedge vclk);
    rst_n = 1'b1;
    src_count = 0;
    adc_data = source_code(src_count);
    src_count++;

    repeat (1219) step();
    cfg_go = 1'b1;
    cfg_go_addr = CH_CTRL;
    cfg_go_data = interval == T12 ? 32'h7 : 32'h5;
    step();
    enable_interval = interval_of(src_count - 1);

    // the tenth burst from the sixth interval after the enable, and the first half A from there
    counted = 0;
    burst_interval = enable_interval + LOCK_INTERVALS;
    while (counted < ACQUISITION_BURSTS) begin
      burst_interval++;
      if (step_kind(int'(burst_interval % frame_intervals())) != KIND_VSYNC)
        counted++;
    end
    while (step_kind(int'(burst_interval % frame_intervals())) != KIND_A)
      burst_interval++;
    judged_from = line_of(burst_interval);

    stop = enable_interval + intervals;
    while (interval_of(src_count) < stop)
      step();
  endtask

  // ---------------------------------------------------------------------------
  // Carrier loop at the decision boundaries

  // Start errors from 1.2 degrees inside to 1.2 degrees past each boundary between a fine correction
  // and a quarter turn (45 degrees), and between a quarter and a half turn (135 degrees), on both
  // sides, in steps of 0.2 degrees at 15 frame/s and 0.4 degrees at 12.5 frame/s to keep the run
  // short. A quarter or half turn from next to the second boundary lands next to the first.
  // Subcarrier exact, colour bars.
  localparam int BAND_STEPS = 13;
  localparam real BAND_BOUNDARY [0:3] = '{45.0, -45.0, 135.0, -135.0};

  real worst_phase = 0.0;
  real worst_gain = 0.0;

  task automatic run_band();
    int intervals [0:1];
    intervals = '{T15, T12};
    src_picture = 0;
    foreach (intervals[r])
      for (int k = 0; k < 4 * BAND_STEPS; k++) begin
        int judged_from;
        int judged;
        real error;
        real worst;
        string where;
        if (r == 1 && k % BAND_STEPS % 2 == 1)
          continue;
        error = BAND_BOUNDARY[k / BAND_STEPS];
        error += (error > 0.0 ? 1.0 : -1.0) * (0.2 * (k % BAND_STEPS) - 1.2);
        where = $sformatf("%s frame/s, start error %.1f degrees", rate_name(intervals[r]), error);
        run_channel(intervals[r], 2, error, 0.0, 29, judged_from);
        judged = 0;
        worst = 0.0;
        for (int j = 0; j < out_count; j++) begin
          if (out_line[j] < judged_from)
            continue;
          judged++;
          for (int h = 0; h < 2; h++) begin
            real departure;
            departure = out_phase[j][h] < 0.0 ? -out_phase[j][h] : out_phase[j][h];
            if (departure > worst)
              worst = departure;
            if (departure > PHASE_TOLERANCE)
              fail($sformatf("%s: line %0d half %s, carrier phase error %.2f degrees", where, out_line[j],
                             h == 0 ? "A" : "B", out_phase[j][h]));
          end
        end
        $display("%s: %0d lines judged from line %0d, worst phase error %.2f degrees", where, judged, judged_from,
                 worst);
        if (judged < 2)
          fail($sformatf("%s: %0d lines judged, at least 2 expected", where, judged));
        if (worst > worst_phase)
          worst_phase = worst;
      end
    $display("FIGURE worst_phase_error_deg %.2f", worst_phase);
  endtask

  // ---------------------------------------------------------------------------
  // Chroma gain under lock

  // One wide magenta field, four lines a frame. Every line judged holds its gain within 1% of the
  // mean of the lines judged. Near 0 ppm the burst sums' error hardly moves from burst to burst,
  // so the gain is also held to 1% of its nominal value there.
  localparam int GAIN_CASES = 3;
  localparam real GAIN_PPM [0:GAIN_CASES-1] = '{200.0, -200.0, 3.0};
  localparam real GAIN_START [0:GAIN_CASES-1] = '{10.0, -70.0, 0.0};

  // The burst of each half A is 0.5% strong on even lines and weak on odd ones, less than the error
  // that the ADC codes leave in one burst's sum. Once settled, an update takes a quarter of an error
  // under 128, at most 4/1024 of gain, so two lines of a frame one reference burst apart differ by at
  // most 0.39%, plus up to 0.3% by which one field reads a line's gain near 0 ppm. An update that took
  // the whole error would follow the bursts by 1%. The first update after the judged line may still
  // take the whole error, so steps are judged from the line after next.
  localparam real BURST_SWING = 0.005;
  localparam real GAIN_STEP = 0.0075;

  // Cb and Cr come from the same arithmetic on the sine and cosine products, so over the ramp the
  // floors leave them the same offset. A line pair, one rising and one falling, cancels what the
  // filters make of the slope. Rounding leaves about 0.01 code in the mean over all pairs.
  localparam real OFFSET_TOLERANCE = 0.03;

  real worst_step = 0.0;

  task automatic run_gain();
    int intervals [0:1];
    real offset_sum;
    int offset_lines;
    intervals = '{T15, T12};
    src_picture = 1;
    src_burst_swing = BURST_SWING;
    offset_sum = 0.0;
    offset_lines = 0;
    foreach (intervals[r])
      for (int k = 0; k < GAIN_CASES; k++) begin
        int judged_from;
        int judged;
        real mean;
        real worst;
        string where;
        where = $sformatf("%s frame/s, %.0f ppm", rate_name(intervals[r]), GAIN_PPM[k]);
        run_channel(intervals[r], 4, GAIN_START[k], GAIN_PPM[k], 56, judged_from);
        judged = 0;
        mean = 0.0;
        for (int j = 0; j < out_count; j++)
          if (out_line[j] >= judged_from) begin
            judged++;
            mean += out_gain[j][0];
          end
        if (judged < 8) begin
          fail($sformatf("%s: %0d lines judged, at least 8 expected", where, judged));
          continue;
        end
        mean = mean / judged;
        worst = 0.0;
        for (int j = 0; j < out_count; j++) begin
          real departure;
          if (out_line[j] < judged_from)
            continue;
          departure = out_gain[j][0] / mean - 1.0;
          departure = departure < 0.0 ? -departure : departure;
          if (departure > worst)
            worst = departure;
          if (departure > GAIN_TOLERANCE)
            fail($sformatf("%s: line %0d chroma gain %.4f, %.2f%% from the mean %.4f", where, out_line[j],
                           out_gain[j][0], 100.0 * departure, mean));
        end
        $display("%s: %0d lines judged from line %0d, gain mean %.4f, worst departure %.2f%%", where, judged,
                 judged_from, mean, 100.0 * worst);
        for (int j = 0; j < out_count; j++)
          $display("  line %0d: gain %.4f, phase %.2f, ramp Cb - Cr %.4f", out_line[j], out_gain[j][0],
                   out_phase[j][0], out_offset[j]);
        if (GAIN_PPM[k] < 10.0 && GAIN_PPM[k] > -10.0 && (mean > 1.0 + GAIN_TOLERANCE || mean < 1.0 - GAIN_TOLERANCE))
          fail($sformatf("%s: chroma gain mean %.4f, more than 1%% from 1", where, mean));
        if (worst > worst_gain)
          worst_gain = worst;

        // gain steps between lines of a frame
        for (int j = 1; j < out_count; j++) begin
          real step;
          if (out_line[j] < judged_from + 2 || out_line[j - 1] != out_line[j] - 1 || out_line[j] % src_lines == 0)
            continue;
          step = out_gain[j][0] / out_gain[j - 1][0] - 1.0;
          step = step < 0.0 ? -step : step;
          if (step > worst_step)
            worst_step = step;
          if (step > GAIN_STEP)
            fail($sformatf("%s: chroma gain moves by %.2f%% from line %0d to line %0d", where, 100.0 * step,
                           out_line[j - 1], out_line[j]));
        end

        // ramp offsets of whole line pairs
        for (int j = 0; j + 1 < out_count; j++)
          if (out_line[j] >= judged_from && out_line[j + 1] == out_line[j] + 1) begin
            offset_sum += out_offset[j] + out_offset[j + 1];
            offset_lines += 2;
            j++;
          end
      end
    $display("FIGURE worst_gain_departure_pct %.2f", 100.0 * worst_gain);
    $display("FIGURE worst_gain_step_pct %.2f", 100.0 * worst_step);
    if (offset_lines < 40) begin
      fail($sformatf("%0d lines on the ramp, at least 40 expected", offset_lines));
    end else begin
      real offset;
      offset = offset_sum / offset_lines;
      $display("FIGURE ramp_cb_less_cr %.4f over %0d lines", offset, offset_lines);
      if (offset > OFFSET_TOLERANCE || offset < -OFFSET_TOLERANCE)
        fail($sformatf("mean Cb less mean Cr over the ramp %.4f code, not within %.2f", offset, OFFSET_TOLERANCE));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run

  initial begin
    real period_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "chroma_band";
    period_ns = 6.6138;
    if ($value$plusargs("period_ns=%f", period_ns))
      vclk_half = period_ns / 2.0;

    #0.1 rst_n = 1'b0;
    repeat (3) @(posedge vclk);

    case (test_name)
      "chroma_band": run_band();
      "chroma_gain": run_gain();
      default: fail({"unknown test ", test_name});
    endcase
    $display("%s: %0d errors, %0d lines, %0d cycles", test_name, errors, lines_seen, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #1;
    while (cycle < 10000000 && errors < 200)
      @(posedge vclk);
    fail("watchdog");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
