// BIST collar: the partition's BIST bus onto the four banks' BIST ports
//
// The bist_* pins are registered here and drive all four macros' BIST ports in parallel. A_BIST_EN
// follows bist_mode two cycles late, so that A_MEN and A_BIST_MEN can be held low for the cycle before
// and the cycle after each change. Read data is compared in the cycle it sits in bank_q, two cycles
// after the read, and a mismatch sets a sticky fail bit for that bank until bist_mode rises again.
module bist_collar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        bist_mode,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic [3:0]  bist_fail,
  output logic        bist_mode_q,
  input  logic [3:0]  fn_men,
  output logic [3:0]  sram_men,
  output logic        sram_bist_en,
  output logic        sram_bist_men,
  output logic        sram_bist_wen,
  output logic        sram_bist_ren,
  output logic [7:0]  sram_bist_addr,
  output logic [63:0] sram_bist_din,
  output logic [63:0] sram_bist_bm,
  input  logic [63:0] bank_q0,
  input  logic [63:0] bank_q1,
  input  logic [63:0] bank_q2,
  input  logic [63:0] bank_q3
);

  // pin registers
  logic       access;
  logic       data;
  logic [7:0] address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_mode_q   <= 1'b0;
      access        <= 1'b0;
      sram_bist_wen <= 1'b0;
      sram_bist_ren <= 1'b0;
      address       <= '0;
      data          <= 1'b0;
    end else begin
      bist_mode_q   <= bist_mode;
      access        <= bist_valid;
      sram_bist_wen <= bist_valid & bist_write;
      sram_bist_ren <= bist_valid & ~bist_write;
      address       <= bist_addr;
      data          <= bist_data;
    end
  end

  assign sram_bist_addr = address;
  assign sram_bist_din  = {64{data}};
  assign sram_bist_bm   = {64{1'b1}};

  // A_BIST_EN two cycles after bist_mode, with a guard cycle on each side of its change
  logic mode_delayed;
  logic enable_allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_delayed   <= 1'b0;
      sram_bist_en   <= 1'b0;
      enable_allowed <= 1'b0;
    end else begin
      mode_delayed   <= bist_mode_q;
      sram_bist_en   <= mode_delayed;
      enable_allowed <= (bist_mode_q == mode_delayed) & (mode_delayed == sram_bist_en);
    end
  end

  // test_mode acts directly, because the scan shift loads the guard register with anything
  assign sram_men      = fn_men & {4{enable_allowed & ~test_mode}};
  assign sram_bist_men = access & enable_allowed & ~test_mode;

  // expected data, in step with bank_q
  logic read_pending;
  logic read_compare;
  logic data_pending;
  logic data_compare;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_compare <= 1'b0;
      data_pending <= 1'b0;
      data_compare <= 1'b0;
    end else begin
      read_pending <= sram_bist_ren & sram_bist_men;
      read_compare <= read_pending;
      data_pending <= data;
      data_compare <= data_pending;
    end
  end

  logic [3:0] mismatch;

  assign mismatch[0] = bank_q0 != {64{data_compare}};
  assign mismatch[1] = bank_q1 != {64{data_compare}};
  assign mismatch[2] = bank_q2 != {64{data_compare}};
  assign mismatch[3] = bank_q3 != {64{data_compare}};

  logic mode_rise;

  assign mode_rise = bist_mode_q & ~mode_delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (mode_rise) begin
      bist_fail <= '0;
    end else if (read_compare) begin
      bist_fail <= bist_fail | mismatch;
    end
  end

  // no bank access in the cycle before or after A_BIST_EN changes
  guard_before : assert property (@(posedge clk) disable iff (!rst_n)
    ((sram_men != 4'b0) || sram_bist_men) |=> (sram_bist_en == $past(sram_bist_en)));
  guard_after : assert property (@(posedge clk) disable iff (!rst_n)
    (sram_bist_en != $past(sram_bist_en)) |-> ((sram_men == 4'b0) && !sram_bist_men));

endmodule
