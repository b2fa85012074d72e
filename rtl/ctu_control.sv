// CTU sequencing of the lane
module ctu_control (
  input  logic        clk_core,
  input  logic        lane_rst,
  input  logic        bist_active,
  input  logic        scan_en,
  input  logic        luma_close,
  input  logic        beat_pop,
  input  logic        beat_first,
  input  logic [16:0] beat_header,
  input  logic        dsy_ctu_done,
  input  logic        mode_ctu_done,
  input  logic        wb_ctu_end,
  input  logic [1:0]  row_generation,
  input  logic [5:0]  row_ctus,
  input  logic        colkeep_write_valid,
  input  logic [1:0]  colkeep_write_slot,
  input  logic [3:0]  colkeep_write_group,
  input  logic [39:0] colkeep_write_data,
  input  logic [1:0]  colkeep_rd_slot,
  input  logic [3:0]  colkeep_rd_group,
  output logic [39:0] colkeep_rd_data,
  output logic [1:0]  luma_lead,
  output logic        luma_parity,
  output logic [1:0]  luma_colslot,
  output logic [4:0]  ctx_ctu_x,
  output logic        ctx_top,
  output logic        ctx_rlast,
  output logic        ctx_bank,
  output logic [1:0]  ctx_colslot,
  output logic        ctx_full,
  output logic        fetch_allow_next,
  output logic [1:0]  use_generation,
  output logic        chroma_row_active
);

  logic       gate_open;
  logic       luma_end;
  logic [1:0] luma_accepted;
  logic [1:0] luma_started;
  logic [1:0] luma_ended;
  logic [1:0] chroma_ended;
  logic [1:0] chroma_ended_next;
  logic [1:0] dsy_written;
  logic [1:0] mode_written;
  logic [1:0] dsy_lead;
  logic [1:0] mode_lead;
  logic [1:0] header_lead;
  logic       ctx_valid;

  logic [4:0] slot_ctu_x [2];
  logic       slot_top [2];
  logic       slot_rlast [2];
  logic       slot_full [2];

  logic [1:0] next_generation;
  logic [4:0] next_ctu_x;
  logic       next_top;
  logic       next_rlast;
  logic       above_stay;
  logic       above_next;
  logic       allow_stay;
  logic       allow_next;

  logic [39:0] column [3][16];
  logic [5:0]  read_select [2];

  assign gate_open = lane_rst | bist_active;

  // count CTUs on both sides
  assign luma_end          = beat_pop & beat_header[15] & beat_header[16];
  assign chroma_ended_next = chroma_ended + {1'b0, wb_ctu_end};

  always_ff @(posedge clk_core) begin
    if (lane_rst) begin
      luma_accepted <= 2'd0;
      luma_started  <= 2'd0;
      luma_ended    <= 2'd0;
      chroma_ended  <= 2'd0;
      dsy_written   <= 2'd0;
      mode_written  <= 2'd0;
      luma_colslot  <= 2'd0;
      ctx_colslot   <= 2'd2;
    end else begin
      luma_accepted <= luma_accepted + {1'b0, luma_close};
      luma_started  <= luma_started + {1'b0, beat_pop & beat_first};
      luma_ended    <= luma_ended + {1'b0, luma_end};
      chroma_ended  <= chroma_ended_next;
      dsy_written   <= dsy_written + {1'b0, dsy_ctu_done};
      mode_written  <= mode_written + {1'b0, mode_ctu_done};
      if (luma_end) begin
        luma_colslot <= (luma_colslot == 2'd2) ? 2'd0 : luma_colslot + 2'd1;
      end
      if (wb_ctu_end) begin
        ctx_colslot <= (ctx_colslot == 2'd2) ? 2'd0 : ctx_colslot + 2'd1;
      end
    end
  end

  assign luma_parity = luma_ended[0];
  assign luma_lead   = luma_accepted - chroma_ended;

  // capture headers by parity
  always_ff @(posedge clk_core) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (lane_rst) begin
        slot_ctu_x[slot] <= 5'd0;
        slot_top[slot]   <= 1'b0;
        slot_rlast[slot] <= 1'b0;
        slot_full[slot]  <= 1'b0;
      end else if (beat_pop && luma_parity == slot[0]) begin
        if (beat_first) begin
          slot_ctu_x[slot] <= beat_header[12:8];
          slot_top[slot]   <= beat_header[13];
          slot_rlast[slot] <= beat_header[14];
          slot_full[slot]  <= 1'b0;
        end else if (beat_header[16] && beat_header[7:4] == 4'd15) begin
          slot_full[slot]  <= 1'b1;
        end
      end
    end
  end

  // Load the context every cycle from the slot of the CTU that is current after this edge. A header that arrives
  // after the CTU change still reaches the context, and fetches wait for the luma side anyway.
  assign header_lead = luma_started - chroma_ended_next;

  always_ff @(posedge clk_core) begin
    if (lane_rst) begin
      ctx_ctu_x      <= 5'd0;
      ctx_top        <= 1'b0;
      ctx_rlast      <= 1'b0;
      ctx_full       <= 1'b0;
      ctx_bank       <= 1'b0;
      ctx_valid      <= 1'b0;
      use_generation <= 2'd0;
    end else begin
      ctx_ctu_x <= slot_ctu_x[chroma_ended_next[0]];
      ctx_top   <= slot_top[chroma_ended_next[0]];
      ctx_rlast <= slot_rlast[chroma_ended_next[0]];
      ctx_full  <= slot_full[chroma_ended_next[0]];
      ctx_bank  <= chroma_ended_next[0];
      ctx_valid <= (header_lead == 2'd1) | (header_lead == 2'd2);
      if (wb_ctu_end && ctx_valid && ctx_rlast && !ctx_top) begin
        use_generation <= use_generation + 2'd1;
      end
    end
  end

  assign chroma_row_active = ctx_valid & ~ctx_top;

  // evaluate fetch readiness
  assign dsy_lead  = dsy_written - chroma_ended;
  assign mode_lead = mode_written - chroma_ended;

  assign next_ctu_x      = slot_ctu_x[~ctx_bank];
  assign next_top        = slot_top[~ctx_bank];
  assign next_rlast      = slot_rlast[~ctx_bank];
  assign next_generation = use_generation + {1'b0, ctx_valid & ctx_rlast & ~ctx_top};

  assign above_stay = ((row_generation == use_generation)
                       & (row_ctus >= {1'b0, ctx_ctu_x} + (ctx_rlast ? 6'd1 : 6'd2)))
                    | (row_generation == use_generation + 2'd1);
  assign above_next = ((row_generation == next_generation)
                       & (row_ctus >= {1'b0, next_ctu_x} + (next_rlast ? 6'd1 : 6'd2)))
                    | (row_generation == next_generation + 2'd1);

  assign allow_stay = ((dsy_lead == 2'd1) | (dsy_lead == 2'd2))
                    & ((mode_lead == 2'd1) | (mode_lead == 2'd2))
                    & (ctx_top | above_stay);
  assign allow_next = (dsy_lead == 2'd2) & (mode_lead == 2'd2) & (next_top | above_next);

  assign fetch_allow_next = wb_ctu_end ? allow_next : allow_stay;

  // keep three column slots
  for (genvar slot = 0; slot < 3; slot++) begin : g_column_slot
    for (genvar group = 0; group < 16; group++) begin : g_column_group
      logic column_clock;

      clock_gate u_gate (
        .clk         (clk_core),
        .enable      ((colkeep_write_valid & (colkeep_write_slot == slot) & (colkeep_write_group == group))
                      | gate_open),
        .test_enable (scan_en),
        .gated_clk   (column_clock)
      );

      logic [39:0] samples;

      always_ff @(posedge column_clock) begin
        samples <= colkeep_write_data;
      end

      assign column[slot][group] = samples;
    end
  end

  // read with macro latency
  always_ff @(posedge clk_core) begin
    read_select[0]  <= {colkeep_rd_slot, colkeep_rd_group};
    read_select[1]  <= read_select[0];
    colkeep_rd_data <= (read_select[1][5:4] == 2'd3) ? 40'd0 : column[read_select[1][5:4]][read_select[1][3:0]];
  end

endmodule
