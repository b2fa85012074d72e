// Chroma staging lane
module chroma_lane (
  input  logic         clk_core,
  input  logic         rst_core_n,

  input  logic         luma_valid,
  output logic         luma_ready,
  input  logic [319:0] luma_data,
  input  logic [15:0]  luma_mode,
  input  logic [16:0]  luma_hdr,

  input  logic         wb_valid,
  output logic         wb_ready,
  input  logic [39:0]  wb_data,
  input  logic [14:0]  wb_hdr,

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

  input  logic         link_in_valid,
  output logic         link_in_ready,
  input  logic [59:0]  link_in_data,
  input  logic [9:0]   link_in_index,
  output logic         link_out_valid,
  input  logic         link_out_ready,
  output logic [59:0]  link_out_data,
  output logic [9:0]   link_out_index,

  input  logic         mbist_in_hold,
  input  logic         mbist_in_active,
  input  logic         mbist_in_clear,
  input  logic         mbist_in_valid,
  input  logic         mbist_in_write,
  input  logic         mbist_in_data,
  input  logic [7:0]   mbist_in_addr,
  input  logic         mbist_in_shift,
  input  logic         mbist_in_status,
  input  logic         mbist_in_idle,
  output logic         mbist_out_hold,
  output logic         mbist_out_active,
  output logic         mbist_out_clear,
  output logic         mbist_out_valid,
  output logic         mbist_out_write,
  output logic         mbist_out_data,
  output logic [7:0]   mbist_out_addr,
  output logic         mbist_out_shift,
  output logic         mbist_out_status,
  output logic         mbist_out_idle,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int DS_WIDTH = 8;

  // lane control
  logic         lane_rst;
  logic         reset_pending;
  logic         mbist_hold;
  logic         bist_active;
  logic         bist_req;
  logic         bist_rf_req;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic         bist_data;

  // chroma CTU context
  logic [4:0]   ctx_ctu_x;
  logic         ctx_top;
  logic         ctx_rlast;
  logic         ctx_bank;
  logic [1:0]   ctx_colslot;
  logic         ctx_full;
  logic         fetch_allow_next;
  logic         fetch_idle;

  // write-back to ring and edge store
  logic         wb_ctu_end;
  logic         ring_chroma_busy;
  logic [1:0]   ring_slot_busy;
  logic         ring_row_valid;
  logic         ring_row_comp;
  logic [3:0]   ring_row_group;
  logic         ring_row_half_en;
  logic         ring_row_half;
  logic [39:0]  ring_row_data;
  logic         edge_write_req;
  logic         edge_write_comp;
  logic [4:0]   edge_write_addr;
  logic [45:0]  edge_write_data;
  logic [45:0]  edge_write_mask;
  logic         edge_read_req;
  logic [4:0]   edge_read_addr;
  logic [45:0]  rf_cb_rdata;
  logic [45:0]  rf_cr_rdata;
  logic [3:0]   corner_read_group;
  logic [9:0]   corner_read_cb;
  logic [9:0]   corner_read_cr;

  // store read ports
  logic         dsy_rd_req;
  logic         dsy_rd_bank;
  logic [7:0]   dsy_rd_addr;
  logic [159:0] dsy_rd_data;
  logic [319:0] dsy_macro_rdata;
  logic         mode_rd_req;
  logic [7:0]   mode_rd_addr;
  logic [63:0]  mode_rd_data;
  logic [3:0]   above_rd_req;
  logic [31:0]  above_rd_addr;
  logic [255:0] above_rd_data;
  logic [1:0]   colkeep_rd_slot;
  logic [3:0]   colkeep_rd_group;
  logic [39:0]  colkeep_rd_data;

  // fetch to CCLM
  logic         request_valid;
  logic [2:0]   request_op;
  logic [5:0]   request_index;
  logic [2:0]   request_log2w;
  logic [2:0]   request_log2h;
  logic [3:0]   request_tr;
  logic [4:0]   request_bl;
  logic         request_y_offset;
  logic         avail_top;
  logic         avail_left;
  logic [119:0] segment_samples;
  logic [149:0] params_sets;
  logic         params_ok;
  logic         cclm_busy;

  // luma side
  logic         luma_close;
  logic [1:0]   luma_lead;
  logic         luma_parity;
  logic [1:0]   luma_colslot;
  logic         mode_ready;
  logic         beat_issue;
  logic         beat_pop;
  logic         beat_phase;
  logic         beat_first;
  logic [319:0] beat_data;
  logic [16:0]  beat_header;
  logic         beat_left_edge;
  logic         half_valid;
  logic [7:0]   half_address;
  logic         half_high;
  logic [31:0]  half_data;
  logic         half_last;
  logic         dsy_write_valid;
  logic         dsy_write_bank;
  logic [7:0]   dsy_write_address;
  logic [159:0] dsy_write_data;
  logic         colkeep_write_valid;
  logic [1:0]   colkeep_write_slot;
  logic [3:0]   colkeep_write_group;
  logic [39:0]  colkeep_write_data;
  logic         dsyr_write_valid;
  logic         dsyr_write_slot;
  logic [3:0]   dsyr_write_block;
  logic [39:0]  dsyr_write_data;
  logic         dsy_ctu_done;
  logic         mode_ctu_done;

  // ring receive
  logic         above_write_valid;
  logic [9:0]   above_write_index;
  logic [59:0]  above_write_data;
  logic         above_write_done;
  logic [1:0]   row_generation;
  logic [5:0]   row_ctus;
  logic [1:0]   use_generation;
  logic         chroma_row_active;

  // scan chains are stitched after placement
  assign scan_out = '0;

  lane_bist u_lane_bist (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .mbist_in_hold    (mbist_in_hold),
    .mbist_in_active  (mbist_in_active),
    .mbist_in_clear   (mbist_in_clear),
    .mbist_in_valid   (mbist_in_valid),
    .mbist_in_write   (mbist_in_write),
    .mbist_in_data    (mbist_in_data),
    .mbist_in_addr    (mbist_in_addr),
    .mbist_in_shift   (mbist_in_shift),
    .mbist_in_status  (mbist_in_status),
    .mbist_in_idle    (mbist_in_idle),
    .fetch_idle       (fetch_idle),
    .dsy_macro_rdata  (dsy_macro_rdata),
    .mode_rd_data     (mode_rd_data),
    .above_rd_data    (above_rd_data),
    .rf_cb_rdata      (rf_cb_rdata),
    .rf_cr_rdata      (rf_cr_rdata),
    .mbist_out_hold   (mbist_out_hold),
    .mbist_out_active (mbist_out_active),
    .mbist_out_clear  (mbist_out_clear),
    .mbist_out_valid  (mbist_out_valid),
    .mbist_out_write  (mbist_out_write),
    .mbist_out_data   (mbist_out_data),
    .mbist_out_addr   (mbist_out_addr),
    .mbist_out_shift  (mbist_out_shift),
    .mbist_out_status (mbist_out_status),
    .mbist_out_idle   (mbist_out_idle),
    .lane_rst         (lane_rst),
    .reset_pending    (reset_pending),
    .mbist_hold       (mbist_hold),
    .bist_active      (bist_active),
    .bist_req         (bist_req),
    .bist_rf_req      (bist_rf_req),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data)
  );

  luma_ingest #(.DS_WIDTH(DS_WIDTH)) u_luma_ingest (
    .clk_core       (clk_core),
    .lane_rst       (lane_rst),
    .reset_pending  (reset_pending),
    .mbist_hold     (mbist_hold),
    .bist_active    (bist_active),
    .luma_valid     (luma_valid),
    .luma_ready     (luma_ready),
    .luma_data      (luma_data),
    .luma_mode      (luma_mode),
    .luma_hdr       (luma_hdr),
    .luma_close     (luma_close),
    .luma_lead      (luma_lead),
    .luma_parity    (luma_parity),
    .mode_ready     (mode_ready),
    .ring_slot_busy (ring_slot_busy),
    .beat_issue     (beat_issue),
    .beat_pop       (beat_pop),
    .beat_phase     (beat_phase),
    .beat_first     (beat_first),
    .beat_data      (beat_data),
    .beat_header    (beat_header),
    .beat_left_edge (beat_left_edge),
    .half_valid     (half_valid),
    .half_address   (half_address),
    .half_high      (half_high),
    .half_data      (half_data),
    .half_last      (half_last)
  );

  luma_downsample #(.DS_WIDTH(DS_WIDTH)) u_luma_downsample (
    .clk_core            (clk_core),
    .lane_rst            (lane_rst),
    .bist_active         (bist_active),
    .scan_en             (scan_en),
    .beat_issue          (beat_issue),
    .beat_pop            (beat_pop),
    .beat_phase          (beat_phase),
    .beat_data           (beat_data),
    .beat_header         (beat_header),
    .beat_left_edge      (beat_left_edge),
    .luma_parity         (luma_parity),
    .luma_colslot        (luma_colslot),
    .dsy_write_valid     (dsy_write_valid),
    .dsy_write_bank      (dsy_write_bank),
    .dsy_write_address   (dsy_write_address),
    .dsy_write_data      (dsy_write_data),
    .colkeep_write_valid (colkeep_write_valid),
    .colkeep_write_slot  (colkeep_write_slot),
    .colkeep_write_group (colkeep_write_group),
    .colkeep_write_data  (colkeep_write_data),
    .dsyr_write_valid    (dsyr_write_valid),
    .dsyr_write_slot     (dsyr_write_slot),
    .dsyr_write_block    (dsyr_write_block),
    .dsyr_write_data     (dsyr_write_data),
    .dsy_ctu_done        (dsy_ctu_done)
  );

  dsy_store u_dsy_store (
    .clk_core          (clk_core),
    .bist_active       (bist_active),
    .bist_req          (bist_req),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .dsy_write_valid   (dsy_write_valid),
    .dsy_write_bank    (dsy_write_bank),
    .dsy_write_address (dsy_write_address),
    .dsy_write_data    (dsy_write_data),
    .dsy_rd_req        (dsy_rd_req),
    .dsy_rd_bank       (dsy_rd_bank),
    .dsy_rd_addr       (dsy_rd_addr),
    .dsy_rd_data       (dsy_rd_data),
    .dsy_macro_rdata   (dsy_macro_rdata)
  );

  mode_store u_mode_store (
    .clk_core      (clk_core),
    .lane_rst      (lane_rst),
    .bist_active   (bist_active),
    .scan_en       (scan_en),
    .bist_req      (bist_req),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .half_valid    (half_valid),
    .half_address  (half_address),
    .half_high     (half_high),
    .half_data     (half_data),
    .half_last     (half_last),
    .mode_rd_req   (mode_rd_req),
    .mode_rd_addr  (mode_rd_addr),
    .mode_ready    (mode_ready),
    .mode_rd_data  (mode_rd_data),
    .mode_ctu_done (mode_ctu_done)
  );

  ctu_control u_ctu_control (
    .clk_core            (clk_core),
    .lane_rst            (lane_rst),
    .bist_active         (bist_active),
    .scan_en             (scan_en),
    .luma_close          (luma_close),
    .beat_pop            (beat_pop),
    .beat_first          (beat_first),
    .beat_header         (beat_header),
    .dsy_ctu_done        (dsy_ctu_done),
    .mode_ctu_done       (mode_ctu_done),
    .wb_ctu_end          (wb_ctu_end),
    .row_generation      (row_generation),
    .row_ctus            (row_ctus),
    .colkeep_write_valid (colkeep_write_valid),
    .colkeep_write_slot  (colkeep_write_slot),
    .colkeep_write_group (colkeep_write_group),
    .colkeep_write_data  (colkeep_write_data),
    .colkeep_rd_slot     (colkeep_rd_slot),
    .colkeep_rd_group    (colkeep_rd_group),
    .colkeep_rd_data     (colkeep_rd_data),
    .luma_lead           (luma_lead),
    .luma_parity         (luma_parity),
    .luma_colslot        (luma_colslot),
    .ctx_ctu_x           (ctx_ctu_x),
    .ctx_top             (ctx_top),
    .ctx_rlast           (ctx_rlast),
    .ctx_bank            (ctx_bank),
    .ctx_colslot         (ctx_colslot),
    .ctx_full            (ctx_full),
    .fetch_allow_next    (fetch_allow_next),
    .use_generation      (use_generation),
    .chroma_row_active   (chroma_row_active)
  );

  link_rx u_link_rx (
    .clk_core          (clk_core),
    .lane_rst          (lane_rst),
    .reset_pending     (reset_pending),
    .mbist_hold        (mbist_hold),
    .bist_active       (bist_active),
    .scan_en           (scan_en),
    .link_in_valid     (link_in_valid),
    .link_in_ready     (link_in_ready),
    .link_in_data      (link_in_data),
    .link_in_index     (link_in_index),
    .use_generation    (use_generation),
    .chroma_row_active (chroma_row_active),
    .ctx_ctu_x         (ctx_ctu_x),
    .above_write_done  (above_write_done),
    .above_write_valid (above_write_valid),
    .above_write_index (above_write_index),
    .above_write_data  (above_write_data),
    .row_generation    (row_generation),
    .row_ctus          (row_ctus)
  );

  above_store u_above_store (
    .clk_core          (clk_core),
    .bist_active       (bist_active),
    .bist_req          (bist_req),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .above_write_valid (above_write_valid),
    .above_write_index (above_write_index),
    .above_write_data  (above_write_data),
    .above_rd_req      (above_rd_req),
    .above_rd_addr     (above_rd_addr),
    .above_rd_data     (above_rd_data),
    .above_write_done  (above_write_done)
  );

  link_tx u_link_tx (
    .clk_core         (clk_core),
    .lane_rst         (lane_rst),
    .mbist_hold       (mbist_hold),
    .bist_active      (bist_active),
    .scan_en          (scan_en),
    .wb_ctu_end       (wb_ctu_end),
    .ctx_ctu_x        (ctx_ctu_x),
    .ctx_bank         (ctx_bank),
    .ctx_full         (ctx_full),
    .ring_row_valid   (ring_row_valid),
    .ring_row_comp    (ring_row_comp),
    .ring_row_group   (ring_row_group),
    .ring_row_half_en (ring_row_half_en),
    .ring_row_half    (ring_row_half),
    .ring_row_data    (ring_row_data),
    .dsyr_write_valid (dsyr_write_valid),
    .dsyr_write_slot  (dsyr_write_slot),
    .dsyr_write_block (dsyr_write_block),
    .dsyr_write_data  (dsyr_write_data),
    .link_out_ready   (link_out_ready),
    .link_out_valid   (link_out_valid),
    .link_out_data    (link_out_data),
    .link_out_index   (link_out_index),
    .ring_chroma_busy (ring_chroma_busy),
    .ring_slot_busy   (ring_slot_busy)
  );

  wb_port u_wb_port (
    .clk_core          (clk_core),
    .lane_rst          (lane_rst),
    .reset_pending     (reset_pending),
    .mbist_hold        (mbist_hold),
    .bist_active       (bist_active),
    .scan_en           (scan_en),
    .wb_valid          (wb_valid),
    .wb_ready          (wb_ready),
    .wb_data           (wb_data),
    .wb_hdr            (wb_hdr),
    .wb_ctu_end        (wb_ctu_end),
    .ring_chroma_busy  (ring_chroma_busy),
    .ctx_full          (ctx_full),
    .ring_row_valid    (ring_row_valid),
    .ring_row_comp     (ring_row_comp),
    .ring_row_group    (ring_row_group),
    .ring_row_half_en  (ring_row_half_en),
    .ring_row_half     (ring_row_half),
    .ring_row_data     (ring_row_data),
    .edge_write_req    (edge_write_req),
    .edge_write_comp   (edge_write_comp),
    .edge_write_addr   (edge_write_addr),
    .edge_write_data   (edge_write_data),
    .edge_write_mask   (edge_write_mask),
    .corner_read_group (corner_read_group),
    .corner_read_cb    (corner_read_cb),
    .corner_read_cr    (corner_read_cr)
  );

  edge_store u_edge_store (
    .clk_core        (clk_core),
    .bist_active     (bist_active),
    .edge_read_req   (edge_read_req),
    .edge_read_addr  (edge_read_addr),
    .edge_write_req  (edge_write_req),
    .edge_write_comp (edge_write_comp),
    .edge_write_addr (edge_write_addr),
    .edge_write_data (edge_write_data),
    .edge_write_mask (edge_write_mask),
    .bist_rf_req     (bist_rf_req),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr[4:0]),
    .bist_data       (bist_data),
    .rf_cb_rdata     (rf_cb_rdata),
    .rf_cr_rdata     (rf_cr_rdata)
  );

  fetch_pipe u_fetch_pipe (
    .clk_core          (clk_core),
    .lane_rst          (lane_rst),
    .reset_pending     (reset_pending),
    .mbist_hold        (mbist_hold),
    .fetch_req_valid   (fetch_req_valid),
    .fetch_req_ready   (fetch_req_ready),
    .fetch_req_op      (fetch_req_op),
    .fetch_req_x       (fetch_req_x),
    .fetch_req_y       (fetch_req_y),
    .fetch_req_log2w   (fetch_req_log2w),
    .fetch_req_log2h   (fetch_req_log2h),
    .fetch_req_index   (fetch_req_index),
    .fetch_req_tr      (fetch_req_tr),
    .fetch_req_bl      (fetch_req_bl),
    .fetch_req_tag     (fetch_req_tag),
    .fetch_rsp_valid   (fetch_rsp_valid),
    .fetch_rsp_tag     (fetch_rsp_tag),
    .fetch_rsp_data    (fetch_rsp_data),
    .fetch_allow_next  (fetch_allow_next),
    .fetch_idle        (fetch_idle),
    .ctx_ctu_x         (ctx_ctu_x),
    .ctx_top           (ctx_top),
    .ctx_bank          (ctx_bank),
    .ctx_colslot       (ctx_colslot),
    .dsy_rd_req        (dsy_rd_req),
    .dsy_rd_bank       (dsy_rd_bank),
    .dsy_rd_addr       (dsy_rd_addr),
    .dsy_rd_data       (dsy_rd_data),
    .mode_rd_req       (mode_rd_req),
    .mode_rd_addr      (mode_rd_addr),
    .mode_rd_data      (mode_rd_data),
    .above_rd_req      (above_rd_req),
    .above_rd_addr     (above_rd_addr),
    .above_rd_data     (above_rd_data),
    .colkeep_rd_slot   (colkeep_rd_slot),
    .colkeep_rd_group  (colkeep_rd_group),
    .colkeep_rd_data   (colkeep_rd_data),
    .edge_read_req     (edge_read_req),
    .edge_read_addr    (edge_read_addr),
    .edge_cb_rdata     (rf_cb_rdata[39:0]),
    .edge_cr_rdata     (rf_cr_rdata[39:0]),
    .corner_read_group (corner_read_group),
    .corner_read_cb    (corner_read_cb),
    .corner_read_cr    (corner_read_cr),
    .request_valid     (request_valid),
    .request_op        (request_op),
    .request_index     (request_index),
    .request_log2w     (request_log2w),
    .request_log2h     (request_log2h),
    .request_tr        (request_tr),
    .request_bl        (request_bl),
    .request_y_offset  (request_y_offset),
    .avail_top         (avail_top),
    .avail_left        (avail_left),
    .segment_samples   (segment_samples),
    .params_sets       (params_sets),
    .params_ok         (params_ok),
    .cclm_busy         (cclm_busy)
  );

  cclm_unit u_cclm_unit (
    .clk_core         (clk_core),
    .lane_rst         (lane_rst),
    .bist_active      (bist_active),
    .scan_en          (scan_en),
    .request_valid    (request_valid),
    .request_op       (request_op),
    .request_index    (request_index),
    .request_log2w    (request_log2w),
    .request_log2h    (request_log2h),
    .request_tr       (request_tr),
    .request_bl       (request_bl),
    .request_y_offset (request_y_offset),
    .avail_top        (avail_top),
    .avail_left       (avail_left),
    .segment_samples  (segment_samples),
    .params_sets      (params_sets),
    .params_ok        (params_ok),
    .cclm_busy        (cclm_busy)
  );

endmodule
