// Chroma fetch pipeline
module fetch_pipe (
  input  logic         clk_core,
  input  logic         lane_rst,
  input  logic         reset_pending,
  input  logic         mbist_hold,

  // fetch port
  input  logic         fetch_req_valid,
  output logic         fetch_req_ready,
  input  logic [2:0]   fetch_req_op,
  input  logic [5:0]   fetch_req_x,
  input  logic [5:0]   fetch_req_y,
  input  logic [2:0]   fetch_req_log2w,
  input  logic [2:0]   fetch_req_log2h,
  input  logic [5:0]   fetch_req_index,
  input  logic [3:0]   fetch_req_tr,
  input  logic [4:0]   fetch_req_bl,
  input  logic [3:0]   fetch_req_tag,
  output logic         fetch_rsp_valid,
  output logic [3:0]   fetch_rsp_tag,
  output logic [159:0] fetch_rsp_data,
  input  logic         fetch_allow_next,
  output logic         fetch_idle,

  // chroma CTU context
  input  logic [4:0]   ctx_ctu_x,
  input  logic         ctx_top,
  input  logic         ctx_bank,
  input  logic [1:0]   ctx_colslot,

  // store reads
  output logic         dsy_rd_req,
  output logic         dsy_rd_bank,
  output logic [7:0]   dsy_rd_addr,
  input  logic [159:0] dsy_rd_data,
  output logic         mode_rd_req,
  output logic [7:0]   mode_rd_addr,
  input  logic [63:0]  mode_rd_data,
  output logic [3:0]   above_rd_req,
  output logic [31:0]  above_rd_addr,
  // bits 63:60 of each above word are unused by the ring layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] above_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   colkeep_rd_slot,
  output logic [3:0]   colkeep_rd_group,
  input  logic [39:0]  colkeep_rd_data,

  // edge store and corner store reads
  output logic         edge_read_req,
  output logic [4:0]   edge_read_addr,
  input  logic [39:0]  edge_cb_rdata,
  input  logic [39:0]  edge_cr_rdata,
  output logic [3:0]   corner_read_group,
  input  logic [9:0]   corner_read_cb,
  input  logic [9:0]   corner_read_cr,

  // CCLM side pipeline
  output logic         request_valid,
  output logic [2:0]   request_op,
  output logic [5:0]   request_index,
  output logic [2:0]   request_log2w,
  output logic [2:0]   request_log2h,
  output logic [3:0]   request_tr,
  output logic [4:0]   request_bl,
  output logic         request_y_offset,
  output logic         avail_top,
  output logic         avail_left,
  output logic [119:0] segment_samples,
  input  logic [149:0] params_sets,
  input  logic         params_ok,
  input  logic         cclm_busy
);

  localparam logic [2:0] OP_TOP    = 3'd0;
  localparam logic [2:0] OP_LEFT   = 3'd1;
  localparam logic [2:0] OP_CORNER = 3'd2;
  localparam logic [2:0] OP_LUMA   = 3'd3;
  localparam logic [2:0] OP_PARAMS = 3'd4;

  // source of the CORNER sample
  localparam logic [1:0] CORNER_EDGE  = 2'd0;
  localparam logic [1:0] CORNER_ABOVE = 2'd1;
  localparam logic [1:0] CORNER_STORE = 2'd2;
  localparam logic [1:0] CORNER_MID   = 2'd3;

  localparam logic [9:0] MID_SAMPLE = 10'd512;

  typedef struct packed {
    logic [3:0]  tag;
    logic [2:0]  op;
    logic        corner_avail;
    logic [3:0]  avail;
    logic [3:0]  in_range;
    logic        substitute_mid;
    logic [1:0]  substitute_sample;
  } response_t;

  typedef struct packed {
    response_t   response;
    logic        from_above;
    logic [1:0]  above_macro;
    logic        above_sample;
    logic        dsy_row3;
    logic        dsy_colkeep;
    logic [1:0]  corner_source;
    logic        first_segment;
    logic [2:0]  mode_byte;
  } control_t;

  // accept a request when ready
  logic        request_accept;
  logic [5:0]  request_x;
  logic [5:0]  request_y;
  logic [3:0]  request_tag;
  logic [4:0]  request_ctu_x;
  logic        request_top;
  logic        request_bank;
  logic [1:0]  request_colslot;

  assign request_accept = fetch_req_valid & fetch_req_ready;

  always_ff @(posedge clk_core) begin
    fetch_req_ready <= fetch_allow_next & ~mbist_hold & ~lane_rst & ~reset_pending;
  end

  always_ff @(posedge clk_core) begin
    if (lane_rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= request_accept;
    end
  end

  // capture the request and its CTU context
  always_ff @(posedge clk_core) begin
    request_op      <= fetch_req_op;
    request_x       <= fetch_req_x;
    request_y       <= fetch_req_y;
    request_log2w   <= fetch_req_log2w;
    request_log2h   <= fetch_req_log2h;
    request_index   <= fetch_req_index;
    request_tr      <= fetch_req_tr;
    request_bl      <= fetch_req_bl;
    request_tag     <= fetch_req_tag;
    request_ctu_x   <= ctx_ctu_x;
    request_top     <= ctx_top;
    request_bank    <= ctx_bank;
    request_colslot <= ctx_colslot;
  end

  // decode the operation
  logic op_top;
  logic op_left;
  logic op_corner;
  logic op_luma;

  assign op_top    = request_op == OP_TOP;
  assign op_left   = request_op == OP_LEFT;
  assign op_corner = request_op == OP_CORNER;
  assign op_luma   = request_op == OP_LUMA;

  // find the block edges
  logic [3:0] x_group;
  logic [3:0] y_group;
  logic       x_zero;
  logic       y_zero;
  logic [3:0] width_groups;
  logic [5:0] height;

  assign x_group          = request_x[5:2];
  assign y_group          = request_y[5:2];
  assign x_zero           = request_x == 6'd0;
  assign y_zero           = request_y == 6'd0;
  assign avail_left       = ~((request_ctu_x == 5'd0) & x_zero);
  assign avail_top        = ~(request_top & y_zero);
  assign request_y_offset = request_y[1];
  assign width_groups     = 4'((6'd1 << request_log2w) >> 2);
  assign height           = 6'd1 << request_log2h;

  // place a TOP segment
  // A segment with no available position reads the word of its substitute in place of its own:
  // the last available segment for TOP, the first TOP segment for a LEFT without a left column.
  logic [3:0] top_read_index;
  logic [4:0] top_group;
  logic [5:0] top_avail_groups;
  logic       top_segment_avail;
  logic [4:0] row_above;
  logic [8:0] above_pair_word;
  logic       left_from_top;
  logic       top_from_row;
  logic       top_from_above;
  logic       top_left_copy;

  assign top_avail_groups  = {2'd0, width_groups} + {2'd0, request_tr};
  assign top_segment_avail = avail_top & (request_index < top_avail_groups);
  assign left_from_top     = op_left & ~avail_left & avail_top;

  always_comb begin
    if (op_left) begin
      top_read_index = 4'd0;
    end else if (top_segment_avail) begin
      top_read_index = request_index[3:0];
    end else begin
      top_read_index = top_avail_groups[3:0] - 4'd1;
    end
  end

  assign top_group       = {1'b0, x_group} + {1'b0, top_read_index};
  assign row_above       = request_y[5:1] - 5'd1;
  assign above_pair_word = {request_ctu_x, 4'd0} + {4'd0, top_group};
  assign top_from_row    = (op_top | left_from_top) & ~y_zero & avail_top;
  assign top_from_above  = (op_top | left_from_top) & y_zero & avail_top;
  assign top_left_copy   = op_top & ~avail_top & avail_left;

  // place a LEFT segment, rows counted from y rounded down to 4
  // A segment past the last available row reads the segment that holds that row.
  logic [3:0] left_group;
  logic [7:0] left_range_start;
  logic [7:0] left_range_end;
  logic [7:0] left_avail_end;
  logic [5:0] left_last_row;
  logic [3:0] left_in_range;
  logic [3:0] left_avail;
  logic [3:0] left_read_index;

  assign left_range_start = {6'd0, request_y[1], 1'b0};
  assign left_range_end   = {1'b0, height, 1'b0} + left_range_start;
  assign left_avail_end   = {2'd0, height} + {2'd0, request_bl, 1'b0} + left_range_start;
  assign left_last_row    = 6'(left_avail_end - 8'd1);
  assign left_read_index  = (left_avail == 4'd0) ? left_last_row[5:2] : request_index[3:0];
  assign left_group       = y_group + left_read_index;

  for (genvar position = 0; position < 4; position++) begin : left_position
    logic [7:0] row;
    assign row = {request_index, position[1:0]};
    assign left_in_range[position] = (row >= left_range_start) & (row < left_range_end);
    assign left_avail[position]    = avail_left & left_in_range[position] & (row < left_avail_end);
  end

  // choose the CORNER source
  logic [9:0] corner_word;
  logic [1:0] corner_source;
  logic       corner_from_edge;
  logic       corner_from_above;

  assign corner_word = {request_ctu_x, request_x[5:1]} - {9'd0, avail_left};

  always_comb begin
    if (!avail_top) begin
      corner_source = avail_left ? CORNER_EDGE : CORNER_MID;
    end else if (y_zero) begin
      corner_source = CORNER_ABOVE;
    end else if (avail_left) begin
      corner_source = CORNER_STORE;
    end else begin
      corner_source = CORNER_EDGE;
    end
  end

  assign corner_from_edge  = op_corner & (corner_source == CORNER_EDGE);
  assign corner_from_above = op_corner & (corner_source == CORNER_ABOVE);

  // read the edge store
  assign edge_read_req = request_valid & (top_from_row | top_left_copy | (op_left & avail_left) | corner_from_edge);

  always_comb begin
    if (op_left & avail_left) begin
      edge_read_addr = {1'b1, left_group};
    end else if (!avail_top) begin
      edge_read_addr = 5'd16;
    end else if (op_top | op_left) begin
      edge_read_addr = {1'b0, top_group[3:0]};
    end else begin
      edge_read_addr = {1'b0, x_group};
    end
  end

  // read the dsY store
  logic [3:0] luma_row_step;
  logic [3:0] luma_column;
  logic [3:0] luma_row;

  assign luma_row_step = 4'({request_index, 2'b00} >> request_log2w);
  assign luma_column   = x_group + (request_index[3:0] & (width_groups - 4'd1));
  assign luma_row      = y_group + luma_row_step;
  assign dsy_rd_req    = request_valid & ((op_top & ~y_zero & top_segment_avail) | (op_left & ~x_zero & (left_avail != 4'd0))
                                          | op_luma);
  assign dsy_rd_bank   = request_bank;

  always_comb begin
    if (op_top) begin
      dsy_rd_addr = {row_above[4:1], top_group[3:0]};
    end else if (op_left) begin
      dsy_rd_addr = {left_group, x_group - 4'd1};
    end else begin
      dsy_rd_addr = {luma_row, luma_column};
    end
  end

  // read the above store, two macros for a TOP segment
  logic [9:0] above_word;

  assign above_word    = op_corner ? corner_word : {above_pair_word, 1'b0};
  assign above_rd_addr = {4{above_word[9:2]}};

  for (genvar macro = 0; macro < 4; macro++) begin : above_request
    assign above_rd_req[macro] = request_valid & ((top_from_above & (above_word[1] == macro[1]))
                                                | (corner_from_above & (above_word[1:0] == macro[1:0])));
  end

  // read column 63 of the previous CTU
  assign colkeep_rd_slot  = request_colslot;
  assign colkeep_rd_group = left_group;

  // read the luma mode at the block centre
  logic [4:0] mode_column;
  logic [4:0] mode_row;

  assign mode_column  = request_x[5:1] + {1'b0, width_groups};
  assign mode_row     = request_y[5:1] + {1'b0, height[5:2]};
  assign mode_rd_req  = request_valid & op_top & (request_index == 6'd0);
  assign mode_rd_addr = {request_bank, mode_row[4:1], mode_column[4:2]};

  // collect the stage 1 controls
  control_t decode;

  always_comb begin
    decode.response.tag            = request_tag;
    decode.response.op             = request_op;
    decode.response.corner_avail   = avail_left & avail_top;
    decode.response.avail          = op_top ? {4{top_segment_avail}} : left_avail;
    decode.response.in_range       = op_top ? 4'hf : left_in_range;
    decode.response.substitute_mid = ~avail_left & ~avail_top;
    if (op_top) begin
      decode.response.substitute_sample = avail_top ? 2'd3 : 2'd0;
    end else begin
      decode.response.substitute_sample = avail_left ? left_last_row[1:0] : 2'd0;
    end
    decode.from_above    = top_from_above;
    decode.above_macro   = above_word[1:0];
    decode.above_sample  = avail_left;
    decode.dsy_row3      = row_above[0];
    decode.dsy_colkeep   = x_zero;
    decode.corner_source = corner_source;
    decode.first_segment = op_top & (request_index == 6'd0);
    decode.mode_byte     = {mode_column[1], mode_row[0], mode_column[0]};
  end

  // carry the controls past the store read
  logic     stage1_valid;
  logic     stage2_valid;
  logic     stage3_valid;
  control_t stage1;
  control_t stage2;
  control_t stage3;

  always_ff @(posedge clk_core) begin
    if (lane_rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= request_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    stage1 <= decode;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // read the corner store in stage 1
  // The corner store writes a beat a cycle late, so a read a cycle late sees exactly the earlier beats.
  logic [3:0]  stage1_x_group;
  logic [19:0] stage2_corner;
  logic [19:0] stage3_corner;

  always_ff @(posedge clk_core) begin
    stage1_x_group <= x_group;
    stage2_corner  <= {corner_read_cr, corner_read_cb};
    stage3_corner  <= stage2_corner;
  end

  assign corner_read_group = stage1_x_group;

  // align the above words
  logic [59:0]  above_low;
  logic [59:0]  above_high;
  logic [39:0]  above_corner;

  assign above_low    = stage3.above_macro[1] ? above_rd_data[187:128] : above_rd_data[59:0];
  assign above_high   = stage3.above_macro[1] ? above_rd_data[251:192] : above_rd_data[123:64];
  assign above_corner = above_rd_data[64*stage3.above_macro +: 40];

  // select the segment samples
  logic [39:0]  segment_cb;
  logic [39:0]  segment_cr;
  logic [39:0]  segment_dsy;
  logic [39:0]  dsy_row;
  logic [39:0]  dsy_column;

  assign dsy_row    = stage3.dsy_row3 ? dsy_rd_data[159:120] : dsy_rd_data[79:40];
  assign dsy_column = {dsy_rd_data[159:150], dsy_rd_data[119:110], dsy_rd_data[79:70], dsy_rd_data[39:30]};

  always_comb begin
    if (stage3.from_above) begin
      segment_cb  = {above_high[19:0], above_low[19:0]};
      segment_cr  = {above_high[39:20], above_low[39:20]};
      segment_dsy = {above_high[59:40], above_low[59:40]};
    end else begin
      segment_cb  = edge_cb_rdata;
      segment_cr  = edge_cr_rdata;
      if (stage3.response.op == OP_LEFT) begin
        segment_dsy = stage3.dsy_colkeep ? colkeep_rd_data : dsy_column;
      end else begin
        segment_dsy = dsy_row;
      end
    end
  end

  // select the corner sample
  logic [19:0] corner_sample;

  always_comb begin
    case (stage3.corner_source)
      CORNER_EDGE: begin
        corner_sample = {edge_cr_rdata[9:0], edge_cb_rdata[9:0]};
      end
      CORNER_ABOVE: begin
        if (stage3.above_sample) begin
          corner_sample = {above_corner[39:30], above_corner[19:10]};
        end else begin
          corner_sample = {above_corner[29:20], above_corner[9:0]};
        end
      end
      CORNER_STORE: begin
        corner_sample = stage3_corner;
      end
      default: begin
        corner_sample = {MID_SAMPLE, MID_SAMPLE};
      end
    endcase
  end

  // hold the DM mode of the last TOP index 0
  // PARAMS reads it in stage 3, so a TOP index 0 accepted after the PARAMS is not seen.
  logic [7:0] dm_hold;

  always_ff @(posedge clk_core) begin
    if (stage3_valid & stage3.first_segment) begin
      dm_hold <= mode_rd_data[8*stage3.mode_byte +: 8];
    end
  end

  // align the response data
  logic         stage4_valid;
  response_t    stage4;
  logic [159:0] stage4_data;
  logic [159:0] aligned;

  always_comb begin
    case (stage3.response.op)
      OP_TOP, OP_LEFT: begin
        aligned = {40'd0, segment_dsy, segment_cr, segment_cb};
      end
      OP_CORNER: begin
        aligned = {140'd0, corner_sample};
      end
      OP_LUMA: begin
        aligned = dsy_rd_data;
      end
      OP_PARAMS: begin
        aligned = {152'd0, dm_hold};
      end
      default: begin
        aligned = 160'd0;
      end
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (lane_rst) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    stage4      <= stage3.response;
    stage4_data <= aligned;
  end

  assign segment_samples = stage4_data[119:0];

  // substitute unavailable positions from the sample that the read brought
  logic [9:0]  stage4_cb [4];
  logic [9:0]  stage4_cr [4];
  logic [9:0]  stage4_dsy [4];
  logic [9:0]  substitute_cb;
  logic [9:0]  substitute_cr;
  logic [39:0] output_cb;
  logic [39:0] output_cr;
  logic [39:0] output_dsy;

  assign substitute_cb = stage4.substitute_mid ? MID_SAMPLE : stage4_cb[stage4.substitute_sample];
  assign substitute_cr = stage4.substitute_mid ? MID_SAMPLE : stage4_cr[stage4.substitute_sample];

  for (genvar position = 0; position < 4; position++) begin : substitution
    assign stage4_cb[position]  = stage4_data[10*position +: 10];
    assign stage4_cr[position]  = stage4_data[40 + 10*position +: 10];
    assign stage4_dsy[position] = stage4_data[80 + 10*position +: 10];

    always_comb begin
      if (!stage4.in_range[position]) begin
        output_cb[10*position +: 10] = 10'd0;
        output_cr[10*position +: 10] = 10'd0;
      end else if (stage4.avail[position]) begin
        output_cb[10*position +: 10] = stage4_cb[position];
        output_cr[10*position +: 10] = stage4_cr[position];
      end else begin
        output_cb[10*position +: 10] = substitute_cb;
        output_cr[10*position +: 10] = substitute_cr;
      end
    end

    assign output_dsy[10*position +: 10] = stage4.avail[position] ? stage4_dsy[position] : 10'd0;
  end

  // assemble the response fields
  logic         stage5_valid;
  logic [3:0]   stage5_tag;
  logic         stage5_params;
  logic [159:0] stage5_data;
  logic [159:0] substituted;

  always_comb begin
    case (stage4.op)
      OP_TOP, OP_LEFT: begin
        substituted = {36'd0, stage4.avail, output_dsy, output_cr, output_cb};
      end
      OP_CORNER: begin
        substituted = {139'd0, stage4.corner_avail, stage4_data[19:0]};
      end
      default: begin
        substituted = stage4_data;
      end
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (lane_rst) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    stage5_tag    <= stage4.tag;
    stage5_params <= stage4.op == OP_PARAMS;
    stage5_data   <= substituted;
  end

  // select the response
  always_ff @(posedge clk_core) begin
    if (lane_rst) begin
      fetch_rsp_valid <= 1'b0;
    end else begin
      fetch_rsp_valid <= stage5_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    fetch_rsp_tag <= stage5_tag;
    if (stage5_params) begin
      fetch_rsp_data <= {params_ok, 1'b0, params_ok ? params_sets : 150'd0, stage5_data[7:0]};
    end else begin
      fetch_rsp_data <= stage5_data;
    end
  end

  // report when nothing is in flight
  always_ff @(posedge clk_core) begin
    fetch_idle <= lane_rst | ~(request_accept | request_valid | stage1_valid | stage2_valid
                               | stage3_valid | stage4_valid | cclm_busy);
  end

endmodule
