Release 1.2 change of function at the top: ID reads 0x4353_0002, and the new read-only register FAILSUM (0x024)
holds the number of MBIST fail flags set and the lowest failing macro. The reference model and the testbench follow it.
Apply with patch -p1 to a copy of rtl/, model/ and tb/ (make eco-source).

diff -ruN a/model/chroma_stage_model_pkg.sv b/model/chroma_stage_model_pkg.sv
--- a/model/chroma_stage_model_pkg.sv	2026-12-25 13:35:09.000000000 +0000
+++ b/model/chroma_stage_model_pkg.sv	2026-12-25 14:04:08.870249121 +0000
@@ -16,8 +16,9 @@
   localparam logic [11:0] ADDR_FAIL2   = 12'h018;
   localparam logic [11:0] ADDR_FAIL3   = 12'h01C;
   localparam logic [11:0] ADDR_SCRATCH = 12'h020;
+  localparam logic [11:0] ADDR_FAILSUM = 12'h024;
 
-  localparam logic [31:0] ID_VALUE    = 32'h4353_0001;
+  localparam logic [31:0] ID_VALUE    = 32'h4353_0002;
   localparam logic [31:0] RESET_READ  = 32'hFFFF_FFFF;
 
   // Six lanes joined by the ring
@@ -117,6 +118,18 @@
       end
     endfunction
 
+    // Fail count and lowest failing macro
+    function logic [31:0] fail_summary();
+      logic [6:0] first;
+      first = 7'h7F;
+      for (int macro = MACROS - 1; macro >= 0; macro--) begin
+        if (fail_flags[macro]) begin
+          first = 7'(macro);
+        end
+      end
+      return {9'h0, first, 9'h0, 7'($countones(fail_flags))};
+    endfunction
+
     // Register read as the target answers it when no reset interferes
     function logic [31:0] register_read(logic [11:0] address, output bit known);
       known = 1;
@@ -146,6 +159,9 @@
         ADDR_SCRATCH: begin
           return scratch;
         end
+        ADDR_FAILSUM: begin
+          return fail_summary();
+        end
         default: begin
           return 32'h0;
         end
diff -ruN a/rtl/chroma_stage.sv b/rtl/chroma_stage.sv
--- a/rtl/chroma_stage.sv	2026-12-25 13:35:09.000000000 +0000
+++ b/rtl/chroma_stage.sv	2026-12-25 14:04:08.870916273 +0000
@@ -65,6 +65,8 @@
   logic                    mbist_start;
   logic                    mbist_busy;
   logic [MACROS-1:0]       mbist_flags;
+  logic [6:0]              mbist_fail_count;
+  logic [6:0]              mbist_fail_first;
   logic [CYCLES_WIDTH-1:0] mbist_cycles;
 
   logic [LANES-1:0]        link_valid;
@@ -135,6 +137,8 @@
     .mbist_done         (mbist_done),
     .mbist_fail         (mbist_fail),
     .mbist_flags        (mbist_flags),
+    .mbist_fail_count   (mbist_fail_count),
+    .mbist_fail_first   (mbist_fail_first),
     .mbist_cycles       (mbist_cycles)
   );
 
@@ -151,6 +155,8 @@
     .done         (mbist_done),
     .fail         (mbist_fail),
     .flags        (mbist_flags),
+    .fail_count   (mbist_fail_count),
+    .fail_first   (mbist_fail_first),
     .cycles       (mbist_cycles),
     .mbist_hold   (bist_hold[0]),
     .mbist_active (bist_active[0]),
diff -ruN a/rtl/mbist_ctrl.sv b/rtl/mbist_ctrl.sv
--- a/rtl/mbist_ctrl.sv	2026-12-25 13:35:09.000000000 +0000
+++ b/rtl/mbist_ctrl.sv	2026-12-25 14:04:08.871384571 +0000
@@ -11,6 +11,8 @@
   output logic                    done,
   output logic                    fail,
   output logic [MACROS-1:0]       flags,
+  output logic [6:0]              fail_count,
+  output logic [6:0]              fail_first,
   output logic [CYCLES_WIDTH-1:0] cycles,
   output logic                    mbist_hold,
   output logic                    mbist_active,
@@ -202,6 +204,25 @@
     end
   end
 
+  // Fail summary, counted as the flags arrive. The first flag of a shift restarts the count, and the lowest
+  // macro arrives last, so the last set flag names FIRST.
+  always_ff @(posedge clk_core) begin
+    if (core_reset) begin
+      fail_count <= 7'd0;
+      fail_first <= 7'h7F;
+    end else if (collect) begin
+      if (count == COUNT_WIDTH'(COLLECT_FIRST)) begin
+        fail_count <= {6'd0, status_in};
+        fail_first <= status_in ? 7'(MACROS - 1) : 7'h7F;
+      end else begin
+        fail_count <= fail_count + {6'd0, status_in};
+        if (status_in) begin
+          fail_first <= 7'(COLLECT_LAST - count);
+        end
+      end
+    end
+  end
+
   // run length
   always_ff @(posedge clk_core) begin
     if (core_reset) begin
diff -ruN a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv	2026-12-25 13:35:09.000000000 +0000
+++ b/rtl/reg_file.sv	2026-12-25 14:04:08.871793699 +0000
@@ -16,6 +16,8 @@
   input  logic                    mbist_done,
   input  logic                    mbist_fail,
   input  logic [MACROS-1:0]       mbist_flags,
+  input  logic [6:0]              mbist_fail_count,
+  input  logic [6:0]              mbist_fail_first,
   input  logic [CYCLES_WIDTH-1:0] mbist_cycles
 );
 
@@ -28,8 +30,9 @@
   localparam logic [11:0] ADDR_FAIL2   = 12'h018;
   localparam logic [11:0] ADDR_FAIL3   = 12'h01C;
   localparam logic [11:0] ADDR_SCRATCH = 12'h020;
+  localparam logic [11:0] ADDR_FAILSUM = 12'h024;
 
-  localparam logic [31:0] ID_VALUE = 32'h4353_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4353_0002;
 
   logic        request_seen;
   logic        request_before;
@@ -81,6 +84,7 @@
       ADDR_FAIL2:   read_value = mbist_flags[95:64];
       ADDR_FAIL3:   read_value = {{(128 - MACROS){1'b0}}, mbist_flags[MACROS-1:96]};
       ADDR_SCRATCH: read_value = scratch;
+      ADDR_FAILSUM: read_value = {9'd0, mbist_fail_first, 9'd0, mbist_fail_count};
       default:      read_value = 32'd0;
     endcase
   end
diff -ruN a/tb/chroma_stage_tb.sv b/tb/chroma_stage_tb.sv
--- a/tb/chroma_stage_tb.sv	2026-12-25 14:16:32.265182176 +0000
+++ b/tb/chroma_stage_tb.sv	2026-12-25 14:16:32.280324612 +0000
@@ -897,9 +897,18 @@
     reg_check(ADDR_FAIL1, value);
     reg_check(ADDR_FAIL2, value);
     reg_check(ADDR_FAIL3, value);
+    show_fail_summary();
     reg_check(ADDR_SCRATCH, value);
   endtask
 
+  // Read FAILSUM against the model and print its fields
+  task automatic show_fail_summary();
+    logic [31:0] value;
+    reg_check(ADDR_FAILSUM, value);
+    $display("[%0d] %s: FAILSUM 0x%08h, COUNT %0d, FIRST %0d", edge_count, test_name, value, value[6:0],
+             value[22:16]);
+  endtask
+
   task automatic check_other_addresses();
     logic [31:0] value;
     logic [11:0] others [6];
@@ -1095,6 +1104,7 @@
       reg_check(ADDR_FAIL1, value);
       reg_check(ADDR_FAIL2, value);
       reg_check(ADDR_FAIL3, value);
+      reg_check(ADDR_FAILSUM, value);
     end
 
     waited = 0;
@@ -1376,6 +1386,53 @@
     plant_fault(lane, position, fault, faulty);
   endfunction
 
+  // FAILSUM over every macro, then over macros 24 to 101, so that COUNT passes 64 and each bit of COUNT and FIRST
+  // reads 1 in some run. Then macro 101 alone, whose flag leaves lane 5 first, a core reset, which must bring
+  // FAILSUM back to no flag set, and macro 0 alone, whose flag arrives last.
+  task automatic mbist_summary_runs();
+    logic [MACROS-1:0] faulty;
+
+    // every macro, then macros 24 to 101
+    mbist_upper_macros(0);
+    mbist_upper_macros(24);
+
+    // macro 101 alone
+    faulty = '0;
+    macro_fault_pkg::clear_all();
+    plant_stuck(5, 16, 1, faulty);
+    arm_faults();
+    $display("[%0d] %s: MBIST with macro 101 faulty alone", edge_count, test_name);
+    mbist_run(0, 1, faulty, 1);
+
+    // core reset after the faulty run
+    core_reset(32, 0);
+    wait_out_of_reset();
+    settle_register_side();
+    $display("[%0d] %s: registers after a core reset that follows a faulty run", edge_count, test_name);
+    check_registers();
+
+    // macro 0 alone
+    faulty = '0;
+    macro_fault_pkg::clear_all();
+    plant_stuck(0, 0, 0, faulty);
+    arm_faults();
+    $display("[%0d] %s: MBIST with macro 0 faulty alone", edge_count, test_name);
+    mbist_run(0, 1, faulty, 1);
+  endtask
+
+  // Stuck bits in every macro from the lowest one named up to macro 101
+  task automatic mbist_upper_macros(input int lowest);
+    logic [MACROS-1:0] faulty;
+    faulty = '0;
+    macro_fault_pkg::clear_all();
+    for (int flag = lowest; flag < MACROS; flag++) begin
+      plant_stuck(flag / 17, flag % 17, flag[0], faulty);
+    end
+    arm_faults();
+    $display("[%0d] %s: MBIST with macros %0d to 101 faulty", edge_count, test_name, lowest);
+    mbist_run(0, 1, faulty, 1);
+  endtask
+
   // Wait for the models to take the table, and see that each fault sits in exactly one macro
   task automatic arm_faults();
     string misplaced;
@@ -1443,6 +1500,9 @@
     $display("%s: FAIL0 to FAIL3 compared with the planted flags 0x%026h", test_name, faulty);
     reg_check(ADDR_SCRATCH, value);
 
+    // FAILSUM over many flags and over one at each end of the ring
+    mbist_summary_runs();
+
     // clean again
     macro_fault_pkg::clear_all();
     $display("[%0d] %s: MBIST with no fault after the faulty runs", edge_count, test_name);
