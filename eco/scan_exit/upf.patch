diff -ruN a/upf/carbon_lrc.upf b/upf/carbon_lrc.upf
--- a/upf/carbon_lrc.upf
+++ b/upf/carbon_lrc.upf
@@ -44,11 +44,12 @@
 # to be inserted, so the strategy names the existing clamps, bit by bit,
 # against the partition port that each one isolates.
 #
-# The functional outputs take clamp_open from the power controller: its open
-# phase in functional operation, and the rail term in test mode. The chain
+# The functional outputs take clamp_open from the power controller: the rail
+# term AND (the open phase AND the rail request, OR scan_mode). The chain
 # outputs take scan_open, which is high only in test mode with the rail term
 # up. The rail term is cleared asynchronously by pwr_good, so both enables are
-# low whenever VDD_FT is not known to be on.
+# low whenever VDD_FT is not known to be on, and neither is high while pwr_req
+# is low.
 set partition_outputs {busy dl_credit el_valid}
 for {set bit 0} {$bit < 62} {incr bit} {
   lappend partition_outputs "el_data\[$bit\]"
