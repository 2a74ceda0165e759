// Register hub: register port, crossing into vclk, global registers, cfg bus
//
// The register port side on rclk takes one request at a time, copies it into
// crossing registers and raises a request level with a sequence bit. The video
// side synchronizes that level, decodes the address, serves the global
// registers itself or sends one cfg request to the addressed channel, and
// raises an acknowledge level that echoes the sequence bit. It reports idle
// once the request level has fallen and the acknowledge is down again.
//
// The register side issues a request only when the video side reports idle.
// The report passes a synchronizer that resets to busy, so after a register
// reset we wait until an access abandoned on the video side has finished before
// reusing the sequence bit. A video reset is caught on rclk and synchronized
// before it clears the crossing's control, and the video side takes no request
// after its reset until it has seen the request level low, so an access that
// the reset cut short is issued again once the video side is out of reset and
// idle, and carried out once.
module reg_hub (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        video_rst_pin_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic [3:0]  cfg_valid,
  output logic        cfg_write,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_ack,
  input  logic [31:0] cfg_rdata0,
  input  logic [31:0] cfg_rdata1,
  input  logic [31:0] cfg_rdata2,
  input  logic [31:0] cfg_rdata3,

  output logic [3:0]  out_enable,
  input  logic [3:0]  fifo_empty,
  input  logic [3:0]  lost_word,
  input  logic [3:0]  line_dropped,

  output logic        bist_start,
  output logic [2:0]  bist_group,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_refused,
  input  logic [3:0]  bist_fail,
  input  logic [2:0]  bist_last_group
);

  //--------------------------------------------------------------------------
  // register clock side
  //--------------------------------------------------------------------------

  // Video reset on the register side. It is caught at once and released on
  // rclk, and a synchronizer passes it on, so that it reaches the crossing
  // control only on an rclk edge and never changes accept between edges.
  logic video_reset_caught_n;
  logic video_running;

  reset_sync u_video_reset (
    .clk       (reg_clk),
    .rst_n_in  (video_rst_pin_n),
    .test_mode (test_mode),
    .rst_n_out (video_reset_caught_n)
  );

  sync_2ff u_video_reset_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (video_reset_caught_n),
    .q     (video_running)
  );

  // video side status
  logic video_idle;
  logic video_ack;
  logic video_seq;
  logic idle_seen;
  logic ack_seen;
  logic ack_seq_seen;

  sync_2ff #(.WIDTH(3)) u_status_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     ({video_idle, video_ack, video_seq}),
    .q     ({idle_seen, ack_seen, ack_seq_seen})
  );

  // port request
  logic req_seen;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      req_seen <= 1'b0;
    end else begin
      req_seen <= reg_req;
    end
  end

  // crossing control
  logic loaded;
  logic cross_req;
  logic cross_seq;
  logic issue;
  logic accept;

  // From the rclk edge at which the video reset is seen, no acknowledge is taken
  // until the access has been issued again.
  assign issue  = req_seen & ~reg_ack & ~loaded & ~cross_req & idle_seen & video_running;
  assign accept = cross_req & ack_seen & (ack_seq_seen == cross_seq) & video_running;

  // A video reset withdraws the request. The sequence bit keeps its value, since
  // the next issue turns it anyway.
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      loaded    <= 1'b0;
      cross_req <= 1'b0;
      cross_seq <= 1'b0;
    end else begin
      loaded <= issue;
      if (issue) begin
        cross_seq <= ~cross_seq;
      end
      if (!video_running) begin
        cross_req <= 1'b0;
      end else if (loaded) begin
        cross_req <= 1'b1;
      end else if (accept) begin
        cross_req <= 1'b0;
      end
    end
  end

  // Crossing data registers have no reset: a reset of either domain must never
  // change them under the other domain's sampling.
  logic        cross_write;
  logic [15:0] cross_addr;
  logic [31:0] cross_wdata;
  logic        cross_clk;

  clock_gate u_cross_gate (
    .clk     (reg_clk),
    .en      (issue),
    .test_en (scan_en),
    .gclk    (cross_clk)
  );

  always_ff @(posedge cross_clk) begin
    cross_write <= reg_write;
    cross_addr  <= reg_addr;
    cross_wdata <= reg_wdata;
  end

  // acknowledge and read data
  logic [31:0] rdata_hold;
  logic        rdata_clk;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
    end else if (accept) begin
      reg_ack <= 1'b1;
    end else if (!req_seen) begin
      reg_ack <= 1'b0;
    end
  end

  clock_gate u_rdata_gate (
    .clk     (reg_clk),
    .en      (accept),
    .test_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= rdata_hold;
    end
  end

  //--------------------------------------------------------------------------
  // video clock side
  //--------------------------------------------------------------------------

  // The synchronizer resets to a raised request, so that the request is not
  // seen low before its real level has come through after a reset.
  logic req_level;

  sync_2ff #(.RESET_VALUE(1'b1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cross_req),
    .q     (req_level)
  );

  // A request still raised from before a video reset is left until the register
  // side has withdrawn it and issues it again, so it is never carried out twice.
  logic req_armed;
  logic req_new;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_armed <= 1'b0;
    end else if (!req_level) begin
      req_armed <= 1'b1;
    end
  end

  assign req_new = req_level & req_armed;

  typedef enum logic [1:0] {
    IDLE,
    EXEC,
    CHAN,
    ACK
  } access_state_t;

  access_state_t state;
  access_state_t state_next;

  // request copy
  logic        x_write;
  logic [15:0] x_addr;
  logic [31:0] x_wdata;
  logic        x_clk;
  logic        capture;

  assign capture = (state == IDLE) & req_new;

  clock_gate u_x_gate (
    .clk     (clk),
    .en      (capture),
    .test_en (scan_en),
    .gclk    (x_clk)
  );

  always_ff @(posedge x_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_write   <= 1'b0;
      x_addr    <= '0;
      x_wdata   <= '0;
      video_seq <= 1'b0;
    end else begin
      x_write   <= cross_write;
      x_addr    <= cross_addr;
      x_wdata   <= cross_wdata;
      video_seq <= cross_seq;
    end
  end

  // decode
  logic       is_global;
  logic       is_chan;
  logic [1:0] chan;
  logic       global_write;

  assign is_global    = (x_addr[15:8] == 8'h00);
  assign is_chan      = (x_addr[15:10] == 6'b000100);
  assign chan         = x_addr[9:8];
  assign global_write = (state == EXEC) & is_global & x_write;

  // channel answer, registered at the partition pins
  logic        chan_ack;
  logic [31:0] chan_rdata;
  logic        chan_ack_now;
  logic [31:0] chan_rdata_now;
  logic        chan_rdata_clk;

  always_comb begin
    case (chan)
      2'd0:    chan_rdata_now = cfg_rdata0;
      2'd1:    chan_rdata_now = cfg_rdata1;
      2'd2:    chan_rdata_now = cfg_rdata2;
      default: chan_rdata_now = cfg_rdata3;
    endcase
  end

  assign chan_ack_now = cfg_ack[chan];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_ack <= 1'b0;
    end else begin
      chan_ack <= chan_ack_now;
    end
  end

  clock_gate u_chan_rdata_gate (
    .clk     (clk),
    .en      (chan_ack_now),
    .test_en (scan_en),
    .gclk    (chan_rdata_clk)
  );

  always_ff @(posedge chan_rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_rdata <= '0;
    end else begin
      chan_rdata <= chan_rdata_now;
    end
  end

  // access sequence
  always_comb begin
    state_next = state;
    case (state)
      IDLE: if (req_new) state_next = EXEC;
      EXEC: state_next = is_chan ? CHAN : ACK;
      CHAN: if (chan_ack) state_next = ACK;
      ACK:  if (!req_level) state_next = IDLE;
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      video_idle <= 1'b0;
      video_ack  <= 1'b0;
    end else begin
      state      <= state_next;
      video_idle <= (state_next == IDLE);
      video_ack  <= (state_next == ACK);
    end
  end

  // cfg request to one channel
  logic cfg_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        cfg_valid[c] <= (state == EXEC) & is_chan & (chan == 2'(c));
      end
    end
  end

  clock_gate u_cfg_gate (
    .clk     (clk),
    .en      ((state == EXEC) & is_chan),
    .test_en (scan_en),
    .gclk    (cfg_clk)
  );

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_write <= 1'b0;
      cfg_addr  <= '0;
      cfg_wdata <= '0;
    end else begin
      cfg_write <= x_write;
      cfg_addr  <= x_addr[7:0];
      cfg_wdata <= x_wdata;
    end
  end

  //--------------------------------------------------------------------------
  // global registers
  //--------------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE = 32'h5644_4543;

  logic [3:0]  overflow;
  logic [31:0] scratch;
  logic [15:0] lost_count [4];
  logic [15:0] dropped_count [4];
  logic        scratch_clk;

  logic [17:0] write_at;

  always_comb begin
    for (int address = 0; address < 18; address++) begin
      write_at[address] = global_write & (x_addr[7:0] == 8'(address));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_enable <= '0;
      overflow   <= '0;
      bist_start <= 1'b0;
    end else begin
      if (write_at[1]) begin
        out_enable <= x_wdata[3:0];
      end
      overflow   <= (overflow & ~({4{write_at[2]}} & x_wdata[3:0])) | lost_word;
      bist_start <= write_at[16] & x_wdata[8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_group <= '0;
    end else if (write_at[16]) begin
      bist_group <= x_wdata[2:0];
    end
  end

  clock_gate u_scratch_gate (
    .clk     (clk),
    .en      (write_at[3]),
    .test_en (scan_en),
    .gclk    (scratch_clk)
  );

  always_ff @(posedge scratch_clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= '0;
    end else begin
      scratch <= x_wdata;
    end
  end

  // Saturating counters. A write clears the counter, and an event in the same
  // cycle is kept as the first count after the clear.
  for (genvar c = 0; c < 4; c++) begin : g_count
    logic lost_clear;
    logic dropped_clear;
    logic lost_clk;
    logic dropped_clk;

    assign lost_clear    = write_at[4 + c];
    assign dropped_clear = write_at[8 + c];

    clock_gate u_lost_gate (
      .clk     (clk),
      .en      (lost_word[c] | lost_clear),
      .test_en (scan_en),
      .gclk    (lost_clk)
    );

    logic [15:0] lost_reg;

    always_ff @(posedge lost_clk or negedge rst_n) begin
      if (!rst_n) begin
        lost_reg <= '0;
      end else if (lost_clear) begin
        lost_reg <= {15'd0, lost_word[c]};
      end else if (lost_reg != 16'hFFFF) begin
        lost_reg <= lost_reg + 16'd1;
      end
    end

    assign lost_count[c] = lost_reg;

    clock_gate u_dropped_gate (
      .clk     (clk),
      .en      (line_dropped[c] | dropped_clear),
      .test_en (scan_en),
      .gclk    (dropped_clk)
    );

    logic [15:0] dropped_reg;

    always_ff @(posedge dropped_clk or negedge rst_n) begin
      if (!rst_n) begin
        dropped_reg <= '0;
      end else if (dropped_clear) begin
        dropped_reg <= {15'd0, line_dropped[c]};
      end else if (dropped_reg != 16'hFFFF) begin
        dropped_reg <= dropped_reg + 16'd1;
      end
    end

    assign dropped_count[c] = dropped_reg;
  end

  // read data of the global registers
  logic [31:0] global_rdata;

  always_comb begin
    case (x_addr[7:0])
      8'h00:   global_rdata = ID_VALUE;
      8'h01:   global_rdata = {28'd0, out_enable};
      8'h02:   global_rdata = {20'd0, fifo_empty, 4'd0, overflow};
      8'h03:   global_rdata = scratch;
      8'h04:   global_rdata = {16'd0, lost_count[0]};
      8'h05:   global_rdata = {16'd0, lost_count[1]};
      8'h06:   global_rdata = {16'd0, lost_count[2]};
      8'h07:   global_rdata = {16'd0, lost_count[3]};
      8'h08:   global_rdata = {16'd0, dropped_count[0]};
      8'h09:   global_rdata = {16'd0, dropped_count[1]};
      8'h0A:   global_rdata = {16'd0, dropped_count[2]};
      8'h0B:   global_rdata = {16'd0, dropped_count[3]};
      8'h11:   global_rdata = {21'd0, bist_last_group, bist_fail, 1'b0, bist_refused, bist_done, bist_busy};
      default: global_rdata = '0;
    endcase
  end

  // Read data handed back across the crossing; no reset, for the same reason as
  // the request copy on the register side.
  logic hold_clk;
  logic hold_load;

  assign hold_load = ((state == EXEC) & ~is_chan) | ((state == CHAN) & chan_ack);

  clock_gate u_hold_gate (
    .clk     (clk),
    .en      (hold_load),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (state == CHAN) begin
      rdata_hold <= chan_rdata;
    end else if (is_global && !x_write) begin
      rdata_hold <= global_rdata;
    end else begin
      rdata_hold <= '0;
    end
  end

  // one channel request at a time
  a_one_cfg: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(cfg_valid));

  a_cfg_pulse: assert property (@(posedge clk) disable iff (!rst_n)
    |cfg_valid |=> ~|cfg_valid);

endmodule
