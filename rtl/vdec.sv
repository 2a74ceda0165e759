// Flensburg-VDEC top: four channel partitions, register hub, output FIFOs and interleaver, BIST controller
module vdec (
  input  logic        vclk,
  input  logic        vrst_n,
  input  logic        rclk,
  input  logic        rrst_n,

  input  logic [9:0]  adc0_data,
  input  logic [9:0]  adc1_data,
  input  logic [9:0]  adc2_data,
  input  logic [9:0]  adc3_data,

  output logic [63:0] out_data,
  output logic [1:0]  out_chan,
  output logic        out_sol,
  output logic        out_eol,
  output logic        out_sof,
  output logic        out_valid,
  input  logic        out_ready,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // resets
  logic video_rst_n;
  logic reg_rst_n;

  reset_sync u_vrst (
    .clk       (vclk),
    .rst_n_in  (vrst_n),
    .test_mode (test_mode),
    .rst_n_out (video_rst_n)
  );

  reset_sync u_rrst (
    .clk       (rclk),
    .rst_n_in  (rrst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_rst_n)
  );

  // channel outputs
  logic [3:0]  pix_valid;
  logic [15:0] pix_data [4];
  logic [3:0]  pix_sol;
  logic [3:0]  pix_eol;
  logic [3:0]  pix_sof;
  logic [3:0]  cfg_ack;
  logic [31:0] cfg_rdata [4];
  logic [3:0]  chan_fail [4];
  logic [3:0]  chan_ready;

  // cfg bus
  logic [3:0]  cfg_valid;
  logic        cfg_write;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;

  // BIST bus
  logic [4:0]  group_mode;
  logic [4:0]  group_valid;
  logic        bist_write;
  logic [7:0]  bist_addr;
  logic        bist_data;

  vdec_channel u_chan0 (
    .vclk       (vclk),
    .rst_n      (video_rst_n),
    .adc_data   (adc0_data),
    .pix_valid  (pix_valid[0]),
    .pix_data   (pix_data[0]),
    .pix_sol    (pix_sol[0]),
    .pix_eol    (pix_eol[0]),
    .pix_sof    (pix_sof[0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[0]),
    .cfg_rdata  (cfg_rdata[0]),
    .bist_mode  (group_mode[0]),
    .bist_valid (group_valid[0]),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (chan_fail[0]),
    .bist_ready (chan_ready[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  vdec_channel u_chan1 (
    .vclk       (vclk),
    .rst_n      (video_rst_n),
    .adc_data   (adc1_data),
    .pix_valid  (pix_valid[1]),
    .pix_data   (pix_data[1]),
    .pix_sol    (pix_sol[1]),
    .pix_eol    (pix_eol[1]),
    .pix_sof    (pix_sof[1]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[1]),
    .cfg_rdata  (cfg_rdata[1]),
    .bist_mode  (group_mode[1]),
    .bist_valid (group_valid[1]),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (chan_fail[1]),
    .bist_ready (chan_ready[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  vdec_channel u_chan2 (
    .vclk       (vclk),
    .rst_n      (video_rst_n),
    .adc_data   (adc2_data),
    .pix_valid  (pix_valid[2]),
    .pix_data   (pix_data[2]),
    .pix_sol    (pix_sol[2]),
    .pix_eol    (pix_eol[2]),
    .pix_sof    (pix_sof[2]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[2]),
    .cfg_rdata  (cfg_rdata[2]),
    .bist_mode  (group_mode[2]),
    .bist_valid (group_valid[2]),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (chan_fail[2]),
    .bist_ready (chan_ready[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  vdec_channel u_chan3 (
    .vclk       (vclk),
    .rst_n      (video_rst_n),
    .adc_data   (adc3_data),
    .pix_valid  (pix_valid[3]),
    .pix_data   (pix_data[3]),
    .pix_sol    (pix_sol[3]),
    .pix_eol    (pix_eol[3]),
    .pix_sof    (pix_sof[3]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[3]),
    .cfg_rdata  (cfg_rdata[3]),
    .bist_mode  (group_mode[3]),
    .bist_valid (group_valid[3]),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_fail  (chan_fail[3]),
    .bist_ready (chan_ready[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  // the top's own chains are stitched by the flow
  assign scan_out[19:16] = 4'd0;

  // register hub
  logic [3:0] out_enable;
  logic [3:0] fifo_empty;
  logic [3:0] lost_word;
  logic [3:0] line_dropped;
  logic       bist_start;
  logic [2:0] bist_group;
  logic       bist_busy;
  logic       bist_done;
  logic       bist_refused;
  logic [3:0] bist_fail;
  logic [2:0] bist_last_group;

  reg_hub u_hub (
    .reg_clk         (rclk),
    .reg_rst_n       (reg_rst_n),
    .video_rst_pin_n (vrst_n),
    .clk             (vclk),
    .rst_n           (video_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata0      (cfg_rdata[0]),
    .cfg_rdata1      (cfg_rdata[1]),
    .cfg_rdata2      (cfg_rdata[2]),
    .cfg_rdata3      (cfg_rdata[3]),
    .out_enable      (out_enable),
    .fifo_empty      (fifo_empty),
    .lost_word       (lost_word),
    .line_dropped    (line_dropped),
    .bist_start      (bist_start),
    .bist_group      (bist_group),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_refused    (bist_refused),
    .bist_fail       (bist_fail),
    .bist_last_group (bist_last_group)
  );

  // output FIFOs
  logic [3:0]  word_valid;
  logic [63:0] word_data [4];
  logic [3:0]  word_sol;
  logic [3:0]  word_eol;
  logic [3:0]  word_sof;
  logic [3:0]  word_take;
  logic [3:0]  fifo_fail;

  out_fifo u_fifo0 (
    .clk          (vclk),
    .rst_n        (video_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .pix_valid    (pix_valid[0]),
    .pix_data     (pix_data[0]),
    .pix_sol      (pix_sol[0]),
    .pix_eol      (pix_eol[0]),
    .pix_sof      (pix_sof[0]),
    .out_enable   (out_enable[0]),
    .word_valid   (word_valid[0]),
    .word_data    (word_data[0]),
    .word_sol     (word_sol[0]),
    .word_eol     (word_eol[0]),
    .word_sof     (word_sof[0]),
    .word_take    (word_take[0]),
    .empty        (fifo_empty[0]),
    .lost_word    (lost_word[0]),
    .line_dropped (line_dropped[0]),
    .bist_mode    (group_mode[4]),
    .bist_valid   (group_valid[4]),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_fail    (fifo_fail[0])
  );

  out_fifo u_fifo1 (
    .clk          (vclk),
    .rst_n        (video_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .pix_valid    (pix_valid[1]),
    .pix_data     (pix_data[1]),
    .pix_sol      (pix_sol[1]),
    .pix_eol      (pix_eol[1]),
    .pix_sof      (pix_sof[1]),
    .out_enable   (out_enable[1]),
    .word_valid   (word_valid[1]),
    .word_data    (word_data[1]),
    .word_sol     (word_sol[1]),
    .word_eol     (word_eol[1]),
    .word_sof     (word_sof[1]),
    .word_take    (word_take[1]),
    .empty        (fifo_empty[1]),
    .lost_word    (lost_word[1]),
    .line_dropped (line_dropped[1]),
    .bist_mode    (group_mode[4]),
    .bist_valid   (group_valid[4]),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_fail    (fifo_fail[1])
  );

  out_fifo u_fifo2 (
    .clk          (vclk),
    .rst_n        (video_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .pix_valid    (pix_valid[2]),
    .pix_data     (pix_data[2]),
    .pix_sol      (pix_sol[2]),
    .pix_eol      (pix_eol[2]),
    .pix_sof      (pix_sof[2]),
    .out_enable   (out_enable[2]),
    .word_valid   (word_valid[2]),
    .word_data    (word_data[2]),
    .word_sol     (word_sol[2]),
    .word_eol     (word_eol[2]),
    .word_sof     (word_sof[2]),
    .word_take    (word_take[2]),
    .empty        (fifo_empty[2]),
    .lost_word    (lost_word[2]),
    .line_dropped (line_dropped[2]),
    .bist_mode    (group_mode[4]),
    .bist_valid   (group_valid[4]),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_fail    (fifo_fail[2])
  );

  out_fifo u_fifo3 (
    .clk          (vclk),
    .rst_n        (video_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .pix_valid    (pix_valid[3]),
    .pix_data     (pix_data[3]),
    .pix_sol      (pix_sol[3]),
    .pix_eol      (pix_eol[3]),
    .pix_sof      (pix_sof[3]),
    .out_enable   (out_enable[3]),
    .word_valid   (word_valid[3]),
    .word_data    (word_data[3]),
    .word_sol     (word_sol[3]),
    .word_eol     (word_eol[3]),
    .word_sof     (word_sof[3]),
    .word_take    (word_take[3]),
    .empty        (fifo_empty[3]),
    .lost_word    (lost_word[3]),
    .line_dropped (line_dropped[3]),
    .bist_mode    (group_mode[4]),
    .bist_valid   (group_valid[4]),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_fail    (fifo_fail[3])
  );

  // output stream
  logic stream_empty;

  out_interleaver u_interleaver (
    .clk        (vclk),
    .rst_n      (video_rst_n),
    .scan_en    (scan_en),
    .word_valid (word_valid),
    .word_data0 (word_data[0]),
    .word_data1 (word_data[1]),
    .word_data2 (word_data[2]),
    .word_data3 (word_data[3]),
    .word_sol   (word_sol),
    .word_eol   (word_eol),
    .word_sof   (word_sof),
    .word_take  (word_take),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_chan   (out_chan),
    .out_sol    (out_sol),
    .out_eol    (out_eol),
    .out_sof    (out_sof),
    .out_ready  (out_ready),
    .empty      (stream_empty)
  );

  // BIST
  bist_ctrl u_bist (
    .clk          (vclk),
    .rst_n        (video_rst_n),
    .scan_en      (scan_en),
    .start        (bist_start),
    .start_group  (bist_group),
    .chan_ready   (chan_ready),
    .chan_fail0   (chan_fail[0]),
    .chan_fail1   (chan_fail[1]),
    .chan_fail2   (chan_fail[2]),
    .chan_fail3   (chan_fail[3]),
    .fifo_fail    (fifo_fail),
    .out_enable   (out_enable),
    .fifo_empty   (fifo_empty),
    .stream_empty (stream_empty),
    .group_mode   (group_mode),
    .group_valid  (group_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .busy         (bist_busy),
    .done         (bist_done),
    .refused      (bist_refused),
    .fail         (bist_fail),
    .group        (bist_last_group)
  );

endmodule
