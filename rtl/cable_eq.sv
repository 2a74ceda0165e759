// Adaptive cable equalizer: an EQ_TAPS FIR with the cursor at tap 2, adapted by sign-sign LMS.
// Each tap multiplies the upper and lower part of its sample in one registered stage and the
// sum takes two more. With the error slicer and the update, a coefficient reaches its own
// update in LOOP_CYCLES register stages. Samples near blanking count as sign 0, so the flat
// back porch trains nothing. From 4 LSBs a move within two steps of the training level waits until
// the equalized sample shows every earlier move, which keeps the gain from running on past its target.
module cable_eq #(
  parameter int EQ_TAPS = 10,
  parameter int LATENCY = 6
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic signed [10:0]        sample,
  input  logic                      adapt,
  input  logic [1:0]                eq_step,
  input  logic                      train_en,
  input  logic                      train_tip,
  output logic signed [10:0]        equalized,
  output logic [14*EQ_TAPS-1:0]     eq_coef
);

  localparam int CURSOR         = 2;
  localparam int PRODUCT_STAGES = 1;
  localparam int SUM_STAGES     = 2;
  localparam int ERROR_STAGES   = 1;
  localparam int UPDATE_STAGES  = 1;
  localparam int LOOP_CYCLES    = PRODUCT_STAGES + SUM_STAGES + ERROR_STAGES + UPDATE_STAGES;
  localparam int LOOP_LIMIT     = 8;
  localparam int SIGN_DELAY     = PRODUCT_STAGES + SUM_STAGES + ERROR_STAGES;
  localparam int SIGN_LENGTH    = EQ_TAPS + SIGN_DELAY;
  localparam int DEAD_ZONE      = 16;
  localparam int LOW_BITS       = 5;

  localparam logic signed [13:0] COEF_ONE  = 14'sh1000;
  localparam logic signed [13:0] COEF_MAX  = 14'sh1fff;
  localparam logic signed [13:0] COEF_MIN  = 14'sh2000;
  localparam logic signed [10:0] TIP_LEVEL = -11'sd224;

  assert property (@(posedge clk) LOOP_CYCLES <= LOOP_LIMIT);
  assert property (@(posedge clk) LATENCY == 1 + CURSOR + PRODUCT_STAGES + SUM_STAGES);
  assert property (@(posedge clk) EQ_TAPS >= 4 && EQ_TAPS <= 16);

  logic signed [10:0] taps [EQ_TAPS];
  logic signed [13:0] coef [EQ_TAPS];
  logic signed [19:0] product_high [EQ_TAPS];
  logic signed [14:0] product_low [EQ_TAPS];
  logic               sign_nonzero [SIGN_LENGTH];
  logic               sign_negative [SIGN_LENGTH];

  // delay line and input signs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < EQ_TAPS; k++) begin
        taps[k] <= '0;
      end
      for (int k = 0; k < SIGN_LENGTH; k++) begin
        sign_nonzero[k]  <= 1'b0;
        sign_negative[k] <= 1'b0;
      end
    end else begin
      taps[0]          <= sample;
      sign_nonzero[0]  <= sample >= 11'(DEAD_ZONE) || sample <= -11'(DEAD_ZONE);
      sign_negative[0] <= sample[10];
      for (int k = 1; k < EQ_TAPS; k++) begin
        taps[k] <= taps[k-1];
      end
      for (int k = 1; k < SIGN_LENGTH; k++) begin
        sign_nonzero[k]  <= sign_nonzero[k-1];
        sign_negative[k] <= sign_negative[k-1];
      end
    end
  end

  // tap products, the low one without its lowest four bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < EQ_TAPS; k++) begin
        product_high[k] <= '0;
        product_low[k]  <= '0;
      end
    end else begin
      for (int k = 0; k < EQ_TAPS; k++) begin
        product_high[k] <= 20'(coef[k]) * 20'(signed'(taps[k][10:LOW_BITS]));
        product_low[k]  <= 15'((20'(coef[k]) * 20'({1'b0, taps[k][LOW_BITS-1:0]})) >>> 4);
      end
    end
  end

  // partial sums
  logic signed [23:0] high_sum;
  logic signed [18:0] low_sum;
  logic signed [23:0] high_total;
  logic signed [18:0] low_total;

  always_comb begin
    high_total = '0;
    low_total  = '0;
    for (int k = 0; k < EQ_TAPS; k++) begin
      high_total = high_total + 24'(product_high[k]);
      low_total  = low_total + 19'(product_low[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_sum <= '0;
      low_sum  <= '0;
    end else begin
      high_sum <= high_total;
      low_sum  <= low_total;
    end
  end

  // total in units of 1/16, round and saturate
  logic signed [25:0] total;
  logic signed [25:0] rounded;

  assign total   = (26'(high_sum) <<< 1) + 26'(low_sum) + 26'sd128;
  assign rounded = total >>> 8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      equalized <= '0;
    end else if (rounded > 26'sd1023) begin
      equalized <= 11'sd1023;
    end else if (rounded < -26'sd1024) begin
      equalized <= -11'sd1024;
    end else begin
      equalized <= 11'(rounded);
    end
  end

  // error slicer
  logic error_up;
  logic error_down;
  logic signed [10:0] target;

  assign target = train_tip ? TIP_LEVEL : 11'sd0;

  // moves still in the loop
  // Moving on every sample, the four moves that the equalized sample does not yet show carry the
  // gain about five moves past its target and back, a move being EQ_TAPS steps. From 4 LSBs a move
  // near the training level therefore waits until the moves before it show. At 1 and 2 LSBs the
  // loop moves as before, and nothing bounds its swing.
  // Both distances are formed at once, so that the late training gate only selects one.
  logic [LOOP_CYCLES-3:0] moved;
  logic                   pending;
  logic signed [11:0]     tip_distance;
  logic signed [11:0]     near_limit;
  logic                   near_tip;
  logic                   near_blank;
  logic                   held;

  assign pending      = error_up || error_down || moved != '0;
  assign tip_distance = 12'(TIP_LEVEL) - 12'(equalized);
  assign near_limit   = 12'sd2 <<< eq_step;
  assign near_tip     = tip_distance < near_limit && tip_distance > -near_limit;
  assign near_blank   = 12'(equalized) < near_limit && 12'(equalized) > -near_limit;
  assign held         = eq_step[1] && pending && (train_tip ? near_tip : near_blank);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_up   <= 1'b0;
      error_down <= 1'b0;
      moved      <= '0;
    end else begin
      error_up   <= adapt && train_en && equalized < target && !held;
      error_down <= adapt && train_en && equalized > target && !held;
      moved      <= {moved[LOOP_CYCLES-4:0], error_up || error_down};
    end
  end

  // coefficient update
  logic               coef_clk;
  logic signed [13:0] step;
  logic signed [14:0] coef_next [EQ_TAPS];

  assign step = 14'sd1 <<< eq_step;

  clock_gate u_coef_gate (
    .clk     (clk),
    .en      (error_up | error_down),
    .test_en (scan_en),
    .gclk    (coef_clk)
  );

  always_comb begin
    for (int k = 0; k < EQ_TAPS; k++) begin
      if (!sign_nonzero[k + SIGN_DELAY]) begin
        coef_next[k] = 15'(coef[k]);
      end else if (sign_negative[k + SIGN_DELAY] ^ error_down) begin
        coef_next[k] = 15'(coef[k]) - 15'(step);
      end else begin
        coef_next[k] = 15'(coef[k]) + 15'(step);
      end
    end
  end

  always_ff @(posedge coef_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < EQ_TAPS; k++) begin
        coef[k] <= (k == CURSOR) ? COEF_ONE : 14'sd0;
      end
    end else begin
      for (int k = 0; k < EQ_TAPS; k++) begin
        if (coef_next[k] > 15'(COEF_MAX)) begin
          coef[k] <= COEF_MAX;
        end else if (coef_next[k] < 15'(COEF_MIN)) begin
          coef[k] <= COEF_MIN;
        end else begin
          coef[k] <= 14'(coef_next[k]);
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < EQ_TAPS; k++) begin
      eq_coef[14*k +: 14] = coef[k];
    end
  end

endmodule
