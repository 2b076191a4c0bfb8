diff -ruN a/tb/carbon_lrc_tb.sv b/tb/carbon_lrc_tb.sv
--- a/tb/carbon_lrc_tb.sv
+++ b/tb/carbon_lrc_tb.sv
@@ -1630,6 +1630,8 @@
   // rst_n closes the clamps with a retransmission's event in the partition's
   // event register. No enable term is then left for the partition's clock, so
   // it keeps the event through both resets until scan_mode opens the clamps.
+  // In test mode the clamps open only once the rail is back, so the window
+  // for the event starts when pwr_good is high again.
   // The register loads at the sixth edge after the accept, or the seventh
   // after a wait for the read slot, so the clock is stopped at each in turn.
   task automatic held_event(int part, int freeze_edge, output bit released);
@@ -1666,6 +1668,7 @@
     outstanding = 1;
     @(negedge clk);
     scan_mode = 1;
+    wait (pwr_good === 1'b1);
     for (int i = 0; i < 40 && outstanding > 0; i++)
       @(negedge clk);
     scan_mode = 0;
