// Downsampled luma store
module dsy_store (
  input  logic         clk_core,
  input  logic         bist_active,
  input  logic         bist_req,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         dsy_write_valid,
  input  logic         dsy_write_bank,
  input  logic [7:0]   dsy_write_address,
  input  logic [159:0] dsy_write_data,
  input  logic         dsy_rd_req,
  input  logic         dsy_rd_bank,
  input  logic [7:0]   dsy_rd_addr,
  output logic [159:0] dsy_rd_data,
  output logic [319:0] dsy_macro_rdata
);

  logic       read_valid [2];
  logic       read_bank [2];
  logic       data_bank;

  // place two banks of five
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       read;
    logic       write;
    logic [7:0] address;

    // Give the fetch read priority. The hand-over never lets both sides use one bank, so no write is lost.
    assign read    = dsy_rd_req & (dsy_rd_bank == bank[0]);
    assign write   = dsy_write_valid & (dsy_write_bank == bank[0]) & ~read;
    assign address = read ? dsy_rd_addr : dsy_write_address;

    for (genvar macro = 0; macro < 5; macro++) begin : g_macro
      sram_256x32 u_sram (
        .clk         (clk_core),
        .bist_active (bist_active),
        .req         (read | write),
        .we          (write),
        .addr        (address),
        .wdata       (dsy_write_data[32*macro +: 32]),
        .bist_req    (bist_req),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .rdata       (dsy_macro_rdata[160*bank + 32*macro +: 32])
      );
    end
  end

  // follow each read's bank
  always_ff @(posedge clk_core) begin
    read_valid[0] <= dsy_rd_req;
    read_bank[0]  <= dsy_rd_bank;
    read_valid[1] <= read_valid[0];
    read_bank[1]  <= read_bank[0];
    if (read_valid[1]) begin
      data_bank <= read_bank[1];
    end
  end

  assign dsy_rd_data = data_bank ? dsy_macro_rdata[319:160] : dsy_macro_rdata[159:0];

endmodule
