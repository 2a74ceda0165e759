// Line assembly: joins the two halves of a line through the four banks
//
// Half A goes into banks 0 and 1 and half B into banks 2 and 3, four pixels to a word. The read of the
// joined 3,840-pixel line starts when the last word of half A is written and runs at 7 pixels in 8
// cycles, so it stays behind the half-B writes and reaches the overlap long after bank 2 is complete,
// reading banks 1 and 2 together there. Half-B luma is matched in gain and offset to half A, and the
// 16 overlap pixels are blended. A line starts only from a half A written whole under lock, and once
// started it always sends 3,840 pixels, with fill beyond the half-B pixels written under lock. A half A
// that begins while the line before still reads banks 0 and 1 is not written, and is dropped.
module line_assembly (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        bist_mode,
  input  logic        vid_valid,
  input  logic [15:0] vid_pixel,
  input  logic        vid_first,
  input  logic [1:0]  vid_half,
  input  logic        vid_locked,
  input  logic        vid_vsync,
  input  logic [9:0]  vid_sync_height,
  output logic        pix_valid,
  output logic [15:0] pix_data,
  output logic        pix_sol,
  output logic        pix_eol,
  output logic        pix_sof,
  output logic [3:0]  bank_men,
  output logic [3:0]  bank_wen,
  output logic [3:0]  bank_ren,
  output logic [7:0]  bank_addr0,
  output logic [7:0]  bank_addr1,
  output logic [7:0]  bank_addr2,
  output logic [7:0]  bank_addr3,
  output logic [63:0] bank_din0,
  output logic [63:0] bank_din1,
  output logic [63:0] bank_din2,
  output logic [63:0] bank_din3,
  input  logic [63:0] bank_dout0,
  input  logic [63:0] bank_dout1,
  input  logic [63:0] bank_dout2,
  input  logic [63:0] bank_dout3,
  output logic [63:0] bank_q0,
  output logic [63:0] bank_q1,
  output logic [63:0] bank_q2,
  output logic [63:0] bank_q3,
  output logic        line_active,
  output logic        idle,
  output logic        line_done,
  output logic        line_dropped,
  output logic [15:0] seam_gain,
  output logic [15:0] seam_offset,
  output logic [9:0]  height_a,
  output logic [9:0]  height_b
);

  localparam logic [1:0]  HALF_A         = 2'd1;
  localparam logic [1:0]  HALF_B         = 2'd2;
  localparam logic [10:0] HALF_LAST      = 11'd1927;
  localparam logic [10:0] OVERLAP_FIRST  = 11'd1912;
  localparam logic [11:0] LINE_LAST      = 12'd3839;
  localparam logic [9:0]  A_WORDS        = 10'd482;
  localparam logic [9:0]  B_FIRST_WORD   = 10'd478;
  localparam logic [15:0] FILL_PIXEL     = 16'h8010;

  typedef enum logic [1:0] {
    CAPTURE_IDLE,
    CAPTURE_A,
    CAPTURE_B
  } capture_t;

  // ---------------------------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------------------------

  capture_t    capture;
  logic [10:0] capture_count;
  logic        line_ready;
  logic        after_a;
  logic        b_expected;
  logic        line_busy;
  logic        start_line;
  logic [8:0]  b_words;

  // interval starts and capture continuation
  logic first_a;
  logic first_b;
  logic first_any;
  logic in_lock;
  logic keep_a;
  logic keep_b;
  logic begin_a;
  logic begin_b;
  logic take;
  logic take_b;
  logic [10:0] index;
  logic last;
  logic word_done;
  logic a_ends;
  logic a_complete;
  logic a_banks_read;

  assign first_any = vid_valid & vid_first & ~bist_mode;
  assign first_a   = first_any & (vid_half == HALF_A);
  assign first_b   = first_any & (vid_half == HALF_B);
  assign in_lock   = vid_locked & ~vid_vsync;

  assign keep_a  = (capture == CAPTURE_A) & in_lock & enable & (vid_half == HALF_A) & ~first_any & ~bist_mode;
  assign keep_b  = (capture == CAPTURE_B) & in_lock & (vid_half == HALF_B) & ~first_any & ~bist_mode;
  assign begin_a = first_a & in_lock & enable & ~a_banks_read;
  assign begin_b = first_b & in_lock & b_expected;

  assign take   = begin_a | begin_b | (vid_valid & (keep_a | keep_b));
  assign take_b = begin_b | (vid_valid & keep_b);
  assign index  = (begin_a | begin_b) ? 11'd0 : capture_count;

  assign last       = take & (index == HALF_LAST);
  assign word_done  = take & (index[1:0] == 2'd3);
  assign a_complete = last & ~take_b;

  // an attempt at half A ends here, whole or not
  assign a_ends = ((capture == CAPTURE_A) & ~keep_a) | a_complete | (first_a & ~begin_a);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= CAPTURE_IDLE;
    end else if (last) begin
      capture <= CAPTURE_IDLE;
    end else if (begin_a) begin
      capture <= CAPTURE_A;
    end else if (begin_b) begin
      capture <= CAPTURE_B;
    end else if (~keep_a & ~keep_b) begin
      capture <= CAPTURE_IDLE;
    end
  end

  // pixel index within the half
  logic count_load;
  logic count_clk;

  assign count_load = take | ((capture != CAPTURE_IDLE) & ~keep_a & ~keep_b);

  clock_gate u_count_gate (
    .clk     (clk),
    .en      (count_load),
    .test_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_count <= '0;
    end else if (take & ~last) begin
      capture_count <= index + 11'd1;
    end else begin
      capture_count <= '0;
    end
  end

  // line bookkeeping
  logic dropped_now;

  assign dropped_now = enable &
                       (((capture == CAPTURE_A) & ~keep_a) |
                        (first_a & ~in_lock) |
                        (first_a & a_banks_read) |
                        (first_b & ~after_a & (capture != CAPTURE_A)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_ready   <= 1'b0;
      after_a      <= 1'b0;
      b_expected   <= 1'b0;
      line_dropped <= 1'b0;
    end else if (bist_mode) begin
      line_ready   <= 1'b0;
      after_a      <= 1'b0;
      b_expected   <= 1'b0;
      line_dropped <= 1'b0;
    end else begin
      line_ready   <= a_complete | (line_ready & in_lock & enable & ~start_line);
      after_a      <= a_ends | (after_a & ~first_b & ~vid_vsync);
      b_expected   <= start_line | (b_expected & ~first_any & ~vid_vsync);
      line_dropped <= dropped_now;
    end
  end

  // word assembly: each lane of the write register loads its own pixel
  logic [15:0] write_lane0;
  logic [15:0] write_lane1;
  logic [15:0] write_lane2;
  logic [15:0] write_lane3;
  logic [3:0]  lane_load;
  logic        lane_clk0;
  logic        lane_clk1;
  logic        lane_clk2;
  logic        lane_clk3;

  assign lane_load[0] = take & (index[1:0] == 2'd0);
  assign lane_load[1] = take & (index[1:0] == 2'd1);
  assign lane_load[2] = take & (index[1:0] == 2'd2);
  assign lane_load[3] = take & (index[1:0] == 2'd3);

  clock_gate u_lane_gate0 (.clk(clk), .en(lane_load[0]), .test_en(scan_en), .gclk(lane_clk0));
  clock_gate u_lane_gate1 (.clk(clk), .en(lane_load[1]), .test_en(scan_en), .gclk(lane_clk1));
  clock_gate u_lane_gate2 (.clk(clk), .en(lane_load[2]), .test_en(scan_en), .gclk(lane_clk2));
  clock_gate u_lane_gate3 (.clk(clk), .en(lane_load[3]), .test_en(scan_en), .gclk(lane_clk3));

  always_ff @(posedge lane_clk0 or negedge rst_n) begin
    if (!rst_n) begin
      write_lane0 <= '0;
    end else begin
      write_lane0 <= vid_pixel;
    end
  end

  always_ff @(posedge lane_clk1 or negedge rst_n) begin
    if (!rst_n) begin
      write_lane1 <= '0;
    end else begin
      write_lane1 <= vid_pixel;
    end
  end

  always_ff @(posedge lane_clk2 or negedge rst_n) begin
    if (!rst_n) begin
      write_lane2 <= '0;
    end else begin
      write_lane2 <= vid_pixel;
    end
  end

  always_ff @(posedge lane_clk3 or negedge rst_n) begin
    if (!rst_n) begin
      write_lane3 <= '0;
    end else begin
      write_lane3 <= vid_pixel;
    end
  end

  // one write register serves all four banks, since only one bank is written in a cycle
  assign bank_din0 = {write_lane3, write_lane2, write_lane1, write_lane0};
  assign bank_din1 = {write_lane3, write_lane2, write_lane1, write_lane0};
  assign bank_din2 = {write_lane3, write_lane2, write_lane1, write_lane0};
  assign bank_din3 = {write_lane3, write_lane2, write_lane1, write_lane0};

  // half-B words written under lock
  logic b_words_load;
  logic b_words_clk;

  assign b_words_load = start_line | (word_done & take_b);

  clock_gate u_b_words_gate (
    .clk     (clk),
    .en      (b_words_load),
    .test_en (scan_en),
    .gclk    (b_words_clk)
  );

  always_ff @(posedge b_words_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_words <= '0;
    end else if (start_line) begin
      b_words <= '0;
    end else begin
      b_words <= b_words + 9'd1;
    end
  end

  // sync heights, taken as each half starts
  logic height_a_clk;
  logic height_b_clk;

  clock_gate u_height_a_gate (.clk(clk), .en(first_a), .test_en(scan_en), .gclk(height_a_clk));
  clock_gate u_height_b_gate (.clk(clk), .en(first_b), .test_en(scan_en), .gclk(height_b_clk));

  always_ff @(posedge height_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      height_a <= '0;
    end else begin
      height_a <= vid_sync_height;
    end
  end

  always_ff @(posedge height_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      height_b <= '0;
    end else begin
      height_b <= vid_sync_height;
    end
  end

  // overlap luma sums, one cycle behind the capture
  logic       overlap_valid;
  logic       overlap_b;
  logic       overlap_first;
  logic       overlap_last;
  logic [7:0] overlap_luma;
  logic       overlap_take;
  logic       overlap_clk;

  assign overlap_take = take & (take_b ? (index[10:4] == 7'd0) : (index >= OVERLAP_FIRST));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overlap_valid <= 1'b0;
    end else begin
      overlap_valid <= overlap_take;
    end
  end

  // The sample is read only under overlap_valid, which always comes from the same edge's overlap_take,
  // so between overlap pixels it may hold.
  clock_gate u_overlap_gate (.clk(clk), .en(overlap_take), .test_en(scan_en), .gclk(overlap_clk));

  always_ff @(posedge overlap_clk or negedge rst_n) begin
    if (!rst_n) begin
      overlap_b     <= 1'b0;
      overlap_first <= 1'b0;
      overlap_last  <= 1'b0;
      overlap_luma  <= '0;
    end else begin
      overlap_b     <= take_b;
      overlap_first <= take_b ? (index == 11'd0) : (index == OVERLAP_FIRST);
      overlap_last  <= take_b ? (index == 11'd15) : (index == HALF_LAST);
      overlap_luma  <= vid_pixel[7:0];
    end
  end

  logic [11:0] sum_a;
  logic [11:0] sum_b;
  logic        sum_a_clk;
  logic        sum_b_clk;
  logic        solve_start;

  clock_gate u_sum_a_gate (.clk(clk), .en(overlap_valid & ~overlap_b), .test_en(scan_en), .gclk(sum_a_clk));
  clock_gate u_sum_b_gate (.clk(clk), .en(overlap_valid & overlap_b), .test_en(scan_en), .gclk(sum_b_clk));

  always_ff @(posedge sum_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_a <= '0;
    end else begin
      sum_a <= (overlap_first ? 12'd0 : sum_a) + {4'd0, overlap_luma};
    end
  end

  always_ff @(posedge sum_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_b <= '0;
    end else begin
      sum_b <= (overlap_first ? 12'd0 : sum_b) + {4'd0, overlap_luma};
    end
  end

  // the solver starts once all 16 overlap pixels of half B are summed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_start <= 1'b0;
    end else begin
      solve_start <= overlap_valid & overlap_b & overlap_last & ~bist_mode;
    end
  end

  logic [15:0] gain;
  logic [15:0] offset;

  seam_solver u_solver (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .clear    (start_line | bist_mode),
    .start    (solve_start),
    .height_a (height_a),
    .height_b (height_b),
    .sum_a    (sum_a),
    .sum_b    (sum_b),
    .gain     (gain),
    .offset   (offset)
  );

  assign seam_gain   = gain;
  assign seam_offset = offset;

  // 16 + o for the correction stage
  logic signed [11:0] luma_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_base <= 12'sd16;
    end else begin
      luma_base <= 12'(offset) + 12'sd16;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------------------------

  logic        reading;
  logic [11:0] read_pixel;
  logic [2:0]  pace;
  logic [8:0]  b_word;
  logic        word_fill;
  logic        sof_pending;
  logic        line_sof;
  logic        line_end;

  assign start_line = line_ready & ~line_busy & enable & ~bist_mode;

  // pixel issue, 7 in every 8 cycles
  logic       issue;
  logic [1:0] lane;
  logic [9:0] word;
  logic       has_a;
  logic       has_b;
  logic       b_written;
  logic       word_start;
  logic       read_a;
  logic       read_b;
  logic       fill;
  logic [3:0] read_bank;

  assign issue      = reading & (pace != 3'd7) & ~bist_mode;
  assign lane       = read_pixel[1:0];
  assign word       = read_pixel[11:2];
  assign has_a      = word < A_WORDS;

  // Normally the read leaves banks 0 and 1 long before the next half A begins. It is still there
  // only when a half A follows a half A, and we do not write that half A at all, because the half A
  // after it would overwrite it before its read could start.
  assign a_banks_read = reading & has_a;
  assign has_b      = word >= B_FIRST_WORD;
  assign b_written  = b_word < b_words;
  assign word_start = issue & (lane == 2'd0);
  assign read_a     = word_start & has_a;
  assign read_b     = word_start & has_b & b_written;
  assign fill       = (lane == 2'd0) ? ~b_written : word_fill;

  assign read_bank[0] = read_a & ~word[8];
  assign read_bank[1] = read_a & word[8];
  assign read_bank[2] = read_b & ~b_word[8];
  assign read_bank[3] = read_b & b_word[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading     <= 1'b0;
      pace        <= '0;
      word_fill   <= 1'b0;
      sof_pending <= 1'b0;
      line_sof    <= 1'b0;
      line_busy   <= 1'b0;
    end else if (bist_mode) begin
      reading     <= 1'b0;
      pace        <= '0;
      word_fill   <= 1'b0;
      sof_pending <= 1'b0;
      line_sof    <= 1'b0;
      line_busy   <= 1'b0;
    end else begin
      pace        <= start_line ? 3'd0 : pace + 3'd1;
      word_fill   <= word_start ? ~b_written : word_fill;
      sof_pending <= vid_vsync | (sof_pending & ~start_line);
      if (start_line) begin
        reading   <= 1'b1;
        line_sof  <= sof_pending;
        line_busy <= 1'b1;
      end else begin
        if (issue & (read_pixel == LINE_LAST)) begin
          reading <= 1'b0;
        end
        if (line_end) begin
          line_busy <= 1'b0;
        end
      end
    end
  end

  // pixel and half-B word counters
  logic read_pixel_clk;
  logic b_word_clk;

  clock_gate u_read_pixel_gate (.clk(clk), .en(start_line | issue), .test_en(scan_en), .gclk(read_pixel_clk));
  clock_gate u_b_word_gate (
    .clk     (clk),
    .en      (start_line | (issue & (lane == 2'd3) & has_b)),
    .test_en (scan_en),
    .gclk    (b_word_clk)
  );

  always_ff @(posedge read_pixel_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pixel <= '0;
    end else begin
      read_pixel <= start_line ? 12'd0 : read_pixel + 12'd1;
    end
  end

  always_ff @(posedge b_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_word <= '0;
    end else begin
      b_word <= start_line ? 9'd0 : b_word + 9'd1;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Bank ports
  // ---------------------------------------------------------------------------------------------

  logic [3:0] write_bank;
  logic [3:0] address_load;
  logic [7:0] write_address;

  assign write_bank[0] = word_done & ~take_b & ~index[10];
  assign write_bank[1] = word_done & ~take_b & index[10];
  assign write_bank[2] = word_done & take_b & ~index[10];
  assign write_bank[3] = word_done & take_b & index[10];
  assign write_address = index[9:2];

  assign address_load = write_bank | read_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_men <= '0;
      bank_wen <= '0;
      bank_ren <= '0;
    end else begin
      bank_men <= write_bank | read_bank;
      bank_wen <= write_bank;
      bank_ren <= read_bank;
    end
  end

  logic address_clk0;
  logic address_clk1;
  logic address_clk2;
  logic address_clk3;

  clock_gate u_address_gate0 (.clk(clk), .en(address_load[0]), .test_en(scan_en), .gclk(address_clk0));
  clock_gate u_address_gate1 (.clk(clk), .en(address_load[1]), .test_en(scan_en), .gclk(address_clk1));
  clock_gate u_address_gate2 (.clk(clk), .en(address_load[2]), .test_en(scan_en), .gclk(address_clk2));
  clock_gate u_address_gate3 (.clk(clk), .en(address_load[3]), .test_en(scan_en), .gclk(address_clk3));

  always_ff @(posedge address_clk0 or negedge rst_n) begin
    if (!rst_n) begin
      bank_addr0 <= '0;
    end else begin
      bank_addr0 <= read_bank[0] ? word[7:0] : write_address;
    end
  end

  always_ff @(posedge address_clk1 or negedge rst_n) begin
    if (!rst_n) begin
      bank_addr1 <= '0;
    end else begin
      bank_addr1 <= read_bank[1] ? word[7:0] : write_address;
    end
  end

  always_ff @(posedge address_clk2 or negedge rst_n) begin
    if (!rst_n) begin
      bank_addr2 <= '0;
    end else begin
      bank_addr2 <= read_bank[2] ? b_word[7:0] : write_address;
    end
  end

  always_ff @(posedge address_clk3 or negedge rst_n) begin
    if (!rst_n) begin
      bank_addr3 <= '0;
    end else begin
      bank_addr3 <= read_bank[3] ? b_word[7:0] : write_address;
    end
  end

  // never a read and a write of one bank in one cycle
  bank_port_exclusive : assert property (@(posedge clk) rst_n |-> (bank_wen & bank_ren) == 4'b0);

  // ---------------------------------------------------------------------------------------------
  // Pixel pipeline
  // ---------------------------------------------------------------------------------------------

  // pixel tags, carried alongside the read through the macros
  typedef struct packed {
    logic       valid;
    logic [1:0] lane;
    logic       a_bank1;
    logic       b_bank3;
    logic       has_a;
    logic       has_b;
    logic       fill;
    logic [3:0] seam_step;
    logic       sol;
    logic       eol;
    logic       sof;
  } read_tag_t;

  read_tag_t tag0;
  read_tag_t tag1;
  read_tag_t tag2;
  read_tag_t tag3;

  assign tag0.valid     = issue;
  assign tag0.lane      = lane;
  assign tag0.a_bank1   = word[8];
  assign tag0.b_bank3   = b_word[8];
  assign tag0.has_a     = has_a;
  assign tag0.has_b     = has_b;
  assign tag0.fill      = fill;
  assign tag0.seam_step = read_pixel[3:0] + 4'd8;
  assign tag0.sol       = read_pixel == 12'd0;
  assign tag0.eol       = read_pixel == LINE_LAST;
  assign tag0.sof       = line_sof & (read_pixel == 12'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1 <= '0;
      tag2 <= '0;
      tag3 <= '0;
    end else begin
      tag1 <= tag0;
      tag2 <= tag1;
      tag3 <= tag2;
    end
  end

  // Read data lands here straight from the macros, which leave only about 1.2 ns of the cycle. A macro
  // holds its output until its next read, so each register loads only when its own bank's read issued
  // two cycles before (tag2 carries it). Under BIST all four run free for the collar's compare, and
  // bist_mode stays high until the last BIST read has landed.
  logic [3:0] read_arrives;
  logic       bank_q_clk0;
  logic       bank_q_clk1;
  logic       bank_q_clk2;
  logic       bank_q_clk3;

  assign read_arrives[0] = tag2.valid & (tag2.lane == 2'd0) & tag2.has_a & ~tag2.a_bank1;
  assign read_arrives[1] = tag2.valid & (tag2.lane == 2'd0) & tag2.has_a & tag2.a_bank1;
  assign read_arrives[2] = tag2.valid & (tag2.lane == 2'd0) & tag2.has_b & ~tag2.fill & ~tag2.b_bank3;
  assign read_arrives[3] = tag2.valid & (tag2.lane == 2'd0) & tag2.has_b & ~tag2.fill & tag2.b_bank3;

  clock_gate u_bank_q_gate0 (.clk(clk), .en(read_arrives[0] | bist_mode), .test_en(scan_en), .gclk(bank_q_clk0));
  clock_gate u_bank_q_gate1 (.clk(clk), .en(read_arrives[1] | bist_mode), .test_en(scan_en), .gclk(bank_q_clk1));
  clock_gate u_bank_q_gate2 (.clk(clk), .en(read_arrives[2] | bist_mode), .test_en(scan_en), .gclk(bank_q_clk2));
  clock_gate u_bank_q_gate3 (.clk(clk), .en(read_arrives[3] | bist_mode), .test_en(scan_en), .gclk(bank_q_clk3));

  always_ff @(posedge bank_q_clk0 or negedge rst_n) begin
    if (!rst_n) begin
      bank_q0 <= '0;
    end else begin
      bank_q0 <= bank_dout0;
    end
  end

  always_ff @(posedge bank_q_clk1 or negedge rst_n) begin
    if (!rst_n) begin
      bank_q1 <= '0;
    end else begin
      bank_q1 <= bank_dout1;
    end
  end

  always_ff @(posedge bank_q_clk2 or negedge rst_n) begin
    if (!rst_n) begin
      bank_q2 <= '0;
    end else begin
      bank_q2 <= bank_dout2;
    end
  end

  always_ff @(posedge bank_q_clk3 or negedge rst_n) begin
    if (!rst_n) begin
      bank_q3 <= '0;
    end else begin
      bank_q3 <= bank_dout3;
    end
  end

  // stage 3: pick the pixels out of the read words
  logic [63:0] word_a;
  logic [63:0] word_b;
  logic [15:0] select_a;
  logic [15:0] select_b;

  assign word_a   = tag3.a_bank1 ? bank_q1 : bank_q0;
  assign word_b   = tag3.b_bank3 ? bank_q3 : bank_q2;
  assign select_a = word_a[16 * tag3.lane +: 16];
  assign select_b = tag3.fill ? FILL_PIXEL : word_b[16 * tag3.lane +: 16];

  // pixel tags after the pick
  typedef struct packed {
    logic       valid;
    logic       has_a;
    logic [4:0] weight;
    logic       sol;
    logic       eol;
    logic       sof;
  } pixel_tag_t;

  pixel_tag_t tag4;
  pixel_tag_t tag5;
  pixel_tag_t tag6;
  pixel_tag_t tag7;

  typedef struct packed {
    logic valid;
    logic sol;
    logic eol;
    logic sof;
  } out_tag_t;

  out_tag_t tag8;
  out_tag_t tag9;

  logic [15:0] pixel_a4;
  logic [15:0] pixel_b4;
  logic        correct4;
  logic        correct5;
  logic        correct6;
  logic        pick_clk;

  // only real pixels reach the pipeline, so its data never carries a macro's unread output
  clock_gate u_pick_gate (.clk(clk), .en(tag3.valid), .test_en(scan_en), .gclk(pick_clk));

  always_ff @(posedge pick_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_a4 <= '0;
      pixel_b4 <= '0;
    end else begin
      pixel_a4 <= select_a;
      pixel_b4 <= select_b;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag4     <= '0;
      correct4 <= 1'b0;
      correct5 <= 1'b0;
      correct6 <= 1'b0;
    end else begin
      correct4     <= tag3.has_b & ~tag3.fill;
      correct5     <= correct4;
      correct6     <= correct5;
      tag4.valid   <= tag3.valid;
      tag4.has_a   <= tag3.has_a;
      tag4.weight  <= (tag3.has_a & tag3.has_b) ? {1'b0, tag3.seam_step} + 5'd1 : 5'd0;
      tag4.sol     <= tag3.sol;
      tag4.eol     <= tag3.eol;
      tag4.sof     <= tag3.sof;
    end
  end

  // stage 4: half-B luma times the gain, as two partial products
  logic signed [8:0]  luma_step;
  logic signed [17:0] product_low5;
  logic signed [17:0] product_high5;
  logic [15:0]        pixel_a5;
  logic [15:0]        pixel_b5;
  logic               stage5_clk;

  assign luma_step = $signed({1'b0, pixel_b4[7:0]}) - 9'sd16;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low5  <= '0;
      product_high5 <= '0;
      tag5          <= '0;
    end else begin
      product_low5  <= luma_step * $signed({1'b0, gain[7:0]});
      product_high5 <= luma_step * $signed({1'b0, gain[15:8]});
      tag5          <= tag4;
    end
  end

  // the pixel copies change only with a valid pixel, as the pick stage before them
  clock_gate u_stage5_gate (.clk(clk), .en(tag4.valid), .test_en(scan_en), .gclk(stage5_clk));

  always_ff @(posedge stage5_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_a5 <= '0;
      pixel_b5 <= '0;
    end else begin
      pixel_a5 <= pixel_a4;
      pixel_b5 <= pixel_b4;
    end
  end

  // stage 5: sum and round to whole codes
  logic signed [24:0] scaled;
  logic signed [10:0] luma_scaled6;
  logic [15:0]        pixel_a6;
  logic [15:0]        pixel_b6;
  logic               stage6_clk;

  assign scaled = 25'($signed({product_high5, 8'd0})) + 25'(product_low5) + 25'sd8192;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_scaled6 <= '0;
      tag6         <= '0;
    end else begin
      luma_scaled6 <= 11'(scaled >>> 14);
      tag6         <= tag5;
    end
  end

  clock_gate u_stage6_gate (.clk(clk), .en(tag5.valid), .test_en(scan_en), .gclk(stage6_clk));

  always_ff @(posedge stage6_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_a6 <= '0;
      pixel_b6 <= '0;
    end else begin
      pixel_a6 <= pixel_a5;
      pixel_b6 <= pixel_b5;
    end
  end

  // stage 6: add 16 + o and limit to 0 .. 255
  logic signed [12:0] luma_sum;
  logic [7:0]         luma_matched;
  logic [15:0]        pixel_a7;
  logic [15:0]        pixel_b7;
  logic               stage7_clk;

  assign luma_sum = 13'(luma_scaled6) + 13'(luma_base);

  always_comb begin
    if (luma_sum < 13'sd0) begin
      luma_matched = 8'd0;
    end else if (luma_sum > 13'sd255) begin
      luma_matched = 8'd255;
    end else begin
      luma_matched = luma_sum[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_b7 <= '0;
      tag7     <= '0;
    end else begin
      pixel_b7 <= correct6 ? {pixel_b6[15:8], luma_matched} : pixel_b6;
      tag7     <= tag6;
    end
  end

  // half-B luma may change here between pixels, with the gain and offset, so only half A is gated
  clock_gate u_stage7_gate (.clk(clk), .en(tag6.valid), .test_en(scan_en), .gclk(stage7_clk));

  always_ff @(posedge stage7_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_a7 <= '0;
    end else begin
      pixel_a7 <= pixel_a6;
    end
  end

  // stage 7: differences for the blend, out = A + ((B - A) * w + 8) / 16
  logic signed [8:0] luma_diff8;
  logic signed [8:0] chroma_diff8;
  logic [15:0]       pixel_base8;
  logic [4:0]        weight8;
  logic              seam7;

  // outside the overlap the half not read holds old or unknown data, which must not reach the sum
  assign seam7 = tag7.weight != 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_diff8   <= '0;
      chroma_diff8 <= '0;
      pixel_base8  <= '0;
      weight8      <= '0;
      tag8         <= '0;
    end else begin
      luma_diff8   <= seam7 ? $signed({1'b0, pixel_b7[7:0]}) - $signed({1'b0, pixel_a7[7:0]}) : 9'sd0;
      chroma_diff8 <= seam7 ? $signed({1'b0, pixel_b7[15:8]}) - $signed({1'b0, pixel_a7[15:8]}) : 9'sd0;
      pixel_base8  <= tag7.has_a ? pixel_a7 : pixel_b7;
      weight8      <= tag7.weight;
      tag8.valid   <= tag7.valid;
      tag8.sol     <= tag7.sol;
      tag8.eol     <= tag7.eol;
      tag8.sof     <= tag7.sof;
    end
  end

  // stage 8: weight the differences, w is 0 outside the overlap
  logic signed [14:0] luma_blend9;
  logic signed [14:0] chroma_blend9;
  logic [15:0]        pixel_base9;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_blend9   <= '0;
      chroma_blend9 <= '0;
      pixel_base9   <= '0;
      tag9          <= '0;
    end else begin
      luma_blend9   <= luma_diff8 * $signed({1'b0, weight8});
      chroma_blend9 <= chroma_diff8 * $signed({1'b0, weight8});
      pixel_base9   <= pixel_base8;
      tag9          <= tag8;
    end
  end

  // stage 9: round and add to the base pixel
  logic [7:0] luma_round;
  logic [7:0] chroma_round;
  logic               line_out;

  assign line_out = tag9.valid & ~bist_mode;

  assign luma_round   = 8'((luma_blend9 + 15'sd8) >>> 4);
  assign chroma_round = 8'((chroma_blend9 + 15'sd8) >>> 4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      pix_data  <= '0;
      pix_sol   <= 1'b0;
      pix_eol   <= 1'b0;
      pix_sof   <= 1'b0;
      line_done <= 1'b0;
    end else begin
      pix_valid <= line_out;
      pix_data  <= {pixel_base9[15:8] + chroma_round, pixel_base9[7:0] + luma_round};
      pix_sol   <= line_out & tag9.sol;
      pix_eol   <= line_end;
      pix_sof   <= line_out & tag9.sof;
      line_done <= line_end;
    end
  end

  assign line_end = line_out & tag9.eol;

  // ---------------------------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------------------------

  assign line_active = line_busy;
  assign idle        = (capture == CAPTURE_IDLE) & ~line_busy & ~line_ready;

endmodule
