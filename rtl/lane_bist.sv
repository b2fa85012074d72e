// Lane MBIST collar
module lane_bist (
  input  logic         clk_core,
  input  logic         rst_core_n,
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
  input  logic         fetch_idle,
  input  logic [319:0] dsy_macro_rdata,
  input  logic [63:0]  mode_rd_data,
  input  logic [255:0] above_rd_data,
  input  logic [45:0]  rf_cb_rdata,
  input  logic [45:0]  rf_cr_rdata,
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
  output logic         lane_rst,
  output logic         reset_pending,
  output logic         mbist_hold,
  output logic         bist_active,
  output logic         bist_req,
  output logic         bist_rf_req,
  output logic         bist_we,
  output logic [7:0]   bist_addr,
  output logic         bist_data
);

  localparam int MACROS = 17;

  logic               reset_stage1;
  logic               reset_stage2;
  logic               clear_q;
  logic               valid_q;
  logic               write_q;
  logic               data_q;
  logic [7:0]         address_q;
  logic               shift_q;
  logic               status_q;
  logic               idle_q;
  logic [2:0]         compare_valid;
  logic [2:0]         compare_data;
  logic [2:0]         compare_small;
  logic [MACROS-1:0]  mismatch;
  logic [MACROS-1:0]  fail_flags;

  // stage the core reset
  always_ff @(posedge clk_core) begin
    reset_stage1 <= ~rst_core_n;
    reset_stage2 <= reset_stage1;
  end

  assign lane_rst = reset_stage2 | clear_q;

  // Lower the readies a cycle ahead of the reset, so no port takes a transfer that the reset then drops.
  assign reset_pending = reset_stage1;

  // register the command ring
  always_ff @(posedge clk_core) begin
    if (reset_stage2) begin
      mbist_hold  <= 1'b0;
      bist_active <= 1'b0;
      clear_q     <= 1'b0;
      valid_q     <= 1'b0;
      write_q     <= 1'b0;
      data_q      <= 1'b0;
      address_q   <= 8'd0;
      shift_q     <= 1'b0;
      status_q    <= 1'b0;
      idle_q      <= 1'b0;
    end else begin
      mbist_hold  <= mbist_in_hold;
      bist_active <= mbist_in_active;
      clear_q     <= mbist_in_clear;
      valid_q     <= mbist_in_valid;
      write_q     <= mbist_in_write;
      data_q      <= mbist_in_data;
      address_q   <= mbist_in_addr;
      shift_q     <= mbist_in_shift;
      status_q    <= mbist_in_status;
      idle_q      <= mbist_in_idle & fetch_idle;
    end
  end

  assign mbist_out_hold   = mbist_hold;
  assign mbist_out_active = bist_active;
  assign mbist_out_clear  = clear_q;
  assign mbist_out_valid  = valid_q;
  assign mbist_out_write  = write_q;
  assign mbist_out_data   = data_q;
  assign mbist_out_addr   = address_q;
  assign mbist_out_shift  = shift_q;
  assign mbist_out_status = fail_flags[MACROS-1];
  assign mbist_out_idle   = idle_q;

  // broadcast the access
  assign bist_req    = valid_q & bist_active;
  assign bist_rf_req = valid_q & bist_active & (address_q[7:5] == 3'd0);
  assign bist_we     = write_q;
  assign bist_addr   = address_q;
  assign bist_data   = data_q;

  // align reads with read data
  always_ff @(posedge clk_core) begin
    if (lane_rst) begin
      compare_valid <= 3'd0;
    end else begin
      compare_valid <= {compare_valid[1:0], bist_req & ~write_q};
    end
    compare_data  <= {compare_data[1:0], data_q};
    compare_small <= {compare_small[1:0], address_q[7:5] == 3'd0};
  end

  // compare against the background
  always_comb begin
    for (int macro = 0; macro < 10; macro++) begin
      mismatch[macro] = compare_data[2] ? ~&dsy_macro_rdata[32*macro +: 32] : |dsy_macro_rdata[32*macro +: 32];
    end
    mismatch[10] = compare_data[2] ? ~&mode_rd_data : |mode_rd_data;
    for (int macro = 0; macro < 4; macro++) begin
      mismatch[11+macro] = compare_data[2] ? ~&above_rd_data[64*macro +: 64] : |above_rd_data[64*macro +: 64];
    end
    mismatch[15] = compare_small[2] & (compare_data[2] ? ~&rf_cb_rdata : |rf_cb_rdata);
    mismatch[16] = compare_small[2] & (compare_data[2] ? ~&rf_cr_rdata : |rf_cr_rdata);
  end

  // keep and shift the flags
  always_ff @(posedge clk_core) begin
    if (lane_rst) begin
      fail_flags <= '0;
    end else if (shift_q) begin
      fail_flags <= {fail_flags[MACROS-2:0], status_q};
    end else if (compare_valid[2]) begin
      fail_flags <= fail_flags | mismatch;
    end
  end

endmodule
