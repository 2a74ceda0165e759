// Video channel partition: one ADC input to one line of 4:2:2 pixels
module vdec_channel #(
  parameter int EQ_TAPS = 8
) (
  input  logic        vclk,
  input  logic        rst_n,
  input  logic [9:0]  adc_data,
  output logic        pix_valid,
  output logic [15:0] pix_data,
  output logic        pix_sol,
  output logic        pix_eol,
  output logic        pix_sof,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        bist_mode,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic [3:0]  bist_fail,
  output logic        bist_ready,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // cycles from the clamped sample to the equalized one, and from the pin register to it
  localparam int EQ_LATENCY  = 6;
  localparam int ADC_LEAD    = EQ_LATENCY + 1;
  localparam int APPLY_COUNT = 209;

  // registers
  logic                  ctrl_enable;
  logic                  enable_reg;
  logic                  ctrl_rate;
  logic                  ctrl_adapt;
  logic [1:0]            eq_step;
  logic [14*EQ_TAPS-1:0] eq_coef;
  logic [23:0]           phase_inc;

  // front end
  logic signed [10:0] sample;
  logic signed [10:0] equalized;
  logic               train_en;
  logic               train_tip;
  logic               clamp_gate;
  logic               clamp_last;
  logic               edge_valid;
  logic signed [5:0]  edge_fraction;
  logic               half_valid;
  logic [1:0]         interval_half;
  logic [9:0]         sync_height;
  logic               vsync;
  logic               sync_missing;
  logic               sync_seen;
  logic               reference_interval;
  logic               pixel_event;
  logic signed [12:0] pixel_index;
  logic               pixel_grid;
  logic [11:0]        pixel_fraction;
  logic               locked;
  logic               edge_steady;
  logic [9:0]         carrier_phase;

  adc_input u_adc (
    .clk        (vclk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .adc_data   (adc_data),
    .clamp_gate (clamp_gate),
    .clamp_last (clamp_last),
    .sample     (sample)
  );

  cable_eq #(
    .EQ_TAPS (EQ_TAPS),
    .LATENCY (EQ_LATENCY)
  ) u_eq (
    .clk       (vclk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .sample    (sample),
    .adapt     (ctrl_adapt),
    .eq_step   (eq_step),
    .train_en  (train_en),
    .train_tip (train_tip),
    .equalized (equalized),
    .eq_coef   (eq_coef)
  );

  sync_sep #(
    .ADC_LEAD (ADC_LEAD)
  ) u_sync (
    .clk                (vclk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .equalized          (equalized),
    .rate               (ctrl_rate),
    .edge_steady        (edge_steady),
    .train_en           (train_en),
    .train_tip          (train_tip),
    .clamp_gate         (clamp_gate),
    .clamp_last         (clamp_last),
    .edge_valid         (edge_valid),
    .edge_fraction      (edge_fraction),
    .half_valid         (half_valid),
    .interval_half      (interval_half),
    .sync_height        (sync_height),
    .vsync              (vsync),
    .sync_missing       (sync_missing),
    .sync_seen          (sync_seen),
    .reference_interval (reference_interval)
  );

  line_lock #(
    .APPLY_COUNT (APPLY_COUNT)
  ) u_lock (
    .clk            (vclk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .rate           (ctrl_rate),
    .edge_valid     (edge_valid),
    .edge_fraction  (edge_fraction),
    .half_valid     (half_valid),
    .interval_half  (interval_half),
    .sync_missing   (sync_missing),
    .pixel_event    (pixel_event),
    .pixel_index    (pixel_index),
    .pixel_grid     (pixel_grid),
    .pixel_fraction (pixel_fraction),
    .locked         (locked),
    .edge_steady    (edge_steady),
    .phase_inc      (phase_inc)
  );

  logic               resampled_valid;
  logic signed [10:0] resampled_value;
  logic [7:0]         resampled_angle;
  logic               resampled_burst;
  logic               resampled_first;
  logic               resampled_active;

  resampler u_resamp (
    .clk            (vclk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .equalized      (equalized),
    .pixel_event    (pixel_event),
    .pixel_index    (pixel_index),
    .pixel_grid     (pixel_grid),
    .pixel_fraction (pixel_fraction),
    .carrier_phase  (carrier_phase),
    .out_valid      (resampled_valid),
    .out_value      (resampled_value),
    .out_angle      (resampled_angle),
    .out_burst      (resampled_burst),
    .out_first      (resampled_first),
    .out_active     (resampled_active)
  );

  logic               separated_valid;
  logic signed [10:0] separated_luma;
  logic signed [10:0] separated_chroma;
  logic [7:0]         separated_angle;
  logic               separated_burst;
  logic               separated_first;
  logic               separated_active;

  yc_sep u_yc (
    .clk        (vclk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (resampled_valid),
    .in_value   (resampled_value),
    .in_angle   (resampled_angle),
    .in_burst   (resampled_burst),
    .in_first   (resampled_first),
    .in_active  (resampled_active),
    .out_valid  (separated_valid),
    .out_luma   (separated_luma),
    .out_chroma (separated_chroma),
    .out_angle  (separated_angle),
    .out_burst  (separated_burst),
    .out_first  (separated_first),
    .out_active (separated_active)
  );

  logic        vid_valid;
  logic [15:0] vid_pixel;
  logic        vid_first;
  logic [1:0]  vid_half;
  logic        vid_locked;
  logic        vid_vsync;
  logic [9:0]  vid_sync_height;

  chroma_demod u_demod (
    .clk                (vclk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .in_valid           (separated_valid),
    .in_luma            (separated_luma),
    .in_chroma          (separated_chroma),
    .in_angle           (separated_angle),
    .in_burst           (separated_burst),
    .in_first           (separated_first),
    .in_active          (separated_active),
    .interval_half      (interval_half),
    .sync_height        (sync_height),
    .vsync              (vsync),
    .locked             (locked),
    .reference_interval (reference_interval),
    .carrier_phase      (carrier_phase),
    .vid_valid          (vid_valid),
    .vid_pixel          (vid_pixel),
    .vid_first          (vid_first),
    .vid_half           (vid_half),
    .vid_locked         (vid_locked),
    .vid_vsync          (vid_vsync),
    .vid_sync_height    (vid_sync_height)
  );

  // back end
  logic        bist_mode_q;
  logic [3:0]  bank_men;
  logic [3:0]  bank_wen;
  logic [3:0]  bank_ren;
  logic [7:0]  bank_addr0;
  logic [7:0]  bank_addr1;
  logic [7:0]  bank_addr2;
  logic [7:0]  bank_addr3;
  logic [63:0] bank_din0;
  logic [63:0] bank_din1;
  logic [63:0] bank_din2;
  logic [63:0] bank_din3;
  logic [63:0] bank_dout0;
  logic [63:0] bank_dout1;
  logic [63:0] bank_dout2;
  logic [63:0] bank_dout3;
  logic [63:0] bank_q0;
  logic [63:0] bank_q1;
  logic [63:0] bank_q2;
  logic [63:0] bank_q3;
  logic        line_active;
  logic        idle;
  logic        line_done;
  logic        line_dropped;
  logic [15:0] seam_gain;
  logic [15:0] seam_offset;
  logic [9:0]  height_a;
  logic [9:0]  height_b;

  line_assembly u_assembly (
    .clk             (vclk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .enable          (ctrl_enable),
    .bist_mode       (bist_mode_q),
    .vid_valid       (vid_valid),
    .vid_pixel       (vid_pixel),
    .vid_first       (vid_first),
    .vid_half        (vid_half),
    .vid_locked      (vid_locked),
    .vid_vsync       (vid_vsync),
    .vid_sync_height (vid_sync_height),
    .pix_valid       (pix_valid),
    .pix_data        (pix_data),
    .pix_sol         (pix_sol),
    .pix_eol         (pix_eol),
    .pix_sof         (pix_sof),
    .bank_men        (bank_men),
    .bank_wen        (bank_wen),
    .bank_ren        (bank_ren),
    .bank_addr0      (bank_addr0),
    .bank_addr1      (bank_addr1),
    .bank_addr2      (bank_addr2),
    .bank_addr3      (bank_addr3),
    .bank_din0       (bank_din0),
    .bank_din1       (bank_din1),
    .bank_din2       (bank_din2),
    .bank_din3       (bank_din3),
    .bank_dout0      (bank_dout0),
    .bank_dout1      (bank_dout1),
    .bank_dout2      (bank_dout2),
    .bank_dout3      (bank_dout3),
    .bank_q0         (bank_q0),
    .bank_q1         (bank_q1),
    .bank_q2         (bank_q2),
    .bank_q3         (bank_q3),
    .line_active     (line_active),
    .idle            (idle),
    .line_done       (line_done),
    .line_dropped    (line_dropped),
    .seam_gain       (seam_gain),
    .seam_offset     (seam_offset),
    .height_a        (height_a),
    .height_b        (height_b)
  );

  logic bist_ready_next;

  assign bist_ready_next = !enable_reg && idle;

  always_ff @(posedge vclk or negedge rst_n) begin
    if (!rst_n) begin
      bist_ready <= 1'b0;
    end else begin
      bist_ready <= bist_ready_next;
    end
  end

  chan_regs #(
    .EQ_TAPS (EQ_TAPS)
  ) u_regs (
    .clk          (vclk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .bist_mode    (bist_mode_q),
    .ctrl_enable  (ctrl_enable),
    .enable_reg   (enable_reg),
    .ctrl_rate    (ctrl_rate),
    .ctrl_adapt   (ctrl_adapt),
    .eq_step      (eq_step),
    .locked       (locked),
    .sync_seen    (sync_seen),
    .line_active  (line_active),
    .bist_ready   (bist_ready),
    .line_done    (line_done),
    .line_dropped (line_dropped),
    .seam_gain    (seam_gain),
    .seam_offset  (seam_offset),
    .height_a     (height_a),
    .height_b     (height_b),
    .phase_inc    (phase_inc),
    .eq_coef      (eq_coef)
  );

  // BIST collar and banks
  logic [3:0]  sram_men;
  logic        sram_bist_en;
  logic        sram_bist_men;
  logic        sram_bist_wen;
  logic        sram_bist_ren;
  logic [7:0]  sram_bist_addr;
  logic [63:0] sram_bist_din;
  logic [63:0] sram_bist_bm;

  bist_collar u_bist (
    .clk            (vclk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .bist_mode      (bist_mode),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_fail      (bist_fail),
    .bist_mode_q    (bist_mode_q),
    .fn_men         (bank_men),
    .sram_men       (sram_men),
    .sram_bist_en   (sram_bist_en),
    .sram_bist_men  (sram_bist_men),
    .sram_bist_wen  (sram_bist_wen),
    .sram_bist_ren  (sram_bist_ren),
    .sram_bist_addr (sram_bist_addr),
    .sram_bist_din  (sram_bist_din),
    .sram_bist_bm   (sram_bist_bm),
    .bank_q0        (bank_q0),
    .bank_q1        (bank_q1),
    .bank_q2        (bank_q2),
    .bank_q3        (bank_q3)
  );

  sram_256x64 u_bank0 (
    .clk       (vclk),
    .men       (sram_men[0]),
    .wen       (bank_wen[0]),
    .ren       (bank_ren[0]),
    .addr      (bank_addr0),
    .din       (bank_din0),
    .bm        ({64{1'b1}}),
    .dout      (bank_dout0),
    .bist_en   (sram_bist_en),
    .bist_men  (sram_bist_men),
    .bist_wen  (sram_bist_wen),
    .bist_ren  (sram_bist_ren),
    .bist_addr (sram_bist_addr),
    .bist_din  (sram_bist_din),
    .bist_bm   (sram_bist_bm)
  );

  sram_256x64 u_bank1 (
    .clk       (vclk),
    .men       (sram_men[1]),
    .wen       (bank_wen[1]),
    .ren       (bank_ren[1]),
    .addr      (bank_addr1),
    .din       (bank_din1),
    .bm        ({64{1'b1}}),
    .dout      (bank_dout1),
    .bist_en   (sram_bist_en),
    .bist_men  (sram_bist_men),
    .bist_wen  (sram_bist_wen),
    .bist_ren  (sram_bist_ren),
    .bist_addr (sram_bist_addr),
    .bist_din  (sram_bist_din),
    .bist_bm   (sram_bist_bm)
  );

  sram_256x64 u_bank2 (
    .clk       (vclk),
    .men       (sram_men[2]),
    .wen       (bank_wen[2]),
    .ren       (bank_ren[2]),
    .addr      (bank_addr2),
    .din       (bank_din2),
    .bm        ({64{1'b1}}),
    .dout      (bank_dout2),
    .bist_en   (sram_bist_en),
    .bist_men  (sram_bist_men),
    .bist_wen  (sram_bist_wen),
    .bist_ren  (sram_bist_ren),
    .bist_addr (sram_bist_addr),
    .bist_din  (sram_bist_din),
    .bist_bm   (sram_bist_bm)
  );

  sram_256x64 u_bank3 (
    .clk       (vclk),
    .men       (sram_men[3]),
    .wen       (bank_wen[3]),
    .ren       (bank_ren[3]),
    .addr      (bank_addr3),
    .din       (bank_din3),
    .bm        ({64{1'b1}}),
    .dout      (bank_dout3),
    .bist_en   (sram_bist_en),
    .bist_men  (sram_bist_men),
    .bist_wen  (sram_bist_wen),
    .bist_ren  (sram_bist_ren),
    .bist_addr (sram_bist_addr),
    .bist_din  (sram_bist_din),
    .bist_bm   (sram_bist_bm)
  );

  // the flow stitches the scan chains
  assign scan_out = '0;

endmodule
