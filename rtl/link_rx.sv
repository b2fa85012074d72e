// Lane ring receiver
module link_rx (
  input  logic        clk_core,
  input  logic        lane_rst,
  input  logic        reset_pending,
  input  logic        mbist_hold,
  input  logic        bist_active,
  input  logic        scan_en,
  input  logic        link_in_valid,
  output logic        link_in_ready,
  input  logic [59:0] link_in_data,
  input  logic [9:0]  link_in_index,
  input  logic [1:0]  use_generation,
  input  logic        chroma_row_active,
  input  logic [4:0]  ctx_ctu_x,
  input  logic        above_write_done,
  output logic        above_write_valid,
  output logic [9:0]  above_write_index,
  output logic [59:0] above_write_data,
  output logic [1:0]  row_generation,
  output logic [5:0]  row_ctus
);

  localparam int DEPTH = 4;

  logic             clear;
  logic             push;
  logic             pop;
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_valid_next;
  logic [DEPTH-1:0] entry_ready;
  logic [1:0]       entry_generation [DEPTH];
  logic [9:0]       entry_index [DEPTH];
  logic [59:0]      entry_data [DEPTH];
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [1:0]       receive_generation;
  logic [1:0]       word_generation;

  // clear the buffers and open the gates in reset and MBIST
  assign clear = lane_rst | bist_active;
  assign push      = link_in_valid & link_in_ready;
  assign pop       = above_write_done;

  // count received rows
  assign word_generation = receive_generation + {1'b0, link_in_index == 10'd0};

  always_ff @(posedge clk_core) begin
    if (lane_rst) begin
      receive_generation <= 2'd3;
    end else if (push) begin
      receive_generation <= word_generation;
    end
  end

  // queue the words
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clock;

    clock_gate u_gate (
      .clk         (clk_core),
      .enable      ((push & (write_pointer == entry)) | clear),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    logic [1:0]  generation;
    logic [9:0]  index;
    logic [59:0] data;

    always_ff @(posedge entry_clock) begin
      generation <= word_generation;
      index      <= link_in_index;
      data       <= link_in_data;
    end

    assign entry_generation[entry] = generation;
    assign entry_index[entry]      = index;
    assign entry_data[entry]       = data;
  end

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      entry_valid_next[entry] = entry_valid[entry];
      if (pop && read_pointer == 2'(entry)) begin
        entry_valid_next[entry] = 1'b0;
      end
      if (push && write_pointer == 2'(entry)) begin
        entry_valid_next[entry] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (clear) begin
      entry_valid   <= '0;
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
    end else begin
      entry_valid   <= entry_valid_next;
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer  <= read_pointer + {1'b0, pop};
    end
    if (lane_rst) begin
      link_in_ready <= 1'b0;
    end else begin
      link_in_ready <= ~mbist_hold & ~reset_pending & ~&entry_valid_next;
    end
  end

  // Decide which words may overwrite the store. The flag lags its entry by a cycle, which only delays a word,
  // because the rule never turns false once it holds.
  always_ff @(posedge clk_core) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      logic [1:0] ahead;
      logic [5:0] needed;
      ahead  = entry_generation[entry] - use_generation;
      needed = {1'b0, entry_index[entry][9:5]} + 6'd2;
      if (clear) begin
        entry_ready[entry] <= 1'b0;
      end else begin
        case (ahead)
          2'd0, 2'd3: entry_ready[entry] <= entry_valid[entry];
          2'd1:       entry_ready[entry] <= entry_valid[entry] & chroma_row_active & ({1'b0, ctx_ctu_x} >= needed);
          default:    entry_ready[entry] <= 1'b0;
        endcase
      end
    end
  end

  assign above_write_valid = entry_valid[read_pointer] & entry_ready[read_pointer] & ~bist_active;
  assign above_write_index = entry_index[read_pointer];
  assign above_write_data  = entry_data[read_pointer];

  // track the written row
  always_ff @(posedge clk_core) begin
    if (lane_rst) begin
      row_generation <= 2'd3;
      row_ctus       <= 6'd0;
    end else if (pop) begin
      row_generation <= entry_generation[read_pointer];
      if (above_write_index == 10'd0) begin
        row_ctus <= 6'd0;
      end else if (above_write_index[4:0] == 5'd31) begin
        row_ctus <= {1'b0, above_write_index[9:5]} + 6'd1;
      end
    end
  end

endmodule
