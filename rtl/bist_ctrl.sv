// BIST controller for the 20 SRAMs
//
// A START checks the group's refusal rule, raises bist_mode of that group,
// waits for the SRAMs' BIST ports to settle and then runs March C- over the
// four SRAMs of the group at one operation per cycle. Each SRAM's collar keeps
// its own sticky mismatch, which we collect once the last read has been
// compared, before bist_mode falls again.
module bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [2:0]  start_group,

  input  logic [3:0]  chan_ready,
  input  logic [3:0]  chan_fail0,
  input  logic [3:0]  chan_fail1,
  input  logic [3:0]  chan_fail2,
  input  logic [3:0]  chan_fail3,
  input  logic [3:0]  fifo_fail,
  input  logic [3:0]  out_enable,
  input  logic [3:0]  fifo_empty,
  input  logic        stream_empty,

  output logic [4:0]  group_mode,
  output logic [4:0]  group_valid,
  output logic        bist_write,
  output logic [7:0]  bist_addr,
  output logic        bist_data,

  output logic        busy,
  output logic        done,
  output logic        refused,
  output logic [3:0]  fail,
  output logic [2:0]  group
);

  // Settling before the first and after the last operation. The BIST port
  // needs four cycles; we give six, and the tail also covers the compare
  // latency of the collars plus our own input register.
  localparam logic [3:0] SETTLE_CYCLES = 4'd6;
  localparam logic [3:0] TAIL_CYCLES   = 4'd8;

  // partition pins, registered first
  logic [3:0]  ready_q;
  logic [15:0] chan_fail_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q     <= '0;
      chan_fail_q <= '0;
    end else begin
      ready_q     <= chan_ready;
      chan_fail_q <= {chan_fail3, chan_fail2, chan_fail1, chan_fail0};
    end
  end

  // start rules
  logic allowed;

  always_comb begin
    case (start_group)
      3'd0, 3'd1, 3'd2, 3'd3: allowed = ready_q[start_group[1:0]];
      3'd4:                   allowed = (out_enable == 4'd0) & (&fifo_empty) & stream_empty;
      default:                allowed = 1'b0;
    endcase
  end

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    RUN,
    TAIL,
    EXIT
  } bist_state_t;

  bist_state_t state;
  logic [3:0]  wait_count;
  logic [2:0]  element;
  logic        second;
  logic [7:0]  address;
  logic        begin_test;

  assign begin_test = start & (state == IDLE) & allowed;
  assign busy       = (state != IDLE);

  // March C-: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
  logic two_ops;
  logic going_down;
  logic last_op;
  logic last_address;

  assign two_ops      = (element != 3'd0) & (element != 3'd5);
  assign going_down   = (element == 3'd3) | (element == 3'd4);
  assign last_op      = ~two_ops | second;
  assign last_address = going_down ? (address == 8'd0) : (address == 8'd255);

  // operation of the next cycle
  logic [2:0] next_element;
  logic       next_second;
  logic [7:0] next_address;
  logic       next_write;
  logic       next_data;
  logic       next_valid;

  always_comb begin
    next_element = element;
    next_second  = 1'b0;
    next_address = address;
    next_valid   = 1'b0;
    if (state == SETUP) begin
      next_element = 3'd0;
      next_address = 8'd0;
      next_valid   = (wait_count == 4'd0);
    end else if (state == RUN) begin
      next_valid = 1'b1;
      if (!last_op) begin
        next_second = 1'b1;
      end else if (!last_address) begin
        next_address = going_down ? address - 8'd1 : address + 8'd1;
      end else if (element == 3'd5) begin
        next_valid = 1'b0;
      end else begin
        next_element = element + 3'd1;
        next_address = (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
      end
    end
    case (next_element)
      3'd0:          next_write = 1'b1;
      3'd5:          next_write = 1'b0;
      default:       next_write = next_second;
    endcase
    case (next_element)
      3'd1, 3'd3:    next_data = next_second;
      3'd2, 3'd4:    next_data = ~next_second;
      default:       next_data = 1'b0;
    endcase
  end

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      wait_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (begin_test) begin
            state      <= SETUP;
            wait_count <= SETTLE_CYCLES - 4'd1;
          end
        end
        SETUP: begin
          if (wait_count == 4'd0) begin
            state <= RUN;
          end else begin
            wait_count <= wait_count - 4'd1;
          end
        end
        RUN: begin
          if (!next_valid) begin
            state      <= TAIL;
            wait_count <= TAIL_CYCLES - 4'd1;
          end
        end
        TAIL: begin
          if (wait_count == 4'd0) begin
            state      <= EXIT;
            wait_count <= SETTLE_CYCLES - 4'd1;
          end else begin
            wait_count <= wait_count - 4'd1;
          end
        end
        EXIT: begin
          if (wait_count == 4'd0) begin
            state <= IDLE;
          end else begin
            wait_count <= wait_count - 4'd1;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // operation registers, which drive the BIST bus
  logic op_clk;

  clock_gate u_op_gate (
    .clk     (clk),
    .en      ((state == SETUP) | (state == RUN)),
    .test_en (scan_en),
    .gclk    (op_clk)
  );

  always_ff @(posedge op_clk or negedge rst_n) begin
    if (!rst_n) begin
      element    <= '0;
      second     <= 1'b0;
      address    <= '0;
      bist_write <= 1'b0;
      bist_data  <= 1'b0;
    end else begin
      element    <= next_element;
      second     <= next_second;
      address    <= next_address;
      bist_write <= next_write;
      bist_data  <= next_data;
    end
  end

  assign bist_addr = address;

  // group select and status
  logic [3:0] group_fail;

  always_comb begin
    case (group)
      3'd0:    group_fail = chan_fail_q[3:0];
      3'd1:    group_fail = chan_fail_q[7:4];
      3'd2:    group_fail = chan_fail_q[11:8];
      3'd3:    group_fail = chan_fail_q[15:12];
      default: group_fail = fifo_fail;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group   <= '0;
      done    <= 1'b0;
      refused <= 1'b0;
      fail    <= '0;
    end else begin
      if (start && state == IDLE) begin
        group   <= start_group;
        done    <= 1'b0;
        refused <= ~allowed;
        fail    <= '0;
      end
      if (state == TAIL && wait_count == 4'd0) begin
        fail <= group_fail;
      end
      if (state == EXIT && wait_count == 4'd0) begin
        done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_mode  <= '0;
      group_valid <= '0;
    end else begin
      for (int g = 0; g < 5; g++) begin
        group_mode[g]  <= (group == 3'(g)) & ((state == SETUP) | (state == RUN) | (state == TAIL));
        group_valid[g] <= (group == 3'(g)) & next_valid;
      end
    end
  end

endmodule
