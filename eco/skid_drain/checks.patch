diff -ruN a/tests/power/off_on_tb.sv b/tests/power/off_on_tb.sv
--- a/tests/power/off_on_tb.sv
+++ b/tests/power/off_on_tb.sv
@@ -431,18 +431,28 @@
 
   // SCAN EXIT FROM THE OPEN PHASE
   // The chains load open_q at 1 and pwr_req_q at 0, as an unload can leave
-  // them, and test mode is left by the protocol. Every clamp output must be
-  // 0 no later than pwr_req falls and stay 0 until the next power-up.
-  // +exit_order=mode_first lowers scan_mode before rst_n is asserted.
+  // them, and the other chain bits at random. +exit_order=mode_first lowers
+  // scan_mode before rst_n is asserted, and the controller then runs on
+  // from the loaded state until the reset takes it at a clk edge. From the
+  // exit to the next power-up, the rule of the interface (Test mode) is
+  // judged once each time step has settled:
+  // - a clamp is open, or its output not 0, only while pwr_req is 1 and the
+  //   rail term is up (pwr_good high across two clk edges);
+  // - once the reset has taken the controller and scan_mode is low, every
+  //   clamp is shut with output 0 and pwr_req is 0.
+  // A release in the run-on is closed by an isolation under the reset, and
+  // each such pair is counted apart from the run's four.
   `include "exit_flops.svh"
 
   string       exit_order = "reset_first";
   bit          leaving = 0;
+  bit          run_on = 0;
+  bit          reset_taken = 0;
   bit          request_fell = 0;
-  bit          exit_shut = 0;
   realtime     shut_since;
   realtime     exit_fall_at;
   int unsigned exit_faults = 0;
+  int unsigned run_on_releases = 0;
 
   initial begin
     void'($value$plusargs("exit_order=%s", exit_order));
@@ -460,19 +470,65 @@
     return count;
   endfunction
 
-  always @(clamp_enable or clamp_output) begin
+  function automatic bit rail_up();
+    return pwr_good === 1'b1 && good_edges >= RAIL_EDGES;
+  endfunction
+
+  function automatic void exit_fault(string text);
+    exit_faults++;
+    if (exit_faults <= 5) begin
+      fail(text);
+    end
+  endfunction
+
+  // The rule, read 1 ps after a change, once the netlist has settled
+  task automatic judge_exit();
+    int unsigned open;
+    #(0.001);
+    if (!leaving) begin
+      return;
+    end
+    open = open_clamps();
+    if (open == 0) begin
+      return;
+    end
+    if (reset_taken && scan_mode === 1'b0) begin
+      exit_fault($sformatf("%0d clamps not shut with output 0 at %0.3f ns, after the reset in the scan exit", open,
+                           $realtime));
+    end else if (pwr_req !== 1'b1 || !rail_up()) begin
+      exit_fault($sformatf("%0d clamps not shut with output 0 at %0.3f ns in the scan exit, with pwr_req %b and the rail %s",
+                           open, $realtime, pwr_req, rail_up() ? "up" : "down"));
+    end
+  endtask
+
+  always @(clamp_enable or clamp_output or pwr_req or pwr_good or scan_mode or reset_taken) begin
     if (leaving) begin
-      if (open_clamps() == 0 && !exit_shut) begin
-        shut_since = $realtime;
-      end
-      exit_shut = open_clamps() == 0;
-      if (request_fell && !exit_shut && $realtime > exit_fall_at) begin
-        exit_faults++;
-        if (exit_faults == 1) begin
-          fail($sformatf("%0d clamps not shut with output 0 at %0.3f ns, after pwr_req fell in the scan exit",
-                         open_clamps(), $realtime));
-        end
-      end
+      fork
+        judge_exit();
+      join_none
+    end
+  end
+
+  always @(clamp_enable) begin
+    if (leaving && open_clamps() == 0) begin
+      shut_since = $realtime;
+    end
+  end
+
+  // Releases while the controller runs on from the loaded state
+  always @(releases) begin
+    if (run_on) begin
+      run_on_releases++;
+    end
+  end
+
+  // The synchronous reset takes the controller at the first clk edge with
+  // rst_n low.
+  always @(posedge clk) begin
+    if (leaving && rst_n === 1'b0 && !reset_taken) begin
+      run_on = 0;
+      #(0.001);
+      reset_taken = 1;
     end
   end
 
@@ -483,18 +539,17 @@
       exit_fall_at = $realtime;
       #(0.001);
       if (open_clamps() != 0) begin
-        exit_faults++;
-        fail($sformatf("%0d of %0d clamps not shut with output 0 when pwr_req fell at %0.3f ns in the scan exit",
-                       open_clamps(), CLAMPS, exit_fall_at));
+        exit_fault($sformatf("%0d of %0d clamps not shut with output 0 when pwr_req fell at %0.3f ns in the scan exit",
+                             open_clamps(), CLAMPS, exit_fall_at));
       end
     end
   end
 
   always @(posedge pwr_req) begin
-    if (leaving && request_fell) begin
+    if (leaving && reset_taken && scan_mode === 1'b0) begin
       leaving = 0;
       if (exit_faults == 0) begin
-        $display("%0.1f ns: power-up, every clamp output 0 since pwr_req fell in the scan exit", $realtime);
+        $display("%0.1f ns: power-up, every clamp output 0 since the reset in the scan exit", $realtime);
       end
     end
   end
@@ -559,10 +614,11 @@
 
     // EXIT
     leaving = 1;
-    exit_shut = open_clamps() == 0;
+    reset_taken = 0;
     shut_since = $realtime;
     if (exit_order == "mode_first") begin
       scan_mode = 0;
+      run_on = 1;
       @(negedge clk);
     end
     exit_reset();
@@ -570,14 +626,12 @@
     #(1.0);
     if (!request_fell) begin
       fail("pwr_req did not fall in the scan exit");
-    end else if (open_clamps() != 0 || shut_since > exit_fall_at) begin
-      if (exit_faults == 0) begin
-        fail($sformatf("%0d clamps not shut with output 0 after the scan exit, or shut only after pwr_req fell",
-                       open_clamps()));
-      end
+    end else if (open_clamps() != 0 || pwr_req !== 1'b0) begin
+      exit_fault($sformatf("%0d clamps not shut with output 0 or pwr_req %b after the scan exit", open_clamps(),
+                           pwr_req));
     end else if (exit_faults == 0) begin
-      $display("%0.1f ns: scan exit by %s, clamps shut at %0.3f ns, pwr_req fell at %0.3f ns", $realtime, exit_order,
-               shut_since, exit_fall_at);
+      $display("%0.1f ns: scan exit by %s, pwr_req fell at %0.3f ns, clamps shut since %0.3f ns, run-on releases %0d",
+               $realtime, exit_order, exit_fall_at, shut_since, run_on_releases);
     end
     wait_state(ST_OFF, "off after the scan exit");
     if (pwr_good !== 1'b0) begin
@@ -590,8 +644,9 @@
   task automatic finish_run();
     $display("off-on: %0d isolations, %0d releases, %0d events, %0d clamp cells watched", isolations, releases,
              events, CLAMPS);
-    if (isolations != 4 || releases != 4) begin
-      fail($sformatf("%0d isolations and %0d releases, expected 4 of each", isolations, releases));
+    if (isolations != 4 + run_on_releases || releases != 4 + run_on_releases) begin
+      fail($sformatf("%0d isolations and %0d releases, expected %0d of each", isolations, releases,
+                     4 + run_on_releases));
     end
     errors += unknown_record::report("OFF-ON FAIL");
     if (errors == 0) begin
