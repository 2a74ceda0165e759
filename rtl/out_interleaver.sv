// Output stream interleaver
//
// Each cycle we take one word from the next FIFO in round-robin order that has
// a word to give, tag it with its channel and push it into a two-entry skid
// buffer whose first entry drives out_*. The push decision uses only registered
// state, so out_ready reaches nothing but the buffer's own load enables and
// flags: a word pushed while out_ready falls lands in the second entry.
module out_interleaver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  word_valid,
  input  logic [63:0] word_data0,
  input  logic [63:0] word_data1,
  input  logic [63:0] word_data2,
  input  logic [63:0] word_data3,
  input  logic [3:0]  word_sol,
  input  logic [3:0]  word_eol,
  input  logic [3:0]  word_sof,
  output logic [3:0]  word_take,

  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [1:0]  out_chan,
  output logic        out_sol,
  output logic        out_eol,
  output logic        out_sof,
  input  logic        out_ready,

  output logic        empty
);

  logic        skid_valid;
  logic [1:0]  last_grant;
  logic [3:0]  grant;
  logic        push;

  // round robin, the last granted FIFO has the lowest priority
  always_comb begin
    grant = '0;
    for (int offset = 4; offset >= 1; offset--) begin
      if (word_valid[2'(last_grant + 2'(offset))]) begin
        grant = '0;
        grant[2'(last_grant + 2'(offset))] = 1'b1;
      end
    end
    if (skid_valid) begin
      grant = '0;
    end
  end

  assign push      = |grant;
  assign word_take = grant;

  // granted word with its tag
  logic [63:0] new_data;
  logic [1:0]  new_chan;
  logic        new_sol;
  logic        new_eol;
  logic        new_sof;

  always_comb begin
    new_data = (word_data0 & {64{grant[0]}}) | (word_data1 & {64{grant[1]}})
             | (word_data2 & {64{grant[2]}}) | (word_data3 & {64{grant[3]}});
    new_chan = {grant[3] | grant[2], grant[3] | grant[1]};
    new_sol  = |(word_sol & grant);
    new_eol  = |(word_eol & grant);
    new_sof  = |(word_sof & grant);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= '0;
    end else if (push) begin
      last_grant <= new_chan;
    end
  end

  // second entry
  logic [63:0] skid_data;
  logic [1:0]  skid_chan;
  logic        skid_sol;
  logic        skid_eol;
  logic        skid_sof;
  logic        skid_clk;

  clock_gate u_skid_gate (
    .clk     (clk),
    .en      (push & out_valid),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
      skid_chan <= '0;
      skid_sol  <= 1'b0;
      skid_eol  <= 1'b0;
      skid_sof  <= 1'b0;
    end else begin
      skid_data <= new_data;
      skid_chan <= new_chan;
      skid_sol  <= new_sol;
      skid_eol  <= new_eol;
      skid_sof  <= new_sof;
    end
  end

  // first entry, the stream's output registers
  logic out_clk;
  logic out_load;

  assign out_load = (out_ready | ~out_valid) & (skid_valid | push);

  clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_load),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
      out_chan <= '0;
      out_sol  <= 1'b0;
      out_eol  <= 1'b0;
      out_sof  <= 1'b0;
    end else if (skid_valid) begin
      out_data <= skid_data;
      out_chan <= skid_chan;
      out_sol  <= skid_sol;
      out_eol  <= skid_eol;
      out_sof  <= skid_sof;
    end else begin
      out_data <= new_data;
      out_chan <= new_chan;
      out_sol  <= new_sol;
      out_eol  <= new_eol;
      out_sof  <= new_sof;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      empty      <= 1'b1;
    end else begin
      out_valid  <= (out_valid & ~out_ready) | skid_valid | push;
      skid_valid <= (skid_valid | (push & out_valid)) & ~out_ready;
      empty      <= ~out_valid & ~skid_valid & ~push;
    end
  end

  // the stream holds while a word waits
  a_hold: assert property (@(posedge clk) disable iff (!rst_n)
    out_valid && !out_ready |=> out_valid && $stable(out_data) && $stable(out_chan)
      && $stable(out_sol) && $stable(out_eol) && $stable(out_sof));

  a_skid: assert property (@(posedge clk) disable iff (!rst_n)
    skid_valid |-> out_valid);

endmodule
