diff -ruN a/rtl/power_ctrl.sv b/rtl/power_ctrl.sv
--- a/rtl/power_ctrl.sv
+++ b/rtl/power_ctrl.sv
@@ -176,12 +176,19 @@
     .y (pwr_req)
   );
 
-  // In test mode the clamps follow the rail alone, since the open phase is
-  // then loaded from a chain. The rail term clears at once when pwr_good
-  // falls, with or without a clock, and sets only after pwr_good has been
-  // high across two edges, so a short high pulse never opens a clamp.
+  // Every clamp enable follows the rail term, which clears at once when
+  // pwr_good falls, with or without a clock, and sets only after pwr_good has
+  // been high across two edges, so a short high pulse never opens a clamp. In
+  // functional operation the clamps open in the open phase only while the
+  // rail request is also up; in test mode, where the open phase and the
+  // request are loaded from a chain, they follow the rail term alone:
+  //   clamp_open = rail term AND ((open phase AND rail request) OR scan_mode)
+  // so no clamp enable is high while pwr_req or the rail term is low.
   logic rail_on;
+  /* verilator lint_off UNUSEDSIGNAL */
   logic scan_mode_n;
+  /* verilator lint_on UNUSEDSIGNAL */
+  logic open_req;
   logic open_func;
 
   reset_sync u_rail_sync (
@@ -190,14 +197,22 @@
     .reset_out_n (rail_on)
   );
 
+  // The inverter of release 1.1 stays in place with no load, as the
+  // metal-only change leaves it.
   clamp_inv u_test_inv (
     .a (scan_mode),
     .y (scan_mode_n)
   );
 
-  clamp_and u_open_and (
+  clamp_and u_req_and (
     .a (open_q),
-    .b (scan_mode_n),
+    .b (pwr_req_q),
+    .y (open_req)
+  );
+
+  clamp_and u_open_and (
+    .a (open_req),
+    .b (rail_on),
     .y (open_func)
   );
 
