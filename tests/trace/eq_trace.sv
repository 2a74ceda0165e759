module eq_trace;
  integer fd;
  integer cycle;
  integer dc;
  string name;
  initial begin
    if (!$value$plusargs("trace=%s", name)) name = "trace.csv";
    fd = $fopen(name, "w");
    cycle = 0;
    $fwrite(fd, "cycle,rst,sample,eq,adapt,step,ten,ttip,count,run,tip,blank,height,half,hv,tagsum,blanksum,tipsum,steady,rate,dc,c0,c1,c2,c3,c4,c5,c6,c7,sg,so\n");
  end
  always @(posedge vdec_tb.dut.u_chan0.vclk) begin
    cycle = cycle + 1;
    dc = 0;
    for (int k = 0; k < 8; k++) dc = dc + vdec_tb.dut.u_chan0.u_eq.coef[k];
    $fwrite(fd, "%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d\n",
      cycle, vdec_tb.dut.u_chan0.rst_n, vdec_tb.dut.u_chan0.u_eq.sample, vdec_tb.dut.u_chan0.u_eq.equalized,
      vdec_tb.dut.u_chan0.u_eq.adapt, vdec_tb.dut.u_chan0.u_eq.eq_step,
      vdec_tb.dut.u_chan0.u_eq.train_en, vdec_tb.dut.u_chan0.u_eq.train_tip,
      vdec_tb.dut.u_chan0.u_sync.count, vdec_tb.dut.u_chan0.u_sync.run,
      vdec_tb.dut.u_chan0.u_sync.tip_level, vdec_tb.dut.u_chan0.u_sync.blank_level, vdec_tb.dut.u_chan0.u_sync.sync_height,
      vdec_tb.dut.u_chan0.u_sync.interval_half, vdec_tb.dut.u_chan0.u_sync.half_valid,
      $signed(vdec_tb.dut.u_chan0.u_sync.tag_sum), $signed(vdec_tb.dut.u_chan0.u_sync.blank_sum), $signed(vdec_tb.dut.u_chan0.u_sync.tip_sum),
      vdec_tb.dut.u_chan0.u_sync.edge_steady, vdec_tb.dut.u_chan0.u_sync.rate, dc,
      vdec_tb.dut.u_chan0.u_eq.coef[0], vdec_tb.dut.u_chan0.u_eq.coef[1], vdec_tb.dut.u_chan0.u_eq.coef[2], vdec_tb.dut.u_chan0.u_eq.coef[3],
      vdec_tb.dut.u_chan0.u_eq.coef[4], vdec_tb.dut.u_chan0.u_eq.coef[5], vdec_tb.dut.u_chan0.u_eq.coef[6], vdec_tb.dut.u_chan0.u_eq.coef[7],
      vdec_tb.dut.u_chan0.u_assembly.u_solver.gain, $signed(vdec_tb.dut.u_chan0.u_assembly.u_solver.offset));
  end
endmodule
