--- a/tb/vdec_channel_tb.sv
+++ b/tb/vdec_channel_tb.sv
@@ -174,6 +174,14 @@
     return 128 + ((p / 300 + 2 * line + picture) % 5 - 2) * 24;
   endfunction
 
+  // equalizer runs: line tags in both halves, a lossy cable and half B at its own gain
+  bit eq_tags = 1'b0;
+  bit eq_cable = 1'b0;
+  real eq_cable_gain = 1.0;
+  int eq_cable_side = 0;
+  int eq_cable_centre = 1;
+  real eq_b_gain = 1.0;
+
   function automatic real source_level(longint count);
     longint position;
     int step;
@@ -222,6 +230,11 @@
       level = BLANK + picture_luma(src_picture, picture_line, p)
               + 2.0 * (picture_cb(src_picture, picture_line, p) - 128) * $sin(phase)
               + 2.0 * (picture_cr(src_picture, picture_line, p) - 128) * $cos(phase);
+      // tags at both ends, and a flat grey seam, whose overlap sums set the seam offset
+      if (eq_tags && (p < 256 || p >= LINE_PIXELS - 256))
+        level = BLANK + eq_tag_code(picture_line % 16);
+      if (eq_tags && p >= B_FIRST - 128 && p < HALF_PIXELS + 128)
+        level = BLANK + 300;
       if (kind == KIND_B)
         level = BLANK + src_b_gain * (level - BLANK) + src_b_offset;
     end
@@ -231,6 +244,8 @@
   function automatic logic [9:0] source_code(longint count);
     int code;
     code = int'(source_level(count));
+    if (eq_cable)
+      code = eq_cable_code(count);
     if (code < 0)
       code = 0;
     if (code > 1023)
@@ -1018,6 +1033,395 @@
       fail("pix_valid while bist_mode is high");
 
   // ---------------------------------------------------------------------------
+  // Equalizer steps
+
+  // Bounds. A tag mean may be 4 codes from its level, as the main bench allows. Each tip sample
+  // moves the DC gain by ten steps, which leaves it wandering between lines by that much, up to
+  // 2% at 8 LSBs (design plan, section Equalizer). A seam gain error scales half B's tag 15
+  // alike, so SEAM may depart from 1 / b (half B at gain b) by no more than the tag tolerance at
+  // that tag, 4 of 194 codes, nor half B's sync height from b times half A's by that share of 224.
+  localparam real EQ_TAG_BOUND = 4.0;
+  localparam real EQ_SEAM_BOUND = 100.0 * 4.0 / 194.0;
+  localparam real EQ_HEIGHT_BOUND = 224.0 * 4.0 / 194.0;
+
+  localparam int EQ_TAG = 0;
+  localparam int EQ_GAIN = 1;
+  localparam int EQ_SEAM = 2;
+  localparam int EQ_HEIGHT = 3;
+  localparam int EQ_FIGURES = 4;
+  localparam int EQ_SAMPLES = 128;
+
+  // registers are read clear of the training windows round the syncs, SEAM once its line's seam
+  // is solved
+  localparam int EQ_TAPS_AT = 200;
+  localparam int EQ_SEAM_AT = 600;
+
+  real eq_worst [0:EQ_FIGURES-1];
+  string eq_where [0:EQ_FIGURES-1];
+  int eq_samples [0:EQ_FIGURES-1];
+
+  // DC gain of each line, by cable, and SEAM and SYNC_HEIGHT of each line, judged once the line
+  // is seen at the pins, since a dropped line clears SEAM
+  real eq_gain [0:3][0:EQ_SAMPLES-1];
+  string eq_gain_where [0:3][0:EQ_SAMPLES-1];
+  int eq_gains [0:3];
+  int eq_cable_index = 0;
+  logic [31:0] eq_seam [0:EQ_SAMPLES-1];
+  logic [31:0] eq_height [0:EQ_SAMPLES-1];
+  int eq_seam_line [0:EQ_SAMPLES-1];
+  int eq_seams = 0;
+  bit eq_sent [0:EQ_SAMPLES-1];
+
+  // lines at the pins from line 0 of the measured frame on, in the order sent
+  bit eq_measuring = 1'b0;
+  bit eq_verbose = 1'b0;
+  longint eq_from = 0;
+  int eq_next_line = 0;
+  int eq_lines = 0;
+
+  function automatic int eq_tag_code(int tag);
+    for (int level = 0; level < 1024; level++)
+      if ((16 * 4096 + level * 1281 + 2048) >>> 12 >= 30 + 12 * tag)
+        return level;
+    return 0;
+  endfunction
+
+  function automatic real eq_cable_level(longint count);
+    real level;
+    longint position;
+    if (count < 0)
+      count = 0;
+    level = source_level(count);
+    position = count + src_start;
+    if (step_kind(int'((position / src_interval) % frame_intervals())) == KIND_B)
+      level = BLANK + eq_b_gain * (level - BLANK);
+    return level;
+  endfunction
+
+  function automatic int eq_cable_code(longint count);
+    real filtered;
+    filtered = (eq_cable_side * (eq_cable_level(count) + eq_cable_level(count - 2)) + eq_cable_centre * eq_cable_level(count - 1))
+               / (2 * eq_cable_side + eq_cable_centre);
+    return int'(BLANK + eq_cable_gain * (filtered - BLANK));
+  endfunction
+
+  function automatic int eq_clamped_tip();
+    return int'(BLANK + eq_cable_gain * (SYNC_TIP - BLANK)) - BLANK;
+  endfunction
+
+  // Source position as one growing number, as the main bench counts it
+  function automatic longint eq_position();
+    longint position;
+    position = src_count + src_start;
+    return (position / src_interval / frame_intervals() * 128 + (position / src_interval) % frame_intervals()) * 4096
+           + position % src_interval;
+  endfunction
+
+  function automatic longint eq_position_of(int frame, int kind, int line, int n);
+    int step;
+    step = kind == KIND_VSYNC ? 0 : kind == KIND_BLANK ? 3 : 3 + src_blank + 2 * line + (kind == KIND_B ? 1 : 0);
+    return (longint'(frame) * 128 + step) * 4096 + n;
+  endfunction
+
+  function automatic void eq_note(int figure, real value, string where);
+    eq_samples[figure]++;
+    if ((value < 0.0 ? -value : value) > (eq_worst[figure] < 0.0 ? -eq_worst[figure] : eq_worst[figure])) begin
+      eq_worst[figure] = value;
+      eq_where[figure] = where;
+    end
+  endfunction
+
+  // tag means of every line at the pins
+  int eq_pixel = 0;
+  int eq_sum_a = 0;
+  int eq_sum_b = 0;
+  bit eq_whole = 1'b0;
+  bit eq_line_open = 1'b0;
+  longint eq_line_start = 0;
+
+  always @(negedge vclk) begin
+    if (rst_n !== 1'b1) begin
+      eq_line_open = 1'b0;
+    end else if (pix_valid === 1'b1) begin
+      if (pix_sol === 1'b1) begin
+        eq_line_open = 1'b1;
+        eq_pixel = 0;
+        eq_sum_a = 0;
+        eq_sum_b = 0;
+        eq_line_start = eq_position();
+      end
+      if (eq_line_open) begin
+        if (eq_pixel >= 48 && eq_pixel < 208)
+          eq_sum_a += int'(pix_data[7:0]);
+        if (eq_pixel >= 3632 && eq_pixel < 3792)
+          eq_sum_b += int'(pix_data[7:0]);
+        if (eq_pixel == 3799)
+          eq_whole = pix_data !== FILL_PIXEL;
+        eq_pixel++;
+        if (pix_eol === 1'b1) begin
+          eq_line_open = 1'b0;
+          eq_line_out();
+        end
+      end
+    end
+  end
+
+  function automatic void eq_line_out();
+    int tag;
+    string where;
+    if (!eq_measuring || eq_line_start < eq_from)
+      return;
+    tag = eq_next_line % 16;
+    where = $sformatf("frame %0d line %0d", eq_next_line / src_lines, eq_next_line % src_lines);
+    if (eq_verbose)
+      $display("  EQ %s: tag %0d, means %.2f %.2f%s", where, tag, real'(eq_sum_a) / 160.0, real'(eq_sum_b) / 160.0,
+               eq_whole ? "" : ", no half B");
+    eq_note(EQ_TAG, real'(eq_sum_a) / 160.0 - (30 + 12 * tag), {where, " half A"});
+    if (eq_whole)
+      eq_note(EQ_TAG, real'(eq_sum_b) / 160.0 - (30 + 12 * tag), {where, " half B"});
+    if (eq_next_line < EQ_SAMPLES)
+      eq_sent[eq_next_line] = 1'b1;
+    eq_next_line++;
+    eq_lines++;
+  endfunction
+
+  task automatic eq_read_taps();
+    logic [31:0] data;
+    int sum;
+    int frame;
+    int line;
+    frame = int'(eq_position() >> 12) / 128;
+    line = (int'(eq_position() >> 12) % 128 - 3 - src_blank) / 2;
+    sum = 0;
+    for (int k = 0; k < 16; k++) begin
+      access(1'b0, CH_EQ_COEF + 8'(k), 32'h0, data);
+      sum += int'($signed(data[13:0]));
+    end
+    if (eq_verbose)
+      $display("  EQ frame %0d line %0d: DC gain %.4f", frame, line, real'(sum) / 4096.0);
+    if (eq_position() < eq_from || eq_gains[eq_cable_index] >= EQ_SAMPLES)
+      return;
+    eq_gain[eq_cable_index][eq_gains[eq_cable_index]] = real'(sum) / 4096.0;
+    eq_gain_where[eq_cable_index][eq_gains[eq_cable_index]] = $sformatf("frame %0d line %0d", frame, line);
+    eq_gains[eq_cable_index]++;
+  endtask
+
+  task automatic eq_read_seam();
+    logic [31:0] seam;
+    logic [31:0] height;
+    int picture_line;
+    picture_line = int'(eq_position() >> 12) / 128 * src_lines + (int'(eq_position() >> 12) % 128 - 3 - src_blank) / 2;
+    access(1'b0, CH_SEAM, 32'h0, seam);
+    access(1'b0, CH_SYNC_HEIGHT, 32'h0, height);
+    if (eq_verbose)
+      $display("  EQ frame %0d line %0d: SEAM %h SYNC_HEIGHT %0d %0d", picture_line / src_lines, picture_line % src_lines,
+               seam, height[9:0], height[25:16]);
+    if (eq_position() < eq_from || eq_seams >= EQ_SAMPLES)
+      return;
+    eq_seam[eq_seams] = seam;
+    eq_height[eq_seams] = height;
+    eq_seam_line[eq_seams] = picture_line;
+    eq_seams++;
+  endtask
+
+  // Starts the figures at line 0 of the given frame
+  task automatic eq_measure(int frame, bit keep_gains);
+    eq_from = eq_position_of(frame, KIND_A, 0, 0);
+    eq_next_line = frame * src_lines;
+    eq_lines = 0;
+    eq_seams = 0;
+    for (int k = 0; k < EQ_SAMPLES; k++)
+      eq_sent[k] = 1'b0;
+    if (!keep_gains)
+      for (int c = 0; c < 4; c++)
+        eq_gains[c] = 0;
+    for (int f = 0; f < EQ_FIGURES; f++) begin
+      eq_worst[f] = 0.0;
+      eq_where[f] = "";
+      eq_samples[f] = 0;
+    end
+    eq_measuring = 1'b1;
+  endtask
+
+  // Runs until the given frame, reading the taps once a line after its half-A sync and SEAM and
+  // SYNC_HEIGHT in its half B. EQ_STEP is switched to new_step at switch_at unless that is
+  // negative.
+  task automatic eq_run(int frame, longint switch_at, int new_step);
+    longint read_interval;
+    read_interval = -1;
+    while (eq_position() < eq_position_of(frame, KIND_VSYNC, 0, 100)) begin
+      int kind;
+      step();
+      kind = source_kind();
+      if (switch_at >= 0 && eq_position() >= switch_at) begin
+        write_reg(CH_EQ_STEP, 32'(new_step));
+        switch_at = -1;
+      end
+      if ((eq_position() >> 12) != read_interval && kind == KIND_A && source_n() >= EQ_TAPS_AT) begin
+        read_interval = eq_position() >> 12;
+        eq_read_taps();
+      end
+      if ((eq_position() >> 12) != read_interval && kind == KIND_B && source_n() >= EQ_SEAM_AT) begin
+        read_interval = eq_position() >> 12;
+        eq_read_seam();
+      end
+    end
+    while (line_open)
+      step();
+    steps(50);
+  endtask
+
+  // Ends the figures: every line from the measured one on must have come out
+  function automatic void eq_stop(int lines);
+    eq_measuring = 1'b0;
+    if (eq_lines < lines)
+      fail($sformatf("%0d measured lines at the pins, expected %0d", eq_lines, lines));
+    // half B at gain b gives hB = b * hA, so SEAM should read 1 / b
+    for (int k = 0; k < eq_seams; k++)
+      if (eq_seam_line[k] >= 0 && eq_seam_line[k] < EQ_SAMPLES && eq_sent[eq_seam_line[k]]) begin
+        string where;
+        where = $sformatf("frame %0d line %0d", eq_seam_line[k] / src_lines, eq_seam_line[k] % src_lines);
+        eq_note(EQ_SEAM, 100.0 * (real'(eq_seam[k][15:0]) / 16384.0 * eq_b_gain - 1.0), where);
+        eq_note(EQ_HEIGHT, real'(eq_height[k][25:16]) - eq_b_gain * real'(eq_height[k][9:0]), where);
+      end
+  endfunction
+
+  // The DC gain settles where the tip and the edges balance, which for a cable that eight taps
+  // cannot fully undo lies off the nominal gain. Its wander is therefore taken from the mean of
+  // the reads with each cable.
+  function automatic void eq_gain_wander();
+    for (int c = 0; c < 4; c++) begin
+      real settled;
+      settled = 0.0;
+      for (int k = 0; k < eq_gains[c]; k++)
+        settled += eq_gain[c][k] / eq_gains[c];
+      for (int k = 0; k < eq_gains[c]; k++)
+        eq_note(EQ_GAIN, 100.0 * (eq_gain[c][k] - settled), $sformatf("cable %0d %s", c, eq_gain_where[c][k]));
+    end
+  endfunction
+
+  function automatic void eq_figure(string name, int figure, string unit, real bound);
+    real value;
+    bit pass;
+    value = eq_worst[figure] < 0.0 ? -eq_worst[figure] : eq_worst[figure];
+    pass = eq_samples[figure] > 0 && value <= bound;
+    $display("FIGURE %s %.2f %s bound <= %.2f %s", name, value, unit, bound, pass ? "PASS" : "FAIL");
+    if (eq_samples[figure] == 0)
+      fail($sformatf("%s: nothing measured", name));
+    else
+      $display("  %s: worst %.2f at %s, %0d samples", name, eq_worst[figure], eq_where[figure], eq_samples[figure]);
+    if (!pass && eq_samples[figure] > 0)
+      fail($sformatf("%s %.2f %s at %s, bound %.2f", name, value, unit, eq_where[figure], bound));
+  endfunction
+
+  function automatic void eq_report(string part, int step_code);
+    eq_gain_wander();
+    eq_figure({part, "_tag_error"}, EQ_TAG, "codes", EQ_TAG_BOUND);
+    eq_figure({part, "_dc_gain"}, EQ_GAIN, "%", 100.0 * 10.0 * (1 << step_code) / 4096.0);
+    eq_figure({part, "_seam_gain"}, EQ_SEAM, "%", EQ_SEAM_BOUND);
+    eq_figure({part, "_sync_height"}, EQ_HEIGHT, "codes", EQ_HEIGHT_BOUND);
+  endfunction
+
+  // The lossy cable of the main bench's identical-channel run at four gains, half B at its own
+  // gain with two of them
+  task automatic eq_set_cable(int index);
+    real gains [0:3];
+    real b_gains [0:3];
+    gains = '{0.9, 0.93, 0.87, 0.95};
+    b_gains = '{1.0, 0.95, 1.0, 1.05};
+    eq_cable_index = index;
+    eq_cable = 1'b1;
+    eq_tags = 1'b1;
+    eq_cable_gain = gains[index];
+    eq_cable_side = 1;
+    eq_cable_centre = 4;
+    eq_b_gain = b_gains[index];
+  endtask
+
+  // Reset with the source at sample at of a line interval in vertical sync, 4.2 to 5.2 intervals
+  // before line 0, then the step
+  task automatic eq_reset(int at, int lines, int first_step, bit enable);
+    pulse_reset(1 + next_random(3));
+    set_source(T15, 3, lines, (at < 1800 ? T15 : 0) + at, 1);
+    release_reset();
+    write_reg(CH_EQ_STEP, 32'(first_step));
+    if (enable)
+      write_reg(CH_CTRL, 32'h5);
+  endtask
+
+  // One step (+eq_step=N) from a reset in vertical sync; then from the reset step, switched to N
+  // at a random place in the next frame. The finest step is meant for tracking and may take more
+  // than the first frame to acquire the cable, so the channel sends lines only from the second
+  // frame after a reset with it, and each part is judged over four frames after the first with
+  // its step.
+  task automatic run_eq_step();
+    int step_code;
+    int seed;
+    if ($value$plusargs("seed=%d", seed))
+      random_state = seed * 7919 + 1;
+    eq_verbose = $test$plusargs("verbose");
+    if (!$value$plusargs("eq_step=%d", step_code) || step_code < 0 || step_code > 3) begin
+      fail("test=eq_step needs +eq_step=0 .. 3");
+      return;
+    end
+    $display("EQ_STEP %0d, %0d LSBs", step_code, 1 << step_code);
+    eq_set_cable(1);
+
+    eq_reset(next_random(T15), 3, step_code, 1'b0);
+    eq_measure(1, 1'b0);
+    eq_run(1, -1, 0);
+    write_reg(CH_CTRL, 32'h5);
+    eq_run(5, -1, 0);
+    eq_stop(12);
+    eq_report("reset", step_code);
+
+    eq_reset(next_random(T15), 3, 1, 1'b1);
+    eq_measure(2, 1'b0);
+    eq_run(6, eq_position_of(1, KIND_BLANK, 0, 0) + (longint'(next_random(9)) << 12) + next_random(T15), step_code);
+    eq_stop(12);
+    eq_report("switch", step_code);
+  endtask
+
+  // 8 LSBs, with the reset swept across one line interval in 16 steps of 140 samples, at a
+  // random place within each and with the four cables in turn. Each reset is followed by the
+  // two lines of a frame.
+  localparam int EQ_SWEEP_RESETS = 16;
+
+  task automatic run_eq_sweep();
+    real worst [0:EQ_FIGURES-1];
+    string where [0:EQ_FIGURES-1];
+    int samples [0:EQ_FIGURES-1];
+    int seed;
+    if ($value$plusargs("seed=%d", seed))
+      random_state = seed * 7919 + 1;
+    eq_verbose = $test$plusargs("verbose");
+    for (int f = 0; f < EQ_FIGURES; f++) begin
+      worst[f] = 0.0;
+      samples[f] = 0;
+    end
+    for (int k = 0; k < EQ_SWEEP_RESETS; k++) begin
+      int at;
+      at = k * T15 / EQ_SWEEP_RESETS + next_random(T15 / EQ_SWEEP_RESETS);
+      eq_set_cable(k % 4);
+      eq_reset(at, 2, 3, 1'b1);
+      eq_measure(0, k > 0);
+      eq_run(1, -1, 0);
+      eq_stop(2);
+      for (int f = 0; f < EQ_FIGURES; f++) begin
+        samples[f] += eq_samples[f];
+        if ((eq_worst[f] < 0.0 ? -eq_worst[f] : eq_worst[f]) >= (worst[f] < 0.0 ? -worst[f] : worst[f])) begin
+          worst[f] = eq_worst[f];
+          where[f] = $sformatf("reset %0d at sample %0d, cable %0d, %s", k, at, k % 4, eq_where[f]);
+        end
+      end
+    end
+    eq_worst = worst;
+    eq_where = where;
+    eq_samples = samples;
+    eq_report("sweep", 3);
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Run
 
   initial begin
@@ -1043,6 +1447,8 @@
       "cfg": run_cfg();
       "tip_reset": run_tip_reset();
       "bist": run_bist();
+      "eq_step": run_eq_step();
+      "eq_sweep": run_eq_sweep();
       default: fail({"unknown test ", test_name});
     endcase
     $display("%s: %0d errors, %0d lines, %0d configuration accesses, %0d cycles", test_name, errors, lines_seen,
--- a/tb/vdec_tb.sv
+++ b/tb/vdec_tb.sv
@@ -683,6 +683,10 @@
     end
   end
 
+  // tag levels of every line, measured beside check_line in the equalizer runs
+  bit eq_tags = 1'b0;
+  int eq_record [0:3];
+
   task automatic take_word();
     int c;
     c = int'(out_chan);
@@ -722,7 +726,10 @@
       rx_open[c] = 1'b0;
       rx_lines[c]++;
       lines_since_clear[c]++;
+      eq_record[c] = rec_next[c];
       check_line(c);
+      if (eq_tags)
+        eq_measure_tags(c);
     end
   endtask
 
@@ -2561,6 +2568,480 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Equalizer steps
+
+  // Bounds. A tag mean may be 4 codes from its level, as decode_tag allows. Each tip sample
+  // moves the DC gain by ten steps, which leaves it wandering between lines by that much, up to
+  // 2% at 8 LSBs (design plan, section Equalizer). A seam gain error scales half B's tag 15
+  // alike, so SEAM may depart from 1 / b (half B at gain b) by no more than the tag tolerance at
+  // that tag, 4 of 194 codes, nor half B's sync height from b times half A's by that share of 224.
+  localparam real EQ_TAG_BOUND = 4.0;
+  localparam real EQ_SEAM_BOUND = 100.0 * 4.0 / 194.0;
+  localparam real EQ_HEIGHT_BOUND = 224.0 * 4.0 / 194.0;
+
+  localparam int EQ_TAG = 0;
+  localparam int EQ_GAIN = 1;
+  localparam int EQ_SEAM = 2;
+  localparam int EQ_HEIGHT = 3;
+  localparam int EQ_FIGURES = 4;
+
+  // Registers are read clear of the training windows round the syncs, SEAM once the seam of the
+  // line is solved. Sixteen taps take about 900 samples to read.
+  localparam int EQ_READ_FROM = 200;
+  localparam int EQ_SEAM_FROM = 600;
+  localparam int EQ_READ_TO = 1200;
+  localparam int EQ_READ_END = 2150;
+
+  localparam int EQ_GAIN_SAMPLES = 256;
+  localparam int EQ_SEAM_SAMPLES = 64;
+
+  real eq_worst [0:EQ_FIGURES-1];
+  string eq_where [0:EQ_FIGURES-1];
+  int eq_samples [0:EQ_FIGURES-1];
+  real eq_gain [0:3][0:EQ_GAIN_SAMPLES-1];
+  string eq_gain_where [0:3][0:EQ_GAIN_SAMPLES-1];
+  int eq_gains [0:3];
+  // SEAM and SYNC_HEIGHT of each line, judged once the line is seen on the stream, since a line
+  // that is dropped clears SEAM
+  logic [31:0] eq_seam [0:3][0:EQ_SEAM_SAMPLES-1];
+  logic [31:0] eq_height [0:3][0:EQ_SEAM_SAMPLES-1];
+  real eq_seam_b [0:3][0:EQ_SEAM_SAMPLES-1];
+  int eq_seam_line [0:3][0:EQ_SEAM_SAMPLES-1];
+  int eq_seams [0:3];
+  bit eq_sent [0:3][0:127];
+  longint eq_from [0:3];
+  longint eq_read_interval [0:3];
+  int eq_lines [0:3];
+  bit eq_reading = 1'b0;
+  bit eq_keep_gains = 1'b0;
+  bit eq_port_busy = 1'b0;
+
+  // The reading process and the run share the register port
+  task automatic eq_port_take();
+    while (eq_port_busy)
+      @(negedge rclk);
+    eq_port_busy = 1'b1;
+  endtask
+
+  function automatic void eq_port_give();
+    eq_port_busy = 1'b0;
+  endfunction
+
+  function automatic void eq_note(int figure, real value, string where);
+    eq_samples[figure]++;
+    if ((value < 0.0 ? -value : value) > (eq_worst[figure] < 0.0 ? -eq_worst[figure] : eq_worst[figure])) begin
+      eq_worst[figure] = value;
+      eq_where[figure] = where;
+    end
+  endfunction
+
+  // DC gain that puts the clamped sync tip of the channel's cable at -224
+  function automatic real eq_nominal_gain(int c);
+    return 224.0 / -clamped_level(c, SYNC_TIP - BLANK);
+  endfunction
+
+  // The DC gain settles where the tip and the edges balance, which for a cable that eight taps
+  // cannot fully undo lies off the nominal gain. Its wander is therefore taken from the mean of
+  // the channel's reads.
+  function automatic void eq_gain_wander();
+    for (int c = 0; c < 4; c++) begin
+      real settled;
+      settled = 0.0;
+      for (int k = 0; k < eq_gains[c]; k++)
+        settled += eq_gain[c][k] / eq_gains[c];
+      if (verbose && eq_gains[c] > 0)
+        $display("  channel %0d DC gain settled at %.4f over %0d reads, nominal %.4f", c, settled, eq_gains[c],
+                 eq_nominal_gain(c));
+      for (int k = 0; k < eq_gains[c]; k++)
+        eq_note(EQ_GAIN, 100.0 * (eq_gain[c][k] - settled), eq_gain_where[c][k]);
+    end
+  endfunction
+
+  function automatic int eq_line_index(int frame, int line);
+    return frame < 8 && line < 16 ? frame * 16 + line : 127;
+  endfunction
+
+  function automatic void eq_tag_level(int c, int r, string half, int first, int last);
+    int sum;
+    sum = 0;
+    for (int p = first; p < last; p++)
+      sum += int'(rx_pixels[c][p][7:0]);
+    eq_note(EQ_TAG, real'(sum) / (last - first) - (30 + 12 * rec_tag[c][r]),
+            $sformatf("channel %0d frame %0d line %0d half %s", c, rec_frame[c][r], rec_line[c][r], half));
+  endfunction
+
+  // Both tags of a line against the tag it was sent with. A line that check_line could not
+  // match is taken as the next one sent.
+  function automatic void eq_measure_tags(int c);
+    int r;
+    int fill_pixel;
+    r = rec_next[c] > eq_record[c] ? rec_next[c] - 1 : eq_record[c];
+    if (r >= rec_count[c])
+      return;
+    fill_pixel = LINE_PIXELS;
+    while (fill_pixel > 0 && rx_pixels[c][fill_pixel - 1] == FILL)
+      fill_pixel--;
+    eq_tag_level(c, r, "A", 48, 208);
+    if (fill_pixel >= 3800)
+      eq_tag_level(c, r, "B", 3632, 3792);
+    if (position_of(c, rec_frame[c][r], KIND_A, rec_line[c][r], 0) >= eq_from[c])
+      eq_lines[c]++;
+    eq_sent[c][eq_line_index(rec_frame[c][r], rec_line[c][r])] = 1'b1;
+  endfunction
+
+  function automatic bit eq_due(int c);
+    return eq_reading && gen_live[c] && (gen_kind[c] == KIND_A || gen_kind[c] == KIND_B) && gen_n[c] < EQ_READ_TO
+           && gen_n[c] >= (gen_kind[c] == KIND_B ? EQ_SEAM_FROM : EQ_READ_FROM)
+           && (gen_position(c) >> 12) != eq_read_interval[c];
+  endfunction
+
+  // One channel's registers once a line: the taps in half A, after its sync has trained, SEAM
+  // and SYNC_HEIGHT in half B, where both belong to the line
+  task automatic eq_sample(int c);
+    longint interval;
+    int kind;
+    int frame;
+    int line;
+    real b;
+    bit counted;
+    string where;
+    int values [0:15];
+    logic [31:0] seam;
+    logic [31:0] height;
+    eq_port_take();
+    interval = gen_position(c) >> 12;
+    if (!eq_due(c)) begin
+      eq_port_give();
+      return;
+    end
+    eq_read_interval[c] = interval;
+    kind = gen_kind[c];
+    frame = gen_frame[c];
+    line = gen_line[c];
+    b = line_b_gain[c];
+    counted = gen_position(c) >= eq_from[c];
+    where = $sformatf("channel %0d frame %0d line %0d", c, frame, line);
+    if (kind == KIND_B) begin
+      reg_rd(chan_reg(c, CH_SEAM), seam);
+      reg_rd(chan_reg(c, CH_SYNC_HEIGHT), height);
+    end else begin
+      read_coefficients(c, values);
+    end
+    eq_port_give();
+    if ((gen_position(c) >> 12) != interval || gen_n[c] >= EQ_READ_END)
+      fail($sformatf("%s: registers read too late in the interval", where));
+    if (verbose && kind == KIND_B)
+      $display("  EQ %s: SEAM %h SYNC_HEIGHT %0d %0d", where, seam, height[9:0], height[25:16]);
+    if (verbose && kind != KIND_B)
+      $display("  EQ %s: taps %0d %0d %0d %0d %0d %0d %0d %0d", where, values[0], values[1], values[2], values[3],
+               values[4], values[5], values[6], values[7]);
+    if (!counted)
+      return;
+    if (kind == KIND_B) begin
+      if (eq_seams[c] < EQ_SEAM_SAMPLES) begin
+        eq_seam[c][eq_seams[c]] = seam;
+        eq_height[c][eq_seams[c]] = height;
+        eq_seam_b[c][eq_seams[c]] = b;
+        eq_seam_line[c][eq_seams[c]] = eq_line_index(frame, line);
+        eq_seams[c]++;
+      end
+    end else if (eq_gains[c] < EQ_GAIN_SAMPLES) begin
+      int sum;
+      sum = 0;
+      for (int k = 0; k < 16; k++)
+        sum += values[k];
+      eq_gain[c][eq_gains[c]] = real'(sum) / 4096.0;
+      eq_gain_where[c][eq_gains[c]] = where;
+      eq_gains[c]++;
+    end
+  endtask
+
+  // Every channel in turn
+  task automatic eq_reader();
+    int next;
+    next = 0;
+    while (eq_reading) begin
+      for (int k = 0; k < 4; k++) begin
+        int c;
+        c = (next + k) % 4;
+        if (eq_due(c)) begin
+          eq_sample(c);
+          next = c + 1;
+          break;
+        end
+      end
+      @(posedge vclk);
+    end
+  endtask
+
+  // Figures count from line 0 of the given frame, tags from now on
+  task automatic eq_measure(int frame);
+    for (int c = 0; c < 4; c++) begin
+      eq_from[c] = position_of(c, frame, KIND_A, 0, 0);
+      eq_read_interval[c] = -1;
+      eq_lines[c] = 0;
+      if (!eq_keep_gains)
+        eq_gains[c] = 0;
+      eq_seams[c] = 0;
+      for (int k = 0; k < 128; k++)
+        eq_sent[c][k] = 1'b0;
+    end
+    for (int f = 0; f < EQ_FIGURES; f++) begin
+      eq_worst[f] = 0.0;
+      eq_where[f] = "";
+      eq_samples[f] = 0;
+    end
+    eq_tags = 1'b1;
+    eq_reading = 1'b1;
+    fork
+      eq_reader();
+    join_none
+  endtask
+
+  function automatic void eq_figure(string name, int figure, string unit, real bound);
+    real value;
+    bit pass;
+    value = eq_worst[figure] < 0.0 ? -eq_worst[figure] : eq_worst[figure];
+    pass = eq_samples[figure] > 0 && value <= bound;
+    $display("FIGURE %s %.2f %s bound <= %.2f %s", name, value, unit, bound, pass ? "PASS" : "FAIL");
+    if (eq_samples[figure] == 0)
+      fail($sformatf("%s: nothing measured", name));
+    else
+      $display("  %s: worst %.2f at %s, %0d samples", name, eq_worst[figure], eq_where[figure], eq_samples[figure]);
+    if (!pass && eq_samples[figure] > 0)
+      fail($sformatf("%s %.2f %s at %s, bound %.2f", name, value, unit, eq_where[figure], bound));
+  endfunction
+
+  // Ends the measurement once the lines of the frames before the given one are out
+  task automatic eq_stop(string part, int frame, int lines);
+    for (int c = 0; c < 4; c++)
+      wait_position(c, frame, KIND_VSYNC, 0, 100);
+    wait_stream_idle(50);
+    eq_reading = 1'b0;
+    eq_port_take();
+    eq_port_give();
+    eq_tags = 1'b0;
+    for (int c = 0; c < 4; c++)
+      if (eq_lines[c] < lines)
+        fail($sformatf("%s: channel %0d sent %0d measured lines, expected %0d", part, c, eq_lines[c], lines));
+
+    // half B at gain b gives hB = b * hA, so SEAM should read 1 / b
+    for (int c = 0; c < 4; c++)
+      for (int k = 0; k < eq_seams[c]; k++)
+        if (eq_sent[c][eq_seam_line[c][k]]) begin
+          string where;
+          real b;
+          b = eq_seam_b[c][k];
+          where = $sformatf("channel %0d frame %0d line %0d", c, eq_seam_line[c][k] / 16, eq_seam_line[c][k] % 16);
+          eq_note(EQ_SEAM, 100.0 * (real'(eq_seam[c][k][15:0]) / 16384.0 * b - 1.0), where);
+          eq_note(EQ_HEIGHT, real'(eq_height[c][k][25:16]) - b * real'(eq_height[c][k][9:0]), where);
+        end
+  endtask
+
+  // the wander of a step, in % of 1.0
+  function automatic real eq_gain_bound(int step);
+    return 100.0 * 10.0 * (1 << step) / 4096.0;
+  endfunction
+
+  function automatic void eq_report(string part, int step);
+    eq_gain_wander();
+    eq_figure({part, "_tag_error"}, EQ_TAG, "codes", EQ_TAG_BOUND);
+    eq_figure({part, "_dc_gain"}, EQ_GAIN, "%", eq_gain_bound(step));
+    eq_figure({part, "_seam_gain"}, EQ_SEAM, "%", EQ_SEAM_BOUND);
+    eq_figure({part, "_sync_height"}, EQ_HEIGHT, "codes", EQ_HEIGHT_BOUND);
+  endfunction
+
+  // The identical-channel run of test=vreset with the step as arguments: first_step from the
+  // reset on, and frame_step written at the start of the next frame unless it is negative. The
+  // disturbed next frame drops its first two lines, so the run goes on for one more frame.
+  task automatic run_twins_step(string part, int first_step, int frame_step);
+    for (int c = 0; c < 4; c++) begin
+      setup_channel(c, T15, 3, 3, T15, 60, 0.9, 1, 4);
+      gen_first_lines[c] = 2;
+      stretch_frame[c] = 1;
+      stretch_step[c] = 3;
+      stretch_samples[c] = 2;
+      nosync_frame[c] = 1;
+      nosync_step[c] = 5;
+      rec_next[c] = 0;
+      last_frame_out[c] = -1;
+      twin_count[c] = 0;
+      twin_whole[c] = 0;
+      void'(add_window(c, 0, vcycle + 1000 * T15, SETTLING));
+    end
+    for (int c = 1; c < 4; c++)
+      carrier_phase[c] = carrier_phase[0];
+
+    while (!(gen_step[0] == 1 && gen_n[0] >= 650))
+      @(posedge vclk);
+    #1.1 vrst_n = 1'b0;
+    repeat (20) @(posedge vclk);
+    #0.4 vrst_n = 1'b1;
+    twin_record = 1'b1;
+    reg_wr(CTRL, 32'hF);
+    for (int c = 0; c < 4; c++) begin
+      reg_wr(chan_reg(c, CH_EQ_STEP), 32'(first_step));
+      reg_wr(chan_reg(c, CH_CTRL), 32'h5);
+    end
+    eq_measure(frame_step < 0 ? 0 : 1);
+
+    wait_position(0, 1, KIND_VSYNC, 0, 10);
+    if (frame_step >= 0) begin
+      eq_port_take();
+      for (int c = 0; c < 4; c++)
+        reg_wr(chan_reg(c, CH_EQ_STEP), 32'(frame_step));
+      eq_port_give();
+    end
+    for (int c = 0; c < 4; c++)
+      carrier_phase[c] = carrier_phase[c] + 32'h5C71_C71C;
+    wait_position(0, 1, KIND_A, 1, 10);
+    for (int c = 0; c < 4; c++)
+      carrier_phase[c] = carrier_phase[c] - 32'h671C_71C7;
+
+    wait_position(0, 1, KIND_A, 2, 300);
+    eq_port_take();
+    for (int k = 0; k < 16; k++)
+      compare_twin_reg(CH_EQ_COEF + 8'(k), $sformatf("EQ_COEF%0d", k));
+    compare_twin_reg(CH_CTRL, "CTRL");
+    compare_twin_reg(CH_STATUS, "STATUS");
+    compare_twin_reg(CH_EQ_STEP, "EQ_STEP");
+    compare_twin_reg(CH_LINES, "LINES");
+    compare_twin_reg(CH_SEAM, "SEAM");
+    compare_twin_reg(CH_SYNC_HEIGHT, "SYNC_HEIGHT");
+    compare_twin_reg(CH_PHASE_INC, "PHASE_INC");
+    for (int c = 0; c < 4; c++) begin
+      expect_reg(LOST_WORDS + 16'(c), 32'h0, 32'hFFFF_FFFF, "no lost words with identical channels");
+      expect_reg(DROPPED + 16'(c), 32'h0, 32'hFFFF_FFFF, "no dropped lines with identical channels");
+    end
+    eq_port_give();
+    eq_stop(part, 3, frame_step < 0 ? 6 : 4);
+    eq_report(part, frame_step < 0 ? first_step : frame_step);
+    twin_record = 1'b0;
+    compare_twin_words();
+  endtask
+
+  // The probe of the identical channels: 8 LSBs from the reset, then 4 LSBs switched to 8 at the
+  // start of the next frame
+  task automatic run_eq_probe();
+    release_resets();
+    run_twins_step("probe_reset", 3, -1);
+    run_twins_step("probe_frame", 2, 3);
+  endtask
+
+  // The lossy cable of the identical-channel run at four gains, half B at its own gain on two
+  // of them. Channel c starts at sample at + 560 c of a line interval in vertical sync, 4.2 to
+  // 5.2 intervals before its line 0, which leaves it time to lock.
+  task automatic eq_channels(int lines, int at);
+    setup_channel(0, T15, lines, 3, 0, 60, 0.9, 1, 4);
+    setup_channel(1, T15, lines, 3, 0, -200, 0.93, 1, 4);
+    setup_channel(2, T15, lines, 3, 0, 150, 0.87, 1, 4);
+    setup_channel(3, T15, lines, 3, 0, -90, 0.95, 1, 4);
+    b_gain[1] = 0.95;
+    b_gain[3] = 1.05;
+    for (int c = 0; c < 4; c++) begin
+      gen_n[c] = (at + 560 * c) % T15;
+      gen_step[c] = gen_n[c] < 1800 ? 1 : 0;
+      rec_next[c] = 0;
+      last_frame_out[c] = -1;
+      void'(add_window(c, 0, vcycle + 1000 * T15, SETTLING));
+    end
+  endtask
+
+  // vrst_n at once, then the step for every channel, and the channels enabled
+  task automatic eq_reset(int step, bit enable);
+    #1.1 vrst_n = 1'b0;
+    repeat (20) @(posedge vclk);
+    #0.4 vrst_n = 1'b1;
+    reg_wr(CTRL, 32'hF);
+    for (int c = 0; c < 4; c++) begin
+      reg_wr(chan_reg(c, CH_EQ_STEP), 32'(step));
+      if (enable)
+        reg_wr(chan_reg(c, CH_CTRL), 32'h5);
+    end
+  endtask
+
+  // One step (+eq_step=N) from a reset in vertical sync; then from the reset step, switched to N
+  // at a random place in the next frame. The finest step is meant for tracking and may take more
+  // than the first frame to acquire the cable, so the channels send lines only from the second
+  // frame after a reset with it, and each part is judged over four frames after the first with
+  // its step.
+  task automatic run_eq_step();
+    int step;
+    longint target;
+    if (!$value$plusargs("eq_step=%d", step) || step < 0 || step > 3) begin
+      fail("test=eq_step needs +eq_step=0 .. 3");
+      return;
+    end
+    release_resets();
+    $display("EQ_STEP %0d, %0d LSBs", step, 1 << step);
+
+    eq_channels(3, next_random(T15));
+    eq_reset(step, 1'b0);
+    eq_measure(1);
+    for (int c = 0; c < 4; c++) begin
+      wait_position(c, 1, KIND_VSYNC, 0, 100);
+      eq_port_take();
+      reg_wr(chan_reg(c, CH_CTRL), 32'h5);
+      eq_port_give();
+    end
+    eq_stop("reset", 5, 12);
+    eq_report("reset", step);
+
+    eq_channels(3, next_random(T15));
+    eq_reset(1, 1'b1);
+    eq_measure(2);
+    target = (longint'(1) * 128 + 3 + next_random(9)) * 4096 + next_random(T15);
+    while (gen_position(0) < target)
+      @(posedge vclk);
+    if (verbose)
+      $display("  EQ_STEP switched in frame 1 interval %0d sample %0d", gen_step[0], gen_n[0]);
+    eq_port_take();
+    for (int c = 0; c < 4; c++)
+      reg_wr(chan_reg(c, CH_EQ_STEP), 32'(step));
+    eq_port_give();
+    eq_stop("switch", 6, 12);
+    eq_report("switch", step);
+  endtask
+
+  // 8 LSBs, with the reset swept across one line interval in 16 steps of 140 samples, at a
+  // random place within each. Each reset is followed by the two lines of a frame.
+  localparam int EQ_SWEEP_RESETS = 16;
+
+  task automatic run_eq_sweep();
+    real worst [0:EQ_FIGURES-1];
+    string where [0:EQ_FIGURES-1];
+    int samples [0:EQ_FIGURES-1];
+    for (int f = 0; f < EQ_FIGURES; f++) begin
+      worst[f] = 0.0;
+      samples[f] = 0;
+    end
+    release_resets();
+    for (int k = 0; k < EQ_SWEEP_RESETS; k++) begin
+      int at;
+      at = k * T15 / EQ_SWEEP_RESETS + next_random(T15 / EQ_SWEEP_RESETS);
+      eq_channels(2, at);
+      eq_reset(3, 1'b1);
+      eq_keep_gains = k > 0;
+      eq_measure(0);
+      eq_stop($sformatf("reset %0d", k), 1, 2);
+      if (verbose)
+        $display("  reset %0d at sample %0d: tag %.2f, gain %.2f, seam %.2f, height %.2f", k, at, eq_worst[EQ_TAG],
+                 eq_worst[EQ_GAIN], eq_worst[EQ_SEAM], eq_worst[EQ_HEIGHT]);
+      for (int f = 0; f < EQ_FIGURES; f++) begin
+        samples[f] += eq_samples[f];
+        if ((eq_worst[f] < 0.0 ? -eq_worst[f] : eq_worst[f]) >= (worst[f] < 0.0 ? -worst[f] : worst[f])) begin
+          worst[f] = eq_worst[f];
+          where[f] = $sformatf("reset %0d, %s", k, eq_where[f]);
+        end
+      end
+    end
+    eq_worst = worst;
+    eq_where = where;
+    eq_samples = samples;
+    eq_report("sweep", 3);
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Main
 
   initial begin
@@ -2649,6 +3130,9 @@
       "disable": run_disable();
       "exact": run_exact();
       "resync": run_resync();
+      "eq_probe": run_eq_probe();
+      "eq_step": run_eq_step();
+      "eq_sweep": run_eq_sweep();
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
