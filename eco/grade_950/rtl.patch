--- a/rtl/clamp_and.sv
+++ b/rtl/clamp_and.sv
@@ -5,7 +5,7 @@
   output logic y
 );
 
-  AND2x2_ASAP7_75t_R u_cell (
+  AND2x2_ASAP7_75t_SL u_cell (
     .A (a),
     .B (b),
     .Y (y)
--- a/rtl/clamp_or.sv
+++ b/rtl/clamp_or.sv
@@ -5,7 +5,7 @@
   output logic y
 );
 
-  OR2x2_ASAP7_75t_R u_cell (
+  OR2x2_ASAP7_75t_SL u_cell (
     .A (a),
     .B (b),
     .Y (y)
--- a/rtl/clock_gate.sv
+++ b/rtl/clock_gate.sv
@@ -6,7 +6,7 @@
   output logic gated_clk
 );
 
-  ICGx1_ASAP7_75t_R u_cell (
+  ICGx1_ASAP7_75t_SL u_cell (
     .CLK  (clk),
     .ENA  (enable),
     .SE   (test_enable),
--- a/rtl/power_ctrl.sv
+++ b/rtl/power_ctrl.sv
@@ -185,9 +185,6 @@
   //   clamp_open = rail term AND ((open phase AND rail request) OR scan_mode)
   // so no clamp enable is high while pwr_req or the rail term is low.
   logic rail_on;
-  /* verilator lint_off UNUSEDSIGNAL */
-  logic scan_mode_n;
-  /* verilator lint_on UNUSEDSIGNAL */
   logic open_req;
   logic open_func;
 
@@ -197,13 +194,6 @@
     .reset_out_n (rail_on)
   );
 
-  // The inverter of release 1.1 stays in place with no load, as the
-  // metal-only change leaves it.
-  clamp_inv u_test_inv (
-    .a (scan_mode),
-    .y (scan_mode_n)
-  );
-
   clamp_and u_req_and (
     .a (open_q),
     .b (pwr_req_q),
