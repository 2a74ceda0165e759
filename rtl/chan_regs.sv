// Channel registers on the cfg bus
//
// A request is registered at the pins, carried out in the next cycle, and acknowledged from a register
// the cycle after, so cfg_ack comes two cycles after cfg_valid. A CTRL write during a BIST session is
// kept in the register at once but reaches the video path only when bist_mode falls.
module chan_regs #(
  parameter int EQ_TAPS = 10
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 cfg_valid,
  input  logic                 cfg_write,
  input  logic [7:0]           cfg_addr,
  input  logic [31:0]          cfg_wdata,
  output logic                 cfg_ack,
  output logic [31:0]          cfg_rdata,
  input  logic                 bist_mode,
  output logic                 ctrl_enable,
  output logic                 enable_reg,
  output logic                 ctrl_rate,
  output logic                 ctrl_adapt,
  output logic [1:0]           eq_step,
  input  logic                 locked,
  input  logic                 sync_seen,
  input  logic                 line_active,
  input  logic                 bist_ready,
  input  logic                 line_done,
  input  logic                 line_dropped,
  input  logic [15:0]          seam_gain,
  input  logic [15:0]          seam_offset,
  input  logic [9:0]           height_a,
  input  logic [9:0]           height_b,
  input  logic [23:0]          phase_inc,
  input  logic [14*EQ_TAPS-1:0] eq_coef
);

  localparam logic [7:0] ADDR_CTRL        = 8'h00;
  localparam logic [7:0] ADDR_STATUS      = 8'h01;
  localparam logic [7:0] ADDR_EQ_STEP     = 8'h02;
  localparam logic [7:0] ADDR_LINES       = 8'h03;
  localparam logic [7:0] ADDR_SEAM        = 8'h04;
  localparam logic [7:0] ADDR_SYNC_HEIGHT = 8'h05;
  localparam logic [7:0] ADDR_PHASE_INC   = 8'h06;

  // request registers at the pins, write data only as wide as the widest writable field
  logic        request;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [2:0]  request_data;
  logic        request_clk;

  clock_gate u_request_gate (.clk(clk), .en(cfg_valid), .test_en(scan_en), .gclk(request_clk));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_valid;
    end
  end

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_addr  <= '0;
      request_data  <= '0;
    end else begin
      request_write <= cfg_write;
      request_addr  <= cfg_addr;
      request_data  <= cfg_wdata[2:0];
    end
  end

  logic write_now;

  assign write_now = request & request_write;

  // CTRL: the written value, and the value applied outside BIST sessions
  logic       ctrl_enable_bit;
  logic       ctrl_rate_bit;
  logic       ctrl_adapt_bit;
  logic [2:0] ctrl_applied;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable_bit <= 1'b0;
      ctrl_rate_bit   <= 1'b0;
      ctrl_adapt_bit  <= 1'b1;
      ctrl_applied    <= 3'b100;
      eq_step         <= 2'd1;
    end else begin
      if (write_now & (request_addr == ADDR_CTRL)) begin
        ctrl_enable_bit <= request_data[0];
        ctrl_rate_bit   <= request_data[1];
        ctrl_adapt_bit  <= request_data[2];
      end
      if (!bist_mode) begin
        ctrl_applied <= {ctrl_adapt_bit, ctrl_rate_bit, ctrl_enable_bit};
      end
      if (write_now & (request_addr == ADDR_EQ_STEP)) begin
        eq_step <= request_data[1:0];
      end
    end
  end

  assign enable_reg  = ctrl_enable_bit;
  assign ctrl_enable = ctrl_applied[0] & ~bist_mode;
  assign ctrl_rate   = ctrl_applied[1];
  assign ctrl_adapt  = ctrl_applied[2];

  // LINES counters, saturating, cleared by a write
  logic [15:0] lines_out;
  logic [15:0] lines_dropped;
  logic        lines_clear;
  logic        out_clk;
  logic        dropped_clk;

  assign lines_clear = write_now & (request_addr == ADDR_LINES);

  clock_gate u_out_gate (
    .clk     (clk),
    .en      (lines_clear | (line_done & (lines_out != 16'hFFFF))),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  clock_gate u_dropped_gate (
    .clk     (clk),
    .en      (lines_clear | (line_dropped & (lines_dropped != 16'hFFFF))),
    .test_en (scan_en),
    .gclk    (dropped_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_out <= '0;
    end else begin
      lines_out <= lines_clear ? 16'd0 : lines_out + 16'd1;
    end
  end

  always_ff @(posedge dropped_clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_dropped <= '0;
    end else begin
      lines_dropped <= lines_clear ? 16'd0 : lines_dropped + 16'd1;
    end
  end

  // read data
  logic [13:0] coefficient;
  logic [31:0] read_value;

  always_comb begin
    coefficient = '0;
    for (int tap = 0; tap < EQ_TAPS; tap++) begin
      if (request_addr[3:0] == 4'(tap)) begin
        coefficient = eq_coef[14 * tap +: 14];
      end
    end
  end

  always_comb begin
    case (request_addr)
      ADDR_CTRL:        read_value = {29'd0, ctrl_adapt_bit, ctrl_rate_bit, ctrl_enable_bit};
      ADDR_STATUS:      read_value = {28'd0, bist_ready, line_active, sync_seen, locked};
      ADDR_EQ_STEP:     read_value = {30'd0, eq_step};
      ADDR_LINES:       read_value = {lines_dropped, lines_out};
      ADDR_SEAM:        read_value = {seam_offset, seam_gain};
      ADDR_SYNC_HEIGHT: read_value = {6'd0, height_b, 6'd0, height_a};
      ADDR_PHASE_INC:   read_value = {8'd0, phase_inc};
      default:          read_value = (request_addr[7:4] == 4'h1) ? {18'd0, coefficient} : 32'd0;
    endcase
  end

  // acknowledge, with read data or 0 after a write
  logic response_clk;

  clock_gate u_response_gate (.clk(clk), .en(request), .test_en(scan_en), .gclk(response_clk));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= request;
    end
  end

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= request_write ? 32'd0 : read_value;
    end
  end

endmodule
