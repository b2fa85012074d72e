// Above CTU row store
module above_store (
  input  logic         clk_core,
  input  logic         bist_active,
  input  logic         bist_req,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         above_write_valid,
  input  logic [9:0]   above_write_index,
  input  logic [59:0]  above_write_data,
  input  logic [3:0]   above_rd_req,
  input  logic [31:0]  above_rd_addr,
  output logic [255:0] above_rd_data,
  output logic         above_write_done
);

  // write in cycles without a fetch read
  assign above_write_done = above_write_valid & ~above_rd_req[above_write_index[1:0]];

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    logic       write;
    logic [7:0] address;

    assign write   = above_write_valid & (above_write_index[1:0] == macro) & ~above_rd_req[macro];
    assign address = above_rd_req[macro] ? above_rd_addr[8*macro +: 8] : above_write_index[9:2];

    sram_256x64 u_sram (
      .clk         (clk_core),
      .bist_active (bist_active),
      .req         (above_rd_req[macro] | write),
      .we          (write),
      .addr        (address),
      .wdata       ({4'd0, above_write_data}),
      .bist_req    (bist_req),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .rdata       (above_rd_data[64*macro +: 64])
    );
  end

endmodule
