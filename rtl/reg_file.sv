// Register file, core side of the register port
module reg_file #(
  parameter int MACROS       = 102,
  parameter int CYCLES_WIDTH = 12
) (
  input  logic                    clk_core,
  input  logic                    core_reset,
  input  logic                    access_request,
  input  logic                    access_write,
  input  logic [11:0]             access_addr,
  input  logic [31:0]             access_wdata,
  output logic                    access_acknowledge,
  output logic [31:0]             access_rdata,
  output logic                    mbist_start,
  input  logic                    mbist_busy,
  input  logic                    mbist_done,
  input  logic                    mbist_fail,
  input  logic [MACROS-1:0]       mbist_flags,
  input  logic [CYCLES_WIDTH-1:0] mbist_cycles
);

  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS  = 12'h008;
  localparam logic [11:0] ADDR_CYCLES  = 12'h00C;
  localparam logic [11:0] ADDR_FAIL0   = 12'h010;
  localparam logic [11:0] ADDR_FAIL1   = 12'h014;
  localparam logic [11:0] ADDR_FAIL2   = 12'h018;
  localparam logic [11:0] ADDR_FAIL3   = 12'h01C;
  localparam logic [11:0] ADDR_SCRATCH = 12'h020;

  localparam logic [31:0] ID_VALUE = 32'h4353_0001;

  logic        request_seen;
  logic        request_before;
  logic        first_cycle;
  logic        perform;
  logic [31:0] read_value;
  logic [31:0] scratch;

  sync_2ff u_request_sync (
    .clk (clk_core),
    .d   (access_request),
    .q   (request_seen)
  );

  // Start request_before at one, so that a request already high when the reset ends counts as stale and is
  // answered without effect.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      request_before     <= 1'b1;
      access_acknowledge <= 1'b0;
    end else begin
      request_before     <= request_seen;
      access_acknowledge <= request_seen;
    end
  end

  assign first_cycle = request_seen & ~access_acknowledge;
  assign perform     = first_cycle & ~request_before;

  // register writes
  assign mbist_start = perform & access_write & (access_addr == ADDR_CONTROL) & access_wdata[0];

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      scratch <= '0;
    end else if (perform && access_write && access_addr == ADDR_SCRATCH) begin
      scratch <= access_wdata;
    end
  end

  // read select
  always_comb begin
    case (access_addr)
      ADDR_ID:      read_value = ID_VALUE;
      ADDR_STATUS:  read_value = {29'd0, mbist_fail, mbist_done, mbist_busy};
      ADDR_CYCLES:  read_value = {{(32 - CYCLES_WIDTH){1'b0}}, mbist_cycles};
      ADDR_FAIL0:   read_value = mbist_flags[31:0];
      ADDR_FAIL1:   read_value = mbist_flags[63:32];
      ADDR_FAIL2:   read_value = mbist_flags[95:64];
      ADDR_FAIL3:   read_value = {{(128 - MACROS){1'b0}}, mbist_flags[MACROS-1:96]};
      ADDR_SCRATCH: read_value = scratch;
      default:      read_value = 32'd0;
    endcase
  end

  // Keep the read data through a core reset, because the register side may still be taking it when the reset
  // lowers the acknowledge.
  always_ff @(posedge clk_core) begin
    if (first_cycle && !core_reset) begin
      access_rdata <= request_before ? 32'hFFFF_FFFF : read_value;
    end
  end

endmodule
