// Chroma write-back port
module wb_port (
  input  logic        clk_core,
  input  logic        lane_rst,
  input  logic        reset_pending,
  input  logic        mbist_hold,
  input  logic        bist_active,
  input  logic        scan_en,

  // write-back port
  input  logic        wb_valid,
  output logic        wb_ready,
  input  logic [39:0] wb_data,
  input  logic [14:0] wb_hdr,
  output logic        wb_ctu_end,
  input  logic        ring_chroma_busy,
  input  logic        ctx_full,

  // bottom row of line 63 for the ring
  output logic        ring_row_valid,
  output logic        ring_row_comp,
  output logic [3:0]  ring_row_group,
  output logic        ring_row_half_en,
  output logic        ring_row_half,
  output logic [39:0] ring_row_data,

  // edge store write
  output logic        edge_write_req,
  output logic        edge_write_comp,
  output logic [4:0]  edge_write_addr,
  output logic [45:0] edge_write_data,
  output logic [45:0] edge_write_mask,

  // corner read for the fetch pipeline
  input  logic [3:0]  corner_read_group,
  output logic [9:0]  corner_read_cb,
  output logic [9:0]  corner_read_cr
);

  logic        beat_valid;
  logic [39:0] beat_data;
  logic        beat_comp;
  logic        beat_edge;
  logic [3:0]  beat_group;
  logic        beat_half_en;
  logic        beat_half;
  logic [5:0]  beat_line;
  logic        beat_last;

  // end the CTU on the beat with last
  assign wb_ctu_end = wb_valid & wb_ready & wb_hdr[14];

  always_ff @(posedge clk_core) begin
    wb_ready <= ~(wb_ctu_end & ctx_full) & ~ring_chroma_busy & ~mbist_hold & ~lane_rst & ~reset_pending;
  end

  // capture the beat behind the port
  always_ff @(posedge clk_core) begin
    if (lane_rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= wb_valid & wb_ready;
    end
  end

  always_ff @(posedge clk_core) begin
    beat_data    <= wb_data;
    beat_comp    <= wb_hdr[0];
    beat_edge    <= wb_hdr[1];
    beat_group   <= wb_hdr[5:2];
    beat_half_en <= wb_hdr[6];
    beat_half    <= wb_hdr[7];
    beat_line    <= wb_hdr[13:8];
    beat_last    <= wb_hdr[14];
  end

  // write the row or column word of the component
  assign edge_write_req  = beat_valid;
  assign edge_write_comp = beat_comp;
  assign edge_write_addr = {beat_edge, beat_group};
  assign edge_write_data = {6'd0, beat_data};

  always_comb begin
    if (!beat_half_en) begin
      edge_write_mask = {46{1'b1}};
    end else if (beat_half) begin
      edge_write_mask = {6'd0, {20{1'b1}}, 20'd0};
    end else begin
      edge_write_mask = {26'd0, {20{1'b1}}};
    end
  end

  // mark bottom-row beats of line 63 for the ring, the fields are the beat flops
  always_ff @(posedge clk_core) begin
    if (lane_rst) begin
      ring_row_valid <= 1'b0;
    end else begin
      ring_row_valid <= wb_valid & wb_ready & ~wb_hdr[1] & (wb_hdr[13:8] == 6'd63);
    end
  end

  assign ring_row_comp    = beat_comp;
  assign ring_row_group   = beat_group;
  assign ring_row_half_en = beat_half_en;
  assign ring_row_half    = beat_half;
  assign ring_row_data    = beat_data;

  corner_store u_corner_store (
    .clk_core     (clk_core),
    .lane_rst     (lane_rst),
    .bist_active  (bist_active),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_comp    (beat_comp),
    .beat_edge    (beat_edge),
    .beat_group   (beat_group),
    .beat_half_en (beat_half_en),
    .beat_half    (beat_half),
    .beat_line    (beat_line),
    .beat_last    (beat_last),
    .beat_sample1 (beat_data[19:10]),
    .beat_sample3 (beat_data[39:30]),
    .read_group   (corner_read_group),
    .read_cb      (corner_read_cb),
    .read_cr      (corner_read_cr)
  );

endmodule
