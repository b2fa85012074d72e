diff -ruN a/model/chroma_lane_model_pkg.sv b/model/chroma_lane_model_pkg.sv
--- a/model/chroma_lane_model_pkg.sv	2026-12-25 21:38:48.238020654 +0000
+++ b/model/chroma_lane_model_pkg.sv	2026-12-25 21:45:58.030841746 +0000
@@ -291,6 +291,7 @@
     lane_model next_lane;
 
     // current block for PARAMS
+    bit dm_valid;
     bit block_active;
     int block_x;
     int block_y;
@@ -366,6 +367,7 @@
       rows_used = 0;
       row_in_use = null;
       context_sequence = -1;
+      dm_valid = 0;
       block_active = 0;
       block_broken = 1;
     endfunction
@@ -717,6 +719,11 @@
         return response;
       end
 
+      // any accepted TOP index 0 makes the DM mode valid for later PARAMS
+      if (request.op == OP_TOP && request.index == 0) begin
+        dm_valid = 1;
+      end
+
       record = chroma_context(edge_number, response);
       if (record == null) begin
         response.data = data;
@@ -875,7 +882,10 @@
           y_grid = request.y & ~3;
           segments = (request.y + 2 * h - y_grid + 3) / 4;
           dm = record.mode[(2 * request.y + h) >> 2][(2 * request.x + w) >> 2];
-          if (dm == UNKNOWN) begin
+          data[158] = dm_valid;
+          if (!dm_valid) begin
+            care[7:0] = 8'h0;
+          end else if (dm == UNKNOWN) begin
             care[7:0] = 8'h0;
             unknown_checks++;
           end else begin
diff -ruN a/model/chroma_stage_model_pkg.sv b/model/chroma_stage_model_pkg.sv
--- a/model/chroma_stage_model_pkg.sv	2026-12-25 21:38:48.244882025 +0000
+++ b/model/chroma_stage_model_pkg.sv	2026-12-25 21:45:58.033462120 +0000
@@ -18,7 +18,7 @@
   localparam logic [11:0] ADDR_SCRATCH = 12'h020;
   localparam logic [11:0] ADDR_FAILSUM = 12'h024;
 
-  localparam logic [31:0] ID_VALUE    = 32'h4353_0002;
+  localparam logic [31:0] ID_VALUE    = 32'h4353_0003;
   localparam logic [31:0] RESET_READ  = 32'hFFFF_FFFF;
 
   // Six lanes joined by the ring
@@ -172,11 +172,21 @@
       if (address == ADDR_SCRATCH) begin
         scratch = data;
       end
-      if (address == ADDR_CONTROL && data[0] && !busy) begin
-        mbist_start();
+      if (address == ADDR_CONTROL && !busy) begin
+        if (data[0]) begin
+          mbist_start();
+        end else if (data[1]) begin
+          clear_status();
+        end
       end
     endfunction
 
+    // CONTROL bit 1 outside a run: DONE and FAIL fall, the results stay
+    function void clear_status();
+      done = 0;
+      fail = 0;
+    endfunction
+
     // MBIST outcome: the flags of the macros with a planted fault, the lanes cleared
     function void mbist_start();
       busy = 1;
diff -ruN a/rtl/chroma_stage.sv b/rtl/chroma_stage.sv
--- a/rtl/chroma_stage.sv	2026-12-25 21:38:48.245473044 +0000
+++ b/rtl/chroma_stage.sv	2026-12-25 21:39:07.465894169 +0000
@@ -63,6 +63,7 @@
   logic [31:0]             access_rdata;
 
   logic                    mbist_start;
+  logic                    mbist_clear_status;
   logic                    mbist_busy;
   logic [MACROS-1:0]       mbist_flags;
   logic [6:0]              mbist_fail_count;
@@ -133,6 +134,7 @@
     .access_acknowledge (access_acknowledge),
     .access_rdata       (access_rdata),
     .mbist_start        (mbist_start),
+    .mbist_clear_status (mbist_clear_status),
     .mbist_busy         (mbist_busy),
     .mbist_done         (mbist_done),
     .mbist_fail         (mbist_fail),
@@ -151,6 +153,7 @@
     .clk_core     (clk_core),
     .core_reset   (core_reset),
     .start        (mbist_start),
+    .clear_status (mbist_clear_status),
     .busy         (mbist_busy),
     .done         (mbist_done),
     .fail         (mbist_fail),
diff -ruN a/rtl/fetch_pipe.sv b/rtl/fetch_pipe.sv
--- a/rtl/fetch_pipe.sv	2026-12-25 21:38:48.236473932 +0000
+++ b/rtl/fetch_pipe.sv	2026-12-25 21:39:05.973619749 +0000
@@ -457,6 +457,17 @@
     end
   end
 
+  // mark the DM mode valid from the first TOP index 0 after a reset
+  logic dm_valid;
+
+  always_ff @(posedge clk_core) begin
+    if (lane_rst) begin
+      dm_valid <= 1'b0;
+    end else if (stage3_valid & stage3.first_segment) begin
+      dm_valid <= 1'b1;
+    end
+  end
+
   // align the response data
   logic         stage4_valid;
   response_t    stage4;
@@ -547,6 +558,9 @@
       OP_CORNER: begin
         substituted = {139'd0, stage4.corner_avail, stage4_data[19:0]};
       end
+      OP_PARAMS: begin
+        substituted = {stage4_data[159], dm_valid, stage4_data[157:0]};
+      end
       default: begin
         substituted = stage4_data;
       end
@@ -579,7 +593,7 @@
   always_ff @(posedge clk_core) begin
     fetch_rsp_tag <= stage5_tag;
     if (stage5_params) begin
-      fetch_rsp_data <= {params_ok, 1'b0, params_ok ? params_sets : 150'd0, stage5_data[7:0]};
+      fetch_rsp_data <= {params_ok, stage5_data[158], params_ok ? params_sets : 150'd0, stage5_data[7:0]};
     end else begin
       fetch_rsp_data <= stage5_data;
     end
diff -ruN a/rtl/mbist_ctrl.sv b/rtl/mbist_ctrl.sv
--- a/rtl/mbist_ctrl.sv	2026-12-25 21:38:48.245865129 +0000
+++ b/rtl/mbist_ctrl.sv	2026-12-25 21:39:05.974227860 +0000
@@ -7,6 +7,7 @@
   input  logic                    clk_core,
   input  logic                    core_reset,
   input  logic                    start,
+  input  logic                    clear_status,
   output logic                    busy,
   output logic                    done,
   output logic                    fail,
@@ -103,6 +104,9 @@
             mbist_hold <= 1'b1;
             done       <= 1'b0;
             fail       <= 1'b0;
+          end else if (clear_status) begin
+            done <= 1'b0;
+            fail <= 1'b0;
           end
         end
 
diff -ruN a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv	2026-12-25 21:38:48.246120979 +0000
+++ b/rtl/reg_file.sv	2026-12-25 21:39:05.973967622 +0000
@@ -12,6 +12,7 @@
   output logic                    access_acknowledge,
   output logic [31:0]             access_rdata,
   output logic                    mbist_start,
+  output logic                    mbist_clear_status,
   input  logic                    mbist_busy,
   input  logic                    mbist_done,
   input  logic                    mbist_fail,
@@ -32,7 +33,7 @@
   localparam logic [11:0] ADDR_SCRATCH = 12'h020;
   localparam logic [11:0] ADDR_FAILSUM = 12'h024;
 
-  localparam logic [31:0] ID_VALUE = 32'h4353_0002;
+  localparam logic [31:0] ID_VALUE = 32'h4353_0003;
 
   logic        request_seen;
   logic        request_before;
@@ -64,6 +65,7 @@
 
   // register writes
   assign mbist_start = perform & access_write & (access_addr == ADDR_CONTROL) & access_wdata[0];
+  assign mbist_clear_status = perform & access_write & (access_addr == ADDR_CONTROL) & access_wdata[1];
 
   always_ff @(posedge clk_core) begin
     if (core_reset) begin
diff -ruN a/tb/chroma_stage_stim_pkg.sv b/tb/chroma_stage_stim_pkg.sv
--- a/tb/chroma_stage_stim_pkg.sv	2026-12-25 21:38:48.238231409 +0000
+++ b/tb/chroma_stage_stim_pkg.sv	2026-12-25 21:49:00.214976874 +0000
@@ -45,6 +45,7 @@
   localparam int KNOB_EARLY_BEAT      = 128;
   localparam int KNOB_HALF_BOTTOM     = 256;
   localparam int KNOB_FOREIGN_LUMA    = 512;
+  localparam int KNOB_DM_PROBE        = 1024;
 
   // xorshift generator, the same stream in every simulator
   class prng;
@@ -1006,6 +1007,17 @@
         beat.mark = KNOB_EARLY_BEAT;
       end
 
+      // Two PARAMS of block 0 right before its first TOP, in the lane's first CTU after a restart. Before that
+      // TOP index 0 the DM mode is not valid yet.
+      if ((job.knobs & KNOB_DM_PROBE) != 0 && job_index == 0) begin
+        fetch_item probe;
+        for (int i = 0; i < 2; i++) begin
+          probe = new_fetch(job_index, blocks[0], OP_PARAMS, 0, above_right(job, blocks[0]),
+                            below_left(job, blocks[0]));
+          probe.mark = KNOB_DM_PROBE;
+        end
+      end
+
       foreach (blocks[n]) begin
         emit_block(job_index, job, blocks[n], interleave[n], interleave[n + 1]);
       end
diff -ruN a/tb/chroma_stage_tb.sv b/tb/chroma_stage_tb.sv
--- a/tb/chroma_stage_tb.sv	2026-12-25 21:38:48.246517072 +0000
+++ b/tb/chroma_stage_tb.sv	2026-12-25 22:32:47.799134709 +0000
@@ -172,6 +172,13 @@
   int          mismatch_kinds [string];
   bit          dm_checked [1024];
   bit          dm_checked_splits [1024];
+  int          case_checks [string];
+  bit          block_open [N];
+  int          top_start_edge [N];
+  string       dm_context [N];
+  int          probe_edge [N][2];
+  int          probe_gap [N][2];
+  int          probes_open [N];
 
   // ---------------------------------------------------------------------------------------------------------
   // clocks
@@ -215,6 +222,24 @@
     $display("ERROR: [edge %0d] %s", edge_count, text);
   endfunction
 
+  // Passed checks of the directed cases, counted by name and listed at the end
+  function void count_case(string name);
+    if (!case_checks.exists(name)) begin
+      case_checks[name] = 0;
+    end
+    case_checks[name]++;
+  endfunction
+
+  function int case_count(string name);
+    return case_checks.exists(name) ? case_checks[name] : 0;
+  endfunction
+
+  function void require_case(string name);
+    if (case_count(name) == 0) begin
+      fail_always($sformatf("directed case not reached: %s", name));
+    end
+  endfunction
+
   function string sample_fields(logic [159:0] data, int count, int offset);
     string text;
     text = "";
@@ -249,7 +274,8 @@
       OP_PARAMS: begin
         if (diff[7:0] !== '0) fields = {fields, " DM"};
         if (diff[157:8] !== '0) fields = {fields, " sets"};
-        if (diff[159:158] !== '0) fields = {fields, " valid"};
+        if (diff[158] !== 1'b0) fields = {fields, " DM valid"};
+        if (diff[159] !== 1'b0) fields = {fields, " sets valid"};
       end
       default: begin
         if (diff !== '0) fields = {fields, " data"};
@@ -343,6 +369,8 @@
           end
           if (tag !== 4'(item.tag) || ((data ^ item.data) & item.care) !== 160'h0) begin
             report_mismatch(lane, item, tag, data);
+          end else if (item.request.op == OP_PARAMS && item.care[158]) begin
+            count_dm_valid(lane, item);
           end
         end else begin
           int latency;
@@ -550,6 +578,7 @@
         fetch_open[lane] = 1;
         last_transfer_edge = next_edge;
         check_params_gap(lane, engine.fetch_offer, next_edge);
+        track_blocks(lane, engine.fetch_offer, next_edge);
         count_foreign_luma(lane, engine.fetch_offer, item);
         // a next-cycle fetch reads its own block's bottom row on purpose
         if (engine.fetch_offer.mark != KNOB_NEXT_CYCLE) begin
@@ -645,6 +674,63 @@
 
 
 
+  // Bit 158 of a checked PARAMS, by what came before it in the lane
+  function void count_dm_valid(int lane, fetch_expect item);
+    if (item.data[158]) begin
+      count_case("PARAMS bit 158 reads 1 after a TOP index 0");
+      return;
+    end
+    count_case($sformatf("PARAMS bit 158 reads 0 %s, before a TOP index 0", dm_context[lane]));
+    for (int i = 0; i < 2; i++) begin
+      if (probe_edge[lane][i] == item.accept_edge && probe_gap[lane][i] > 0) begin
+        count_case($sformatf("PARAMS bit 158 reads 0 %s before the first TOP index 0 %s",
+                             cycles_text(probe_gap[lane][i]), dm_context[lane]));
+      end
+    end
+  endfunction
+
+  function string cycles_text(int cycles);
+    case (cycles)
+      1: return "one cycle";
+      2: return "two cycles";
+      default: return $sformatf("%0d cycles", cycles);
+    endcase
+  endfunction
+
+  // Blocks between their TOP index 0 and their PARAMS, and the PARAMS sent ahead of the first TOP index 0
+  function void track_blocks(int lane, fetch_item item, int accept_edge);
+    if (item.op == OP_TOP && item.index == 0) begin
+      block_open[lane] = 1;
+      top_start_edge[lane] = accept_edge;
+      for (int i = 0; i < probes_open[lane]; i++) begin
+        probe_gap[lane][i] = accept_edge - probe_edge[lane][i];
+      end
+      probes_open[lane] = 0;
+    end
+    if (item.op == OP_PARAMS) begin
+      block_open[lane] = 0;
+      if (item.mark == KNOB_DM_PROBE && probes_open[lane] < 2) begin
+        probe_edge[lane][probes_open[lane]] = accept_edge;
+        probe_gap[lane][probes_open[lane]] = 0;
+        probes_open[lane]++;
+      end
+    end
+  endfunction
+
+  // A new start of the lanes' functional state, named for the counts of bit 158
+  function void restart_dm_tracking(string reason);
+    for (int lane = 0; lane < N; lane++) begin
+      if (reason == "after a core reset" && block_open[lane]) begin
+        dm_context[lane] = "after a core reset in the middle of a block";
+      end else begin
+        dm_context[lane] = reason;
+      end
+      block_open[lane] = 0;
+      probes_open[lane] = 0;
+      probe_edge[lane] = '{-1, -1};
+    end
+  endfunction
+
   function void check_params_gap(int lane, fetch_item item, int accept_edge);
     lane_engine engine;
     int gap;
@@ -882,6 +968,9 @@
     if (completed && known && value !== expect_value) begin
       fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, value, expect_value));
     end
+    if (completed && address == ADDR_ID && value === ID_VALUE) begin
+      count_case($sformatf("ID reads 0x%08h", ID_VALUE));
+    end
     if (completed && address == ADDR_STATUS && !model.busy && (mbist_done !== model.done || mbist_fail !== model.fail)) begin
       fail($sformatf("mbist_done %b and mbist_fail %b differ from STATUS 0x%08h", mbist_done, mbist_fail, value));
     end
@@ -938,6 +1027,7 @@
       luma_in_ctu[lane] = 0;
     end
     model.core_reset();
+    restart_dm_tracking("after a core reset");
     rules_active = 0;
     outputs_judged = 0;
     in_core_reset = 1;
@@ -1009,9 +1099,12 @@
   // ---------------------------------------------------------------------------------------------------------
   // traffic
 
+  // The watchdog counts quiet cycles from here, so that a long stretch of register work before the traffic is not
+  // taken for a hang.
   task automatic start_traffic();
     engines.resume();
     rules_active = 1;
+    last_transfer_edge = edge_count;
     for (int lane = 0; lane < N; lane++) begin
       wb_rule_on[lane] = 0;
     end
@@ -1066,9 +1159,11 @@
   // MBIST
 
   // Start a run through CONTROL, let traffic go on for a while, and check the outcome against the macros with a
-  // planted fault
+  // planted fault. A run can be started with CONTROL bits 0 and 1 together, and can take a write of bit 1 alone
+  // while BUSY.
   task automatic mbist_run(input int traffic_cycles, input bit expect_start = 1,
-                           input logic [MACROS-1:0] faulty = '0, input bit check_held = 0);
+                           input logic [MACROS-1:0] faulty = '0, input bit check_held = 0,
+                           input logic [31:0] control = 32'h1, input bit clear_while_busy = 0);
     logic [31:0] value;
     logic [31:0] cycles_value;
     bit          completed;
@@ -1077,7 +1172,7 @@
     int          waited;
 
     rules_active = 0;
-    reg_access(1, ADDR_CONTROL, 32'h1, value, completed);
+    reg_access(1, ADDR_CONTROL, control, value, completed);
     start_edge = reg_req_edge;
     if (!completed) begin
       fail("MBIST start write did not complete");
@@ -1098,6 +1193,15 @@
     reg_check(ADDR_STATUS, value);
     reg_write(ADDR_CONTROL, 32'h1);
 
+    // write CONTROL bit 1 alone, which a run ignores
+    if (clear_while_busy) begin
+      reg_write(ADDR_CONTROL, 32'h2);
+      reg_check(ADDR_STATUS, value);
+      if (value[0] !== 1'b1) begin
+        fail($sformatf("STATUS reads 0x%08h after CONTROL bit 1 was written during a run", value));
+      end
+    end
+
     // the previous run's flags stay until the shift phase
     if (check_held) begin
       reg_check(ADDR_FAIL0, value);
@@ -1134,6 +1238,7 @@
                      cycles_value));
     end
     model.mbist_end(cycles_value, faulty);
+    restart_dm_tracking("after MBIST");
     for (int lane = 0; lane < N; lane++) begin
       if (pending_responses(lane) != 0) begin
         fail($sformatf("lane %0d: %0d fetches unanswered after MBIST", lane, pending_responses(lane)));
@@ -1154,6 +1259,67 @@
     if (mbist_done !== 1'b1) begin
       fail("mbist_done fell without a start");
     end
+
+    // count the CONTROL variants once the run has ended as planted
+    if (mbist_done === 1'b1 && mbist_fail === |faulty) begin
+      if (control[1]) begin
+        count_case("CONTROL bits 0 and 1 together start a run");
+      end
+      if (clear_while_busy) begin
+        count_case("CONTROL bit 1 during a run leaves DONE, FAIL and the results to the run");
+      end
+    end
+  endtask
+
+  // Write CONTROL bit 1 after a faulty run: DONE, FAIL and both pins fall, the run's results stay
+  task automatic clear_status_case();
+    logic [31:0] value;
+    logic [31:0] kept [6];
+    logic [11:0] results [6];
+
+    results = '{ADDR_FAIL0, ADDR_FAIL1, ADDR_FAIL2, ADDR_FAIL3, ADDR_FAILSUM, ADDR_CYCLES};
+    if (!model.done || !model.fail || mbist_done !== 1'b1 || mbist_fail !== 1'b1) begin
+      fail_always($sformatf("the clear needs DONE and FAIL set first (mbist_done %b, mbist_fail %b)", mbist_done,
+                            mbist_fail));
+    end
+    foreach (results[i]) begin
+      reg_check(results[i], kept[i]);
+    end
+
+    // write bit 1 elsewhere, and every other bit of CONTROL, which must not clear
+    reg_write(ADDR_SCRATCH, 32'h0000_0002);
+    reg_write(12'h028, 32'h0000_0002);
+    reg_write(ADDR_CONTROL, 32'hFFFF_FFFC);
+    reg_check(ADDR_STATUS, value);
+    if (value === 32'h6 && mbist_done === 1'b1 && mbist_fail === 1'b1) begin
+      count_case("DONE and FAIL stay through bit 1 written elsewhere and the other CONTROL bits");
+    end
+    $display("[%0d] %s: CONTROL bit 1 after a faulty run", edge_count, test_name);
+    reg_write(ADDR_CONTROL, 32'h2);
+
+    // check the pins and STATUS
+    repeat (2) @(negedge clk_core);
+    if (mbist_done === 1'b0 && mbist_fail === 1'b0) begin
+      count_case("CONTROL bit 1 lowers mbist_done and mbist_fail");
+    end else begin
+      fail($sformatf("mbist_done %b and mbist_fail %b after CONTROL bit 1", mbist_done, mbist_fail));
+    end
+    reg_check(ADDR_STATUS, value);
+    if (value === 32'h0) begin
+      count_case("CONTROL bit 1 clears DONE and FAIL");
+    end
+
+    // check the results against their values before the clear
+    foreach (results[i]) begin
+      reg_check(results[i], value);
+      if (value !== kept[i]) begin
+        fail($sformatf("register 0x%03h reads 0x%08h after CONTROL bit 1, 0x%08h before", results[i], value,
+                       kept[i]));
+      end else if (value !== 32'h0) begin
+        count_case("CONTROL bit 1 keeps FAIL0 to FAIL3, FAILSUM and CYCLES");
+      end
+    end
+    check_registers();
   endtask
 
   // ---------------------------------------------------------------------------------------------------------
@@ -1194,6 +1360,9 @@
     end
     $display("%s: %0d half words found the merge buffer full, %0d only through entries of the previous CTU, %0d only through merged entries not yet written",
              test_name, merge_hits(0), merge_hits(1), merge_hits(2));
+    foreach (case_checks[name]) begin
+      $display("%s: %0d checks passed: %s", test_name, case_checks[name], name);
+    end
     $display("FIGURE cycles %0d", edge_count);
     total += errors + model.errors() + truth_notes;
     $display("%s: %0d reference samples compared with the pictures, %0d differ", test_name, truth_checks,
@@ -1300,6 +1469,7 @@
     wait_idle(100000);
     print_figures();
     require_hits("fetch at the edge of the CTU's last write-back", marks("last_edge"));
+    require_case($sformatf("ID reads 0x%08h", ID_VALUE));
   endtask
 
   // MBIST as the first register access after each reset ends
@@ -1388,7 +1558,8 @@
 
   // FAILSUM over every macro, then over macros 24 to 101, so that COUNT passes 64 and each bit of COUNT and FIRST
   // reads 1 in some run. Then macro 101 alone, whose flag leaves lane 5 first, a core reset, which must bring
-  // FAILSUM back to no flag set, and macro 0 alone, whose flag arrives last.
+  // FAILSUM back to no flag set, and macro 0 alone, whose flag arrives last. With +edge_faults only the edge
+  // stores take faults, so the runs keep to macros 15 and 16 of each lane, and macro 15 stands in for macro 0.
   task automatic mbist_summary_runs();
     logic [MACROS-1:0] faulty;
 
@@ -1401,8 +1572,9 @@
     macro_fault_pkg::clear_all();
     plant_stuck(5, 16, 1, faulty);
     arm_faults();
-    $display("[%0d] %s: MBIST with macro 101 faulty alone", edge_count, test_name);
-    mbist_run(0, 1, faulty, 1);
+    $display("[%0d] %s: MBIST with macro 101 faulty alone, CONTROL bit 1 written while BUSY", edge_count,
+             test_name);
+    mbist_run(0, 1, faulty, 1, 32'h1, 1);
 
     // core reset after the faulty run
     core_reset(32, 0);
@@ -1414,10 +1586,11 @@
     // macro 0 alone
     faulty = '0;
     macro_fault_pkg::clear_all();
-    plant_stuck(0, 0, 0, faulty);
+    plant_stuck(0, edge_faults ? 15 : 0, 0, faulty);
     arm_faults();
-    $display("[%0d] %s: MBIST with macro 0 faulty alone", edge_count, test_name);
-    mbist_run(0, 1, faulty, 1);
+    $display("[%0d] %s: MBIST with macro %0d faulty alone, started with CONTROL bits 0 and 1", edge_count,
+             test_name, edge_faults ? 15 : 0);
+    mbist_run(0, 1, faulty, 1, 32'h3);
   endtask
 
   // Stuck bits in every macro from the lowest one named up to macro 101
@@ -1426,10 +1599,13 @@
     faulty = '0;
     macro_fault_pkg::clear_all();
     for (int flag = lowest; flag < MACROS; flag++) begin
-      plant_stuck(flag / 17, flag % 17, flag[0], faulty);
+      if (!edge_faults || flag % 17 >= 15) begin
+        plant_stuck(flag / 17, flag % 17, flag[0], faulty);
+      end
     end
     arm_faults();
-    $display("[%0d] %s: MBIST with macros %0d to 101 faulty", edge_count, test_name, lowest);
+    $display("[%0d] %s: MBIST with %0d macros from %0d to 101 faulty", edge_count, test_name, $countones(faulty),
+             lowest);
     mbist_run(0, 1, faulty, 1);
   endtask
 
@@ -1500,6 +1676,9 @@
     $display("%s: FAIL0 to FAIL3 compared with the planted flags 0x%026h", test_name, faulty);
     reg_check(ADDR_SCRATCH, value);
 
+    // clear DONE and FAIL, keeping the results
+    clear_status_case();
+
     // FAILSUM over many flags and over one at each end of the ring
     mbist_summary_runs();
 
@@ -1512,6 +1691,12 @@
     new_picture(30, 17, 1, 0, 1, LUMA_MIXED, CHROMA_MIXED, 0, 1);
     start_traffic();
     wait_idle(20000);
+    require_case("DONE and FAIL stay through bit 1 written elsewhere and the other CONTROL bits");
+    require_case("CONTROL bit 1 lowers mbist_done and mbist_fail");
+    require_case("CONTROL bit 1 clears DONE and FAIL");
+    require_case("CONTROL bit 1 keeps FAIL0 to FAIL3, FAILSUM and CYCLES");
+    require_case("CONTROL bit 1 during a run leaves DONE, FAIL and the results to the run");
+    require_case("CONTROL bits 0 and 1 together start a run");
   endtask
 
   // MBIST launched in mid-traffic, then traffic checked after the restart at a picture
@@ -1524,7 +1709,7 @@
 
     // at offsets of a fetch burst and of a luma block
     for (int k = 0; k < 4; k++) begin
-      new_picture(30, 17, 1, 0, 5, (k % 2 == 0) ? LUMA_MIXED : LUMA_VERTICAL, CHROMA_MIXED, 0);
+      new_picture(30, 17, 1, 0, 5, (k % 2 == 0) ? LUMA_MIXED : LUMA_VERTICAL, CHROMA_MIXED, KNOB_DM_PROBE);
       start_traffic();
       target = 24 + 9 * k;
       while (engines.lanes[0].fetch_accepted < target) begin
@@ -1536,7 +1721,7 @@
     end
 
     // open merge entries and ring words still to be sent
-    new_picture(30, 17, 1, 0, 5, LUMA_VERTICAL, CHROMA_LARGE, 0);
+    new_picture(30, 17, 1, 0, 5, LUMA_VERTICAL, CHROMA_LARGE, KNOB_DM_PROBE);
     start_traffic();
     wait_chroma(0, 1, 20000);
     $display("[%0d] %s: MBIST launched as lane 0 sends its first ring words, %0d half words open in lane 0",
@@ -1545,9 +1730,10 @@
     reg_check(ADDR_SCRATCH, value);
 
     // traffic after the last run
-    new_picture(30, 17, 1, 0, 2, LUMA_MIXED, CHROMA_MIXED, 0, 1);
+    new_picture(30, 17, 1, 0, 2, LUMA_MIXED, CHROMA_MIXED, KNOB_DM_PROBE, 1);
     start_traffic();
     wait_idle(20000);
+    require_case("PARAMS bit 158 reads 0 after MBIST, before a TOP index 0");
   endtask
 
   // Each reset alone in mid-traffic, both at their minimum lengths, and the first access after each
@@ -1562,8 +1748,10 @@
     start_traffic();
     wait_chroma(0, 1, 20000);
 
-    // core reset alone, at its minimum length
-    $display("[%0d] %s: core reset alone in mid-traffic", edge_count, test_name);
+    // core reset alone, at its minimum length, inside a block of lane 0
+    wait_block_open(0, 20000);
+    $display("[%0d] %s: core reset alone in mid-traffic, %0d cycles after lane 0 started a block", edge_count,
+             test_name, edge_count - top_start_edge[0]);
     core_reset(32);
     restart_after_reset();
     wait_chroma(0, 1, 20000);
@@ -1610,6 +1798,20 @@
     engines.set_styles(1, engines.pictures, 1, 0, LUMA_ZORDER, CHROMA_DM_8X2, 0);
     start_traffic();
     wait_chroma(1, 1, 20000);
+    require_case("PARAMS bit 158 reads 0 after a core reset in the middle of a block, before a TOP index 0");
+  endtask
+
+  // Wait until a lane's open block has had its TOP index 0 for a few cycles, so that the DM mode is valid
+  task automatic wait_block_open(input int lane, input int limit);
+    int start;
+    start = edge_count;
+    while (!block_open[lane] || edge_count - top_start_edge[lane] < 4) begin
+      @(negedge clk_core);
+      if (edge_count - start > limit) begin
+        fail_always($sformatf("lane %0d started no block within %0d cycles", lane, limit));
+        return;
+      end
+    end
   endtask
 
   // Wait until a lane takes a right-column beat of one component that writes a given row at a given column
@@ -1642,7 +1844,7 @@
     logic [31:0] value;
     logic [31:0] first_value;
     bit          completed;
-    new_picture(30, 17, 1, 0, 5, LUMA_MIXED, CHROMA_MIXED, KNOB_EARLY_BEAT);
+    new_picture(30, 17, 1, 0, 5, LUMA_MIXED, CHROMA_MIXED, KNOB_EARLY_BEAT | KNOB_DM_PROBE);
     start_traffic();
 
     // a read raised at once may still meet the core in reset
@@ -1776,7 +1978,8 @@
 
   // One register access with a reset asserted a number of core cycles after its request rises, then the first
   // access after the reset. Kinds: 0 core reset, 1 register reset, 2 both. Accesses: 0 ID read, 1 SCRATCH write,
-  // 2 CONTROL write. The phase is what the ports showed when the reset fell.
+  // 2 CONTROL write of a start, 3 CONTROL write of a clear. The phase is what the ports showed when the reset
+  // fell.
   task automatic reset_case(input int kind, input int access, input int offset, output int phase);
     logic [31:0] value;
     logic [31:0] written;
@@ -1788,14 +1991,14 @@
     old_value = model.scratch;
     written = 32'h5000_0000 + (kind << 20) + (access << 16) + offset;
     where = $sformatf("%s %0d cycles into %s", (kind == 0) ? "core reset" : ((kind == 1) ? "register reset" :
-                      "both resets"), offset, (access == 0) ? "an ID read" : ((access == 1) ? "a SCRATCH write" :
-                      "a CONTROL write"));
+                      "both resets"), offset, access_text(access));
     fork
       begin
         case (access)
           0: reg_access(0, ADDR_ID, 32'h0, value, completed);
           1: reg_access(1, ADDR_SCRATCH, written, value, completed);
-          default: reg_access(1, ADDR_CONTROL, 32'h1, value, completed);
+          2: reg_access(1, ADDR_CONTROL, 32'h1, value, completed);
+          default: reg_access(1, ADDR_CONTROL, 32'h2, value, completed);
         endcase
       end
       begin
@@ -1859,16 +2062,32 @@
           reg_check(ADDR_SCRATCH, value);
         end
       end
-      default: reg_check(ADDR_STATUS, value);
+      2: reg_check(ADDR_STATUS, value);
+      default: begin
+        reg_check(ADDR_STATUS, value);
+        if (value === 32'h0 && mbist_done === 1'b0 && mbist_fail === 1'b0) begin
+          count_case("CONTROL bit 1 against a core reset leaves STATUS, mbist_done and mbist_fail at 0");
+        end
+      end
     endcase
   endtask
 
+  function string access_text(int access);
+    case (access)
+      0: return "an ID read";
+      1: return "a SCRATCH write";
+      2: return "a CONTROL write";
+      default: return "a CONTROL clear";
+    endcase
+  endfunction
+
   // Every core cycle of a register read and write meets a core reset, a register reset, and both at once, each at
-  // its minimum length, and a core reset meets every cycle of a CONTROL write
+  // its minimum length, and a core reset meets every cycle of a CONTROL write. A CONTROL clear meets the core
+  // reset at every third cycle, which still reaches every phase of the handshake.
   task automatic test_handshake_resets();
     int ack_rise;
     int ack_fall;
-    int phases [3][3][4];
+    int phases [3][4][4];
 
     wait_out_of_reset();
     settle_register_side();
@@ -1886,19 +2105,19 @@
     ack_after_release = -1000;
 
     for (int kind = 0; kind < 3; kind++) begin
-      for (int access = 0; access < 3; access++) begin
-        if (access == 2 && kind != 0) begin
+      for (int access = 0; access < 4; access++) begin
+        if (access >= 2 && kind != 0) begin
           continue;
         end
-        for (int offset = 0; offset <= ack_fall; offset++) begin
+        for (int offset = 0; offset <= ack_fall; offset += (access == 3) ? 3 : 1) begin
           int phase;
           reset_case(kind, access, offset, phase);
           phases[kind][access][phase]++;
         end
         $display("[%0d] %s: %s against %s at offsets 0 to %0d: %0d with the request waiting, %0d with reg_ack high, %0d with reg_ack falling, %0d after the handshake",
                  edge_count, test_name, (kind == 0) ? "core reset" : ((kind == 1) ? "register reset" : "both resets"),
-                 (access == 0) ? "an ID read" : ((access == 1) ? "a SCRATCH write" : "a CONTROL write"), ack_fall,
-                 phases[kind][access][0], phases[kind][access][1], phases[kind][access][3], phases[kind][access][2]);
+                 access_text(access), ack_fall, phases[kind][access][0], phases[kind][access][1],
+                 phases[kind][access][3], phases[kind][access][2]);
         for (int phase = 0; phase < 4; phase++) begin
           if (phase != 2 && phases[kind][access][phase] == 0) begin
             fail_always($sformatf("no reset in handshake phase %0d for kind %0d and access %0d", phase, kind,
@@ -1912,6 +2131,7 @@
     $display("%s: under a core reset, reg_ack rose at the latest %0d core cycles after the release", test_name,
              ack_after_release);
     check_registers();
+    require_case("CONTROL bit 1 against a core reset leaves STATUS, mbist_done and mbist_fail at 0");
   endtask
 
   // A 4096-wide picture ending in a 112-line row, then the next picture, 3840 wide, from lane 3 on. Lane 2
@@ -2052,9 +2272,13 @@
     $display("[%0d] %s: PARAMS gaps, a LUMA of another width among the TOP segments, operations 5 to 7",
              edge_count, test_name);
     new_picture(30, 17, 1, 0, 1, LUMA_BY_CTU, CHROMA_SMALL,
-                KNOB_PARAMS_EARLY | KNOB_PARAMS_EXACT | KNOB_PARAMS_MISSING | KNOB_EXTRA_OPS | KNOB_FOREIGN_LUMA, 2);
+                KNOB_PARAMS_EARLY | KNOB_PARAMS_EXACT | KNOB_PARAMS_MISSING | KNOB_EXTRA_OPS | KNOB_FOREIGN_LUMA |
+                KNOB_DM_PROBE, 2);
     start_traffic();
     wait_idle(60000);
+    require_case("PARAMS bit 158 reads 0 two cycles before the first TOP index 0 after a core reset");
+    require_case("PARAMS bit 158 reads 0 one cycle before the first TOP index 0 after a core reset");
+    require_case("PARAMS bit 158 reads 1 after a TOP index 0");
     require_hits("PARAMS at the minimum gap", params_exact_hits);
     require_hits("PARAMS one cycle early", params_early_hits);
     require_hits("PARAMS with a LEFT segment missing", params_missing_hits);
@@ -2185,6 +2409,9 @@
       wb_rule_on[lane] = 0;
       luma_in_ctu[lane] = 0;
       foreign_luma_open[lane] = 0;
+      block_open[lane] = 0;
+      top_start_edge[lane] = 0;
+      dm_context[lane] = "after a core reset";
     end
 
     // pins before the first edge
