// 32x46 register file wrapper, one read and one masked write port
module rf_32x46 (
  input  logic        clk,
  input  logic        bist_active,
  input  logic        rreq,
  input  logic [4:0]  raddr,
  input  logic        wreq,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata,
  input  logic [45:0] wmask,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [4:0]  bist_addr,
  input  logic        bist_data,
  output logic [45:0] rdata
);

  logic        ren_q;
  logic [4:0]  raddr_q;
  logic        wen_q;
  logic [4:0]  waddr_q;
  logic [45:0] wdata_q;
  logic [45:0] wmask_q;
  logic        read_q;
  logic [45:0] rd_out;

  // macro input flops, BIST select ahead of them
  always_ff @(posedge clk) begin
    if (bist_active) begin
      ren_q   <= bist_req & ~bist_we;
      raddr_q <= bist_addr;
      wen_q   <= bist_req & bist_we;
      waddr_q <= bist_addr;
      wdata_q <= {46{bist_data}};
      wmask_q <= {46{1'b1}};
    end else begin
      ren_q   <= rreq;
      raddr_q <= raddr;
      wen_q   <= wreq;
      waddr_q <= waddr;
      wdata_q <= wdata;
      wmask_q <= wmask;
    end
  end

  fakeregfile_32x46 u_macro (
    .rdata_out (rd_out),
    .raddr_in  (raddr_q),
    .ren_in    (ren_q),
    .wdata_in  (wdata_q),
    .waddr_in  (waddr_q),
    .wen_in    (wen_q),
    .wmask_in  (wmask_q),
    .rclk      (clk),
    .wclk      (clk)
  );

  // registered read data, loaded only after a read
  always_ff @(posedge clk) begin
    read_q <= ren_q;
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata <= rd_out;
    end
  end

endmodule
