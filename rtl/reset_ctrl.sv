// Reset synchronizers and core reset pipeline
module reset_ctrl #(
  parameter int LANES = 6
) (
  input  logic             clk_core,
  input  logic             clk_reg,
  input  logic             rst_core_n,
  input  logic             rst_reg_n,
  input  logic             scan_mode,
  output logic [LANES-1:0] lane_reset_n,
  output logic             core_reset,
  output logic             reg_reset
);

  localparam int LANE_STAGES = 4;

  logic                   core_sync_n;
  logic                   core_release_n;
  logic                   reg_sync_n;
  logic [LANE_STAGES-1:0] lane_pipe [LANES];
  logic                   core_delay;

  // synchronize both edges of each raw reset
  sync_2ff u_core_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (core_sync_n)
  );

  sync_2ff u_reg_sync (
    .clk (clk_reg),
    .d   (rst_reg_n),
    .q   (reg_sync_n)
  );

  // hand the resets to the scan controller in test mode
  assign core_release_n = scan_mode ? rst_core_n : core_sync_n;
  assign reg_reset      = scan_mode ? ~rst_reg_n : ~reg_sync_n;

  // Give each lane a pipeline of its own, so that its stages can be placed along the path down the stack.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_pipe
    always_ff @(posedge clk_core) begin
      lane_pipe[lane] <= {lane_pipe[lane][LANE_STAGES-2:0], core_release_n};
    end

    assign lane_reset_n[lane] = lane_pipe[lane][LANE_STAGES-1];
  end

  // Add the two stages that every lane adds locally, so that the top leaves reset with the lanes.
  always_ff @(posedge clk_core) begin
    core_delay <= ~lane_pipe[0][LANE_STAGES-1];
    core_reset <= core_delay;
  end

endmodule
