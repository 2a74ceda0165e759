// Decoder testbench: vrst_n against an access that waits for its acknowledge
`timescale 1ns/1ps

module vdec_reset_tb;

  localparam real RCLK_HALF = 18.5185;
  localparam int BLANK = 256;

  localparam logic [15:0] SCRATCH = 16'h0003;
  localparam logic [15:0] EQ_STEP1 = 16'h1102;
  localparam logic [31:0] EQ_STEP_RESET = 32'h1;
  localparam logic [31:0] EQ_STEP_BEFORE = 32'h3;
  localparam logic [31:0] EQ_STEP_WRITTEN = 32'h2;

  // The register side sees vrst_n through a synchronizer, so an acknowledge
  // already on its way may still rise on the first two rclk edges after the
  // assertion.
  localparam int NOTICE_EDGES = 2;

  logic vclk = 1'b0;
  logic rclk = 1'b0;
  logic rclk_run = 1'b1;
  logic vrst_n = 1'b1;
  logic rrst_n = 1'b1;
  real vclk_half = 3.3069;
  string test_name = "vrst_access";
  int errors = 0;
  bit verbose = 1'b0;

  logic [9:0] adc_data = 10'(BLANK);
  logic [63:0] out_data;
  logic [1:0] out_chan;
  logic out_sol;
  logic out_eol;
  logic out_sof;
  logic out_valid;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [19:0] scan_out;

  vdec dut (
    .vclk      (vclk),
    .vrst_n    (vrst_n),
    .rclk      (rclk),
    .rrst_n    (rrst_n),
    .adc0_data (adc_data),
    .adc1_data (adc_data),
    .adc2_data (adc_data),
    .adc3_data (adc_data),
    .out_data  (out_data),
    .out_chan  (out_chan),
    .out_sol   (out_sol),
    .out_eol   (out_eol),
    .out_sof   (out_sof),
    .out_valid (out_valid),
    .out_ready (1'b1),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (20'h0),
    .scan_out  (scan_out)
  );

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL: %s at %.1f ns: %s", test_name, $realtime, message);
  endfunction

  // rclk edges and acknowledge rises, by time
  realtime rclk_edges [$];
  realtime ack_rise_time = 0;

  always @(posedge rclk) rclk_edges.push_back($realtime);
  always @(posedge reg_ack) ack_rise_time = $realtime;

  function automatic int edges_between(realtime from, realtime to);
    int count = 0;
    foreach (rclk_edges[i])
      if (rclk_edges[i] > from && rclk_edges[i] <= to)
        count++;
    return count;
  endfunction

  // register port, driven and sampled half an rclk cycle away from the hub
  task automatic reg_raise(bit write, logic [15:0] addr, logic [31:0] data);
    @(negedge rclk);
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= data;
    reg_req <= 1'b1;
  endtask

  task automatic reg_finish(logic [15:0] addr, output logic [31:0] data);
    int waited = 0;
    forever begin
      @(negedge rclk);
      if (reg_ack === 1'b1)
        break;
      waited++;
      if (waited == 400) begin
        fail($sformatf("register %h: no acknowledge", addr));
        break;
      end
    end
    data = reg_rdata;
    reg_req <= 1'b0;
    waited = 0;
    forever begin
      @(negedge rclk);
      if (reg_ack !== 1'b1)
        break;
      waited++;
      if (waited == 400) begin
        fail($sformatf("register %h: acknowledge stays high", addr));
        break;
      end
    end
  endtask

  task automatic reg_rd(logic [15:0] addr, output logic [31:0] data);
    reg_raise(1'b0, addr, 32'h0);
    reg_finish(addr, data);
  endtask

  task automatic reg_wr(logic [15:0] addr, logic [31:0] data);
    logic [31:0] ignored;
    reg_raise(1'b1, addr, data);
    reg_finish(addr, ignored);
  endtask

  task automatic expect_reg(logic [15:0] addr, logic [31:0] value, string what);
    logic [31:0] data;
    reg_rd(addr, data);
    if (data !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, value));
  endtask

  // Both resets fall before the first clock edge, are released for two edges
  // of their clocks and fall again, so that every flop sees a reset edge.
  task automatic power_up();
    #0.1;
    vrst_n = 1'b0;
    rrst_n = 1'b0;
    fork
      begin
        repeat (2) @(posedge vclk);
        @(negedge vclk);
        vrst_n = 1'b1;
        repeat (2) @(posedge vclk);
        #0.5 vrst_n = 1'b0;
      end
      begin
        repeat (2) @(posedge rclk);
        @(negedge rclk);
        rrst_n = 1'b1;
        repeat (2) @(posedge rclk);
        #0.5 rrst_n = 1'b0;
      end
    join
    repeat (20) @(posedge vclk);
    #1.3 vrst_n = 1'b1;
    #17.1 rrst_n = 1'b1;
    repeat (4) @(posedge rclk);
  endtask

  // One access to the equalizer step of channel 1, which holds 3 before it,
  // with a vrst_n pulse of the given width at the given time after the
  // request is raised.
  int before_reset = 0;
  int held_over = 0;
  int after_reset = 0;
  int late_edges = 0;

  task automatic access_across_reset(bit write, real offset, real width);
    logic [31:0] data;
    realtime raised;
    realtime fall;
    realtime rise;
    realtime acknowledged;
    int edges;
    string what;
    what = $sformatf("%s, vrst_n %.1f ns after the request for %.1f ns", write ? "write" : "read", offset, width);

    reg_wr(EQ_STEP1, EQ_STEP_BEFORE);
    reg_raise(write, EQ_STEP1, EQ_STEP_WRITTEN);
    @(posedge rclk);
    raised = $realtime;
    fork
      begin
        #(offset) vrst_n = 1'b0;
        fall = $realtime;
        #(width) vrst_n = 1'b1;
        rise = $realtime;
      end
      reg_finish(EQ_STEP1, data);
    join
    acknowledged = ack_rise_time;
    if (write) begin
      if (data !== 32'h0)
        fail($sformatf("%s: acknowledged with data %h", what, data));
      reg_rd(EQ_STEP1, data);
    end

    edges = edges_between(fall, acknowledged);
    if (acknowledged < fall) begin
      before_reset++;
      if (data !== (write ? EQ_STEP_RESET : EQ_STEP_BEFORE))
        fail($sformatf("%s: acknowledged before the reset, then %h", what, data));
    end else if (edges <= NOTICE_EDGES) begin
      // The acknowledge may still carry the outcome from before the reset, or
      // already that of the access carried out again.
      held_over++;
      late_edges = edges > late_edges ? edges : late_edges;
      if (write ? data !== EQ_STEP_RESET && data !== EQ_STEP_WRITTEN : data !== EQ_STEP_BEFORE && data !== EQ_STEP_RESET)
        fail($sformatf("%s: acknowledged on rclk edge %0d after the reset, then %h", what, edges, data));
    end else begin
      after_reset++;
      if (acknowledged < rise)
        fail($sformatf("%s: acknowledged %.1f ns after the reset, while the video domain was in reset", what,
                       acknowledged - fall));
      if (data !== (write ? EQ_STEP_WRITTEN : EQ_STEP_RESET))
        fail($sformatf("%s: carried out after the reset, then %h, expected %h", what, data,
                       write ? EQ_STEP_WRITTEN : EQ_STEP_RESET));
    end
    if (verbose)
      $display("  %s: acknowledge %.1f ns after the fall (%0d rclk edges), %h", what, acknowledged - fall,
               edges, data);
    rclk_edges.delete();
  endtask

  // vrst_n across every phase of rclk from well before the acknowledge to
  // just after it, reads and writes, short and long pulses
  task automatic run_vrst_access();
    realtime start;
    realtime plain;
    logic [31:0] data;
    real widths [3] = '{1.7, 9.3, 151.9};

    // acknowledge time of an access without a reset
    reg_wr(EQ_STEP1, EQ_STEP_BEFORE);
    reg_raise(1'b0, EQ_STEP1, 32'h0);
    @(posedge rclk);
    start = $realtime;
    reg_finish(EQ_STEP1, data);
    plain = ack_rise_time - start;
    if (data !== EQ_STEP_BEFORE)
      fail($sformatf("plain read returned %h", data));

    foreach (widths[w])
      for (real offset = plain - 5.0 * 2.0 * RCLK_HALF; offset < plain + 6.0; offset += 2.9) begin
        if (offset < 1.0)
          continue;
        access_across_reset(1'b0, offset, widths[w]);
        access_across_reset(1'b1, offset, widths[w]);
      end

    $display("FIGURE acknowledged_before_reset %0d", before_reset);
    $display("FIGURE acknowledged_within_notice %0d", held_over);
    $display("FIGURE carried_out_after_reset %0d", after_reset);
    $display("FIGURE latest_notice_edge %0d", late_edges);
    if (before_reset == 0 || after_reset == 0)
      fail("the sweep did not reach both sides of the acknowledge");
  endtask

  // rclk stops while no access is in flight, vrst_n pulses, and a request
  // comes in the first rclk cycle after the clock restarts
  task automatic run_rclk_stop();
    real widths [2] = '{2.3, 300.7};
    realtime released;

    foreach (widths[w]) begin
      reg_wr(SCRATCH, 32'h1234_5678);
      reg_wr(EQ_STEP1, EQ_STEP_BEFORE);
      @(negedge rclk);
      rclk_run = 1'b0;
      #200.3 vrst_n = 1'b0;
      #(widths[w]) vrst_n = 1'b1;
      #137.9 rclk_run = 1'b1;
      reg_wr(SCRATCH, 32'h0BAD_F00D);
      expect_reg(SCRATCH, 32'h0BAD_F00D, "write in the first rclk cycle after the restart");
      expect_reg(EQ_STEP1, EQ_STEP_RESET, "channel register after a reset while rclk stood");
    end

    // the reset is still asserted when rclk restarts: the request waits for its end
    reg_wr(SCRATCH, 32'h1234_5678);
    @(negedge rclk);
    rclk_run = 1'b0;
    #150.1 vrst_n = 1'b0;
    #100.2 rclk_run = 1'b1;
    fork
      reg_wr(SCRATCH, 32'hCAFE_0001);
      begin
        #400.3 vrst_n = 1'b1;
        released = $realtime;
      end
    join
    if (ack_rise_time < released)
      fail("acknowledged while the video domain was in reset");
    expect_reg(SCRATCH, 32'hCAFE_0001, "write held over a reset that outlasted the stop");
  endtask

  initial begin
    real period_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "vrst_access";
    verbose = $test$plusargs("verbose");
    period_ns = 6.6138;
    if ($value$plusargs("period_ns=%f", period_ns))
      vclk_half = period_ns / 2.0;

    fork
      forever #(vclk_half) vclk = ~vclk;
      begin
        #11.3;
        forever begin
          #(RCLK_HALF);
          if (rclk_run || rclk)
            rclk = ~rclk;
        end
      end
    join_none

    power_up();
    rclk_edges.delete();

    case (test_name)
      "vrst_access": run_vrst_access();
      "rclk_stop": run_rclk_stop();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  // watchdog
  initial begin
    #2_000_000;
    fail("watchdog: run did not finish");
    finish_run();
  end

  task automatic finish_run();
    $display("%s: %0d errors", test_name, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

endmodule
