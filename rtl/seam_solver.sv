// Seam gain and offset for half B, from the sync heights and the overlap luma sums
//
// We divide the sync heights serially, one quotient bit a cycle, to get the gain g = hA / hB in Q2.14
// limited to 0.5 .. 2.0. A serial shift-add multiply then forms g * (sumB - 256), and the last step
// gives the offset o = meanA - (16 + g * (meanB - 16)) rounded to whole luma codes. A result takes
// 34 cycles. A clear returns both to gain 1.0 and offset 0, which is what a line keeps when its
// half B brings fewer than 16 overlap pixels.
module seam_solver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        start,
  input  logic [9:0]  height_a,
  input  logic [9:0]  height_b,
  input  logic [11:0] sum_a,
  input  logic [11:0] sum_b,
  output logic [15:0] gain,
  output logic [15:0] offset
);

  typedef enum logic [2:0] {
    SOLVE_IDLE,
    SOLVE_DIVIDE,
    SOLVE_LIMIT,
    SOLVE_MULTIPLY,
    SOLVE_FINISH
  } solve_t;

  solve_t      state;
  logic [3:0]  step;
  logic [10:0] remainder;
  logic [14:0] quotient;
  logic [29:0] product;

  // division step
  logic [10:0] difference;
  logic        fits;

  assign fits       = remainder >= {1'b0, height_b};
  assign difference = remainder - {1'b0, height_b};

  // gain limits, 0.5 and 2.0
  logic        too_large;
  logic [15:0] gain_limited;

  assign too_large    = {1'b0, height_a} >= {height_b, 1'b0};
  assign gain_limited = (quotient < 15'h2000) ? 16'h2000 : {1'b0, quotient};

  // multiply step, least significant gain bit first
  logic signed [12:0] luma_b;
  logic signed [13:0] partial;

  assign luma_b  = $signed({1'b0, sum_b}) - 13'sd256;
  assign partial = $signed(product[29:16]) + (gain[step] ? 14'(luma_b) : 14'sd0);

  // offset, rounded to whole codes
  logic signed [12:0] luma_a;
  logic signed [30:0] numerator;

  assign luma_a    = $signed({1'b0, sum_a}) - 13'sd256;
  assign numerator = 31'($signed({luma_a, 14'b0})) - 31'($signed(product)) + 31'sd131072;

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SOLVE_IDLE;
    end else if (clear) begin
      state <= SOLVE_IDLE;
    end else begin
      case (state)
        SOLVE_IDLE:     state <= start ? SOLVE_DIVIDE : SOLVE_IDLE;
        SOLVE_DIVIDE:   state <= (step == 4'd0) ? SOLVE_LIMIT : SOLVE_DIVIDE;
        SOLVE_LIMIT:    state <= SOLVE_MULTIPLY;
        SOLVE_MULTIPLY: state <= (step == 4'd15) ? SOLVE_FINISH : SOLVE_MULTIPLY;
        default:        state <= SOLVE_IDLE;
      endcase
    end
  end

  // working registers, clocked only while solving
  logic work_load;
  logic work_clk;

  assign work_load = start | (state == SOLVE_DIVIDE) | (state == SOLVE_LIMIT) | (state == SOLVE_MULTIPLY);

  clock_gate u_work_gate (
    .clk     (clk),
    .en      (work_load),
    .test_en (scan_en),
    .gclk    (work_clk)
  );

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      step      <= '0;
      remainder <= '0;
      quotient  <= '0;
      product   <= '0;
    end else begin
      case (state)
        SOLVE_DIVIDE: begin
          quotient  <= {quotient[13:0], fits};
          remainder <= (fits ? difference : remainder) << 1;
          step      <= step - 4'd1;
        end

        SOLVE_LIMIT: begin
          product <= '0;
          step    <= 4'd0;
        end

        SOLVE_MULTIPLY: begin
          product <= {partial[13], partial, product[15:1]};
          step    <= step + 4'd1;
        end

        default: begin
          remainder <= {1'b0, height_a};
          step      <= 4'd14;
        end
      endcase
    end
  end

  // results
  logic result_load;
  logic result_clk;

  assign result_load = clear | (state == SOLVE_LIMIT) | (state == SOLVE_FINISH);

  clock_gate u_result_gate (
    .clk     (clk),
    .en      (result_load),
    .test_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain   <= 16'h4000;
      offset <= '0;
    end else if (clear) begin
      gain   <= 16'h4000;
      offset <= '0;
    end else if (state == SOLVE_LIMIT) begin
      gain <= too_large ? 16'h8000 : gain_limited;
    end else begin
      offset <= 16'(numerator >>> 18);
    end
  end

endmodule
