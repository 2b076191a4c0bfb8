diff -ruN a/rtl/carbon_lrc.sv b/rtl/carbon_lrc.sv
--- a/rtl/carbon_lrc.sv
+++ b/rtl/carbon_lrc.sv
@@ -67,6 +67,7 @@
   // CONTROL
   logic        steer_enable;
   logic        clamp_open;
+  logic        scan_open;
   logic        part_rst_n;
   logic        clear_start;
   logic        gate_phase;
@@ -115,6 +116,7 @@
     .down_pending  (down_pending),
     .steer_enable  (steer_enable),
     .clamp_open    (clamp_open),
+    .scan_open     (scan_open),
     .part_rst_n    (part_rst_n),
     .clear_start   (clear_start),
     .gate_phase    (gate_phase)
@@ -149,7 +151,7 @@
 
   partition_clamp u_clamp0 (
     .open          (clamp_open),
-    .scan_open     (scan_mode),
+    .scan_open     (scan_open),
     .busy_in       (raw_busy[0]),
     .dl_credit_in  (raw_dl_credit[0]),
     .el_valid_in   (raw_el_valid[0]),
@@ -188,7 +190,7 @@
 
   partition_clamp u_clamp1 (
     .open          (clamp_open),
-    .scan_open     (scan_mode),
+    .scan_open     (scan_open),
     .busy_in       (raw_busy[1]),
     .dl_credit_in  (raw_dl_credit[1]),
     .el_valid_in   (raw_el_valid[1]),
@@ -227,7 +229,7 @@
 
   partition_clamp u_clamp2 (
     .open          (clamp_open),
-    .scan_open     (scan_mode),
+    .scan_open     (scan_open),
     .busy_in       (raw_busy[2]),
     .dl_credit_in  (raw_dl_credit[2]),
     .el_valid_in   (raw_el_valid[2]),
@@ -266,7 +268,7 @@
 
   partition_clamp u_clamp3 (
     .open          (clamp_open),
-    .scan_open     (scan_mode),
+    .scan_open     (scan_open),
     .busy_in       (raw_busy[3]),
     .dl_credit_in  (raw_dl_credit[3]),
     .el_valid_in   (raw_el_valid[3]),
diff -ruN a/rtl/clamp_inv.sv b/rtl/clamp_inv.sv
--- a/rtl/clamp_inv.sv
+++ b/rtl/clamp_inv.sv
@@ -0,0 +1,12 @@
+// Kit inverter kept through synthesis, for the test-mode select of the clamp enable.
+module clamp_inv (
+  input  logic a,
+  output logic y
+);
+
+  INVx2_ASAP7_75t_R u_cell (
+    .A (a),
+    .Y (y)
+  );
+
+endmodule
diff -ruN a/rtl/partition_clamp.sv b/rtl/partition_clamp.sv
--- a/rtl/partition_clamp.sv
+++ b/rtl/partition_clamp.sv
@@ -3,7 +3,7 @@
   import carbon_lrc_pkg::*;
 (
   input  logic                       open,
-  input  logic                       scan_open,         // scan_mode
+  input  logic                       scan_open,         // test mode with the rail up
   input  logic                       busy_in,
   input  logic                       dl_credit_in,
   input  logic                       el_valid_in,
@@ -24,9 +24,9 @@
 
   assign raw = {scan_out_in, el_data_in, el_valid_in, dl_credit_in, busy_in};
 
-  // The chain outputs pass only in test mode. In functional operation they
-  // come from data registers without reset, which would carry unknowns
-  // through an open clamp.
+  // The chain outputs pass only in test mode with the rail up. In functional
+  // operation they come from data registers without reset, which would carry
+  // unknowns through an open clamp.
   assign enable = {{PART_CHAINS{scan_open}}, {(WIDTH - PART_CHAINS){open}}};
 
   for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
diff -ruN a/rtl/power_ctrl.sv b/rtl/power_ctrl.sv
--- a/rtl/power_ctrl.sv
+++ b/rtl/power_ctrl.sv
@@ -20,6 +20,7 @@
   output logic                  down_pending,
   output logic                  steer_enable,
   output logic                  clamp_open,
+  output logic                  scan_open,
   output logic                  part_rst_n,
   output logic                  clear_start,
   output logic                  gate_phase
@@ -175,9 +176,40 @@
     .y (pwr_req)
   );
 
-  clamp_or u_open_or (
+  // In test mode the clamps follow the rail alone, since the open phase is
+  // then loaded from a chain. The rail term clears at once when pwr_good
+  // falls, with or without a clock, and sets only after pwr_good has been
+  // high across two edges, so a short high pulse never opens a clamp.
+  logic rail_on;
+  logic scan_mode_n;
+  logic open_func;
+
+  reset_sync u_rail_sync (
+    .clk         (clk),
+    .reset_in_n  (pwr_good),
+    .reset_out_n (rail_on)
+  );
+
+  clamp_inv u_test_inv (
+    .a (scan_mode),
+    .y (scan_mode_n)
+  );
+
+  clamp_and u_open_and (
     .a (open_q),
+    .b (scan_mode_n),
+    .y (open_func)
+  );
+
+  clamp_and u_rail_and (
+    .a (rail_on),
     .b (scan_mode),
+    .y (scan_open)
+  );
+
+  clamp_or u_open_or (
+    .a (open_func),
+    .b (scan_open),
     .y (clamp_open)
   );
 
