// Output FIFO of one channel
//
// We pack four pixels into a 64-bit word and keep the words in a single-port
// 256x64 SRAM, with one access per cycle: a completed word is staged in the
// write data register and always wins the cycle, reads prefetch into the
// capture register at the macro pins and then into the head register that the
// interleaver takes from. Because a word has no room for markers, a queue of
// four line records (frame start, words kept, closed) sits beside the SRAM, and
// the read side turns every record into exactly 960 words, with fill words
// after the kept count.
module out_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        pix_valid,
  input  logic [15:0] pix_data,
  input  logic        pix_sol,
  input  logic        pix_eol,
  input  logic        pix_sof,
  input  logic        out_enable,

  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        word_sol,
  output logic        word_eol,
  output logic        word_sof,
  input  logic        word_take,

  output logic        empty,
  output logic        lost_word,
  output logic        line_dropped,

  input  logic        bist_mode,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic        bist_fail
);

  localparam logic [63:0] FILL_WORD = 64'h8010_8010_8010_8010;
  localparam logic [9:0]  LAST_WORD = 10'd959;

  // pixel input registers
  logic        in_valid;
  logic [15:0] in_data;
  logic        in_sol;
  logic        in_eol;
  logic        in_sof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_data  <= '0;
      in_sol   <= 1'b0;
      in_eol   <= 1'b0;
      in_sof   <= 1'b0;
    end else begin
      in_valid <= pix_valid;
      in_data  <= pix_data;
      in_sol   <= pix_sol;
      in_eol   <= pix_eol;
      in_sof   <= pix_sof;
    end
  end

  // BIST mode pipeline and guard
  // The SRAM's BIST enable follows bist_mode two cycles late, and both enables
  // are forced low for the cycle before and the cycle after it changes.
  // The functional side is held (and emptied) from the cycle mode_q rises to
  // the cycle the BIST enable has fallen again.
  logic mode_q;
  logic mode_q2;
  logic bist_en_r;
  logic bist_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_q    <= 1'b0;
      mode_q2   <= 1'b0;
      bist_en_r <= 1'b0;
      bist_hold <= 1'b0;
    end else begin
      mode_q    <= bist_mode;
      mode_q2   <= mode_q;
      bist_en_r <= mode_q2;
      bist_hold <= bist_mode | mode_q | mode_q2;
    end
  end

  // record queue state
  logic [3:0] rec_sof;
  logic [3:0] rec_closed;
  logic [9:0] rec_kept [4];
  logic [1:0] rec_tail;
  logic [1:0] rec_head;
  logic [2:0] rec_count;
  logic       rec_full;

  assign rec_full = rec_count[2];

  // write side state
  logic        line_open;
  logic [1:0]  open_rec;
  logic [11:0] pix_count;
  logic [9:0]  open_kept;
  logic        overflowed;
  logic        pending_sof;
  logic [8:0]  stored;
  logic [7:0]  wr_ptr;
  logic [7:0]  rd_ptr;
  logic        sram_full;

  assign sram_full = stored[8];

  // line start and pixel position
  logic        line_start;
  logic        take_line;
  logic        drop_line;
  logic        pix_taken;
  logic [11:0] pix_pos;
  logic [1:0]  lane;
  logic        word_done;
  logic        word_in_line;
  logic        line_lost;
  logic        write_now;
  logic        word_lost;
  logic        line_close;

  assign line_start   = in_valid & in_sol & ~bist_hold;
  assign take_line    = line_start & out_enable & ~rec_full;
  assign drop_line    = line_start & out_enable & rec_full;
  assign pix_taken    = in_valid & ~bist_hold & (in_sol ? take_line : line_open);
  assign pix_pos      = in_sol ? 12'd0 : pix_count;
  assign lane         = pix_pos[1:0];
  assign word_done    = pix_taken & (lane == 2'd3);
  assign word_in_line = (pix_pos[11:8] != 4'b1111);
  assign line_lost    = ~in_sol & overflowed;
  assign write_now    = word_done & word_in_line & ~line_lost & ~sram_full;
  assign word_lost    = word_done & word_in_line & (line_lost | sram_full);
  assign line_close   = in_valid & ~bist_hold & line_open & (in_sol | in_eol);

  // write side line tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_open   <= 1'b0;
      open_rec    <= '0;
      pix_count   <= '0;
      open_kept   <= '0;
      overflowed  <= 1'b0;
      pending_sof <= 1'b0;
    end else if (bist_hold) begin
      line_open   <= 1'b0;
      open_rec    <= '0;
      pix_count   <= '0;
      open_kept   <= '0;
      overflowed  <= 1'b0;
      pending_sof <= 1'b0;
    end else begin
      if (in_valid && in_sol) begin
        line_open <= take_line & ~in_eol;
      end else if (in_valid && in_eol) begin
        line_open <= 1'b0;
      end
      if (take_line) begin
        open_rec    <= rec_tail;
        pending_sof <= 1'b0;
      end else if (drop_line && in_sof) begin
        pending_sof <= 1'b1;
      end
      if (pix_taken) begin
        pix_count <= pix_pos + 12'd1;
      end
      if (take_line) begin
        open_kept <= '0;
      end else if (write_now) begin
        open_kept <= open_kept + 10'd1;
      end
      if (take_line) begin
        overflowed <= 1'b0;
      end else if (word_lost) begin
        overflowed <= 1'b1;
      end
    end
  end

  // packing lanes 0 to 2, lane 3 goes straight to the write data register
  logic [15:0] lane_data [3];

  for (genvar i = 0; i < 3; i++) begin : g_lane
    logic lane_clk;

    clock_gate u_lane_gate (
      .clk     (clk),
      .en      (pix_taken && lane == i),
      .test_en (scan_en),
      .gclk    (lane_clk)
    );

    logic [15:0] lane_reg;

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_reg <= '0;
      end else begin
        lane_reg <= in_data;
      end
    end

    assign lane_data[i] = lane_reg;
  end

  // read side state
  logic        q_valid;
  logic        pre_valid;
  logic        read_stage1;
  logic        read_stage2;
  logic [9:0]  read_word;
  logic        head_has_word;
  logic        word_kept;
  logic        head_from_buffer;
  logic        head_fill;
  logic        head_load;
  logic        head_last;
  logic        buffer_take;
  logic        pre_load;
  logic        q_consumed;
  logic        read_now;
  logic [2:0]  buffered;
  logic        retire;

  assign head_has_word    = (rec_count != 3'd0);
  logic [3:0] kept_ahead;

  for (genvar i = 0; i < 4; i++) begin : g_ahead
    assign kept_ahead[i] = (read_word < rec_kept[i]);
  end

  assign word_kept        = kept_ahead[rec_head];
  assign head_from_buffer = head_has_word & word_kept & (pre_valid | q_valid);
  assign head_fill        = head_has_word & ~word_kept & rec_closed[rec_head];
  assign head_load        = (~word_valid | word_take) & (head_from_buffer | head_fill) & ~bist_hold;
  assign head_last        = (read_word == LAST_WORD);
  assign retire           = head_load & head_last;
  assign buffer_take      = head_load & head_from_buffer;

  // The capture register moves on into the prefetch register whenever that
  // is free or being emptied, so a landing read always finds room.
  assign pre_load   = q_valid & (pre_valid ? buffer_take : ~buffer_take);
  assign q_consumed = pre_load | (q_valid & ~pre_valid & buffer_take);

  // Reads are issued only while the two buffer entries can take every word in
  // flight, because read data must land in the capture register unconditionally.
  assign buffered = {2'b00, pre_valid} + {2'b00, q_valid} + {2'b00, read_stage1} + {2'b00, read_stage2};
  assign read_now = ~write_now & ~bist_hold & (stored != 9'd0) & (buffered <= 3'd1);

  // record queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_sof    <= '0;
      rec_closed <= '0;
      rec_tail   <= '0;
      rec_head   <= '0;
      rec_count  <= '0;
    end else if (bist_hold) begin
      rec_sof    <= '0;
      rec_closed <= '0;
      rec_tail   <= '0;
      rec_head   <= '0;
      rec_count  <= '0;
    end else begin
      if (take_line) begin
        rec_sof[rec_tail]    <= in_sof | pending_sof;
        rec_closed[rec_tail] <= in_eol;
        rec_tail             <= rec_tail + 2'd1;
      end
      // The kept count is final from the first lost word on, so the read side
      // may start the fill at once instead of waiting for the end of the line.
      if (line_close || word_lost) begin
        rec_closed[open_rec] <= 1'b1;
      end
      if (retire) begin
        rec_head <= rec_head + 2'd1;
      end
      if (take_line && !retire) begin
        rec_count <= rec_count + 3'd1;
      end else if (retire && !take_line) begin
        rec_count <= rec_count - 3'd1;
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_kept
    logic kept_clk;
    logic kept_load;

    assign kept_load = (take_line && rec_tail == i) || (write_now && open_rec == i);

    clock_gate u_kept_gate (
      .clk     (clk),
      .en      (kept_load),
      .test_en (scan_en),
      .gclk    (kept_clk)
    );

    logic [9:0] kept_reg;

    always_ff @(posedge kept_clk or negedge rst_n) begin
      if (!rst_n) begin
        kept_reg <= '0;
      end else if (take_line && rec_tail == i) begin
        kept_reg <= '0;
      end else begin
        kept_reg <= open_kept + 10'd1;
      end
    end

    assign rec_kept[i] = kept_reg;
  end

  // pointers and fill level; a write and a read never share a cycle
  logic [8:0] stored_up;
  logic [8:0] stored_down;

  assign stored_up   = stored + 9'd1;
  assign stored_down = stored - 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= '0;
      wr_ptr <= '0;
      rd_ptr <= '0;
    end else if (bist_hold) begin
      stored <= '0;
      wr_ptr <= '0;
      rd_ptr <= '0;
    end else begin
      if (write_now) begin
        stored <= stored_up;
      end else if (read_now) begin
        stored <= stored_down;
      end
      if (write_now) begin
        wr_ptr <= wr_ptr + 8'd1;
      end
      if (read_now) begin
        rd_ptr <= rd_ptr + 8'd1;
      end
    end
  end

  // SRAM functional pins, all from registers
  logic        sram_men;
  logic        sram_wen;
  logic        sram_ren;
  logic [7:0]  sram_addr;
  logic [63:0] sram_din;
  logic        addr_clk;
  logic        din_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_men <= 1'b0;
      sram_wen <= 1'b0;
      sram_ren <= 1'b0;
    end else begin
      sram_men <= write_now | read_now;
      sram_wen <= write_now;
      sram_ren <= read_now;
    end
  end

  clock_gate u_addr_gate (
    .clk     (clk),
    .en      (write_now | read_now),
    .test_en (scan_en),
    .gclk    (addr_clk)
  );

  always_ff @(posedge addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_addr <= '0;
    end else begin
      sram_addr <= write_now ? wr_ptr : rd_ptr;
    end
  end

  clock_gate u_din_gate (
    .clk     (clk),
    .en      (write_now),
    .test_en (scan_en),
    .gclk    (din_clk)
  );

  always_ff @(posedge din_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_din <= '0;
    end else begin
      sram_din <= {in_data, lane_data[2], lane_data[1], lane_data[0]};
    end
  end

  // SRAM BIST pins
  logic       bist_men_r;
  logic       bist_wen_r;
  logic       bist_ren_r;
  logic [7:0] bist_addr_r;
  logic       bist_din_r;
  logic       bist_read1;
  logic       bist_read2;
  logic       bist_check;
  logic [2:0] bist_expect;
  logic       bist_go;

  assign bist_go = bist_valid & mode_q & bist_en_r;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men_r  <= 1'b0;
      bist_wen_r  <= 1'b0;
      bist_ren_r  <= 1'b0;
      bist_addr_r <= '0;
      bist_din_r  <= 1'b0;
      bist_read1  <= 1'b0;
      bist_read2  <= 1'b0;
      bist_check  <= 1'b0;
      bist_expect <= '0;
    end else begin
      bist_men_r  <= bist_go;
      bist_wen_r  <= bist_write;
      bist_ren_r  <= ~bist_write;
      bist_addr_r <= bist_addr;
      bist_din_r  <= bist_data;
      bist_read1  <= bist_go & ~bist_write;
      bist_read2  <= bist_read1;
      bist_check  <= bist_read2;
      bist_expect <= {bist_expect[1:0], bist_data};
    end
  end

  // the macro
  logic [63:0] sram_dout;

  sram_256x64 u_sram (
    .clk       (clk),
    .men       (sram_men & ~test_mode),
    .wen       (sram_wen),
    .ren       (sram_ren),
    .addr      (sram_addr),
    .din       (sram_din),
    .bm        ({64{1'b1}}),
    .dout      (sram_dout),
    .bist_en   (bist_en_r),
    .bist_men  (bist_men_r & ~test_mode),
    .bist_wen  (bist_wen_r),
    .bist_ren  (bist_ren_r),
    .bist_addr (bist_addr_r),
    .bist_din  ({64{bist_din_r}}),
    .bist_bm   ({64{1'b1}})
  );

  // read data capture at the macro pins
  logic [63:0] q_data;
  logic        q_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
    end else begin
      read_stage1 <= read_now;
      read_stage2 <= read_stage1 & ~bist_hold;
    end
  end

  clock_gate u_q_gate (
    .clk     (clk),
    .en      (read_stage2 | bist_read2),
    .test_en (scan_en),
    .gclk    (q_clk)
  );

  always_ff @(posedge q_clk or negedge rst_n) begin
    if (!rst_n) begin
      q_data <= '0;
    end else begin
      q_data <= sram_dout;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_valid   <= 1'b0;
      pre_valid <= 1'b0;
    end else if (bist_hold) begin
      q_valid   <= 1'b0;
      pre_valid <= 1'b0;
    end else begin
      q_valid   <= read_stage2 | (q_valid & ~q_consumed);
      pre_valid <= pre_load | (pre_valid & ~buffer_take);
    end
  end

  // prefetch register
  logic [63:0] pre_data;
  logic        pre_clk;

  clock_gate u_pre_gate (
    .clk     (clk),
    .en      (pre_load),
    .test_en (scan_en),
    .gclk    (pre_clk)
  );

  always_ff @(posedge pre_clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_data <= '0;
    end else begin
      pre_data <= q_data;
    end
  end

  // BIST compare, one cycle after capture
  logic mismatch;

  assign mismatch = bist_expect[2] ? ~(&q_data) : (|q_data);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (mode_q && !mode_q2) begin
      bist_fail <= 1'b0;
    end else if (bist_check && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

  // head register towards the interleaver
  logic head_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      read_word  <= '0;
    end else if (bist_hold) begin
      word_valid <= 1'b0;
      read_word  <= '0;
    end else begin
      word_valid <= head_load | (word_valid & ~word_take);
      if (head_load) begin
        read_word <= head_last ? 10'd0 : read_word + 10'd1;
      end
    end
  end

  clock_gate u_head_gate (
    .clk     (clk),
    .en      (head_load),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_data <= '0;
      word_sol  <= 1'b0;
      word_eol  <= 1'b0;
      word_sof  <= 1'b0;
    end else begin
      if (!head_from_buffer) begin
        word_data <= FILL_WORD;
      end else if (pre_valid) begin
        word_data <= pre_data;
      end else begin
        word_data <= q_data;
      end
      word_sol  <= (read_word == 10'd0);
      word_eol  <= head_last;
      word_sof  <= (read_word == 10'd0) & rec_sof[rec_head];
    end
  end

  // status pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_word    <= 1'b0;
      line_dropped <= 1'b0;
      empty        <= 1'b1;
    end else begin
      lost_word    <= word_lost;
      line_dropped <= drop_line;
      empty        <= (rec_count == 3'd0) & ~word_valid;
    end
  end

  // invariants
  a_landing: assert property (@(posedge clk) disable iff (!rst_n)
    read_stage2 |-> !q_valid || q_consumed);

  a_guard_before: assert property (@(posedge clk) disable iff (!rst_n)
    (bist_en_r != mode_q2) |-> !sram_men && !bist_men_r);

  a_guard_after: assert property (@(posedge clk) disable iff (!rst_n)
    (bist_en_r != $past(bist_en_r)) |-> !sram_men && !bist_men_r);

endmodule
