// Channel partition testbench: the line lock against half B's own level, resets, spurious syncs and
// the sync separator's level watchdog
`timescale 1ns/1ps

module vdec_channel_lock_tb;

  // line format, in samples of a 15 frame/s line interval
  localparam int T15 = 2240;
  localparam int BLANK = 256;
  localparam int SYNC_TIP = 32;
  localparam int SYNC_END = 64;
  localparam int VSYNC_END = 1792;
  localparam int ACTIVE_FIRST = 232;
  localparam int ACTIVE_END = 2216;
  localparam int PIXEL_ZERO = 240;
  localparam int B_FIRST = 1912;
  localparam int LINE_PIXELS = 3840;

  localparam int KIND_VSYNC = 0;
  localparam int KIND_BLANK = 1;
  localparam int KIND_A = 2;
  localparam int KIND_B = 3;

  // frame: three vertical sync intervals, three blanking intervals (src_blanks), then the lines
  localparam int FRAME_VSYNC = 3;
  localparam int FRAME_BLANK = 3;

  // active video: grey with eight bars a half, at the same samples in both halves
  localparam real GREY = 200.0;
  localparam real BAR = 600.0;
  localparam int BARS = 8;
  localparam int BAR_FIRST = 400;
  localparam int BAR_PITCH = 220;
  localparam int BAR_WIDTH = 110;
  localparam int RAMP = 16;
  localparam int EDGE_REACH = 24;

  localparam logic [7:0] CH_CTRL = 8'h00;
  localparam logic [7:0] CH_STATUS = 8'h01;
  localparam logic [7:0] CH_LINES = 8'h03;
  localparam logic [7:0] CH_PHASE_INC = 8'h06;

  localparam logic [23:0] INC_NOMINAL = 24'hFAE148;
  localparam int INC_TOLERANCE = 2;
  localparam real GRID_TOLERANCE = 0.01;

  logic vclk = 1'b0;
  logic rst_n = 1'b1;
  real vclk_half = 3.3069;
  longint cycle = 0;
  string test_name = "halfb_level";
  int errors = 0;
  longint cycle_limit = 3000000;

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
    .bist_addr  (8'h00),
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

  // The source runs on through every reset. src_n is the sample that the next step presents.
  longint src_count = 0;
  int src_n = 0;
  int src_step = 0;
  int src_frame = 0;
  bit src_alternate = 1'b1;
  int src_b_offset = 0;
  real src_b_gain = 1.0;
  int src_blanks = FRAME_BLANK;

  // a spurious sync in active video, with its own back porch and tag, at sample pulse_at
  int pulse_frame = -1;
  int pulse_step = -1;
  int pulse_at = 0;
  int pulse_tag = 0;

  function automatic int frame_lines(int frame);
    return src_alternate && frame % 2 == 0 ? 2 : 3;
  endfunction

  // a bare sync-tip pulse of SYNC_END samples at sample bare_at of intervals bare_step and
  // bare_step + 1 of frame bare_frame, and no sync at the start of the second of them
  int bare_frame = -1;
  int bare_step = -1;
  int bare_at = 0;

  function automatic int frame_intervals(int frame);
    return FRAME_VSYNC + src_blanks + 2 * frame_lines(frame);
  endfunction

  function automatic int step_kind(int step);
    if (step < FRAME_VSYNC)
      return KIND_VSYNC;
    if (step < FRAME_VSYNC + src_blanks)
      return KIND_BLANK;
    return (step - FRAME_VSYNC - src_blanks) % 2 == 0 ? KIND_A : KIND_B;
  endfunction

  // raised-cosine ramp over RAMP samples, whose spectrum has its first null at the subcarrier
  function automatic real ramp(int n, int centre);
    real x;
    x = real'(n - centre) + 0.5 * RAMP;
    if (x <= 0.0)
      return 0.0;
    if (x >= RAMP)
      return 1.0;
    return 0.5 - 0.5 * $cos(3.14159265358979 * x / RAMP);
  endfunction

  function automatic real picture_level(int n);
    real level;
    level = GREY;
    for (int k = 0; k < BARS; k++) begin
      int rise;
      rise = BAR_FIRST + k * BAR_PITCH;
      if (n > rise - RAMP && n < rise + BAR_WIDTH + RAMP)
        level = GREY + (BAR - GREY) * (ramp(n, rise) - ramp(n, rise + BAR_WIDTH));
    end
    return level;
  endfunction

  function automatic logic [9:0] source_code(longint count, int n, int kind);
    real level;
    int code;
    level = BLANK;
    if (kind == KIND_VSYNC) begin
      if (n < VSYNC_END)
        level = SYNC_TIP;
    end else if (n < SYNC_END) begin
      level = SYNC_TIP;
    end else if (n >= 96 && n < 176) begin
      level = BLANK + 64.0 * $sin(2.0 * 3.14159265358979 * real'(count % 8) / 8.0);
    end else if (n >= 176 && n < 208) begin
      level = BLANK + (kind == KIND_A ? 300 : kind == KIND_B ? 600 : 0);
    end else if (n >= ACTIVE_FIRST && n < ACTIVE_END && kind >= KIND_A) begin
      level = BLANK + picture_level(n);
    end

    if (src_frame == pulse_frame && src_step == pulse_step && n >= pulse_at && n < pulse_at + ACTIVE_FIRST) begin
      level = BLANK;
      if (n < pulse_at + SYNC_END)
        level = SYNC_TIP;
      else if (n >= pulse_at + 176 && n < pulse_at + 208)
        level = BLANK + pulse_tag;
    end

    if (src_frame == bare_frame && (src_step == bare_step || src_step == bare_step + 1)) begin
      if (src_step == bare_step + 1 && n < SYNC_END)
        level = BLANK;
      if (n >= bare_at && n < bare_at + SYNC_END)
        level = SYNC_TIP;
    end

    // the whole half-B interval at its own gain and offset
    if (kind == KIND_B)
      level = BLANK + src_b_gain * (level - BLANK) + src_b_offset;
    code = int'(level);
    if (code < 0)
      code = 0;
    if (code > 1023)
      code = 1023;
    return code[9:0];
  endfunction

  function automatic void source_next();
    adc_data = source_code(src_count, src_n, step_kind(src_step));
    src_count++;
    src_n++;
    if (src_n == T15) begin
      src_n = 0;
      src_step++;
      if (src_step == frame_intervals(src_frame)) begin
        src_step = 0;
        src_frame++;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Port monitors, judged at the falling edge

  bit cfg_pending = 1'b0;
  longint cfg_sent = 0;
  logic [31:0] cfg_last_read = '0;

  bit line_open = 1'b0;
  int line_pixels = 0;
  int lines_seen = 0;
  logic [7:0] luma [0:LINE_PIXELS-1];

  function automatic void watch_cfg();
    if (!rst_n) begin
      cfg_pending = 1'b0;
      return;
    end
    if ($isunknown(cfg_ack)) begin
      fail("cfg_ack unknown");
    end else if (cfg_ack) begin
      if (!cfg_pending)
        fail("cfg_ack without a request");
      cfg_last_read = cfg_rdata;
      cfg_pending = 1'b0;
    end else if (cfg_pending && cycle - cfg_sent > 8) begin
      fail("no cfg_ack within 8 cycles");
      cfg_pending = 1'b0;
    end
  endfunction

  // lines, in a process of their own, so that the line checks are not copied into every step
  always @(negedge vclk) begin
    if (!rst_n) begin
      line_open = 1'b0;
    end else if ($isunknown(pix_valid)) begin
      fail("pix_valid unknown");
    end else if (pix_valid) begin
      if (pix_sol) begin
        if (line_open)
          fail($sformatf("pix_sol after %0d pixels of a line", line_pixels));
        line_open = 1'b1;
        line_pixels = 0;
      end else if (!line_open) begin
        fail("pixel outside a line");
      end
      if (line_pixels < LINE_PIXELS)
        luma[line_pixels] = pix_data[7:0];
      line_pixels++;
      if (pix_eol) begin
        if (line_pixels != LINE_PIXELS)
          fail($sformatf("pix_eol on pixel %0d", line_pixels));
        line_open = 1'b0;
        lines_seen++;
        line_out();
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Cycle driver

  bit cfg_go = 1'b0;
  bit cfg_go_write = 1'b0;
  logic [7:0] cfg_go_addr = '0;
  logic [31:0] cfg_go_data = '0;

  task automatic step();
    @(negedge vclk);
    cycle++;
    watch_cfg();
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    if (cfg_go && rst_n) begin
      cfg_valid = 1'b1;
      cfg_write = cfg_go_write;
      cfg_addr = cfg_go_addr;
      cfg_wdata = cfg_go_data;
      cfg_pending = 1'b1;
      cfg_sent = cycle;
      cfg_go = 1'b0;
    end
    source_next();
  endtask

  task automatic steps(int count);
    repeat (count) step();
  endtask

  task automatic access(bit write, logic [7:0] addr, logic [31:0] data, output logic [31:0] read);
    cfg_go = 1'b1;
    cfg_go_write = write;
    cfg_go_addr = addr;
    cfg_go_data = data;
    step();
    while (cfg_pending)
      step();
    read = cfg_last_read;
  endtask

  task automatic write_reg(logic [7:0] addr, logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, addr, data, ignored);
  endtask

  // run until the next step presents sample n of interval step of a frame
  task automatic wait_source(int interval, int n);
    longint waited;
    waited = 0;
    while (!(src_step == interval && src_n == n) && waited < 200000) begin
      step();
      waited++;
    end
    if (waited >= 200000)
      fail($sformatf("source never reached interval %0d sample %0d", interval, n));
  endtask

  // rst_n low for the rising edges that take samples n - edges .. n - 1 of the interval
  task automatic reset_at(int interval, int n, int edges);
    wait_source(interval, n - edges);
    rst_n = 1'b0;
    steps(edges);
    rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Half B on half A's grid

  // Both halves carry the same bars at the same samples after their own sync, so when half B
  // lies on half A's grid its pixel q (line pixel 1,912 + q) sees what half A's pixel q sees.
  // Over the pixels around an edge, the luma normalized between grey and bar sums to the
  // distance from the edge to the end of the window, as the sync separator places its edges, so
  // the difference of the two sums is half B's shift against half A's grid in pixels. Half B's
  // luma is matched in gain and offset, which the normalization takes out.
  bit grid_judge = 1'b0;
  int grid_lines = 0;
  real grid_worst = 0.0;

  function automatic real mean_luma(int first, int last);
    int sum;
    sum = 0;
    for (int p = first; p <= last; p++)
      sum += int'(luma[p]);
    return real'(sum) / real'(last - first + 1);
  endfunction

  function automatic real edge_area(int base, int centre, real low, real high);
    real area;
    area = 0.0;
    for (int p = centre - EDGE_REACH; p <= centre + EDGE_REACH; p++)
      area += (real'(luma[base + p]) - low) / (high - low);
    return area;
  endfunction

  function automatic real half_shift();
    real low [2];
    real high [2];
    real shift;
    int base [2];
    base[0] = 0;
    base[1] = B_FIRST;
    for (int h = 0; h < 2; h++) begin
      int rise;
      rise = int'((BAR_FIRST + BAR_WIDTH / 2 - PIXEL_ZERO) * 0.98);
      low[h] = mean_luma(base[h] + rise - 90, base[h] + rise - 70);
      high[h] = mean_luma(base[h] + rise - 10, base[h] + rise + 10);
    end
    shift = 0.0;
    for (int k = 0; k < BARS; k++) begin
      int rise;
      int fall;
      real area_a;
      real area_b;
      rise = int'((BAR_FIRST + k * BAR_PITCH - PIXEL_ZERO) * 0.98);
      fall = int'((BAR_FIRST + k * BAR_PITCH + BAR_WIDTH - PIXEL_ZERO) * 0.98);
      area_a = edge_area(base[0], rise, low[0], high[0]);
      area_b = edge_area(base[1], rise, low[1], high[1]);
      shift += area_a - area_b;
      area_a = edge_area(base[0], fall, low[0], high[0]);
      area_b = edge_area(base[1], fall, low[1], high[1]);
      shift += area_b - area_a;
    end
    return shift / (2 * BARS);
  endfunction

  function automatic void line_out();
    real shift;
    if (!grid_judge)
      return;
    shift = half_shift();
    grid_lines++;
    if ((shift < 0.0 ? -shift : shift) > (grid_worst < 0.0 ? -grid_worst : grid_worst))
      grid_worst = shift;
    if (shift > GRID_TOLERANCE || shift < -GRID_TOLERANCE)
      fail($sformatf("half B of the line sent %0d intervals into frame %0d lies %.4f pixel off half A's grid",
                     src_step, src_frame, shift));
  endfunction

  // ---------------------------------------------------------------------------
  // Half B at its own offset and gain

  // Every interval is exactly 2,240 samples and ADAPT is off, so the taps never move and
  // PHASE_INC must read within 2 LSB of 0xFAE148 in every interval once the lock has settled,
  // through the vertical syncs too. PHASE_INC is read at n = 1,500 of every interval from the
  // second frame on, and every line's half B is held to half A's grid.
  localparam int SETTLE_FRAMES = 1;
  localparam int JUDGED_FRAMES = 4;
  localparam int READ_AT = 1500;

  task automatic halfb_case(int offset, real gain);
    logic [31:0] value;
    int deviation;
    int worst;
    int reads;
    int misses;
    int first_frame;
    src_b_offset = offset;
    src_b_gain = gain;
    grid_judge = 1'b0;
    grid_worst = 0.0;
    grid_lines = 0;

    // reset at the end of a frame's first vertical sync interval
    reset_at(0, T15 - 200, 4);
    steps(6);
    write_reg(CH_CTRL, 32'h1);

    first_frame = src_frame + SETTLE_FRAMES;
    while (src_frame < first_frame)
      step();
    grid_judge = 1'b1;
    worst = 0;
    reads = 0;
    misses = 0;
    while (src_frame < first_frame + JUDGED_FRAMES && errors < 100) begin
      wait_source(src_step, READ_AT);
      access(1'b0, CH_PHASE_INC, 32'h0, value);
      deviation = int'(value[23:0]) - int'(INC_NOMINAL);
      reads++;
      if ((deviation < 0 ? -deviation : deviation) > (worst < 0 ? -worst : worst))
        worst = deviation;
      if (deviation > INC_TOLERANCE || deviation < -INC_TOLERANCE) begin
        misses++;
        if (misses <= 4)
          fail($sformatf("half B %0d codes, gain %.2f: PHASE_INC %h in interval %0d of frame %0d, %0d LSB off %h",
                         offset, gain, value[23:0], src_step, src_frame, deviation, INC_NOMINAL));
      end
      while (src_n != 0)
        step();
    end
    access(1'b0, CH_STATUS, 32'h0, value);
    if (value[0] !== 1'b1)
      fail($sformatf("half B %0d codes, gain %.2f: STATUS %h, not locked", offset, gain, value));
    if (grid_lines < 2 * JUDGED_FRAMES)
      fail($sformatf("half B %0d codes, gain %.2f: only %0d lines judged", offset, gain, grid_lines));
    grid_judge = 1'b0;
    $display("half B %3d codes, gain %.2f: PHASE_INC worst %0d LSB off over %0d reads (%0d missed), half B grid worst %.4f pixel over %0d lines",
             offset, gain, worst, reads, misses, grid_worst, grid_lines);
  endtask

  task automatic run_halfb_level();
    src_alternate = 1'b1;
    halfb_case(-12, 1.0);
    halfb_case(-5, 1.0);
    halfb_case(-15, 1.0);
    halfb_case(0, 1.05);
    halfb_case(0, 0.80);
  endtask

  // ---------------------------------------------------------------------------
  // LINES after a reset at any sample of an interval

  // A locked channel with ENABLE set is reset for 5 cycles so that its first cycle high takes
  // sample n of an interval that a half A follows, and CTRL = 0x5 is written 290 cycles later.
  // Wherever the accumulator runs free after the reset, its index must not make a start of half
  // A of its own, so the dropped count read once the first line after the reset is out must be
  // the same as after the reset that ends at n = 185 in the same interval of the frame. The
  // sweep is in the last blanking interval, where the line after the reset comes out in the
  // same frame, and three cases are in the first half-B interval.
  localparam int RESET_EDGES = 5;
  localparam int LAST_BLANK = FRAME_VSYNC + FRAME_BLANK - 1;
  localparam int FIRST_B = FRAME_VSYNC + FRAME_BLANK + 1;
  localparam int CTRL_AFTER = 290;

  task automatic reset_case(int interval, int n, inout int reference);
    logic [31:0] value;
    int lines_before;
    longint waited;
    reset_at(interval, n, RESET_EDGES);
    steps(CTRL_AFTER - 1);
    write_reg(CH_CTRL, 32'h5);

    lines_before = lines_seen;
    waited = 0;
    while (lines_seen == lines_before && waited < 3 * T15 * frame_intervals(0)) begin
      step();
      waited++;
    end
    if (lines_seen == lines_before) begin
      fail($sformatf("reset ending at n = %0d of interval %0d: no line out", n, interval));
      return;
    end
    access(1'b0, CH_LINES, 32'h0, value);
    $display("reset ending at n = %3d of interval %0d: LINES %h, %0d dropped, %0d out", n, interval, value,
             value[31:16], value[15:0]);
    if (value[15:0] != 16'd1)
      fail($sformatf("reset ending at n = %0d of interval %0d: LINES %h after the first line out", n, interval, value));
    if (reference < 0)
      reference = int'(value[31:16]);
    else if (int'(value[31:16]) != reference)
      fail($sformatf("reset ending at n = %0d of interval %0d: LINES[31:16] = %0d, %0d after the reset ending at n = 185",
                     n, interval, value[31:16], reference));
  endtask

  task automatic run_reset_index();
    int reference;
    src_alternate = 1'b0;
    reset_at(0, T15 - 200, 4);
    steps(6);
    write_reg(CH_CTRL, 32'h5);
    while (lines_seen == 0 && cycle < 200000)
      step();
    if (lines_seen == 0)
      fail("no line before the first reset");

    reference = -1;
    reset_case(FIRST_B, 185, reference);
    reset_case(FIRST_B, 205, reference);
    reset_case(FIRST_B, 232, reference);

    reference = -1;
    reset_case(LAST_BLANK, 185, reference);
    reset_case(LAST_BLANK, 232, reference);
    for (int n = 188; n <= 224; n++)
      reset_case(LAST_BLANK, n, reference);
  endtask

  // ---------------------------------------------------------------------------
  // A spurious sync read as half A

  // A pulse as long as a sync comes at n = 1,000 of the first half B of a frame, followed by a
  // back porch and a tag. The lock rejects its edge, which is 1,000 samples off the period, and
  // the lines that follow are dropped until it holds again. With a half-A tag the pulse must not
  // add a line of its own, so LINES[31:16], cleared before the pulse and read two frames on, must
  // be the same as with a blanking tag.
  localparam int PULSE_AT = 1000;

  task automatic pulse_case(int tag, output int dropped);
    logic [31:0] value;
    int frame;
    frame = src_frame + 1;
    while (src_frame < frame)
      step();
    wait_source(FIRST_B - 1, 1000);
    write_reg(CH_LINES, 32'h0);
    pulse_frame = src_frame;
    pulse_step = FIRST_B;
    pulse_at = PULSE_AT;
    pulse_tag = tag;
    while (src_frame < frame + 2)
      step();
    wait_source(FIRST_B, 100);
    access(1'b0, CH_LINES, 32'h0, value);
    dropped = int'(value[31:16]);
    $display("spurious pulse with tag %0d: LINES %h, %0d dropped, %0d out", tag, value, value[31:16], value[15:0]);
    if (value[15:0] == 16'd0)
      fail($sformatf("spurious pulse with tag %0d: no line out two frames after it", tag));
  endtask

  task automatic run_spurious_a();
    int blank_dropped;
    int a_dropped;
    src_alternate = 1'b0;
    reset_at(0, T15 - 200, 4);
    steps(6);
    write_reg(CH_CTRL, 32'h5);
    while (lines_seen == 0 && cycle < 200000)
      step();
    if (lines_seen == 0)
      fail("no line before the pulses");

    pulse_case(0, blank_dropped);
    pulse_case(300, a_dropped);
    if (a_dropped != blank_dropped)
      fail($sformatf("a spurious pulse read as half A leaves %0d lines dropped, read as blanking %0d",
                     a_dropped, blank_dropped));
  endtask

  // ---------------------------------------------------------------------------
  // Lock back after the level watchdog

  // Frames of three vertical sync intervals, two blanking intervals and three lines. A bare pulse at
  // the sync tip level comes at sample P of a line's half A or half B, and again at sample P of the
  // next interval, whose own sync is missing, so the second pulse passes the one-period check and
  // sets the levels and the clamp to video. The watchdog runs out 16,384 samples after that update
  // and searches one line period for the tip. LOCKED must be set again at most 18 line intervals
  // after the update, which comes after the end of the second pulse, and stay set for the next three
  // frames, in which no line may be dropped (LINES is cleared at that deadline) and every half A that
  // starts must come out whole. Wherever the search ends 7 to 63 samples into a line interval, the
  // slicer has already confirmed the sync of that interval from the front porch on with the levels
  // that the search replaces; the cases place the search's end there and around it.
  localparam int WATCH_FRAMES = 3;
  localparam int WATCH_POLL = 500;
  localparam int WATCH_LIMIT = 18;

  task automatic watchdog_case(int at, bit in_b);
    logic [31:0] value;
    int frame;
    int first;
    longint pulse_end;
    longint deadline;
    longint fell;
    longint back;
    longint last_poll;
    int half_a_starts;
    int lines_before;
    bit locked;
    string place;
    place = $sformatf("pulses at n = %0d from half %s", at, in_b ? "B" : "A");

    reset_at(0, T15 - 200, 4);
    steps(6);
    write_reg(CH_CTRL, 32'h5);
    frame = src_frame + 2;
    while (src_frame < frame)
      step();
    access(1'b0, CH_STATUS, 32'h0, value);
    if (value[0] !== 1'b1) begin
      fail($sformatf("%s: not locked before the pulses, STATUS %h", place, value));
      return;
    end

    // the first half B, or the half A after it, and the next interval
    first = FRAME_VSYNC + src_blanks + (in_b ? 1 : 2);
    bare_frame = src_frame;
    bare_step = first;
    bare_at = at;
    wait_source(first + 1, at + SYNC_END);
    pulse_end = cycle;
    deadline = pulse_end + WATCH_LIMIT * T15;

    // LOCKED until the deadline: when it fell and when it was set again
    fell = -1;
    back = -1;
    while (cycle < deadline) begin
      last_poll = cycle;
      access(1'b0, CH_STATUS, 32'h0, value);
      if (value[0] !== 1'b1 && fell < 0)
        fell = cycle;
      if (value[0] === 1'b1 && fell >= 0 && back < 0)
        back = cycle;
      if (value[0] !== 1'b1)
        back = -1;
      while (cycle < last_poll + WATCH_POLL && cycle < deadline)
        step();
    end
    access(1'b0, CH_STATUS, 32'h0, value);
    locked = value[0] === 1'b1;
    write_reg(CH_LINES, 32'h0);
    lines_before = lines_seen;
    $display("%s: LOCKED fell %.2f and was back %.2f line intervals after the second pulse's end, %s at the deadline of %0d",
             place, fell < 0 ? -1.0 : real'(fell - pulse_end) / T15, back < 0 ? -1.0 : real'(back - pulse_end) / T15,
             locked ? "set" : "clear", WATCH_LIMIT);
    if (!locked)
      fail($sformatf("%s: LOCKED clear %0d line intervals after the level update", place, WATCH_LIMIT));

    // three frames: LOCKED held, no line dropped, every half A out whole
    half_a_starts = 0;
    frame = src_frame + WATCH_FRAMES;
    while (src_frame < frame) begin
      last_poll = cycle;
      access(1'b0, CH_STATUS, 32'h0, value);
      if (value[0] !== 1'b1 && locked) begin
        fail($sformatf("%s: LOCKED fell %.2f line intervals after the second pulse's end", place,
                       real'(cycle - pulse_end) / T15));
        locked = 1'b0;
      end
      while (cycle < last_poll + WATCH_POLL && src_frame < frame) begin
        step();
        if (src_n == 1 && step_kind(src_step) == KIND_A)
          half_a_starts++;
      end
    end
    // the last half A is still in line assembly
    steps(2 * T15);
    access(1'b0, CH_LINES, 32'h0, value);
    $display("%s: %0d half A started in %0d frames after the deadline, LINES %h, %0d lines seen", place,
             half_a_starts, WATCH_FRAMES, value, lines_seen - lines_before);
    if (value[31:16] != 16'd0)
      fail($sformatf("%s: %0d lines dropped after the deadline", place, value[31:16]));
    if (int'(value[15:0]) < half_a_starts)
      fail($sformatf("%s: %0d lines out for %0d half A after the deadline", place, value[15:0], half_a_starts));
    bare_frame = -1;
  endtask

  task automatic run_watchdog_dip();
    int at;
    src_alternate = 1'b0;
    src_blanks = 2;
    if ($value$plusargs("at=%d", at)) begin
      watchdog_case(at, 1'b1);
      watchdog_case(at, 1'b0);
      return;
    end
    // the search ends 34 and 25 samples after the slicer confirmed grey between two bars of a half A
    watchdog_case(875, 1'b0);
    watchdog_case(1100, 1'b0);
    // the search ends in a blanking interval
    watchdog_case(993, 1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Run

  initial begin
    real period_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "halfb_level";
    period_ns = 6.6138;
    if ($value$plusargs("period_ns=%f", period_ns))
      vclk_half = period_ns / 2.0;

    // rst_n low from before the first edge until the first case releases it
    #0.1 rst_n = 1'b0;
    @(negedge vclk);
    source_next();
    case (test_name)
      "halfb_level": run_halfb_level();
      "reset_index": run_reset_index();
      "spurious_a": run_spurious_a();
      "watchdog_dip": run_watchdog_dip();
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
    while (cycle < cycle_limit && errors < 100)
      @(posedge vclk);
    fail("watchdog");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
