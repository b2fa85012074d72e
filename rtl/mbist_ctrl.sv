// MBIST controller for the lane ring
module mbist_ctrl #(
  parameter int LANES        = 6,
  parameter int MACROS       = 102,
  parameter int CYCLES_WIDTH = 12
) (
  input  logic                    clk_core,
  input  logic                    core_reset,
  input  logic                    start,
  output logic                    busy,
  output logic                    done,
  output logic                    fail,
  output logic [MACROS-1:0]       flags,
  output logic [CYCLES_WIDTH-1:0] cycles,
  output logic                    mbist_hold,
  output logic                    mbist_active,
  output logic                    mbist_clear,
  output logic                    mbist_valid,
  output logic                    mbist_write,
  output logic                    mbist_data,
  output logic [7:0]              mbist_addr,
  output logic                    mbist_shift,
  input  logic                    ring_idle,
  input  logic                    ring_status
);

  // The idle chain must stay high for 16 cycles once hold has reached every lane. Hold takes one cycle per lane,
  // a lane can still accept one transfer before its ready falls, and the chain is registered on its way in.
  localparam int DRAIN_CYCLES = 16 + LANES + 2;

  // The shift follows the last read around the ring, so this only has to cover a lane's compare behind its
  // registered read.
  localparam int FLUSH_CYCLES = 10;

  // Lane 5 shows its first flag one cycle after it registers the first shift, and the status is registered on
  // its way in, so the first flag is taken when the count reaches LANES + 1.
  localparam int COLLECT_FIRST = LANES + 1;
  localparam int COLLECT_LAST  = COLLECT_FIRST + MACROS - 1;

  localparam int CLEAR_CYCLES = 4;

  localparam int COUNT_WIDTH = $clog2(COLLECT_LAST + 1);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DRAIN,
    STATE_SETUP,
    STATE_MARCH,
    STATE_FLUSH,
    STATE_SHIFT,
    STATE_CLEAR
  } state_t;

  state_t                 state;
  logic [COUNT_WIDTH-1:0] count;
  logic [2:0]             element;
  logic                   idle_in;
  logic                   status_in;
  logic                   down;
  logic                   last_operation;
  logic                   last_address;
  logic [2:0]             next_element;
  logic                   next_down;
  logic                   collect;

  // ring return registers
  always_ff @(posedge clk_core) begin
    idle_in   <= ring_idle;
    status_in <= ring_status;
  end

  // March C- elements: 0 up (w0), 1 up (r0, w1), 2 up (r1, w0), 3 down (r0, w1), 4 down (r1, w0), 5 up (r0)
  assign down           = (element == 3'd3) | (element == 3'd4);
  assign last_operation = mbist_write | (element == 3'd5);
  assign last_address   = down ? (mbist_addr == 8'd0) : (mbist_addr == 8'd255);
  assign next_element   = (element == 3'd5) ? 3'd0 : element + 3'd1;
  assign next_down      = (next_element == 3'd3) | (next_element == 3'd4);

  assign collect = (state == STATE_SHIFT) & (count >= COUNT_WIDTH'(COLLECT_FIRST));

  assign busy = (state != STATE_IDLE);

  // sequence
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      state        <= STATE_IDLE;
      count        <= '0;
      mbist_hold   <= 1'b0;
      mbist_active <= 1'b0;
      mbist_clear  <= 1'b0;
      mbist_valid  <= 1'b0;
      mbist_shift  <= 1'b0;
      done         <= 1'b0;
      fail         <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state      <= STATE_DRAIN;
            count      <= '0;
            mbist_hold <= 1'b1;
            done       <= 1'b0;
            fail       <= 1'b0;
          end
        end

        STATE_DRAIN: begin
          if (!idle_in) begin
            count <= '0;
          end else if (count == COUNT_WIDTH'(DRAIN_CYCLES - 1)) begin
            state        <= STATE_SETUP;
            mbist_active <= 1'b1;
          end else begin
            count <= count + 1'b1;
          end
        end

        STATE_SETUP: begin
          state       <= STATE_MARCH;
          mbist_valid <= 1'b1;
        end

        STATE_MARCH: begin
          if (element == 3'd5 && last_address) begin
            state       <= STATE_FLUSH;
            count       <= '0;
            mbist_valid <= 1'b0;
          end
        end

        STATE_FLUSH: begin
          if (count == COUNT_WIDTH'(FLUSH_CYCLES - 1)) begin
            state       <= STATE_SHIFT;
            count       <= '0;
            mbist_shift <= 1'b1;
          end else begin
            count <= count + 1'b1;
          end
        end

        STATE_SHIFT: begin
          mbist_shift <= (count < COUNT_WIDTH'(MACROS - 1));
          if (count == COUNT_WIDTH'(COLLECT_LAST)) begin
            state       <= STATE_CLEAR;
            count       <= '0;
            mbist_clear <= 1'b1;
          end else begin
            count <= count + 1'b1;
          end
        end

        STATE_CLEAR: begin
          mbist_clear <= 1'b0;
          if (count == COUNT_WIDTH'(CLEAR_CYCLES - 1)) begin
            state        <= STATE_IDLE;
            mbist_hold   <= 1'b0;
            mbist_active <= 1'b0;
            done         <= 1'b1;
            fail         <= |flags;
          end else begin
            count <= count + 1'b1;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Walk the March addresses one access per cycle. The end of element 5 wraps to the start of element 0.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      element     <= 3'd0;
      mbist_addr  <= 8'd0;
      mbist_write <= 1'b1;
      mbist_data  <= 1'b0;
    end else if (state == STATE_MARCH) begin
      if (!last_operation) begin
        mbist_write <= 1'b1;
        mbist_data  <= ~mbist_data;
      end else if (!last_address) begin
        mbist_addr  <= down ? mbist_addr - 8'd1 : mbist_addr + 8'd1;
        mbist_write <= (element == 3'd0);
        mbist_data  <= (element == 3'd2) | (element == 3'd4);
      end else begin
        element     <= next_element;
        mbist_addr  <= next_down ? 8'd255 : 8'd0;
        mbist_write <= (element == 3'd5);
        mbist_data  <= (next_element == 3'd2) | (next_element == 3'd4);
      end
    end
  end

  // Collect flags in the order they leave lane 5, highest macro first, so that flag n ends in bit n.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      flags <= '0;
    end else if (collect) begin
      flags <= {flags[MACROS-2:0], status_in};
    end
  end

  // run length
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      cycles <= '0;
    end else if (start && !busy) begin
      cycles <= '0;
    end else if (busy) begin
      cycles <= cycles + 1'b1;
    end
  end

endmodule
