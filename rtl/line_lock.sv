// Line lock and pixel phase accumulator.
// The accumulator holds the position of the current equalized sample in pixels of the half and
// adds the increment every cycle, each carry being one pixel. It is restarted from the sync edge
// of half A only, and near the end of every interval it is renumbered by the nominal 0.98 T
// pixels, so half B keeps half A's grid. The increment is steered by the pixel error of one
// interval, the change of the position error between successive edges.
module line_lock #(
  parameter int APPLY_COUNT = 209
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               rate,
  input  logic               edge_valid,
  input  logic signed [5:0]  edge_fraction,
  input  logic               half_valid,
  input  logic [1:0]         interval_half,
  input  logic               sync_missing,
  output logic               pixel_event,
  output logic signed [12:0] pixel_index,
  output logic               pixel_grid,
  output logic [11:0]        pixel_fraction,
  output logic               locked,
  output logic               edge_steady,
  output logic [23:0]        phase_inc
);

  localparam logic [23:0] INC_NOMINAL     = 24'hfae148;
  localparam int          RENUMBER_INDEX  = 1944;
  localparam int          ACTIVE_START    = 240;
  localparam int          OFFSET_16       = 16 * (ACTIVE_START - APPLY_COUNT - 1) - 8;
  localparam logic [23:0] FRACTION_15     = 24'd3355443;
  localparam logic [23:0] FRACTION_12     = 24'd4026532;
  localparam int          PIXELS_15       = 2195;
  localparam int          PIXELS_12       = 2634;
  localparam int          LOCK_INTERVALS  = 4;
  localparam int          LOCK_ERROR_16   = 16;
  localparam int          LOSS_ERROR_16   = 128;
  localparam int          STEADY_ERROR_16 = 2;
  localparam int          STEER_SHIFT     = 12;

  // accumulator
  logic [23:0]        fraction;
  logic signed [12:0] index;
  logic [23:0]        inc_renumber;
  logic [24:0]        fraction_sum;
  logic signed [12:0] index_step;
  logic               renumber;
  logic               restart;
  logic               edge_rejected;
  logic signed [36:0] restart_position;
  logic signed [36:0] next_position;

  assign renumber     = index == 13'(RENUMBER_INDEX);
  assign fraction_sum = {1'b0, fraction} + {1'b0, renumber ? inc_renumber : phase_inc};
  assign index_step   = renumber ? (rate ? -13'(PIXELS_12) : -13'(PIXELS_15)) : 13'sd0;
  assign next_position = {index + 13'(fraction_sum[24]), fraction_sum[23:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inc_renumber <= INC_NOMINAL - FRACTION_15;
    end else begin
      inc_renumber <= phase_inc - (rate ? FRACTION_12 : FRACTION_15);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction    <= '0;
      index       <= '0;
      pixel_event <= 1'b0;
    end else if (restart) begin
      fraction    <= restart_position[23:0];
      index       <= restart_position[36:24];
      pixel_event <= restart_position[36:24] != index;
    end else begin
      fraction    <= fraction_sum[23:0];
      index       <= index + 13'(fraction_sum[24]) + index_step;
      pixel_event <= fraction_sum[24];
    end
  end

  assign pixel_index    = index;
  assign pixel_fraction = fraction[23:12];

  // grid set by a restart
  // From a reset to the first restart the index runs free and passes 0 wherever it happens to,
  // so the resampler marks pixel 0 only once a restart has set the grid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_grid <= 1'b0;
    end else if (restart) begin
      pixel_grid <= 1'b1;
    end
  end

  // restart position: -(m * inc) / 16 with m = 16 (240 - n - 1) - 8 + f, a bit a cycle
  logic [9:0]  multiplier;
  logic [3:0]  multiply_step;
  logic        multiply_busy;
  logic signed [33:0] product;
  logic        product_clk;

  clock_gate u_product_gate (
    .clk     (clk),
    .en      (edge_valid | multiply_busy),
    .test_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplier    <= '0;
      multiply_step <= '0;
      multiply_busy <= 1'b0;
      product       <= '0;
    end else if (edge_valid) begin
      multiplier    <= 10'(OFFSET_16) + 10'(edge_fraction);
      multiply_step <= '0;
      multiply_busy <= 1'b1;
      product       <= '0;
    end else begin
      multiplier    <= {multiplier[8:0], 1'b0};
      product       <= (product <<< 1) - (multiplier[9] ? 34'(phase_inc) : 34'sd0);
      multiply_step <= multiply_step + 4'd1;
      multiply_busy <= multiply_step != 4'd9;
    end
  end

  assign restart_position = 37'(product >>> 4);
  // An edge more than the loss limit off the one before, such as a spurious pulse read as half A,
  // leaves the grid where the last good restart put it.
  assign restart          = half_valid && interval_half == 2'd1 && !edge_rejected;

  // position error at every tagged edge, registered, and its change over the interval
  logic signed [36:0] position_error;
  logic signed [27:0] error_limited;
  logic               error_clipped;
  logic signed [27:0] error_q;
  logic               clipped_q;
  logic               restart_q;
  logic               update_q;
  logic signed [27:0] residual;
  logic               residual_clipped;
  logic signed [28:0] interval_error;
  logic signed [27:0] interval_limited;
  logic               steer_ok;
  logic               error_clk;
  logic               residual_clk;
  logic               inc_clk;
  logic               inc_load;

  assign position_error = next_position - restart_position;
  assign error_clipped  = position_error > 37'sh7ffffff || position_error < -37'sh8000000;
  assign error_limited  = position_error > 37'sh7ffffff ? 28'sh7ffffff :
                          position_error < -37'sh8000000 ? -28'sh8000000 : 28'(position_error);

  clock_gate u_error_gate (.clk(clk), .en(half_valid), .test_en(scan_en), .gclk(error_clk));

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_q   <= '0;
      clipped_q <= 1'b1;
      restart_q <= 1'b0;
    end else begin
      error_q   <= error_limited;
      clipped_q <= error_clipped;
      restart_q <= restart;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_q <= 1'b0;
    end else begin
      update_q <= half_valid;
    end
  end

  assign interval_error   = 29'(error_q) - 29'(residual);
  assign interval_limited = interval_error > 29'sh7ffffff ? 28'sh7ffffff :
                            interval_error < -29'sh8000000 ? -28'sh8000000 : 28'(interval_error);
  assign inc_load         = update_q && steer_ok && !clipped_q && !residual_clipped;

  clock_gate u_residual_gate (.clk(clk), .en(update_q), .test_en(scan_en), .gclk(residual_clk));

  always_ff @(posedge residual_clk or negedge rst_n) begin
    if (!rst_n) begin
      residual         <= '0;
      residual_clipped <= 1'b1;
    end else begin
      residual         <= restart_q ? 28'sd0 : error_q;
      residual_clipped <= !restart_q && clipped_q;
    end
  end

  clock_gate u_inc_gate (
    .clk     (clk),
    .en      (inc_load),
    .test_en (scan_en),
    .gclk    (inc_clk)
  );

  always_ff @(posedge inc_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_inc <= INC_NOMINAL;
    end else begin
      phase_inc <= phase_inc - 24'(interval_limited >>> STEER_SHIFT);
    end
  end

  // period between edges, to a sixteenth of a sample
  logic [11:0]        period_count;
  logic               period_valid;
  logic signed [5:0]  fraction_previous;
  logic signed [16:0] period_error;
  logic [16:0]        nominal_16;
  logic [2:0]         good_count;
  logic               error_small;
  logic               error_large;
  logic               error_steady;

  assign nominal_16   = rate ? 17'(16 * 2688) : 17'(16 * 2240);
  assign period_error = signed'({1'b0, period_count, 4'b0000}) + 17'(edge_fraction)
                        - 17'(fraction_previous) - signed'(nominal_16);
  assign error_small  = period_error > -17'(LOCK_ERROR_16) && period_error < 17'(LOCK_ERROR_16);
  assign error_large  = period_error > 17'(LOSS_ERROR_16) || period_error < -17'(LOSS_ERROR_16);
  assign error_steady = period_error >= -17'(STEADY_ERROR_16) && period_error <= 17'(STEADY_ERROR_16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_count <= '0;
      steer_ok     <= 1'b0;
    end else if (sync_missing) begin
      period_count <= period_count + 12'd1;
      steer_ok     <= 1'b0;
    end else if (edge_valid) begin
      period_count <= 12'd1;
      steer_ok     <= period_valid && !error_large;
    end else begin
      if (period_count != '1) begin
        period_count <= period_count + 12'd1;
      end
      if (update_q) begin
        steer_ok <= 1'b0;
      end
    end
  end

  // lock state, clocked only at an edge or a lost sync
  logic lock_clk;

  clock_gate u_lock_gate (
    .clk     (clk),
    .en      (sync_missing | edge_valid),
    .test_en (scan_en),
    .gclk    (lock_clk)
  );

  always_ff @(posedge lock_clk or negedge rst_n) begin
    if (!rst_n) begin
      period_valid      <= 1'b0;
      fraction_previous <= '0;
      good_count        <= '0;
      locked            <= 1'b0;
      edge_steady       <= 1'b0;
      edge_rejected     <= 1'b0;
    end else if (sync_missing) begin
      edge_steady   <= 1'b0;
      edge_rejected <= 1'b0;
      period_valid  <= 1'b0;
      good_count    <= '0;
      locked        <= 1'b0;
    end else begin
      period_valid      <= 1'b1;
      fraction_previous <= edge_fraction;
      edge_steady       <= locked && period_valid && error_steady;
      edge_rejected     <= period_valid && error_large;
      if (period_valid && error_small) begin
        if (good_count == 3'(LOCK_INTERVALS - 1)) begin
          locked <= 1'b1;
        end
        if (good_count != 3'(LOCK_INTERVALS)) begin
          good_count <= good_count + 3'd1;
        end
      end else begin
        good_count <= '0;
        if (!period_valid || error_large) begin
          locked <= 1'b0;
        end
      end
    end
  end

endmodule
