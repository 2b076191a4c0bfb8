diff -ruN a/upf/carbon_lrc.upf b/upf/carbon_lrc.upf
--- a/upf/carbon_lrc.upf
+++ b/upf/carbon_lrc.upf
@@ -40,15 +40,22 @@
 # Every partition output is isolated on the always-on side by the clamps that
 # the RTL already holds: partition_clamp u_clamp0 to u_clamp3, one clamp_and
 # (an AND gate kept through synthesis) per output bit. A clamp passes its bit
-# while clamp_open from the power controller is high and forces 0 while it is
-# low. No isolation cell is to be inserted, so the strategy names the existing
-# clamps, bit by bit, against the partition port that each one isolates.
+# while its enable is high and forces 0 while it is low. No isolation cell is
+# to be inserted, so the strategy names the existing clamps, bit by bit,
+# against the partition port that each one isolates.
+#
+# The functional outputs take clamp_open from the power controller: its open
+# phase in functional operation, and the rail term in test mode. The chain
+# outputs take scan_open, which is high only in test mode with the rail term
+# up. The rail term is cleared asynchronously by pwr_good, so both enables are
+# low whenever VDD_FT is not known to be on.
 set partition_outputs {busy dl_credit el_valid}
 for {set bit 0} {$bit < 62} {incr bit} {
   lappend partition_outputs "el_data\[$bit\]"
 }
 
-# The chain outputs, the last two clamp bits, open only in test mode.
+# The chain outputs, the last two clamp bits, open only in test mode with the
+# rail up.
 set chain_outputs {{scan_out[0]} {scan_out[1]}}
 
 set clamps {}
@@ -78,7 +85,7 @@
   -applies_to outputs \
   -clamp_value 0 \
   -isolation_supply_set SS_AON \
-  -isolation_signal scan_mode \
+  -isolation_signal u_power/scan_open \
   -isolation_sense low \
   -location parent \
   -instance $chain_clamps
