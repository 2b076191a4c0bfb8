diff -ruN a/rtl/carbon_lrc.sv b/rtl/carbon_lrc.sv
--- a/rtl/carbon_lrc.sv
+++ b/rtl/carbon_lrc.sv
@@ -63,9 +63,11 @@
   logic [PARTITIONS-1:0]                      el_credit;
   logic [PARTITIONS-1:0]                      queue_active;
   logic [PARTITIONS-1:0]                      credits_out;
+  logic                                       skid_held;
 
   // CONTROL
   logic        steer_enable;
+  logic        steer_next;
   logic        clamp_open;
   logic        scan_open;
   logic        part_rst_n;
@@ -89,10 +91,12 @@
     .desc_ready   (desc_ready),
     .desc_data    (desc_data),
     .steer_enable (steer_enable),
+    .steer_next   (steer_next),
     .dl_credit    (dl_credit),
     .dl_valid     (dl_valid),
     .dl_data      (dl_data),
     .credits_out  (credits_out),
+    .skid_held    (skid_held),
     .discards     (discards)
   );
 
@@ -109,12 +113,14 @@
     .busy          (busy),
     .el_valid      (el_valid),
     .credits_out   (credits_out),
+    .skid_held     (skid_held),
     .queue_active  (queue_active),
     .power_state   (power_state),
     .pwr_good_seen (pwr_good_seen),
     .up_pending    (up_pending),
     .down_pending  (down_pending),
     .steer_enable  (steer_enable),
+    .steer_next    (steer_next),
     .clamp_open    (clamp_open),
     .scan_open     (scan_open),
     .part_rst_n    (part_rst_n),
diff -ruN a/rtl/desc_ingress.sv b/rtl/desc_ingress.sv
--- a/rtl/desc_ingress.sv
+++ b/rtl/desc_ingress.sv
@@ -9,10 +9,12 @@
   output logic                      desc_ready,
   input  logic [DESC_BITS-1:0]      desc_data,
   input  logic                      steer_enable,
+  input  logic                      steer_next,
   input  logic [PARTITIONS-1:0]     dl_credit,
   output logic [PARTITIONS-1:0]     dl_valid,
   output logic [PART_DESC_BITS-1:0] dl_data,
   output logic [PARTITIONS-1:0]     credits_out,
+  output logic                      skid_held,
   output logic [31:0]               discards
 );
 
@@ -50,9 +52,12 @@
   logic [ENTRY_BITS-1:0] entry0;
   logic [ENTRY_BITS-1:0] entry1;
 
+  logic                  discard;
+
   // Ready falls with the asynchronous assertion of the synchronized reset.
   assign desc_ready = ready_q & rst_n;
-  assign push = desc_valid & desc_ready;
+  assign push = desc_valid & desc_ready & steer_enable;
+  assign discard = desc_valid & desc_ready & ~steer_enable;
   assign entry_write[0] = push & ~write_ptr;
   assign entry_write[1] = push & write_ptr;
 
@@ -87,7 +92,9 @@
       read_ptr <= 1'b0;
       count <= 2'd0;
     end else begin
-      ready_q <= count_next != 2'd2;
+      // Out of service every descriptor is taken and discarded at once, so
+      // ready is high whatever the skid register still holds from service.
+      ready_q <= count_next != 2'd2 || !steer_next;
       write_ptr <= write_ptr ^ push;
       read_ptr <= read_ptr ^ pop;
       count <= count_next;
@@ -100,15 +107,17 @@
   logic [1:0]            head_part;
   logic [PARTITIONS-1:0] credit_left;
   logic                  send;
-  logic                  discard;
   logic [PARTITIONS-1:0] take;
 
   assign head = read_ptr ? entry1 : entry0;
   assign head_valid = count != 2'd0;
   assign head_part = head[1:0];
-  assign send = head_valid & steer_enable & credit_left[head_part];
-  assign discard = head_valid & ~steer_enable;
-  assign pop = send | discard;
+  // Every entry was taken in service and goes to its partition once a credit
+  // is free, also after service has ended. The power controller's drain waits
+  // for the skid register to empty.
+  assign send = head_valid & credit_left[head_part];
+  assign pop = send;
+  assign skid_held = head_valid;
 
   // CREDIT COUNTERS
   for (genvar p = 0; p < PARTITIONS; p++) begin : gen_credit
diff -ruN a/rtl/power_ctrl.sv b/rtl/power_ctrl.sv
--- a/rtl/power_ctrl.sv
+++ b/rtl/power_ctrl.sv
@@ -13,12 +13,14 @@
   input  logic [PARTITIONS-1:0] busy,
   input  logic [PARTITIONS-1:0] el_valid,
   input  logic [PARTITIONS-1:0] credits_out,
+  input  logic                  skid_held,
   input  logic [PARTITIONS-1:0] queue_active,
   output logic [2:0]            power_state,
   output logic                  pwr_good_seen,
   output logic                  up_pending,
   output logic                  down_pending,
   output logic                  steer_enable,
+  output logic                  steer_next,
   output logic                  clamp_open,
   output logic                  scan_open,
   output logic                  part_rst_n,
@@ -49,6 +51,8 @@
   );
 
   // PARTITION ACTIVITY
+  // DRAIN ends once the partitions are idle, every credit is home and the
+  // ingress skid register has delivered what it took in service.
   state_t state;
   logic   busy_q;
   logic   drain_idle_q;
@@ -59,7 +63,7 @@
       drain_idle_q <= 1'b0;
     end else begin
       busy_q <= |busy;
-      drain_idle_q <= (state == DRAIN) && !(|{busy, el_valid, credits_out, queue_active});
+      drain_idle_q <= (state == DRAIN) && !(|{busy, el_valid, credits_out, queue_active, skid_held});
     end
   end
 
@@ -233,6 +237,7 @@
   assign up_pending = kept_up;
   assign down_pending = kept_down;
   assign steer_enable = steer_q;
+  assign steer_next = state_next == SERVING;
   assign part_rst_n = part_rst_n_q;
   assign clear_start = clear_start_q;
   assign gate_phase = gate_phase_q;
