// Chroma corner store
module corner_store (
  input  logic        clk_core,
  input  logic        lane_rst,
  input  logic        bist_active,
  input  logic        scan_en,
  input  logic        beat_valid,
  input  logic        beat_comp,
  input  logic        beat_edge,
  input  logic [3:0]  beat_group,
  input  logic        beat_half_en,
  input  logic        beat_half,
  input  logic [5:0]  beat_line,
  input  logic        beat_last,
  input  logic [9:0]  beat_sample1,
  input  logic [9:0]  beat_sample3,
  input  logic [3:0]  read_group,
  output logic [9:0]  read_cb,
  output logic [9:0]  read_cr
);

  // find the odd rows that a beat writes
  logic        lower_row_written;
  logic        upper_row_written;
  logic        sample3_written;
  logic [4:0]  lower_row;
  logic [4:0]  upper_row;
  logic [3:0]  new_target;

  assign lower_row_written = ~beat_half_en | ~beat_half;
  assign upper_row_written = ~beat_half_en | beat_half;
  assign sample3_written   = upper_row_written;
  assign lower_row         = {beat_group, 1'b0};
  assign upper_row         = {beat_group, 1'b1};

  // find the corner group of the column being written
  assign new_target = beat_line[5:2] + {3'd0, beat_line[1:0] == 2'd3};

  logic [9:0] corner_cb [16];
  logic [9:0] corner_cr [16];

  for (genvar comp = 0; comp < 2; comp++) begin : component

    logic       beat_here;
    logic       bottom_beat;
    logic       right_beat;
    logic       row_clock;
    logic       column_clock;
    logic       corner_clock;

    assign beat_here   = beat_valid & (beat_comp == comp[0]);
    assign bottom_beat = beat_here & ~beat_edge;
    assign right_beat  = beat_here & beat_edge;

    // row-buffer copies: sample 3 and its row
    logic [9:0]  row_sample [16];
    logic [5:0]  row_line [16];
    logic [15:0] row_written;

    // column-buffer copies: odd rows and the corner group of their column
    logic [9:0]  column_sample [32];
    logic [3:0]  column_target [32];

    logic [9:0]  corner [16];

    // compare the copies of groups G and G+1
    logic [3:0]  next_group;
    logic        pair_written;
    logic        row_save;

    assign next_group   = beat_group + 4'd1;
    assign pair_written = row_written[beat_group] & row_written[next_group] & (beat_group != 4'd15);
    assign row_save     = bottom_beat & pair_written & (row_line[beat_group] == row_line[next_group]);

    // look up the copies of the odd rows being overwritten
    logic        lower_save;
    logic        upper_save;

    assign lower_save = right_beat & lower_row_written;
    assign upper_save = right_beat & upper_row_written;

    // stage the corner writes
    // The upper odd row or the row rule takes the first port, the lower odd row the second.
    logic        first_save;
    logic [3:0]  first_target;
    logic [9:0]  first_sample;
    logic        second_save;
    logic [3:0]  second_target;
    logic [9:0]  second_sample;

    always_ff @(posedge clk_core) begin
      if (lane_rst) begin
        first_save  <= 1'b0;
        second_save <= 1'b0;
      end else begin
        first_save  <= upper_save | row_save;
        second_save <= lower_save;
      end
    end

    always_ff @(posedge clk_core) begin
      first_target  <= right_beat ? column_target[upper_row] : next_group;
      first_sample  <= right_beat ? column_sample[upper_row] : row_sample[beat_group];
      second_target <= column_target[lower_row];
      second_sample <= column_sample[lower_row];
    end

    // gate the three arrays
    clock_gate u_row_gate (
      .clk         (clk_core),
      .enable      (bottom_beat | lane_rst | bist_active),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    clock_gate u_column_gate (
      .clk         (clk_core),
      .enable      (right_beat | lane_rst | bist_active),
      .test_enable (scan_en),
      .gated_clk   (column_clock)
    );

    clock_gate u_corner_gate (
      .clk         (clk_core),
      .enable      (first_save | second_save | lane_rst | bist_active),
      .test_enable (scan_en),
      .gated_clk   (corner_clock)
    );

    // update the row copies
    always_ff @(posedge row_clock) begin
      for (int group = 0; group < 16; group++) begin
        if (bottom_beat & sample3_written & (beat_group == group[3:0])) begin
          row_sample[group] <= beat_sample3;
          row_line[group]   <= beat_line;
        end
      end
    end

    // forget the row copies at the end of a CTU
    always_ff @(posedge clk_core) begin
      if (lane_rst | (beat_valid & beat_last)) begin
        row_written <= 16'd0;
      end else if (bottom_beat & sample3_written) begin
        row_written[beat_group] <= 1'b1;
      end
    end

    // update the column copies
    // A reset copy points at corner group 0, as a copy of column 63 does.
    always_ff @(posedge column_clock) begin
      for (int row = 0; row < 32; row++) begin
        if (lane_rst) begin
          column_target[row] <= 4'd0;
        end else if ((lower_save & (lower_row == row[4:0])) | (upper_save & (upper_row == row[4:0]))) begin
          column_target[row] <= new_target;
        end
        if (lower_save & (lower_row == row[4:0])) begin
          column_sample[row] <= beat_sample1;
        end else if (upper_save & (upper_row == row[4:0])) begin
          column_sample[row] <= beat_sample3;
        end
      end
    end

    // save the corners a cycle after the beat
    // The first port wins when both name one group, so the upper odd row is kept.
    always_ff @(posedge corner_clock) begin
      for (int group = 0; group < 16; group++) begin
        if (first_save & (first_target == group[3:0])) begin
          corner[group] <= first_sample;
        end else if (second_save & (second_target == group[3:0])) begin
          corner[group] <= second_sample;
        end
      end
    end

  end

  // read both components
  for (genvar group = 0; group < 16; group++) begin : read_map
    assign corner_cb[group] = component[0].corner[group];
    assign corner_cr[group] = component[1].corner[group];
  end

  assign read_cb = corner_cb[read_group];
  assign read_cr = corner_cr[read_group];

endmodule
