// Channel partition testbench: SEAM through the seam solve, and bist_ready in a BIST session
`timescale 1ns/1ps

module vdec_channel_gating_tb;

  // line format, in samples of a 15 frame/s line interval
  localparam int T15 = 2240;
  localparam int BLANK = 256;
  localparam int SYNC_TIP = 32;
  localparam int SYNC_END = 64;
  localparam int VSYNC_END = 1792;
  localparam int ACTIVE_FIRST = 232;
  localparam int ACTIVE_END = 2216;
  localparam int LINE_PIXELS = 3840;

  localparam int KIND_VSYNC = 0;
  localparam int KIND_BLANK = 1;
  localparam int KIND_A = 2;
  localparam int KIND_B = 3;

  // frame: three vertical sync intervals, two blanking intervals, then half A and half B of each line
  localparam int FRAME_BLANK = 2;
  localparam int FRAME_LINES = 4;
  localparam int FRAME_INTERVALS = 3 + FRAME_BLANK + 2 * FRAME_LINES;

  // flat grey in both halves, half B at 0.9 of half A's gain above blanking
  localparam real LUMA_LEVEL = 300.0;
  localparam real B_GAIN = 0.9;

  localparam logic [7:0] CH_CTRL = 8'h00;
  localparam logic [7:0] CH_STATUS = 8'h01;
  localparam logic [7:0] CH_SEAM = 8'h04;

  logic vclk = 1'b0;
  logic rst_n = 1'b1;
  real vclk_half = 3.3069;
  longint cycle = 0;
  string test_name = "seam";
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
  logic bist_mode = 1'b0;
  logic bist_valid = 1'b0;
  logic bist_write = 1'b0;
  logic [7:0] bist_addr = '0;
  logic bist_data = 1'b0;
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
    .bist_mode  (bist_mode),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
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

  int src_start = T15 - 200;
  longint src_count = 0;

  function automatic int interval_kind(int step);
    if (step < 3)
      return KIND_VSYNC;
    if (step < 3 + FRAME_BLANK)
      return KIND_BLANK;
    return (step - 3 - FRAME_BLANK) % 2 == 0 ? KIND_A : KIND_B;
  endfunction

  function automatic logic [9:0] source_code(longint count);
    longint position;
    int n;
    int step;
    int kind;
    real level;
    position = count + src_start;
    n = int'(position % T15);
    step = int'((position / T15) % FRAME_INTERVALS);
    kind = interval_kind(step);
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
      level = BLANK + (kind == KIND_B ? B_GAIN : 1.0) * LUMA_LEVEL;
    end
    return 10'(int'(level));
  endfunction

  function automatic int source_n();
    return int'((src_count + src_start) % T15);
  endfunction

  function automatic int source_step();
    return int'(((src_count + src_start) / T15) % FRAME_INTERVALS);
  endfunction

  // ---------------------------------------------------------------------------
  // Port monitors, judged at the falling edge

  bit cfg_pending = 1'b0;
  longint cfg_sent = 0;
  logic [31:0] cfg_last_read = '0;

  bit line_open = 1'b0;
  int line_pixels = 0;
  int lines_seen = 0;
  logic [15:0] line [0:LINE_PIXELS-1];

  function automatic void watch_outputs();
    if (!rst_n)
      return;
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

    if ($isunknown(pix_valid)) begin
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
  bit cfg_go_write = 1'b0;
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
      cfg_write = cfg_go_write;
      cfg_addr = cfg_go_addr;
      cfg_wdata = cfg_go_data;
      cfg_pending = 1'b1;
      cfg_sent = cycle;
      cfg_go = 1'b0;
    end
    adc_data = source_code(src_count);
    src_count++;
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

  // release at a falling edge, so that the next rising edge takes sample 0 of the source
  task automatic release_reset();
    rst_n = 1'b1;
    src_count = 0;
    adc_data = source_code(src_count);
    src_count++;
  endtask

  task automatic wait_source(int interval, int n, int limit);
    int waited;
    waited = 0;
    while (!(source_step() == interval && source_n() == n) && waited < limit) begin
      step();
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("source never reached interval %0d sample %0d", interval, n));
  endtask

  // ---------------------------------------------------------------------------
  // Seam solve of a whole line

  // A line's read start clears SEAM to gain 1.0 and offset 0. The solver starts once the 16th
  // overlap pixel of half B is summed and writes the offset 34 cycles later. That pixel lies at
  // sample 240 + 15 / 0.98 of the half-B interval and reaches line assembly about 35 cycles after
  // the ADC pin, so the offset changes at about n = 327. SEAM is read back to back from before
  // half B's first pixel, and must hold the cleared value in reads taken before n = 320 and the
  // solved one from n = 334 on. Half B comes at 0.9 of half A's gain, so the solved offset is not
  // 0, and the line is judged at its seam: half B's matched luma must equal half A's.
  localparam int SEAM_LINE = 1;
  localparam int POLL_FIRST = 250;
  localparam int POLL_LAST = 400;
  localparam int CLEARED_BEFORE = 320;
  localparam int SOLVED_FROM = 334;
  localparam int SEAM_READ_AT = 1200;
  localparam logic [31:0] SEAM_CLEARED = 32'h0000_4000;

  int line_index = -1;
  bit seam_line_checked = 1'b0;

  // mean luma of pixels first .. last of the captured line
  function automatic int mean_luma(int first, int last);
    int sum;
    sum = 0;
    for (int p = first; p <= last; p++)
      sum += int'(line[p][7:0]);
    return (sum + (last - first + 1) / 2) / (last - first + 1);
  endfunction

  function automatic void line_out();
    int luma_a;
    int luma_b;
    line_index++;
    if (line_index != SEAM_LINE)
      return;
    luma_a = mean_luma(1700, 1900);
    luma_b = mean_luma(1940, 2140);
    $display("line %0d: half A luma %0d, matched half B luma %0d", line_index, luma_a, luma_b);
    if (luma_b < luma_a - 1 || luma_b > luma_a + 1)
      fail($sformatf("line %0d: matched half B luma %0d, half A %0d", line_index, luma_b, luma_a));
    seam_line_checked = 1'b1;
  endfunction

  task automatic run_seam();
    logic [31:0] seam;
    logic [31:0] solved;
    int taken [$];
    logic [31:0] value [$];
    release_reset();
    steps(6);
    write_reg(CH_CTRL, 32'h5);

    // back-to-back reads through the start of half B, each taken in the cycle before its cfg_ack
    wait_source(3 + FRAME_BLANK + 2 * SEAM_LINE + 1, POLL_FIRST, 40000);
    while (source_n() < POLL_LAST) begin
      access(1'b0, CH_SEAM, 32'h0, seam);
      taken.push_back(source_n() - 1);
      value.push_back(seam);
    end

    wait_source(3 + FRAME_BLANK + 2 * SEAM_LINE + 1, SEAM_READ_AT, T15);
    access(1'b0, CH_SEAM, 32'h0, solved);
    $display("SEAM of line %0d: %h, read %0d times from n = %0d", SEAM_LINE, solved, taken.size(), taken[0]);
    if (solved[31:16] == 16'h0)
      fail($sformatf("SEAM %h of line %0d has no offset for half B at gain %.2f", solved, SEAM_LINE, B_GAIN));
    foreach (taken[k]) begin
      if (taken[k] < CLEARED_BEFORE && value[k] !== SEAM_CLEARED)
        fail($sformatf("SEAM %h at n = %0d of half B, before its overlap can be solved, expected %h", value[k],
                       taken[k], SEAM_CLEARED));
      if (taken[k] >= SOLVED_FROM && value[k] !== solved)
        fail($sformatf("SEAM %h at n = %0d of half B, expected the solved %h", value[k], taken[k], solved));
    end

    while (!seam_line_checked && cycle < 40000)
      step();
    if (!seam_line_checked)
      fail($sformatf("line %0d never came out", SEAM_LINE));
  endtask

  // ---------------------------------------------------------------------------
  // bist_ready through a BIST session

  // With ENABLE clear and line assembly idle, bist_ready stays high while bist_mode is high and
  // after it falls, and STATUS shows BIST_READY during the session.
  task automatic run_bist_idle();
    logic [31:0] status;
    int waited;
    release_reset();
    waited = 0;
    while (bist_ready !== 1'b1 && waited < 64) begin
      step();
      waited++;
    end
    if (bist_ready !== 1'b1)
      fail("bist_ready low 64 cycles after reset with ENABLE clear");

    // the banks' BIST port follows bist_mode two cycles late, with a guard cycle
    bist_mode = 1'b1;
    for (int k = 0; k < 70; k++) begin
      bist_valid = k >= 6;
      bist_write = k < 38;
      bist_addr = 8'(k % 32);
      bist_data = k[0];
      step();
      if (bist_ready !== 1'b1)
        fail($sformatf("bist_ready %b in cycle %0d of a BIST session with ENABLE clear", bist_ready, k));
    end
    bist_valid = 1'b0;
    bist_write = 1'b0;
    steps(4);
    if (bist_fail !== 4'h0)
      fail($sformatf("bist_fail %b after reads of the words just written", bist_fail));
    access(1'b0, CH_STATUS, 32'h0, status);
    if (status[3] !== 1'b1)
      fail($sformatf("STATUS %h in a BIST session with ENABLE clear, BIST_READY expected", status));
    steps(8);
    bist_mode = 1'b0;
    for (int k = 0; k < 16; k++) begin
      step();
      if (bist_ready !== 1'b1)
        fail($sformatf("bist_ready %b in cycle %0d after a BIST session with ENABLE clear", bist_ready, k));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run

  initial begin
    real period_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "seam";
    period_ns = 6.6138;
    if ($value$plusargs("period_ns=%f", period_ns))
      vclk_half = period_ns / 2.0;

    // rst_n low before the first edge and for a few edges
    #0.1 rst_n = 1'b0;
    repeat (3) @(posedge vclk);
    @(negedge vclk);

    case (test_name)
      "seam": run_seam();
      "bist_idle": run_bist_idle();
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
    while (cycle < 80000 && errors < 100)
      @(posedge vclk);
    fail("watchdog");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
