// Register port target, clk_reg side
module reg_target (
  input  logic        clk_reg,
  input  logic        reg_reset,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        access_request,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        core_acknowledge,
  input  logic [31:0] core_rdata,
  input  logic        core_reset
);

  logic request_q;
  logic acknowledge_seen;
  logic core_reset_seen;
  logic new_request;
  logic send;
  logic core_answer;
  logic reset_answer;

  // synchronizers from the core domain
  sync_2ff u_acknowledge_sync (
    .clk (clk_reg),
    .d   (core_acknowledge),
    .q   (acknowledge_seen)
  );

  sync_2ff u_core_reset_sync (
    .clk (clk_reg),
    .d   (core_reset),
    .q   (core_reset_seen)
  );

  // host request
  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      request_q <= 1'b0;
    end else begin
      request_q <= reg_req;
    end
  end

  // Send a new access only once the core has lowered the acknowledge of the last one. While the core is seen in
  // reset, answer at once and send nothing.
  assign new_request  = request_q & ~access_request & ~reg_ack;
  assign send         = new_request & ~core_reset_seen & ~acknowledge_seen;
  assign core_answer  = access_request & acknowledge_seen;
  assign reset_answer = (access_request | new_request) & core_reset_seen & ~core_answer;

  // handshake
  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      access_request <= 1'b0;
      reg_ack        <= 1'b0;
    end else if (reg_ack) begin
      reg_ack <= request_q;
    end else if (core_answer || reset_answer) begin
      access_request <= 1'b0;
      reg_ack        <= 1'b1;
    end else if (send) begin
      access_request <= 1'b1;
    end
  end

  // Take the access fields once, when the access is sent, so that they stay stable until the next one even
  // across a register reset.
  always_ff @(posedge clk_reg) begin
    if (send) begin
      access_write <= reg_we;
      access_addr  <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  // The core holds its read data stable from before its acknowledge until the next access.
  always_ff @(posedge clk_reg) begin
    if (core_answer) begin
      reg_rdata <= core_rdata;
    end else if (reset_answer) begin
      reg_rdata <= 32'hFFFF_FFFF;
    end
  end

endmodule
