// Luma downsampling filters
module luma_downsample #(
  parameter int DS_WIDTH = 8
) (
  input  logic         clk_core,
  input  logic         lane_rst,
  input  logic         bist_active,
  input  logic         scan_en,
  input  logic         beat_issue,
  input  logic         beat_pop,
  input  logic         beat_phase,
  input  logic [319:0] beat_data,
  input  logic [16:0]  beat_header,
  input  logic         beat_left_edge,
  input  logic         luma_parity,
  input  logic [1:0]   luma_colslot,
  output logic         dsy_write_valid,
  output logic         dsy_write_bank,
  output logic [7:0]   dsy_write_address,
  output logic [159:0] dsy_write_data,
  output logic         colkeep_write_valid,
  output logic [1:0]   colkeep_write_slot,
  output logic [3:0]   colkeep_write_group,
  output logic [39:0]  colkeep_write_data,
  output logic         dsyr_write_valid,
  output logic         dsyr_write_slot,
  output logic [3:0]   dsyr_write_block,
  output logic [39:0]  dsyr_write_data,
  output logic         dsy_ctu_done
);

  localparam int ROWS = DS_WIDTH / 4;

  logic [9:0]  sample [4][8];
  logic [3:0]  head_bx;
  logic [3:0]  head_by;
  logic        head_second;
  logic        left_edge;
  logic        gate_open;
  logic [10:0] column_sum [2];
  logic [21:0] left_sums [16][2];
  logic [21:0] left_read;
  logic [9:0]  left_bottom;
  logic [9:0]  bottom_left;
  logic [9:0]  ring_sample [4];

  logic        stage_valid;
  logic        stage_pop;
  logic [21:0] last_column;
  logic        column_clock;
  logic [3:0]  stage_bx;
  logic [3:0]  stage_by;
  logic        stage_second;
  logic        stage_phase;
  logic        stage_last;
  logic        stage_parity;
  logic [1:0]  stage_colslot;
  logic [10:0] stage_sum [ROWS][9];
  logic [39:0] stage_ring;
  logic [9:0]  filtered [ROWS][4];

  logic        word_valid;
  logic [9:0]  word_rows [ROWS][4];
  logic [3:0]  word_bx;
  logic [3:0]  word_by;
  logic        word_second;
  logic        word_phase;
  logic        word_last;
  logic        word_parity;
  logic [1:0]  word_colslot;
  logic        word_done;
  logic        ring_done;

  // unpack the head beat
  always_comb begin
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 8; column++) begin
        sample[row][column] = beat_data[10*(8*row+column) +: 10];
      end
    end
  end

  assign head_bx     = beat_header[3:0];
  assign head_by     = beat_header[7:4];
  assign head_second = beat_header[16];
  assign left_edge   = beat_left_edge;
  assign gate_open   = lane_rst | bist_active;

  // sum the last column
  assign column_sum[0] = {1'b0, sample[0][7]} + {1'b0, sample[1][7]};
  assign column_sum[1] = {1'b0, sample[2][7]} + {1'b0, sample[3][7]};

  // Copy the last column into a register of its own, so the 32 store registers do not load the filter's inputs.

  clock_gate u_column_gate (
    .clk         (clk_core),
    .enable      (beat_pop | gate_open),
    .test_enable (scan_en),
    .gated_clk   (column_clock)
  );

  always_ff @(posedge column_clock) begin
    last_column <= {column_sum[1], column_sum[0]};
  end

  // Keep the last column of each block row. The write lands a cycle after the pop, before the next block of the
  // same row reads it two beats later.
  for (genvar block_row = 0; block_row < 16; block_row++) begin : g_left_row
    for (genvar half = 0; half < 2; half++) begin : g_left_half
      logic        left_clock;
      logic [21:0] sums;

      clock_gate u_gate (
        .clk         (clk_core),
        .enable      ((stage_pop & (stage_by == block_row) & (stage_second == half[0])) | gate_open),
        .test_enable (scan_en),
        .gated_clk   (left_clock)
      );

      always_ff @(posedge left_clock) begin
        sums <= last_column;
      end

      assign left_sums[block_row][half] = sums;
    end
  end

  assign left_read = left_sums[head_by][head_second];

  always_ff @(posedge clk_core) begin
    if (beat_pop && head_second && head_by == 4'd15) begin
      left_bottom <= sample[3][7];
    end
  end

  // filter luma row 127
  assign bottom_left = left_edge ? sample[3][0] : left_bottom;

  always_comb begin
    for (int x = 0; x < 4; x++) begin
      logic [11:0] total;
      logic [9:0]  outer;
      outer = (x == 0) ? bottom_left : sample[3][2*x-1];
      total = {2'b00, outer} + {1'b0, sample[3][2*x], 1'b0} + {2'b00, sample[3][2*x+1]} + 12'd2;
      ring_sample[x] = total[11:2];
    end
  end

  // form pair sums
  generate
    if (DS_WIDTH == 8) begin : g_two_rows
      always_ff @(posedge clk_core) begin
        for (int row = 0; row < 2; row++) begin
          for (int column = 0; column < 7; column++) begin
            stage_sum[row][column+1] <= {1'b0, sample[2*row][column]} + {1'b0, sample[2*row+1][column]};
          end
          stage_sum[row][8] <= column_sum[row];
          stage_sum[row][0] <= left_edge ? {1'b0, sample[2*row][0]} + {1'b0, sample[2*row+1][0]}
                                         : left_read[11*row +: 11];
        end
      end
    end else begin : g_one_row
      logic [9:0] upper [8];
      logic [9:0] lower [8];

      always_comb begin
        for (int column = 0; column < 8; column++) begin
          upper[column] = beat_phase ? sample[2][column] : sample[0][column];
          lower[column] = beat_phase ? sample[3][column] : sample[1][column];
        end
      end

      always_ff @(posedge clk_core) begin
        for (int column = 0; column < 7; column++) begin
          stage_sum[0][column+1] <= {1'b0, upper[column]} + {1'b0, lower[column]};
        end
        stage_sum[0][8] <= beat_phase ? column_sum[1] : column_sum[0];
        stage_sum[0][0] <= left_edge ? {1'b0, upper[0]} + {1'b0, lower[0]}
                                     : (beat_phase ? left_read[21:11] : left_read[10:0]);
      end
    end
  endgenerate

  always_ff @(posedge clk_core) begin
    if (lane_rst) begin
      stage_valid <= 1'b0;
      stage_pop   <= 1'b0;
    end else begin
      stage_valid <= beat_issue;
      stage_pop   <= beat_pop;
    end
    stage_bx      <= head_bx;
    stage_by      <= head_by;
    stage_second  <= head_second;
    stage_phase   <= beat_phase;
    stage_last    <= beat_header[15];
    stage_parity  <= luma_parity;
    stage_colslot <= luma_colslot;
    stage_ring    <= {ring_sample[3], ring_sample[2], ring_sample[1], ring_sample[0]};
  end

  // apply the six-tap filter
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      for (int x = 0; x < 4; x++) begin
        logic [12:0] total;
        total = {2'b00, stage_sum[row][2*x]} + {1'b0, stage_sum[row][2*x+1], 1'b0}
              + {2'b00, stage_sum[row][2*x+2]} + 13'd4;
        filtered[row][x] = total[12:3];
      end
    end
  end

  // register the filtered rows
  always_ff @(posedge clk_core) begin
    if (lane_rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= stage_valid;
    end
    word_rows    <= filtered;
    word_bx      <= stage_bx;
    word_by      <= stage_by;
    word_second  <= stage_second;
    word_phase   <= stage_phase;
    word_last    <= stage_last;
    word_parity  <= stage_parity;
    word_colslot <= stage_colslot;
  end

  // assemble the word and column
  generate
    if (DS_WIDTH == 8) begin : g_word_two_rows
      logic [9:0] held [2][4];
      logic       held_clock;

      clock_gate u_gate (
        .clk         (clk_core),
        .enable      ((word_valid & ~word_second) | gate_open),
        .test_enable (scan_en),
        .gated_clk   (held_clock)
      );

      always_ff @(posedge held_clock) begin
        held <= word_rows;
      end

      assign word_done = word_valid & word_second;
      assign ring_done = stage_valid & stage_second;

      always_comb begin
        for (int x = 0; x < 4; x++) begin
          dsy_write_data[10*x       +: 10] = held[0][x];
          dsy_write_data[10*x + 40  +: 10] = held[1][x];
          dsy_write_data[10*x + 80  +: 10] = word_rows[0][x];
          dsy_write_data[10*x + 120 +: 10] = word_rows[1][x];
        end
      end

      assign colkeep_write_data = {word_rows[1][3], word_rows[0][3], held[1][3], held[0][3]};
    end else begin : g_word_one_row
      logic [9:0] held [3][4];

      for (genvar row = 0; row < 3; row++) begin : g_held_row
        logic       held_clock;
        logic [9:0] samples [4];

        clock_gate u_gate (
          .clk         (clk_core),
          .enable      ((word_valid & ({word_second, word_phase} == row)) | gate_open),
          .test_enable (scan_en),
          .gated_clk   (held_clock)
        );

        always_ff @(posedge held_clock) begin
          samples <= word_rows[0];
        end

        assign held[row] = samples;
      end

      assign word_done = word_valid & word_second & word_phase;
      assign ring_done = stage_valid & stage_second & stage_phase;

      always_comb begin
        for (int x = 0; x < 4; x++) begin
          dsy_write_data[10*x       +: 10] = held[0][x];
          dsy_write_data[10*x + 40  +: 10] = held[1][x];
          dsy_write_data[10*x + 80  +: 10] = held[2][x];
          dsy_write_data[10*x + 120 +: 10] = word_rows[0][x];
        end
      end

      assign colkeep_write_data = {word_rows[0][3], held[2][3], held[1][3], held[0][3]};
    end
  endgenerate

  // drive the store ports
  assign dsy_write_valid     = word_done;
  assign dsy_write_bank      = word_parity;
  assign dsy_write_address   = {word_by, word_bx};
  assign colkeep_write_valid = word_done & (word_bx == 4'd15);
  assign colkeep_write_slot  = word_colslot;
  assign colkeep_write_group = word_by;
  assign dsy_ctu_done        = word_done & word_last;
  assign dsyr_write_valid    = ring_done & (stage_by == 4'd15);
  assign dsyr_write_slot     = stage_parity;
  assign dsyr_write_block    = stage_bx;
  assign dsyr_write_data     = stage_ring;

endmodule
