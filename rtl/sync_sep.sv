// Sync separator on the equalized signal.
// We slice half-way between the measured sync tip and blanking, confirm a sync once the signal
// has stayed below the slice for 32 samples, and place its falling edge to a sixteenth of a
// sample from the area under the edge, by a serial division. A sample count n from that edge
// places the measurement windows, the clamp window and the equalizer's training gates, and the
// edge is reported at n = 100. If no sync has set the levels for 16,384 samples we drop lock and
// take the levels afresh from the lowest sample of one line period.
module sync_sep #(
  parameter int ADC_LEAD = 7
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic signed [10:0] equalized,
  input  logic               rate,
  input  logic               edge_steady,
  output logic               train_en,
  output logic               train_tip,
  output logic               clamp_gate,
  output logic               clamp_last,
  output logic               edge_valid,
  output logic signed [5:0]  edge_fraction,
  output logic               half_valid,
  output logic [1:0]         interval_half,
  output logic [9:0]         sync_height,
  output logic               vsync,
  output logic               sync_missing,
  output logic               sync_seen,
  output logic               reference_interval
);

  localparam int CONFIRM_RUN   = 32;
  localparam int VSYNC_RUN     = 512;
  localparam int TIP_FIRST     = 16;
  localparam int TIP_LAST      = 47;
  localparam int TRAIN_FIRST   = 32;
  localparam int PORCH_LEAD    = 8;
  localparam int RISE          = 64;
  localparam int RISE_LIMIT    = 72;
  localparam int TRAIN_LAST    = 95;
  localparam int BLANK_FIRST   = 72;
  localparam int BLANK_LAST    = 87;
  localparam int CLAMP_FIRST   = 72;
  localparam int CLAMP_LAST    = 95;
  localparam int BROAD_FIRST   = 1800;
  localparam int BROAD_LAST    = 1823;
  localparam int TAG_FIRST     = 176;
  localparam int TAG_LAST      = 207;
  localparam int MISSING_SLACK = 48;
  localparam int PERIOD_SLACK  = 8;
  localparam int DIVIDE_START  = 90;
  localparam int EDGE_REPORT   = 100;
  localparam int TAG_LOW       = 150 * 32;
  localparam int TAG_HIGH      = 450 * 32;

  logic signed [10:0] threshold;
  logic signed [10:0] tip_level;
  logic [15:0]        tip_sum;
  logic signed [10:0] tip_mean;
  logic signed [10:0] blank_level;
  logic signed [10:0] previous;
  logic               low;
  logic               low_previous;
  logic [10:0]        run;
  logic [11:0]        count;
  logic               falling;
  logic               confirm;

  assign threshold = 11'((12'(tip_level) + 12'(blank_level)) >>> 1);
  assign low       = equalized < threshold;
  assign falling   = low && !low_previous;
  assign confirm   = low && run == 11'(CONFIRM_RUN - 1);

  // slicer history and low run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous     <= '0;
      low_previous <= 1'b0;
      run          <= '0;
    end else begin
      previous     <= equalized;
      low_previous <= low;
      if (!low) begin
        run <= '0;
      end else if (run != '1) begin
        run <= run + 11'd1;
      end
    end
  end

  // sample count from the sync start
  logic [11:0] nominal;
  logic [11:0] missing_count;

  assign nominal       = rate ? 12'd2688 : 12'd2240;
  assign missing_count = nominal + 12'(MISSING_SLACK);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '1;
    end else if (confirm) begin
      count <= 12'(CONFIRM_RUN);
    end else if (count != '1) begin
      count <= count + 12'd1;
    end
  end

  // edge time from the area under the edge
  // Over the 8 samples from 3 before the last high one, the drop below 0 sums to
  // (t0 + 4.5 - crossing) tip levels for any band-limited edge, whereas a line through the two
  // samples either side of the slice errs by an amount that depends on the sub-sample phase.
  // The front porch before the edge was clamped to 0 with its own interval's level, but the tip
  // after it may sit elsewhere when the halves differ in gain and offset, so we divide by this
  // pulse's own tip mean. A broad pulse has one too, although its levels are never taken.
  typedef enum logic [1:0] {AREA_IDLE, AREA_SUM, AREA_DIVIDE} area_state_t;

  area_state_t        area_state;
  logic signed [10:0] older [3];
  logic signed [14:0] area_sum;
  logic signed [14:0] edge_area;
  logic signed [14:0] area_numerator;
  logic [16:0]        area_remainder;
  logic [16:0]        area_divisor;
  logic [2:0]         area_step;
  logic [7:0]         quotient;
  logic signed [8:0]  fraction_wide;
  logic signed [5:0]  fraction;
  logic               divide_start;
  logic               area_clk;
  logic               edge_area_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        older[k] <= '0;
      end
    end else begin
      older[0] <= previous;
      older[1] <= older[0];
      older[2] <= older[1];
    end
  end

  assign divide_start   = count == 12'(DIVIDE_START);
  assign area_numerator = -edge_area;

  clock_gate u_area_gate (
    .clk     (clk),
    .en      (falling | divide_start | (area_state != AREA_IDLE)),
    .test_en (scan_en),
    .gclk    (area_clk)
  );

  always_ff @(posedge area_clk or negedge rst_n) begin
    if (!rst_n) begin
      area_state     <= AREA_IDLE;
      area_sum       <= '0;
      area_remainder <= '0;
      area_divisor   <= '0;
      area_step      <= '0;
      quotient       <= '0;
    end else if (divide_start) begin
      area_remainder <= area_numerator < 0 ? 17'd0 : 17'({area_numerator, 4'b0000});
      area_divisor   <= 17'(-12'(tip_mean)) << 7;
      area_step      <= '0;
      area_state     <= AREA_DIVIDE;
    end else if (falling) begin
      area_state <= AREA_SUM;
      area_sum   <= 15'(equalized) + 15'(previous) + 15'(older[0]) + 15'(older[1]) + 15'(older[2]);
      area_step  <= '0;
    end else begin
      case (area_state)
        AREA_SUM: begin
          area_sum  <= area_sum + 15'(equalized);
          area_step <= area_step + 3'd1;
          if (area_step == 3'd2) begin
            area_state <= AREA_IDLE;
          end
        end
        AREA_DIVIDE: begin
          if (area_remainder >= area_divisor) begin
            area_remainder <= area_remainder - area_divisor;
            quotient       <= {quotient[6:0], 1'b1};
          end else begin
            quotient <= {quotient[6:0], 1'b0};
          end
          area_divisor <= area_divisor >> 1;
          area_step    <= area_step + 3'd1;
          if (area_step == 3'd7) begin
            area_state <= AREA_IDLE;
          end
        end
        default: begin
          area_state <= AREA_IDLE;
        end
      endcase
    end
  end

  // the confirmed sync keeps the area of its own edge
  clock_gate u_edge_area_gate (.clk(clk), .en(confirm), .test_en(scan_en), .gclk(edge_area_clk));

  always_ff @(posedge edge_area_clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_area <= '0;
    end else begin
      edge_area <= area_sum;
    end
  end

  // the edge lies fraction / 16 after the last high sample, within two samples either way
  assign fraction_wide = 9'sd72 - signed'({1'b0, quotient});
  assign fraction      = fraction_wide < -9'sd32 ? -6'sd32 : fraction_wide > 9'sd31 ? 6'sd31 : 6'(fraction_wide);

  // sync tip, blanking and tag sums
  logic [15:0] blank_sum;
  logic [15:0] tag_sum;
  logic        tip_window;
  logic        blank_window;
  logic        tag_window;
  logic        sum_clk;

  assign tip_window   = low && run >= 11'(TIP_FIRST) && run <= 11'(TIP_LAST);
  assign blank_window = count >= 12'(BLANK_FIRST) && count <= 12'(BLANK_LAST);
  assign tag_window   = count >= 12'(TAG_FIRST) && count <= 12'(TAG_LAST);

  clock_gate u_sum_gate (
    .clk     (clk),
    .en      (tip_window | blank_window | tag_window),
    .test_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      tip_sum   <= '0;
      blank_sum <= '0;
      tag_sum   <= '0;
    end else begin
      if (tip_window) begin
        tip_sum <= (run == 11'(TIP_FIRST) ? 16'd0 : tip_sum) + 16'(equalized);
      end
      if (blank_window) begin
        blank_sum <= (count == 12'(BLANK_FIRST) ? 16'd0 : blank_sum) + 16'(equalized);
      end
      if (tag_window) begin
        tag_sum <= (count == 12'(TAG_FIRST) ? 16'd0 : tag_sum) + 16'(equalized);
      end
    end
  end

  // pulse width
  logic horizontal;
  logic vertical;
  logic vertical_previous;
  logic porch_abort;
  logic after_half_a;
  logic after_blanking;
  logic on_time;
  logic on_time_next;
  logic fresh;

  // Levels and clamp are taken only from a sync one line period after the last, within the lock's
  // loss limit. A spurious pulse in active video would otherwise set blanking to a video level, and
  // the slice above the real blanking would then keep every later sync from counting as horizontal.
  // Two such pulses one period apart, with the sync between them lost, still get through, and the
  // level watchdog below undoes that.
  assign on_time_next = count >= nominal + 12'(CONFIRM_RUN - 1 - PERIOD_SLACK)
                        && count <= nominal + 12'(CONFIRM_RUN - 1 + PERIOD_SLACK);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      horizontal          <= 1'b0;
      vertical            <= 1'b0;
      vertical_previous   <= 1'b0;
      porch_abort         <= 1'b0;
      after_half_a        <= 1'b0;
      after_blanking      <= 1'b0;
      on_time             <= 1'b0;
    end else if (confirm) begin
      after_half_a        <= interval_half == 2'd1;
      after_blanking      <= interval_half == 2'd0 && horizontal && on_time && on_time_next && !fresh;
      horizontal          <= 1'b0;
      vertical            <= 1'b0;
      vertical_previous   <= vertical;
      porch_abort         <= 1'b0;
      on_time             <= on_time_next;
    end else begin
      if (low && run == 11'(VSYNC_RUN)) begin
        vertical <= 1'b1;
      end
      if (!low && count < 12'(RISE_LIMIT)) begin
        horizontal <= 1'b1;
      end
      if (low && count >= 12'(RISE + 2) && count <= 12'(TRAIN_LAST)) begin
        porch_abort <= 1'b1;
      end
    end
  end

  // level watchdog and search
  // The lowest sample of a line period is the sync tip even where a bad clamp has moved the whole
  // signal, so we put blanking a nominal sync height above it. A period without a dip of half that
  // height holds no sync, and then the reset levels serve better when the signal comes back.
  localparam int LEVEL_TIMEOUT = 16384;
  localparam int SEARCH_HEIGHT = 224;
  localparam logic signed [10:0] TIP_NOMINAL = -11'sd224;

  logic [13:0]        level_age;
  logic               level_lost;
  logic               searching;
  logic               search_done;
  logic [11:0]        search_count;
  logic signed [10:0] search_minimum;
  logic signed [10:0] search_maximum;
  logic signed [11:0] search_blank;
  logic               search_found;
  logic               qualified;
  logic               level_update;
  logic               stale;

  assign level_lost   = level_age == 14'(LEVEL_TIMEOUT - 1);
  assign search_done  = searching && search_count >= nominal - 12'd1;
  assign search_blank = 12'(search_minimum) + 12'(SEARCH_HEIGHT);
  assign search_found = 12'(search_maximum) - 12'(search_minimum) >= 12'(SEARCH_HEIGHT / 2);
  assign qualified    = horizontal && !stale && (on_time || fresh);
  assign level_update = count == 12'(BLANK_LAST + 1) && qualified;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_age <= '0;
      searching <= 1'b0;
      fresh     <= 1'b0;
    end else begin
      level_age <= level_update || level_lost ? 14'd0 : level_age + 14'd1;
      if (level_update) begin
        searching <= 1'b0;
        fresh     <= 1'b0;
      end else if (level_lost) begin
        searching <= 1'b1;
        fresh     <= 1'b0;
      end else if (search_done) begin
        searching <= 1'b0;
        fresh     <= 1'b1;
      end
    end
  end

  // A sync confirmed before the search ended, or in its last cycle, was sliced with the levels that
  // the search replaces, so it sets neither the levels nor the clamp, even where its level window
  // closes after the search. The next sync confirmed is the first that may.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale <= 1'b0;
    end else if (search_done) begin
      stale <= 1'b1;
    end else if (confirm) begin
      stale <= 1'b0;
    end
  end

  // search registers, clocked only while a search starts or runs
  logic search_clk;

  clock_gate u_search_gate (
    .clk     (clk),
    .en      (level_lost | searching),
    .test_en (scan_en),
    .gclk    (search_clk)
  );

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_count   <= '0;
      search_minimum <= '0;
      search_maximum <= '0;
    end else if (level_lost && !level_update) begin
      search_count   <= '0;
      search_minimum <= equalized;
      search_maximum <= equalized;
    end else if (!level_update) begin
      search_count <= search_count + 12'd1;
      if (equalized < search_minimum) begin
        search_minimum <= equalized;
      end
      if (equalized > search_maximum) begin
        search_maximum <= equalized;
      end
    end
  end

  // levels and sync height, once per horizontal sync
  // A fresh sync also moves the clamp, which brings its blanking to 0 from n = 96 on, so we keep
  // its levels as they will stand after that move.
  logic signed [10:0] blank_mean;
  logic signed [11:0] height;
  logic signed [10:0] fresh_tip;
  logic               level_clk;

  assign tip_mean   = 11'(signed'(tip_sum) >>> 5);
  assign blank_mean = 11'(signed'(blank_sum) >>> 4);
  assign height     = 12'(blank_mean) - 12'(tip_mean);
  assign fresh_tip  = height > 12'sd1024 ? -11'sd1024 : height < -12'sd1023 ? 11'sd1023 : 11'(-height);

  clock_gate u_level_gate (
    .clk     (clk),
    .en      (level_update | search_done),
    .test_en (scan_en),
    .gclk    (level_clk)
  );

  always_ff @(posedge level_clk or negedge rst_n) begin
    if (!rst_n) begin
      tip_level   <= TIP_NOMINAL;
      blank_level <= '0;
      sync_height <= '0;
    end else if (level_update) begin
      tip_level   <= fresh ? fresh_tip : tip_mean;
      blank_level <= fresh ? 11'sd0 : blank_mean;
      sync_height <= height < 0 ? 10'd0 : height > 12'sd1023 ? 10'd1023 : 10'(height);
    end else if (search_found) begin
      tip_level   <= search_minimum;
      blank_level <= search_blank > 12'sd1023 ? 11'sd1023 : 11'(search_blank);
    end else begin
      tip_level   <= TIP_NOMINAL;
      blank_level <= '0;
    end
  end

  // interval tag, read against blanking
  logic signed [17:0] tag_level;

  assign tag_level = 18'(signed'(tag_sum)) - 18'(signed'({blank_sum, 1'b0}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_half <= '0;
      half_valid    <= 1'b0;
    end else begin
      half_valid <= count == 12'(TAG_LAST + 1);
      if (confirm || sync_missing) begin
        interval_half <= '0;
      end else if (count == 12'(TAG_LAST + 1)) begin
        if (!horizontal || tag_level < 18'(TAG_LOW)) begin
          interval_half <= 2'd0;
        end else if (tag_level < 18'(TAG_HIGH)) begin
          interval_half <= 2'd1;
        end else begin
          interval_half <= 2'd2;
        end
      end
    end
  end

  // events and gates
  // A broad pulse has no back porch of its own, so its clamp window lies as far after the end of
  // the pulse (n = 1,791) as the usual one lies after a sync. Without it the front porch before
  // the next pulse would keep the last half B's offset, and that pulse's edge would be placed from
  // a porch away from 0.
  logic [11:0] clamp_count;
  logic        sync_window;
  logic        broad_window;
  logic        broad_last;

  assign clamp_count  = count + 12'(1 + ADC_LEAD);
  assign sync_window  = clamp_count >= 12'(CLAMP_FIRST) && clamp_count <= 12'(CLAMP_LAST);
  assign broad_window = vertical && clamp_count >= 12'(BROAD_FIRST) && clamp_count <= 12'(BROAD_LAST);
  assign broad_last   = vertical && on_time && !low && clamp_count == 12'(BROAD_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_valid    <= 1'b0;
      edge_fraction <= '0;
      clamp_last    <= 1'b0;
      clamp_gate    <= 1'b0;
      vsync         <= 1'b0;
      sync_missing  <= 1'b0;
      sync_seen     <= 1'b0;
    end else begin
      edge_valid   <= count == 12'(EDGE_REPORT - 1);
      clamp_last   <= count != '1 && ((clamp_count == 12'(CLAMP_LAST) && qualified) || broad_last);
      clamp_gate   <= count != '1 && (sync_window || broad_window);
      vsync        <= low && run == 11'(VSYNC_RUN) && !vertical_previous;
      sync_missing <= count == missing_count || level_lost;
      if (count == 12'(EDGE_REPORT - 1)) begin
        edge_fraction <= fraction;
      end
      if (confirm) begin
        sync_seen <= 1'b1;
      end else if (count == missing_count) begin
        sync_seen <= 1'b0;
      end
    end
  end

  // training gates for the current sample
  // A sync is clamped with the previous interval's blanking, so only syncs after a blanking
  // interval train, and half B never does: its gain and offset are left for seam matching.
  // Both that interval's sync and this one must have come on time, because a spurious pulse in
  // active video reads as blanking, and whatever follows it would then train on video.
  // While the edges are steady we also train across the expected next falling edge, because
  // the rising edge alone leaves the precursor taps free to drift.
  logic        predicted;
  logic        predicted_porch;
  logic        confirmed_tip;
  logic        predicted_tip;
  logic        back_porch;

  assign predicted        = edge_steady && interval_half == 2'd0 && horizontal;
  assign predicted_porch  = predicted && count >= nominal - 12'(PORCH_LEAD) && count < nominal;
  assign predicted_tip    = predicted && count >= nominal && count < nominal + 12'(CONFIRM_RUN);
  assign back_porch       = count >= 12'(RISE) && count <= 12'(TRAIN_LAST) && !porch_abort
                            && !(low && count >= 12'(RISE + 2));
  assign confirmed_tip    = count >= 12'(TRAIN_FIRST) && count < 12'(RISE);
  assign reference_interval = !after_half_a;
  assign train_tip        = predicted_tip || (confirmed_tip && after_blanking);
  assign train_en         = train_tip || predicted_porch || (back_porch && after_blanking);

endmodule
