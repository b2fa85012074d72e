// Four-state reset testbench
`timescale 1ns/1ps

module four_state_tb;

  localparam realtime CORE_PERIOD = 0.84175ns;
  localparam realtime REG_PERIOD  = 6.734ns;
  localparam int      CORE_RESET  = 32;
  localparam int      REG_RESET   = 4;
  localparam int      IDLE_CYCLES = 400;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  // Data inputs stay unknown throughout, and every valid is low
`ifdef FOUR_STATE_STAGE
  logic clk_reg = 1'b0;
  logic rst_reg_n = 1'b0;

  logic [5:0]       luma_valid = '0;
  logic [5:0]       luma_ready;
  logic [6*320-1:0] luma_data;
  logic [6*16-1:0]  luma_mode;
  logic [6*17-1:0]  luma_hdr;
  logic [5:0]       wb_valid = '0;
  logic [5:0]       wb_ready;
  logic [6*40-1:0]  wb_data;
  logic [6*15-1:0]  wb_hdr;
  logic [5:0]       fetch_req_valid = '0;
  logic [5:0]       fetch_req_ready;
  logic [6*3-1:0]   fetch_req_op;
  logic [6*6-1:0]   fetch_req_x;
  logic [6*6-1:0]   fetch_req_y;
  logic [6*3-1:0]   fetch_req_log2w;
  logic [6*3-1:0]   fetch_req_log2h;
  logic [6*6-1:0]   fetch_req_index;
  logic [6*4-1:0]   fetch_req_tr;
  logic [6*5-1:0]   fetch_req_bl;
  logic [6*4-1:0]   fetch_req_tag;
  logic [5:0]       fetch_rsp_valid;
  logic [6*4-1:0]   fetch_rsp_tag;
  logic [6*160-1:0] fetch_rsp_data;
  logic             reg_req = 1'b0;
  logic             reg_ack;
  logic             reg_we;
  logic [11:0]      reg_addr;
  logic [31:0]      reg_wdata;
  logic [31:0]      reg_rdata;
  logic             mbist_done;
  logic             mbist_fail;

  always #(REG_PERIOD / 2) clk_reg = ~clk_reg;

  chroma_stage dut (.*);

  // Release the register reset after its minimum length
  initial begin
    repeat (REG_RESET) @(posedge clk_reg);
    #(REG_PERIOD / 4) rst_reg_n = 1'b1;
    $display("four state: rst_reg_n released at %0.1f ns after %0d clk_reg cycles", $realtime, REG_RESET);
  end
`else
  logic         luma_valid = 1'b0;
  logic         luma_ready;
  logic [319:0] luma_data;
  logic [15:0]  luma_mode;
  logic [16:0]  luma_hdr;
  logic         wb_valid = 1'b0;
  logic         wb_ready;
  logic [39:0]  wb_data;
  logic [14:0]  wb_hdr;
  logic         fetch_req_valid = 1'b0;
  logic         fetch_req_ready;
  logic [2:0]   fetch_req_op;
  logic [5:0]   fetch_req_x;
  logic [5:0]   fetch_req_y;
  logic [2:0]   fetch_req_log2w;
  logic [2:0]   fetch_req_log2h;
  logic [5:0]   fetch_req_index;
  logic [3:0]   fetch_req_tr;
  logic [4:0]   fetch_req_bl;
  logic [3:0]   fetch_req_tag;
  logic         fetch_rsp_valid;
  logic [3:0]   fetch_rsp_tag;
  logic [159:0] fetch_rsp_data;
  logic         link_in_valid = 1'b0;
  logic         link_in_ready;
  logic [59:0]  link_in_data;
  logic [9:0]   link_in_index;
  logic         link_out_valid;
  logic         link_out_ready = 1'b1;
  logic [59:0]  link_out_data;
  logic [9:0]   link_out_index;

  // MBIST ring held idle, as the controller drives it out of reset
  logic         mbist_in_hold = 1'b0;
  logic         mbist_in_active = 1'b0;
  logic         mbist_in_clear = 1'b0;
  logic         mbist_in_valid = 1'b0;
  logic         mbist_in_write = 1'b0;
  logic         mbist_in_data = 1'b0;
  logic [7:0]   mbist_in_addr = '0;
  logic         mbist_in_shift = 1'b0;
  logic         mbist_in_status = 1'b0;
  logic         mbist_in_idle = 1'b1;
  logic         mbist_out_hold;
  logic         mbist_out_active;
  logic         mbist_out_clear;
  logic         mbist_out_valid;
  logic         mbist_out_write;
  logic         mbist_out_data;
  logic [7:0]   mbist_out_addr;
  logic         mbist_out_shift;
  logic         mbist_out_status;
  logic         mbist_out_idle;

  chroma_lane dut (.*);
`endif

  // Watch the control outputs
  string names [$];
  int    first_unknown [string];
  int    unknown_cycles [string];

  task automatic watch(string name, logic [7:0] value, int width, int cycle);
    if (!unknown_cycles.exists(name)) begin
      names.push_back(name);
      unknown_cycles[name] = 0;
      first_unknown[name] = -1;
    end
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        if (unknown_cycles[name] == 0) begin
          string bits;
          bits = "";
          for (int index = width - 1; index >= 0; index--) begin
            bits = {bits, $sformatf("%b", value[index])};
          end
          first_unknown[name] = cycle;
          $display("four state: %s is %s at cycle %0d after the reset release", name, bits, cycle);
        end
        unknown_cycles[name]++;
        break;
      end
    end
  endtask

  task automatic watch_all(int cycle);
`ifdef FOUR_STATE_STAGE
    watch("luma_ready", luma_ready, 6, cycle);
    watch("wb_ready", wb_ready, 6, cycle);
    watch("fetch_req_ready", fetch_req_ready, 6, cycle);
    watch("fetch_rsp_valid", fetch_rsp_valid, 6, cycle);
    watch("reg_ack", reg_ack, 1, cycle);
    watch("mbist_done", mbist_done, 1, cycle);
    watch("mbist_fail", mbist_fail, 1, cycle);
    watch("scan_out", scan_out, 8, cycle);
`else
    watch("luma_ready", luma_ready, 1, cycle);
    watch("wb_ready", wb_ready, 1, cycle);
    watch("fetch_req_ready", fetch_req_ready, 1, cycle);
    watch("fetch_rsp_valid", fetch_rsp_valid, 1, cycle);
    watch("link_in_ready", link_in_ready, 1, cycle);
    watch("link_out_valid", link_out_valid, 1, cycle);
    watch("mbist_out_hold", mbist_out_hold, 1, cycle);
    watch("mbist_out_active", mbist_out_active, 1, cycle);
    watch("mbist_out_clear", mbist_out_clear, 1, cycle);
    watch("mbist_out_valid", mbist_out_valid, 1, cycle);
    watch("mbist_out_write", mbist_out_write, 1, cycle);
    watch("mbist_out_data", mbist_out_data, 1, cycle);
    watch("mbist_out_addr", mbist_out_addr, 8, cycle);
    watch("mbist_out_shift", mbist_out_shift, 1, cycle);
    watch("mbist_out_status", mbist_out_status, 1, cycle);
    watch("mbist_out_idle", mbist_out_idle, 1, cycle);
`endif
  endtask

  initial begin
    int failed;

    // Hold the core reset for its minimum length, then release it just after an edge
    repeat (CORE_RESET) @(posedge clk_core);
    #(CORE_PERIOD / 4) rst_core_n = 1'b1;
    $display("four state: rst_core_n released at %0.1f ns after %0d clk_core cycles", $realtime, CORE_RESET);

    // Sample every control output in the middle of each idle cycle
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge clk_core);
      watch_all(cycle);
    end

    // Give each output a verdict
    failed = 0;
    foreach (names[index]) begin
      if (unknown_cycles[names[index]] != 0) begin
        failed++;
        $display("four state: output %s FAIL unknown in %0d of %0d cycles, first at cycle %0d", names[index],
                 unknown_cycles[names[index]], IDLE_CYCLES, first_unknown[names[index]]);
      end else begin
        $display("four state: output %s PASS known in all %0d cycles", names[index], IDLE_CYCLES);
      end
    end
    if (failed != 0) begin
      $display("four state: FAIL %0d of %0d outputs unknown after reset", failed, names.size());
      $error("four-state check failed");
    end else begin
      $display("four state: PASS %0d outputs known after reset", names.size());
    end
    $finish;
  end

endmodule
