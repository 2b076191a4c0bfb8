--- a/tests/cases/clock_slew_limit.sdc
+++ b/tests/cases/clock_slew_limit.sdc
@@ -1,3 +1,3 @@
 # Functional constraints with a clock-path slew limit of 1 ps, which no clock pin meets
-source constraints/carbon_lrc_func.sdc
+source constraints/grade_950/carbon_lrc_func.sdc
 set_max_transition 1 -clock_path [all_clocks]
--- a/tests/cases/clock_slew_unset.sdc
+++ b/tests/cases/clock_slew_unset.sdc
@@ -1,3 +1,3 @@
 # The functional clocks alone, with no clock-path slew limit
-create_clock -name clk -period 1176 [get_ports clk]
+create_clock -name clk -period 1052 [get_ports clk]
 create_clock -name pclk -period 10000 [get_ports pclk]
--- a/tests/cases/flat_timing_tight.sdc
+++ b/tests/cases/flat_timing_tight.sdc
@@ -1,3 +1,3 @@
 # Shift constraints with a setup uncertainty longer than the shift period, which no path meets
-source constraints/carbon_lrc_shift.sdc
+source constraints/grade_950/carbon_lrc_shift.sdc
 set_clock_uncertainty -setup 20000 [all_clocks]
--- a/tests/power/exit_cases_tb.sv
+++ b/tests/power/exit_cases_tb.sv
@@ -5,7 +5,7 @@
 
   import carbon_lrc_pkg::*;
 
-  localparam real CLK_NS = 1.176;
+  localparam real CLK_NS = 1.052;
   localparam real PCLK_NS = 10.0;
   localparam real PCLK_PHASE_NS = 3.37;
   localparam real RISE_NS = 180.0;             // regulator delays
--- a/tests/power/off_on_tb.sv
+++ b/tests/power/off_on_tb.sv
@@ -5,7 +5,7 @@
 
   import carbon_lrc_pkg::*;
 
-  localparam real CLK_NS = 1.176;
+  localparam real CLK_NS = 1.052;
   localparam real PCLK_NS = 10.0;
   localparam real PCLK_PHASE_NS = 3.37;
   localparam real RISE_NS = 180.0;             // regulator delays
--- a/tests/power/reset_x_tb.sv
+++ b/tests/power/reset_x_tb.sv
@@ -5,7 +5,7 @@
 
   import carbon_lrc_pkg::*;
 
-  localparam real CLK_NS = 1.176;
+  localparam real CLK_NS = 1.052;
   localparam real PCLK_NS = 10.0;
   localparam real PCLK_PHASE_NS = 3.37;
   localparam int  RUN_CYCLES = 400;
