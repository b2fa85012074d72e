// CCLM parameter unit
module cclm_unit (
  input  logic         clk_core,
  input  logic         lane_rst,
  input  logic         bist_active,
  input  logic         scan_en,

  // request in the fetch request flop
  input  logic         request_valid,
  input  logic [2:0]   request_op,
  input  logic [5:0]   request_index,
  input  logic [2:0]   request_log2w,
  input  logic [2:0]   request_log2h,
  input  logic [3:0]   request_tr,
  input  logic [4:0]   request_bl,
  input  logic         request_y_offset,
  input  logic         avail_top,
  input  logic         avail_left,

  // aligned segment four cycles after its request (Cb, Cr, dsY)
  input  logic [119:0] segment_samples,

  output logic [149:0] params_sets,
  output logic         params_ok,
  output logic         cclm_busy
);

  localparam logic [2:0] OP_TOP    = 3'd0;
  localparam logic [2:0] OP_LEFT   = 3'd1;
  localparam logic [2:0] OP_PARAMS = 3'd4;

  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_TOP  = 2'd1;
  localparam logic [1:0] PHASE_LEFT = 2'd2;
  localparam logic [1:0] PHASE_DONE = 2'd3;

  localparam int MODE_LT = 0;
  localparam int MODE_L  = 1;
  localparam int MODE_T  = 2;

  // spread four picks over count neighbours, two picks as 1, 0, 1, 0
  function automatic logic [23:0] spread_four(input logic [6:0] count);
    logic [5:0] start;
    logic [5:0] step;
    start = {2'd0, count[6:3]};
    step  = (count[6:2] == 5'd0) ? 6'd1 : {1'b0, count[6:2]};
    if (count == 7'd2) begin
      spread_four = {6'd0, 6'd1, 6'd0, 6'd1};
    end else begin
      spread_four = {start + 6'd3 * step, start + {step[4:0], 1'b0}, start + step, start};
    end
  endfunction

  // spread two picks over twice half_count neighbours
  function automatic logic [11:0] spread_two(input logic [5:0] half_count);
    spread_two = {{1'b0, half_count[5:1]} + half_count, {1'b0, half_count[5:1]}};
  endfunction

  // order four picks into the two smaller and two larger luma values
  function automatic logic [7:0] pick_order(input logic [9:0] greater);
    logic       y0_gt_y2;
    logic       y1_gt_y3;
    logic [1:0] min0;
    logic [1:0] min1;
    logic [1:0] max0;
    logic [1:0] max1;
    logic [1:0] swap;
    logic       pair_swap;
    logic       cross_swap;
    // greater: {y3>y2, y1>y2, y3>y0, y1>y0, y2>y3, y2>y1, y0>y3, y0>y1, y1>y3, y0>y2}
    y0_gt_y2 = greater[0];
    y1_gt_y3 = greater[1];
    min0 = y0_gt_y2 ? 2'd2 : 2'd0;
    min1 = y0_gt_y2 ? 2'd0 : 2'd2;
    max0 = y1_gt_y3 ? 2'd3 : 2'd1;
    max1 = y1_gt_y3 ? 2'd1 : 2'd3;
    case ({y0_gt_y2, y1_gt_y3})
      2'b00: pair_swap = greater[3];
      2'b01: pair_swap = greater[2];
      2'b10: pair_swap = greater[5];
      default: pair_swap = greater[4];
    endcase
    if (!pair_swap) begin
      case ({y0_gt_y2, y1_gt_y3})
        2'b00: cross_swap = greater[4];
        2'b01: cross_swap = greater[5];
        2'b10: cross_swap = greater[2];
        default: cross_swap = greater[3];
      endcase
    end else begin
      case ({y0_gt_y2, y1_gt_y3})
        2'b00: cross_swap = greater[7];
        2'b01: cross_swap = greater[6];
        2'b10: cross_swap = greater[9];
        default: cross_swap = greater[8];
      endcase
    end
    if (pair_swap) begin
      swap = min0;
      min0 = max0;
      max0 = swap;
      swap = min1;
      min1 = max1;
      max1 = swap;
    end
    if (cross_swap) begin
      swap = min1;
      min1 = max0;
      max0 = swap;
    end
    pick_order = {max1, max0, min1, min0};
  endfunction

  // find the highest set bit
  function automatic logic [3:0] leading_one(input logic [9:0] value);
    leading_one = 4'd0;
    for (int bit_index = 1; bit_index < 10; bit_index++) begin
      if (value[bit_index]) begin
        leading_one = 4'(bit_index);
      end
    end
  endfunction

  // look up divSig
  function automatic logic [2:0] division_table(input logic [3:0] fraction);
    case (fraction)
      4'd0:  division_table = 3'd0;
      4'd1:  division_table = 3'd7;
      4'd2:  division_table = 3'd6;
      4'd3:  division_table = 3'd5;
      4'd4:  division_table = 3'd5;
      4'd5:  division_table = 3'd4;
      4'd6:  division_table = 3'd4;
      4'd7:  division_table = 3'd3;
      4'd8:  division_table = 3'd3;
      4'd9:  division_table = 3'd2;
      4'd10: division_table = 3'd2;
      4'd15: division_table = 3'd0;
      default: division_table = 3'd1;
    endcase
  endfunction

  // follow the TOP and LEFT order of the block
  logic       op_top;
  logic       op_left;
  logic       first_top;
  logic       segment;
  logic       in_order;
  logic       top_done;
  logic       last_left;
  logic [1:0] phase;
  logic [4:0] expected_index;
  logic [3:0] top_last;
  logic [4:0] left_last;
  logic [3:0] gap;
  logic [4:0] half_width;
  logic [4:0] half_height;

  assign op_top      = request_op == OP_TOP;
  assign op_left     = request_op == OP_LEFT;
  assign half_width  = 5'((6'd1 << request_log2w) >> 1);
  assign half_height = 5'((6'd1 << request_log2h) >> 1);
  assign first_top = request_valid & op_top & (request_index == 6'd0);
  assign segment   = request_valid & (op_top | op_left);
  assign in_order  = (((phase == PHASE_TOP) & op_top) | ((phase == PHASE_LEFT) & op_left))
                   & (request_index == {1'b0, expected_index});
  assign top_done  = (phase == PHASE_TOP) & (request_index[3:0] == top_last);
  assign last_left = segment & in_order & (phase == PHASE_LEFT) & (request_index[4:0] == left_last);

  always_ff @(posedge clk_core) begin
    if (lane_rst) begin
      phase <= PHASE_IDLE;
    end else if (first_top) begin
      phase <= PHASE_TOP;
    end else if (segment & ~in_order) begin
      phase <= PHASE_IDLE;
    end else if (segment & top_done) begin
      phase <= PHASE_LEFT;
    end else if (last_left) begin
      phase <= PHASE_DONE;
    end
  end

  always_ff @(posedge clk_core) begin
    if (first_top) begin
      expected_index <= 5'd1;
      top_last       <= 4'(half_width - 5'd1);
      left_last      <= half_height + {4'd0, request_y_offset} - 5'd1;
    end else if (segment & top_done) begin
      expected_index <= 5'd0;
    end else if (segment) begin
      expected_index <= expected_index + 5'd1;
    end
  end

  // count the cycles since the last LEFT, up to 8
  always_ff @(posedge clk_core) begin
    if (last_left) begin
      gap <= 4'd1;
    end else if (gap != 4'd8) begin
      gap <= gap + 4'd1;
    end
  end

  // judge a PARAMS request and carry the verdict to its response select
  logic [5:1] params_pipe;

  always_ff @(posedge clk_core) begin
    params_pipe <= {params_pipe[4:1], (request_op == OP_PARAMS) & (phase == PHASE_DONE) & (gap == 4'd8)};
  end

  assign params_ok = params_pipe[5];

  // follow each segment to the aligned data
  logic [4:1] segment_valid;
  logic [4:1] segment_left;
  logic [4:1] segment_start;
  logic [4:0] segment_index [1:4];

  always_ff @(posedge clk_core) begin
    if (lane_rst) begin
      segment_valid <= 4'd0;
      segment_start <= 4'd0;
    end else begin
      segment_valid <= {segment_valid[3:1], segment & ~request_index[5]};
      segment_start <= {segment_start[3:1], last_left};
    end
  end

  always_ff @(posedge clk_core) begin
    segment_left     <= {segment_left[3:1], op_left};
    segment_index[1] <= request_index[4:0];
    segment_index[2] <= segment_index[1];
    segment_index[3] <= segment_index[2];
    segment_index[4] <= segment_index[3];
  end

  // take the block fields at TOP index 0
  logic       describe1_valid;
  logic       describe1_avail_top;
  logic       describe1_avail_left;
  logic       describe1_offset;
  logic [2:0] describe1_log2w;
  logic [2:0] describe1_log2h;
  logic [3:0] describe1_tr;
  logic [4:0] describe1_bl;

  always_ff @(posedge clk_core) begin
    if (lane_rst) begin
      describe1_valid <= 1'b0;
    end else begin
      describe1_valid <= first_top;
    end
  end

  always_ff @(posedge clk_core) begin
    if (first_top) begin
      describe1_avail_top  <= avail_top;
      describe1_avail_left <= avail_left;
      describe1_offset     <= request_y_offset;
      describe1_log2w      <= request_log2w;
      describe1_log2h      <= request_log2h;
      describe1_tr         <= request_tr;
      describe1_bl         <= request_bl;
    end
  end

  // count the neighbours of the L and T modes
  logic [6:0] block_width;
  logic [6:0] block_height;
  logic [6:0] below_left;
  logic [6:0] above_right;
  logic       describe2_valid;
  logic       describe2_avail_top;
  logic       describe2_avail_left;
  logic       describe2_offset;
  logic [2:0] describe2_log2w;
  logic [2:0] describe2_log2h;
  logic [6:0] describe2_count_left;
  logic [6:0] describe2_count_top;

  assign block_width  = 7'd1 << describe1_log2w;
  assign block_height = 7'd1 << describe1_log2h;
  assign below_left   = ({1'b0, describe1_bl, 1'b0} < block_width) ? {1'b0, describe1_bl, 1'b0} : block_width;
  assign above_right  = ({1'b0, describe1_tr, 2'b00} < block_height) ? {1'b0, describe1_tr, 2'b00} : block_height;

  always_ff @(posedge clk_core) begin
    if (lane_rst) begin
      describe2_valid <= 1'b0;
    end else begin
      describe2_valid <= describe1_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (describe1_valid) begin
      describe2_avail_top  <= describe1_avail_top;
      describe2_avail_left <= describe1_avail_left;
      describe2_offset     <= describe1_offset;
      describe2_log2w      <= describe1_log2w;
      describe2_log2h      <= describe1_log2h;
      describe2_count_left <= describe1_avail_left ? block_height + below_left : 7'd0;
      describe2_count_top  <= describe1_avail_top ? block_width + above_right : 7'd0;
    end
  end

  // place the picks of each mode along its sides
  logic [6:0]  mode_width;
  logic [6:0]  mode_height;
  logic [23:0] lt_positions;
  logic [3:0]  lt_left;
  logic        describe3_valid;
  logic        describe3_clock;
  logic        describe3_offset;
  logic [3:0]  describe3_lt_left;
  logic [2:0]  describe3_none;
  logic [23:0] describe3_positions [3];

  assign mode_width  = 7'd1 << describe2_log2w;
  assign mode_height = 7'd1 << describe2_log2h;

  always_comb begin
    if (describe2_avail_top & describe2_avail_left) begin
      lt_positions = {spread_two(mode_width[6:1]), spread_two(mode_height[6:1])};
      lt_left      = 4'b0011;
    end else if (describe2_avail_left) begin
      lt_positions = spread_four(mode_height);
      lt_left      = 4'b1111;
    end else begin
      lt_positions = spread_four(mode_width);
      lt_left      = 4'b0000;
    end
  end

  always_ff @(posedge clk_core) begin
    if (lane_rst) begin
      describe3_valid <= 1'b0;
    end else begin
      describe3_valid <= describe2_valid;
    end
  end

  clock_gate u_describe3_gate (
    .clk         (clk_core),
    .enable      (describe2_valid | lane_rst | bist_active),
    .test_enable (scan_en),
    .gated_clk   (describe3_clock)
  );

  always_ff @(posedge describe3_clock) begin
    describe3_offset               <= describe2_offset;
    describe3_lt_left              <= lt_left;
    describe3_none[MODE_LT]        <= ~describe2_avail_top & ~describe2_avail_left;
    describe3_none[MODE_L]         <= describe2_count_left == 7'd0;
    describe3_none[MODE_T]         <= describe2_count_top == 7'd0;
    describe3_positions[MODE_LT]   <= lt_positions;
    describe3_positions[MODE_L]    <= spread_four(describe2_count_left);
    describe3_positions[MODE_T]    <= spread_four(describe2_count_top);
  end

  // turn positions into segment and sample, as TOP index 0 reaches the aligned data
  logic       slot_clock;
  logic [3:0] slot_lt_left;
  logic [2:0] slot_none;
  logic [3:0] slot_segment [3][4];
  logic [3:0] slot_sample [3][4];
  logic       slot_is_left [3][4];

  clock_gate u_slot_gate (
    .clk         (clk_core),
    .enable      (describe3_valid | lane_rst | bist_active),
    .test_enable (scan_en),
    .gated_clk   (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    slot_lt_left <= describe3_lt_left;
    slot_none    <= describe3_none;
  end

  for (genvar mode = 0; mode < 3; mode++) begin : slot_mode
    for (genvar pick = 0; pick < 4; pick++) begin : slot_pick
      logic       left_side;
      logic [5:0] position;
      logic [5:0] place;

      if (mode == MODE_LT) begin : lt_side
        assign left_side = describe3_lt_left[pick];
        assign slot_is_left[mode][pick] = slot_lt_left[pick];
      end else begin : fixed_side
        assign left_side = mode == MODE_L;
        assign slot_is_left[mode][pick] = mode == MODE_L;
      end

      assign position = describe3_positions[mode][6*pick +: 6];
      assign place    = position + {4'd0, left_side & describe3_offset, 1'b0};

      always_ff @(posedge slot_clock) begin
        slot_segment[mode][pick] <= place[5:2];
        slot_sample[mode][pick]  <= 4'd1 << place[1:0];
      end
    end
  end

  // capture each pick as its segment passes
  logic        pick_clock;
  logic [9:0]  segment_cb [4];
  logic [9:0]  segment_cr [4];
  logic [9:0]  segment_y [4];
  logic [9:0]  pick_y [3][4];
  logic [9:0]  pick_c [3][2][4];
  logic [9:0]  next_y [3][4];
  logic [9:0]  next_c [3][2][4];
  logic [9:0]  greater [3];

  for (genvar position = 0; position < 4; position++) begin : segment_split
    assign segment_cb[position] = segment_samples[10*position +: 10];
    assign segment_cr[position] = segment_samples[40 + 10*position +: 10];
    assign segment_y[position]  = segment_samples[80 + 10*position +: 10];
  end

  clock_gate u_pick_gate (
    .clk         (clk_core),
    .enable      (segment_valid[4] | lane_rst | bist_active),
    .test_enable (scan_en),
    .gated_clk   (pick_clock)
  );

  for (genvar mode = 0; mode < 3; mode++) begin : capture_mode
    for (genvar pick = 0; pick < 4; pick++) begin : capture_pick
      logic       hit;
      logic [9:0] sample_y;
      logic [9:0] sample_cb;
      logic [9:0] sample_cr;

      assign hit = segment_valid[4] & (segment_left[4] == slot_is_left[mode][pick])
                 & (segment_index[4] == {1'b0, slot_segment[mode][pick]});

      // select the sample with a one-hot code to keep the select fan-out low
      always_comb begin
        sample_y  = 10'd0;
        sample_cb = 10'd0;
        sample_cr = 10'd0;
        for (int position = 0; position < 4; position++) begin
          sample_y  = sample_y | ({10{slot_sample[mode][pick][position]}} & segment_y[position]);
          sample_cb = sample_cb | ({10{slot_sample[mode][pick][position]}} & segment_cb[position]);
          sample_cr = sample_cr | ({10{slot_sample[mode][pick][position]}} & segment_cr[position]);
        end
      end

      assign next_y[mode][pick]    = hit ? sample_y : pick_y[mode][pick];
      assign next_c[mode][0][pick] = hit ? sample_cb : pick_c[mode][0][pick];
      assign next_c[mode][1][pick] = hit ? sample_cr : pick_c[mode][1][pick];

      always_ff @(posedge pick_clock) begin
        pick_y[mode][pick]    <= next_y[mode][pick];
        pick_c[mode][0][pick] <= next_c[mode][0][pick];
        pick_c[mode][1][pick] <= next_c[mode][1][pick];
      end
    end

    // compare the luma picks as they are captured
    always_ff @(posedge pick_clock) begin
      greater[mode] <= {next_y[mode][3] > next_y[mode][2], next_y[mode][1] > next_y[mode][2],
                        next_y[mode][3] > next_y[mode][0], next_y[mode][1] > next_y[mode][0],
                        next_y[mode][2] > next_y[mode][3], next_y[mode][2] > next_y[mode][1],
                        next_y[mode][0] > next_y[mode][3], next_y[mode][0] > next_y[mode][1],
                        next_y[mode][1] > next_y[mode][3], next_y[mode][0] > next_y[mode][2]};
    end
  end

  // step through the derivation after the last LEFT
  // Each step keeps one copy of its results. A block's sets are returned only when no TOP index 0
  // follows its last LEFT within 8 cycles, so no later block enters the steps before the sets are held.
  logic [7:0] token;

  always_ff @(posedge clk_core) begin
    if (lane_rst) begin
      token <= 8'd0;
    end else begin
      token <= {token[6:0], segment_valid[4] & segment_start[4]};
    end
  end

  assign cclm_busy = |token[6:0];

  // gate the derivation steps
  logic [7:0] step_clock;

  for (genvar step = 0; step < 8; step++) begin : step_gate
    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (token[step] | lane_rst | bist_active),
      .test_enable (scan_en),
      .gated_clk   (step_clock[step])
    );
  end

  logic [9:0]         min_y [3];
  logic [9:0]         max_y [3];
  logic [9:0]         min_c [3][2];
  logic [9:0]         max_c [3][2];
  logic [9:0]         difference [3];
  logic               flat [3];
  logic signed [10:0] delta_c [3][2];
  logic [2:0]         division [3];
  logic [3:0]         shift_s [3];
  logic [3:0]         shift_v [3][2];
  logic [9:0]         rounding [3][2];
  logic signed [15:0] scaled [3][2];
  logic [5:0]         slope [3][2];
  logic [3:0]         magnitude [3][2];
  logic [3:0]         shift_k [3][2];
  logic [13:0]        product [3][2];
  logic [13:0]        quotient [3][2];
  logic               sticky [3][2];
  logic [24:0]        result [3][2];

  for (genvar mode = 0; mode < 3; mode++) begin : derive_mode

    // average the two smaller and the two larger picks
    logic [7:0]  order;
    logic [1:0]  min0;
    logic [1:0]  min1;
    logic [1:0]  max0;
    logic [1:0]  max1;

    assign order     = pick_order(greater[mode]);
    assign min0      = order[1:0];
    assign min1      = order[3:2];
    assign max0      = order[5:4];
    assign max1      = order[7:6];

    always_ff @(posedge step_clock[0]) begin
      min_y[mode] <= 10'(({1'b0, pick_y[mode][min0]} + {1'b0, pick_y[mode][min1]} + 11'd1) >> 1);
      max_y[mode] <= 10'(({1'b0, pick_y[mode][max0]} + {1'b0, pick_y[mode][max1]} + 11'd1) >> 1);
    end

    // find the luma range
    always_ff @(posedge step_clock[1]) begin
      difference[mode] <= max_y[mode] - min_y[mode];
      flat[mode]       <= slot_none[mode] | (max_y[mode] == min_y[mode]);
    end

    // normalize the luma range for the table
    logic [3:0]  range_msb;
    logic [3:0]  fraction;

    assign range_msb = leading_one(difference[mode]);
    assign fraction  = 4'({difference[mode], 4'd0} >> range_msb);

    always_ff @(posedge step_clock[2]) begin
      division[mode] <= division_table(fraction);
      shift_s[mode]  <= range_msb + {3'd0, fraction != 4'd0};
    end

    for (genvar comp = 0; comp < 2; comp++) begin : derive_comp

      always_ff @(posedge step_clock[0]) begin
        min_c[mode][comp] <= 10'(({1'b0, pick_c[mode][comp][min0]} + {1'b0, pick_c[mode][comp][min1]} + 11'd1) >> 1);
        max_c[mode][comp] <= 10'(({1'b0, pick_c[mode][comp][max0]} + {1'b0, pick_c[mode][comp][max1]} + 11'd1) >> 1);
      end

      // find the chroma range
      always_ff @(posedge step_clock[1]) begin
        delta_c[mode][comp] <= signed'({1'b0, max_c[mode][comp]}) - signed'({1'b0, min_c[mode][comp]});
      end

      // count the bits of the chroma range and keep its top bit for rounding
      logic [10:0] delta_abs;
      logic [3:0]  delta_msb;

      assign delta_abs = delta_c[mode][comp][10] ? -delta_c[mode][comp] : delta_c[mode][comp];
      assign delta_msb = leading_one(delta_abs[9:0]);

      always_ff @(posedge step_clock[2]) begin
        shift_v[mode][comp]  <= (delta_abs == 11'd0) ? 4'd0 : delta_msb + 4'd1;
        rounding[mode][comp] <= (delta_abs == 11'd0) ? 10'd0 : 10'd1 << delta_msb;
      end

      // scale the chroma range by the table entry
      logic signed [4:0]  multiplier;

      assign multiplier = signed'({2'b01, division[mode]});

      always_ff @(posedge step_clock[3]) begin
        scaled[mode][comp] <= delta_c[mode][comp] * multiplier + signed'({6'd0, rounding[mode][comp]});
      end

      // shift to the slope and limit it
      logic [5:0]         slope_full;
      logic signed [5:0]  shift_k_raw;
      logic [5:0]         slope_next;
      logic [3:0]         shift_k_next;

      assign slope_full  = 6'(scaled[mode][comp] >>> shift_v[mode][comp]);
      assign shift_k_raw = 6'sd3 + signed'({2'd0, shift_s[mode]}) - signed'({2'd0, shift_v[mode][comp]});

      always_comb begin
        if (flat[mode]) begin
          slope_next   = 6'd0;
          shift_k_next = 4'd0;
        end else if (shift_k_raw < 6'sd1) begin
          slope_next   = scaled[mode][comp][15] ? 6'b110001 : 6'd15;
          shift_k_next = 4'd1;
        end else begin
          slope_next   = slope_full;
          shift_k_next = shift_k_raw[3:0];
        end
      end

      always_ff @(posedge step_clock[4]) begin
        slope[mode][comp]     <= slope_next;
        magnitude[mode][comp] <= slope_next[5] ? 4'(-slope_next) : slope_next[3:0];
        shift_k[mode][comp]   <= shift_k_next;
      end

      // multiply the slope magnitude by the smaller luma
      always_ff @(posedge step_clock[5]) begin
        product[mode][comp] <= magnitude[mode][comp] * min_y[mode];
      end

      // shift by k, keeping whether bits were lost
      logic [13:0] lost_mask;

      assign lost_mask = ~(14'h3fff << shift_k[mode][comp]);

      always_ff @(posedge step_clock[6]) begin
        quotient[mode][comp] <= product[mode][comp] >> shift_k[mode][comp];
        sticky[mode][comp]   <= |(product[mode][comp] & lost_mask);
      end

      // form the offset
      // A negative slope floors a negative product, so the magnitude rounds up when bits were lost.
      logic [14:0] offset;

      always_comb begin
        if (slot_none[mode]) begin
          offset = 15'd512;
        end else if (slope[mode][comp][5]) begin
          offset = {5'd0, min_c[mode][comp]} + {1'b0, quotient[mode][comp]} + {14'd0, sticky[mode][comp]};
        end else begin
          offset = {5'd0, min_c[mode][comp]} - {1'b0, quotient[mode][comp]};
        end
      end

      always_ff @(posedge step_clock[7]) begin
        result[mode][comp] <= {offset, shift_k[mode][comp], slope[mode][comp]};
      end

      assign params_sets[25*(2*mode + comp) +: 25] = result[mode][comp];
    end
  end

endmodule
