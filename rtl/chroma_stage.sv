// Chroma staging top with six lanes
module chroma_stage (
  input  logic             clk_core,
  input  logic             clk_reg,
  input  logic             rst_core_n,
  input  logic             rst_reg_n,

  input  logic [5:0]       luma_valid,
  output logic [5:0]       luma_ready,
  input  logic [6*320-1:0] luma_data,
  input  logic [6*16-1:0]  luma_mode,
  input  logic [6*17-1:0]  luma_hdr,

  input  logic [5:0]       wb_valid,
  output logic [5:0]       wb_ready,
  input  logic [6*40-1:0]  wb_data,
  input  logic [6*15-1:0]  wb_hdr,

  input  logic [5:0]       fetch_req_valid,
  output logic [5:0]       fetch_req_ready,
  input  logic [6*3-1:0]   fetch_req_op,
  input  logic [6*6-1:0]   fetch_req_x,
  input  logic [6*6-1:0]   fetch_req_y,
  input  logic [6*3-1:0]   fetch_req_log2w,
  input  logic [6*3-1:0]   fetch_req_log2h,
  input  logic [6*6-1:0]   fetch_req_index,
  input  logic [6*4-1:0]   fetch_req_tr,
  input  logic [6*5-1:0]   fetch_req_bl,
  input  logic [6*4-1:0]   fetch_req_tag,
  output logic [5:0]       fetch_rsp_valid,
  output logic [6*4-1:0]   fetch_rsp_tag,
  output logic [6*160-1:0] fetch_rsp_data,

  input  logic             reg_req,
  output logic             reg_ack,
  input  logic             reg_we,
  input  logic [11:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic [31:0]      reg_rdata,

  output logic             mbist_done,
  output logic             mbist_fail,

  input  logic             scan_en,
  input  logic             scan_mode,
  input  logic [7:0]       scan_in,
  output logic [7:0]       scan_out
);

  localparam int LANES        = 6;
  localparam int MACROS       = 17 * LANES;
  localparam int CYCLES_WIDTH = 12;

  logic [LANES-1:0]        lane_reset_n;
  logic                    core_reset;
  logic                    reg_reset;

  logic                    access_request;
  logic                    access_write;
  logic [11:0]             access_addr;
  logic [31:0]             access_wdata;
  logic                    access_acknowledge;
  logic [31:0]             access_rdata;

  logic                    mbist_start;
  logic                    mbist_busy;
  logic [MACROS-1:0]       mbist_flags;
  logic [CYCLES_WIDTH-1:0] mbist_cycles;

  logic [LANES-1:0]        link_valid;
  logic [LANES-1:0]        link_ready;
  logic [LANES-1:0][59:0]  link_data;
  logic [LANES-1:0][9:0]   link_index;

  logic [LANES-1:0]        bist_hold;
  logic [LANES-1:0]        bist_active;
  logic [LANES-1:0]        bist_clear;
  logic [LANES-1:0]        bist_valid;
  logic [LANES-1:0]        bist_write;
  logic [LANES-1:0]        bist_data;
  logic [LANES-1:0][7:0]   bist_addr;
  logic [LANES-1:0]        bist_shift;
  logic [LANES:0]          bist_status;
  logic [LANES:0]          bist_idle;

  logic [LANES:0][7:0]     scan_chain;

  // resets
  reset_ctrl #(
    .LANES (LANES)
  ) u_reset_ctrl (
    .clk_core     (clk_core),
    .clk_reg      (clk_reg),
    .rst_core_n   (rst_core_n),
    .rst_reg_n    (rst_reg_n),
    .scan_mode    (scan_mode),
    .lane_reset_n (lane_reset_n),
    .core_reset   (core_reset),
    .reg_reset    (reg_reset)
  );

  // register port
  reg_target u_reg_target (
    .clk_reg          (clk_reg),
    .reg_reset        (reg_reset),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .access_request   (access_request),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .core_acknowledge (access_acknowledge),
    .core_rdata       (access_rdata),
    .core_reset       (core_reset)
  );

  reg_file #(
    .MACROS       (MACROS),
    .CYCLES_WIDTH (CYCLES_WIDTH)
  ) u_reg_file (
    .clk_core           (clk_core),
    .core_reset         (core_reset),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .access_acknowledge (access_acknowledge),
    .access_rdata       (access_rdata),
    .mbist_start        (mbist_start),
    .mbist_busy         (mbist_busy),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail),
    .mbist_flags        (mbist_flags),
    .mbist_cycles       (mbist_cycles)
  );

  // MBIST controller at the head of the ring
  mbist_ctrl #(
    .LANES        (LANES),
    .MACROS       (MACROS),
    .CYCLES_WIDTH (CYCLES_WIDTH)
  ) u_mbist_ctrl (
    .clk_core     (clk_core),
    .core_reset   (core_reset),
    .start        (mbist_start),
    .busy         (mbist_busy),
    .done         (mbist_done),
    .fail         (mbist_fail),
    .flags        (mbist_flags),
    .cycles       (mbist_cycles),
    .mbist_hold   (bist_hold[0]),
    .mbist_active (bist_active[0]),
    .mbist_clear  (bist_clear[0]),
    .mbist_valid  (bist_valid[0]),
    .mbist_write  (bist_write[0]),
    .mbist_data   (bist_data[0]),
    .mbist_addr   (bist_addr[0]),
    .mbist_shift  (bist_shift[0]),
    .ring_idle    (bist_idle[LANES]),
    .ring_status  (bist_status[LANES])
  );

  assign bist_idle[0]   = 1'b1;
  assign bist_status[0] = 1'b0;

  // scan chains through the lanes
  assign scan_chain[0] = scan_in;
  assign scan_out      = scan_chain[LANES];

  // lanes on the lane ring and the MBIST ring
  chroma_lane u_lane0 (
    .clk_core         (clk_core),
    .rst_core_n       (lane_reset_n[0]),
    .luma_valid       (luma_valid[0]),
    .luma_ready       (luma_ready[0]),
    .luma_data        (luma_data[0*320 +: 320]),
    .luma_mode        (luma_mode[0*16 +: 16]),
    .luma_hdr         (luma_hdr[0*17 +: 17]),
    .wb_valid         (wb_valid[0]),
    .wb_ready         (wb_ready[0]),
    .wb_data          (wb_data[0*40 +: 40]),
    .wb_hdr           (wb_hdr[0*15 +: 15]),
    .fetch_req_valid  (fetch_req_valid[0]),
    .fetch_req_ready  (fetch_req_ready[0]),
    .fetch_req_op     (fetch_req_op[0*3 +: 3]),
    .fetch_req_x      (fetch_req_x[0*6 +: 6]),
    .fetch_req_y      (fetch_req_y[0*6 +: 6]),
    .fetch_req_log2w  (fetch_req_log2w[0*3 +: 3]),
    .fetch_req_log2h  (fetch_req_log2h[0*3 +: 3]),
    .fetch_req_index  (fetch_req_index[0*6 +: 6]),
    .fetch_req_tr     (fetch_req_tr[0*4 +: 4]),
    .fetch_req_bl     (fetch_req_bl[0*5 +: 5]),
    .fetch_req_tag    (fetch_req_tag[0*4 +: 4]),
    .fetch_rsp_valid  (fetch_rsp_valid[0]),
    .fetch_rsp_tag    (fetch_rsp_tag[0*4 +: 4]),
    .fetch_rsp_data   (fetch_rsp_data[0*160 +: 160]),
    .link_in_valid    (link_valid[5]),
    .link_in_ready    (link_ready[5]),
    .link_in_data     (link_data[5]),
    .link_in_index    (link_index[5]),
    .link_out_valid   (link_valid[0]),
    .link_out_ready   (link_ready[0]),
    .link_out_data    (link_data[0]),
    .link_out_index   (link_index[0]),
    .mbist_in_hold    (bist_hold[0]),
    .mbist_in_active  (bist_active[0]),
    .mbist_in_clear   (bist_clear[0]),
    .mbist_in_valid   (bist_valid[0]),
    .mbist_in_write   (bist_write[0]),
    .mbist_in_data    (bist_data[0]),
    .mbist_in_addr    (bist_addr[0]),
    .mbist_in_shift   (bist_shift[0]),
    .mbist_in_status  (bist_status[0]),
    .mbist_in_idle    (bist_idle[0]),
    .mbist_out_hold   (bist_hold[1]),
    .mbist_out_active (bist_active[1]),
    .mbist_out_clear  (bist_clear[1]),
    .mbist_out_valid  (bist_valid[1]),
    .mbist_out_write  (bist_write[1]),
    .mbist_out_data   (bist_data[1]),
    .mbist_out_addr   (bist_addr[1]),
    .mbist_out_shift  (bist_shift[1]),
    .mbist_out_status (bist_status[1]),
    .mbist_out_idle   (bist_idle[1]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_chain[0]),
    .scan_out         (scan_chain[1])
  );

  chroma_lane u_lane1 (
    .clk_core         (clk_core),
    .rst_core_n       (lane_reset_n[1]),
    .luma_valid       (luma_valid[1]),
    .luma_ready       (luma_ready[1]),
    .luma_data        (luma_data[1*320 +: 320]),
    .luma_mode        (luma_mode[1*16 +: 16]),
    .luma_hdr         (luma_hdr[1*17 +: 17]),
    .wb_valid         (wb_valid[1]),
    .wb_ready         (wb_ready[1]),
    .wb_data          (wb_data[1*40 +: 40]),
    .wb_hdr           (wb_hdr[1*15 +: 15]),
    .fetch_req_valid  (fetch_req_valid[1]),
    .fetch_req_ready  (fetch_req_ready[1]),
    .fetch_req_op     (fetch_req_op[1*3 +: 3]),
    .fetch_req_x      (fetch_req_x[1*6 +: 6]),
    .fetch_req_y      (fetch_req_y[1*6 +: 6]),
    .fetch_req_log2w  (fetch_req_log2w[1*3 +: 3]),
    .fetch_req_log2h  (fetch_req_log2h[1*3 +: 3]),
    .fetch_req_index  (fetch_req_index[1*6 +: 6]),
    .fetch_req_tr     (fetch_req_tr[1*4 +: 4]),
    .fetch_req_bl     (fetch_req_bl[1*5 +: 5]),
    .fetch_req_tag    (fetch_req_tag[1*4 +: 4]),
    .fetch_rsp_valid  (fetch_rsp_valid[1]),
    .fetch_rsp_tag    (fetch_rsp_tag[1*4 +: 4]),
    .fetch_rsp_data   (fetch_rsp_data[1*160 +: 160]),
    .link_in_valid    (link_valid[0]),
    .link_in_ready    (link_ready[0]),
    .link_in_data     (link_data[0]),
    .link_in_index    (link_index[0]),
    .link_out_valid   (link_valid[1]),
    .link_out_ready   (link_ready[1]),
    .link_out_data    (link_data[1]),
    .link_out_index   (link_index[1]),
    .mbist_in_hold    (bist_hold[1]),
    .mbist_in_active  (bist_active[1]),
    .mbist_in_clear   (bist_clear[1]),
    .mbist_in_valid   (bist_valid[1]),
    .mbist_in_write   (bist_write[1]),
    .mbist_in_data    (bist_data[1]),
    .mbist_in_addr    (bist_addr[1]),
    .mbist_in_shift   (bist_shift[1]),
    .mbist_in_status  (bist_status[1]),
    .mbist_in_idle    (bist_idle[1]),
    .mbist_out_hold   (bist_hold[2]),
    .mbist_out_active (bist_active[2]),
    .mbist_out_clear  (bist_clear[2]),
    .mbist_out_valid  (bist_valid[2]),
    .mbist_out_write  (bist_write[2]),
    .mbist_out_data   (bist_data[2]),
    .mbist_out_addr   (bist_addr[2]),
    .mbist_out_shift  (bist_shift[2]),
    .mbist_out_status (bist_status[2]),
    .mbist_out_idle   (bist_idle[2]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_chain[1]),
    .scan_out         (scan_chain[2])
  );

  chroma_lane u_lane2 (
    .clk_core         (clk_core),
    .rst_core_n       (lane_reset_n[2]),
    .luma_valid       (luma_valid[2]),
    .luma_ready       (luma_ready[2]),
    .luma_data        (luma_data[2*320 +: 320]),
    .luma_mode        (luma_mode[2*16 +: 16]),
    .luma_hdr         (luma_hdr[2*17 +: 17]),
    .wb_valid         (wb_valid[2]),
    .wb_ready         (wb_ready[2]),
    .wb_data          (wb_data[2*40 +: 40]),
    .wb_hdr           (wb_hdr[2*15 +: 15]),
    .fetch_req_valid  (fetch_req_valid[2]),
    .fetch_req_ready  (fetch_req_ready[2]),
    .fetch_req_op     (fetch_req_op[2*3 +: 3]),
    .fetch_req_x      (fetch_req_x[2*6 +: 6]),
    .fetch_req_y      (fetch_req_y[2*6 +: 6]),
    .fetch_req_log2w  (fetch_req_log2w[2*3 +: 3]),
    .fetch_req_log2h  (fetch_req_log2h[2*3 +: 3]),
    .fetch_req_index  (fetch_req_index[2*6 +: 6]),
    .fetch_req_tr     (fetch_req_tr[2*4 +: 4]),
    .fetch_req_bl     (fetch_req_bl[2*5 +: 5]),
    .fetch_req_tag    (fetch_req_tag[2*4 +: 4]),
    .fetch_rsp_valid  (fetch_rsp_valid[2]),
    .fetch_rsp_tag    (fetch_rsp_tag[2*4 +: 4]),
    .fetch_rsp_data   (fetch_rsp_data[2*160 +: 160]),
    .link_in_valid    (link_valid[1]),
    .link_in_ready    (link_ready[1]),
    .link_in_data     (link_data[1]),
    .link_in_index    (link_index[1]),
    .link_out_valid   (link_valid[2]),
    .link_out_ready   (link_ready[2]),
    .link_out_data    (link_data[2]),
    .link_out_index   (link_index[2]),
    .mbist_in_hold    (bist_hold[2]),
    .mbist_in_active  (bist_active[2]),
    .mbist_in_clear   (bist_clear[2]),
    .mbist_in_valid   (bist_valid[2]),
    .mbist_in_write   (bist_write[2]),
    .mbist_in_data    (bist_data[2]),
    .mbist_in_addr    (bist_addr[2]),
    .mbist_in_shift   (bist_shift[2]),
    .mbist_in_status  (bist_status[2]),
    .mbist_in_idle    (bist_idle[2]),
    .mbist_out_hold   (bist_hold[3]),
    .mbist_out_active (bist_active[3]),
    .mbist_out_clear  (bist_clear[3]),
    .mbist_out_valid  (bist_valid[3]),
    .mbist_out_write  (bist_write[3]),
    .mbist_out_data   (bist_data[3]),
    .mbist_out_addr   (bist_addr[3]),
    .mbist_out_shift  (bist_shift[3]),
    .mbist_out_status (bist_status[3]),
    .mbist_out_idle   (bist_idle[3]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_chain[2]),
    .scan_out         (scan_chain[3])
  );

  chroma_lane u_lane3 (
    .clk_core         (clk_core),
    .rst_core_n       (lane_reset_n[3]),
    .luma_valid       (luma_valid[3]),
    .luma_ready       (luma_ready[3]),
    .luma_data        (luma_data[3*320 +: 320]),
    .luma_mode        (luma_mode[3*16 +: 16]),
    .luma_hdr         (luma_hdr[3*17 +: 17]),
    .wb_valid         (wb_valid[3]),
    .wb_ready         (wb_ready[3]),
    .wb_data          (wb_data[3*40 +: 40]),
    .wb_hdr           (wb_hdr[3*15 +: 15]),
    .fetch_req_valid  (fetch_req_valid[3]),
    .fetch_req_ready  (fetch_req_ready[3]),
    .fetch_req_op     (fetch_req_op[3*3 +: 3]),
    .fetch_req_x      (fetch_req_x[3*6 +: 6]),
    .fetch_req_y      (fetch_req_y[3*6 +: 6]),
    .fetch_req_log2w  (fetch_req_log2w[3*3 +: 3]),
    .fetch_req_log2h  (fetch_req_log2h[3*3 +: 3]),
    .fetch_req_index  (fetch_req_index[3*6 +: 6]),
    .fetch_req_tr     (fetch_req_tr[3*4 +: 4]),
    .fetch_req_bl     (fetch_req_bl[3*5 +: 5]),
    .fetch_req_tag    (fetch_req_tag[3*4 +: 4]),
    .fetch_rsp_valid  (fetch_rsp_valid[3]),
    .fetch_rsp_tag    (fetch_rsp_tag[3*4 +: 4]),
    .fetch_rsp_data   (fetch_rsp_data[3*160 +: 160]),
    .link_in_valid    (link_valid[2]),
    .link_in_ready    (link_ready[2]),
    .link_in_data     (link_data[2]),
    .link_in_index    (link_index[2]),
    .link_out_valid   (link_valid[3]),
    .link_out_ready   (link_ready[3]),
    .link_out_data    (link_data[3]),
    .link_out_index   (link_index[3]),
    .mbist_in_hold    (bist_hold[3]),
    .mbist_in_active  (bist_active[3]),
    .mbist_in_clear   (bist_clear[3]),
    .mbist_in_valid   (bist_valid[3]),
    .mbist_in_write   (bist_write[3]),
    .mbist_in_data    (bist_data[3]),
    .mbist_in_addr    (bist_addr[3]),
    .mbist_in_shift   (bist_shift[3]),
    .mbist_in_status  (bist_status[3]),
    .mbist_in_idle    (bist_idle[3]),
    .mbist_out_hold   (bist_hold[4]),
    .mbist_out_active (bist_active[4]),
    .mbist_out_clear  (bist_clear[4]),
    .mbist_out_valid  (bist_valid[4]),
    .mbist_out_write  (bist_write[4]),
    .mbist_out_data   (bist_data[4]),
    .mbist_out_addr   (bist_addr[4]),
    .mbist_out_shift  (bist_shift[4]),
    .mbist_out_status (bist_status[4]),
    .mbist_out_idle   (bist_idle[4]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_chain[3]),
    .scan_out         (scan_chain[4])
  );

  chroma_lane u_lane4 (
    .clk_core         (clk_core),
    .rst_core_n       (lane_reset_n[4]),
    .luma_valid       (luma_valid[4]),
    .luma_ready       (luma_ready[4]),
    .luma_data        (luma_data[4*320 +: 320]),
    .luma_mode        (luma_mode[4*16 +: 16]),
    .luma_hdr         (luma_hdr[4*17 +: 17]),
    .wb_valid         (wb_valid[4]),
    .wb_ready         (wb_ready[4]),
    .wb_data          (wb_data[4*40 +: 40]),
    .wb_hdr           (wb_hdr[4*15 +: 15]),
    .fetch_req_valid  (fetch_req_valid[4]),
    .fetch_req_ready  (fetch_req_ready[4]),
    .fetch_req_op     (fetch_req_op[4*3 +: 3]),
    .fetch_req_x      (fetch_req_x[4*6 +: 6]),
    .fetch_req_y      (fetch_req_y[4*6 +: 6]),
    .fetch_req_log2w  (fetch_req_log2w[4*3 +: 3]),
    .fetch_req_log2h  (fetch_req_log2h[4*3 +: 3]),
    .fetch_req_index  (fetch_req_index[4*6 +: 6]),
    .fetch_req_tr     (fetch_req_tr[4*4 +: 4]),
    .fetch_req_bl     (fetch_req_bl[4*5 +: 5]),
    .fetch_req_tag    (fetch_req_tag[4*4 +: 4]),
    .fetch_rsp_valid  (fetch_rsp_valid[4]),
    .fetch_rsp_tag    (fetch_rsp_tag[4*4 +: 4]),
    .fetch_rsp_data   (fetch_rsp_data[4*160 +: 160]),
    .link_in_valid    (link_valid[3]),
    .link_in_ready    (link_ready[3]),
    .link_in_data     (link_data[3]),
    .link_in_index    (link_index[3]),
    .link_out_valid   (link_valid[4]),
    .link_out_ready   (link_ready[4]),
    .link_out_data    (link_data[4]),
    .link_out_index   (link_index[4]),
    .mbist_in_hold    (bist_hold[4]),
    .mbist_in_active  (bist_active[4]),
    .mbist_in_clear   (bist_clear[4]),
    .mbist_in_valid   (bist_valid[4]),
    .mbist_in_write   (bist_write[4]),
    .mbist_in_data    (bist_data[4]),
    .mbist_in_addr    (bist_addr[4]),
    .mbist_in_shift   (bist_shift[4]),
    .mbist_in_status  (bist_status[4]),
    .mbist_in_idle    (bist_idle[4]),
    .mbist_out_hold   (bist_hold[5]),
    .mbist_out_active (bist_active[5]),
    .mbist_out_clear  (bist_clear[5]),
    .mbist_out_valid  (bist_valid[5]),
    .mbist_out_write  (bist_write[5]),
    .mbist_out_data   (bist_data[5]),
    .mbist_out_addr   (bist_addr[5]),
    .mbist_out_shift  (bist_shift[5]),
    .mbist_out_status (bist_status[5]),
    .mbist_out_idle   (bist_idle[5]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_chain[4]),
    .scan_out         (scan_chain[5])
  );

  chroma_lane u_lane5 (
    .clk_core         (clk_core),
    .rst_core_n       (lane_reset_n[5]),
    .luma_valid       (luma_valid[5]),
    .luma_ready       (luma_ready[5]),
    .luma_data        (luma_data[5*320 +: 320]),
    .luma_mode        (luma_mode[5*16 +: 16]),
    .luma_hdr         (luma_hdr[5*17 +: 17]),
    .wb_valid         (wb_valid[5]),
    .wb_ready         (wb_ready[5]),
    .wb_data          (wb_data[5*40 +: 40]),
    .wb_hdr           (wb_hdr[5*15 +: 15]),
    .fetch_req_valid  (fetch_req_valid[5]),
    .fetch_req_ready  (fetch_req_ready[5]),
    .fetch_req_op     (fetch_req_op[5*3 +: 3]),
    .fetch_req_x      (fetch_req_x[5*6 +: 6]),
    .fetch_req_y      (fetch_req_y[5*6 +: 6]),
    .fetch_req_log2w  (fetch_req_log2w[5*3 +: 3]),
    .fetch_req_log2h  (fetch_req_log2h[5*3 +: 3]),
    .fetch_req_index  (fetch_req_index[5*6 +: 6]),
    .fetch_req_tr     (fetch_req_tr[5*4 +: 4]),
    .fetch_req_bl     (fetch_req_bl[5*5 +: 5]),
    .fetch_req_tag    (fetch_req_tag[5*4 +: 4]),
    .fetch_rsp_valid  (fetch_rsp_valid[5]),
    .fetch_rsp_tag    (fetch_rsp_tag[5*4 +: 4]),
    .fetch_rsp_data   (fetch_rsp_data[5*160 +: 160]),
    .link_in_valid    (link_valid[4]),
    .link_in_ready    (link_ready[4]),
    .link_in_data     (link_data[4]),
    .link_in_index    (link_index[4]),
    .link_out_valid   (link_valid[5]),
    .link_out_ready   (link_ready[5]),
    .link_out_data    (link_data[5]),
    .link_out_index   (link_index[5]),
    .mbist_in_hold    (bist_hold[5]),
    .mbist_in_active  (bist_active[5]),
    .mbist_in_clear   (bist_clear[5]),
    .mbist_in_valid   (bist_valid[5]),
    .mbist_in_write   (bist_write[5]),
    .mbist_in_data    (bist_data[5]),
    .mbist_in_addr    (bist_addr[5]),
    .mbist_in_shift   (bist_shift[5]),
    .mbist_in_status  (bist_status[5]),
    .mbist_in_idle    (bist_idle[5]),
    .mbist_out_hold   (),
    .mbist_out_active (),
    .mbist_out_clear  (),
    .mbist_out_valid  (),
    .mbist_out_write  (),
    .mbist_out_data   (),
    .mbist_out_addr   (),
    .mbist_out_shift  (),
    .mbist_out_status (bist_status[6]),
    .mbist_out_idle   (bist_idle[6]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_chain[5]),
    .scan_out         (scan_chain[6])
  );

endmodule
