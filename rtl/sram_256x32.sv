// 256x32 single-port SRAM wrapper
module sram_256x32 (
  input  logic        clk,
  input  logic        bist_active,
  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic [31:0] rdata
);

  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic        read_q;
  logic [31:0] rd_out;

  // macro input flops, BIST select ahead of them
  always_ff @(posedge clk) begin
    if (bist_active) begin
      ce_q    <= bist_req;
      we_q    <= bist_we;
      addr_q  <= bist_addr;
      wdata_q <= {32{bist_data}};
    end else begin
      ce_q    <= req;
      we_q    <= we;
      addr_q  <= addr;
      wdata_q <= wdata;
    end
  end

  fakeram7_256x32 u_macro (
    .rd_out  (rd_out),
    .addr_in (addr_q),
    .we_in   (we_q),
    .wd_in   (wdata_q),
    .clk     (clk),
    .ce_in   (ce_q)
  );

  // registered read data, loaded only after a read
  always_ff @(posedge clk) begin
    read_q <= ce_q & ~we_q;
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata <= rd_out;
    end
  end

endmodule
