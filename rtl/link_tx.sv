// Lane ring transmitter
module link_tx (
  input  logic        clk_core,
  input  logic        lane_rst,
  input  logic        mbist_hold,
  input  logic        bist_active,
  input  logic        scan_en,
  input  logic        wb_ctu_end,
  input  logic [4:0]  ctx_ctu_x,
  input  logic        ctx_bank,
  input  logic        ctx_full,
  input  logic        ring_row_valid,
  input  logic        ring_row_comp,
  input  logic [3:0]  ring_row_group,
  input  logic        ring_row_half_en,
  input  logic        ring_row_half,
  input  logic [39:0] ring_row_data,
  input  logic        dsyr_write_valid,
  input  logic        dsyr_write_slot,
  input  logic [3:0]  dsyr_write_block,
  input  logic [39:0] dsyr_write_data,
  input  logic        link_out_ready,
  output logic        link_out_valid,
  output logic [59:0] link_out_data,
  output logic [9:0]  link_out_index,
  output logic        ring_chroma_busy,
  output logic [1:0]  ring_slot_busy
);

  logic        clear;
  logic [19:0] chroma_pair [2][32];
  logic [19:0] luma_pair [2][32];
  logic        primed;
  logic        all_loaded;
  logic        loaded;
  logic        loaded_next;
  logic        take;
  logic        load;
  logic [4:0]  word;
  logic [4:0]  send_ctu_x;
  logic        send_slot;

  // clear the buffers and open the gates in reset and MBIST
  assign clear = lane_rst | bist_active;

  // keep the chroma bottom row
  for (genvar component = 0; component < 2; component++) begin : g_component
    for (genvar pair = 0; pair < 32; pair++) begin : g_chroma_pair
      logic chroma_clock;
      logic hit;

      assign hit = ring_row_valid & (ring_row_comp == component[0]) & (ring_row_group == 4'(pair / 2))
                 & (~ring_row_half_en | (ring_row_half == pair[0]));

      clock_gate u_gate (
        .clk         (clk_core),
        .enable      (hit | clear),
        .test_enable (scan_en),
        .gated_clk   (chroma_clock)
      );

      logic [19:0] samples;

      always_ff @(posedge chroma_clock) begin
        samples <= ring_row_data[20*(pair%2) +: 20];
      end

      assign chroma_pair[component][pair] = samples;
    end
  end

  // keep two three-tap rows
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    for (genvar block = 0; block < 16; block++) begin : g_block
      logic luma_clock;

      clock_gate u_gate (
        .clk         (clk_core),
        .enable      ((dsyr_write_valid & (dsyr_write_slot == slot[0]) & (dsyr_write_block == block)) | clear),
        .test_enable (scan_en),
        .gated_clk   (luma_clock)
      );

      logic [39:0] samples;

      always_ff @(posedge luma_clock) begin
        samples <= dsyr_write_data;
      end

      assign luma_pair[slot][2*block]   = samples[19:0];
      assign luma_pair[slot][2*block+1] = samples[39:20];
    end
  end

  // Send the 32 words of a full-height CTU. The first word waits a cycle, because the last write-back beat may lie
  // on row 63 and reaches the row one edge after wb_ctu_end.
  assign take = link_out_valid & link_out_ready;
  assign load = ring_chroma_busy & primed & ~all_loaded & (~loaded | take) & ~mbist_hold;
  assign loaded_next = load | (loaded & ~take);

  always_ff @(posedge clk_core) begin
    if (clear) begin
      ring_chroma_busy <= 1'b0;
      primed           <= 1'b0;
      all_loaded       <= 1'b0;
      loaded           <= 1'b0;
      link_out_valid   <= 1'b0;
    end else begin
      if (wb_ctu_end && ctx_full && !ring_chroma_busy) begin
        ring_chroma_busy <= 1'b1;
        all_loaded       <= 1'b0;
      end else if (take && link_out_index[4:0] == 5'd31) begin
        ring_chroma_busy <= 1'b0;
      end
      if (load && word == 5'd31) begin
        all_loaded <= 1'b1;
      end
      primed         <= ring_chroma_busy & ~(take & (link_out_index[4:0] == 5'd31));
      loaded         <= loaded_next;
      link_out_valid <= loaded_next & ~mbist_hold;
    end
  end

  // latch the CTU to send
  always_ff @(posedge clk_core) begin
    if (wb_ctu_end && !ring_chroma_busy) begin
      word       <= 5'd0;
      send_ctu_x <= ctx_ctu_x;
      send_slot  <= ctx_bank;
    end else if (load) begin
      word <= word + 5'd1;
    end
  end

  // Gate the output word, so the late link_out_ready drives one enable and not 70 multiplexers.
  logic output_clock;

  clock_gate u_output_gate (
    .clk         (clk_core),
    .enable      (load | clear),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    link_out_data  <= {luma_pair[send_slot][word], chroma_pair[1][word], chroma_pair[0][word]};
    link_out_index <= {send_ctu_x, word};
  end

  assign ring_slot_busy = {ring_chroma_busy & send_slot, ring_chroma_busy & ~send_slot};

endmodule
