// Chroma edge store
module edge_store (
  input  logic        clk_core,
  input  logic        bist_active,

  // fetch read of both components
  input  logic        edge_read_req,
  input  logic [4:0]  edge_read_addr,

  // write-back of one component
  input  logic        edge_write_req,
  input  logic        edge_write_comp,
  input  logic [4:0]  edge_write_addr,
  input  logic [45:0] edge_write_data,
  input  logic [45:0] edge_write_mask,

  // MBIST access
  input  logic        bist_rf_req,
  input  logic        bist_we,
  input  logic [4:0]  bist_addr,
  input  logic        bist_data,
  output logic [45:0] rf_cb_rdata,
  output logic [45:0] rf_cr_rdata
);

  rf_32x46 u_cb (
    .clk         (clk_core),
    .bist_active (bist_active),
    .rreq        (edge_read_req),
    .raddr       (edge_read_addr),
    .wreq        (edge_write_req & ~edge_write_comp),
    .waddr       (edge_write_addr),
    .wdata       (edge_write_data),
    .wmask       (edge_write_mask),
    .bist_req    (bist_rf_req),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .rdata       (rf_cb_rdata)
  );

  rf_32x46 u_cr (
    .clk         (clk_core),
    .bist_active (bist_active),
    .rreq        (edge_read_req),
    .raddr       (edge_read_addr),
    .wreq        (edge_write_req & edge_write_comp),
    .waddr       (edge_write_addr),
    .wdata       (edge_write_data),
    .wmask       (edge_write_mask),
    .bist_req    (bist_rf_req),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .rdata       (rf_cr_rdata)
  );

endmodule
