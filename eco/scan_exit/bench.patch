diff -ruN a/tb/carbon_lrc_tb.sv b/tb/carbon_lrc_tb.sv
--- a/tb/carbon_lrc_tb.sv
+++ b/tb/carbon_lrc_tb.sv
@@ -42,7 +42,7 @@
   real         fall_ns = 900.0;
   real         rst_min_ns;
   real         presetn_min_ns;
-  string       then_name = "";            // cases run after the named test
+  string       then_name = "";            // cases run after the named test, comma separated
 
   // PORTS
   logic                 clk = 0;
@@ -1453,11 +1453,22 @@
       "idle": run_idle();
       default: then_name = test_name;
     endcase
-    if (then_name != "")
-      run_isolation(then_name);
+    run_cases(then_name);
     finish_run();
   endtask
 
+  task automatic run_cases(string names);
+    int start;
+    start = 0;
+    for (int i = 0; i <= names.len(); i++) begin
+      if (i == names.len() || names[i] == ",") begin
+        if (i > start)
+          run_isolation(names.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+  endtask
+
   // Peak load: every descriptor with four SACK blocks, partitions in turn
   task automatic run_workload();
     real rate;
@@ -1805,6 +1816,105 @@
     pause_traffic();
   endtask
 
+  // RAIL FAILURE
+  // Events and credits in flight are lost at the clamps when pwr_good falls,
+  // so the model's events are not judged from the fall until rst_n. What had
+  // crossed before the fall has left long before FALL_FLUSH cycles, since the
+  // merge and the event buffer hold 80 events, and the two skid entries and
+  // six credits per partition let 26 more descriptors in. The rail_fall case
+  // checks the clamps at the fall itself, with clk stopped.
+  localparam int FALL_FLUSH = 200;
+  localparam int FALL_WATCH = 400;
+
+  task automatic rail_failure_in_traffic();
+    int unsigned fall_cycle;
+    int unsigned accepted_before;
+    int unsigned taken;
+    int unsigned last_taken;
+    int unsigned last_event;
+    bit          event_out;
+    bit          credit_back;
+    bit          chain_out;
+    bit          req_low;
+    int          errors_before;
+    string       what;
+
+    what = "pwr_good low in SERVING";
+    evt_ready_percent = 100;
+    resume_traffic();
+    idle_cycles(100);
+    @(negedge clk);
+    force_good_low = 1;
+    events_ignored = 1;
+    fall_cycle = cycle;
+    accepted_before = accepted;
+    errors_before = errors;
+    last_taken = 0;
+    last_event = 0;
+    taken = accepted;
+    fork
+      expect_status(ST_SERVING, 0, 0, 0, 0, what);
+      while (cycle < fall_cycle + FALL_FLUSH) begin
+        @(negedge clk);
+        if (accepted != taken)
+          last_taken = cycle - fall_cycle;
+        if (evt_valid === 1'b1)
+          last_event = cycle - fall_cycle;
+        taken = accepted;
+      end
+    join
+
+    // NOTHING CROSSES
+    for (int i = 0; i < FALL_WATCH; i++) begin
+      @(negedge clk);
+      if (evt_valid !== 1'b0 && !event_out) begin
+        event_out = 1;
+        fail($sformatf("%s: an event left %0d cycles after the fall, so it crossed an open clamp",
+                       what, cycle - fall_cycle));
+      end
+      if (accepted != taken && !credit_back) begin
+        credit_back = 1;
+        fail($sformatf("%s: a descriptor was taken %0d cycles after the fall, so a credit crossed an open clamp",
+                       what, cycle - fall_cycle));
+      end
+      if (scan_out[2 * PARTITIONS - 1:0] !== '0 && !chain_out) begin
+        chain_out = 1;
+        fail($sformatf("%s: partition chain outputs %b pass the clamps", what, scan_out[2 * PARTITIONS - 1:0]));
+      end
+      if (pwr_req !== 1'b1 && !req_low) begin
+        req_low = 1;
+        fail($sformatf("%s: pwr_req fell", what));
+      end
+    end
+    expect_status(ST_SERVING, 0, 0, 0, 0, what);
+    if (errors == errors_before)
+      $display("%s: %0d descriptors taken, the last %0d cycles and the last event %0d cycles after the fall, then none for %0d cycles",
+               what, taken - accepted_before, last_taken, last_event, FALL_WATCH);
+  endtask
+
+  // rst_n with the descriptors still offered, then OFF once the rail is down,
+  // with pwr_good held low from the fall.
+  task automatic recover_from_rail_failure();
+    int services [$];
+
+    core_reset();
+    events_ignored = 0;
+    wait (release_edges >= 4);
+    ready_high_expected = 1;
+    pause_traffic();
+    settle_after_core_reset();
+    wait_rail(0);
+    force_good_low = 0;
+    power_up();
+    open_flows();
+    mixed_traffic(800);
+    drain_events();
+    pool_services(services);
+    check_counters(services);
+    check_discards();
+    expect_status(ST_SERVING, 1, 0, 0, 0, "service after the rail failure");
+  endtask
+
   task automatic run_power();
     bit [31:0] status;
     int services [$];
@@ -1910,18 +2020,10 @@
     expect_status(ST_SERVING, 1, 0, 0, 0, "POWER_UP in SERVING");
     mixed_traffic(500);
 
-    phase("a fall of pwr_good in SERVING is shown and nothing else");
-    @(negedge clk);
-    force_good_low = 1;
-    resume_traffic();
-    idle_cycles(40);
-    expect_status(ST_SERVING, 0, 0, 0, 0, "pwr_good low in SERVING");
-    idle_cycles(300);
-    pause_traffic();
-    @(negedge clk);
-    force_good_low = 0;
-    idle_cycles(10);
-    expect_status(ST_SERVING, 1, 0, 0, 0, "pwr_good back in SERVING");
+    phase("a fall of pwr_good in SERVING closes every clamp, with traffic across it");
+    rail_failure_in_traffic();
+    phase("service after rst_n and a new POWER_UP");
+    recover_from_rail_failure();
 
     phase("DRAIN held by full event queues, with a POWER_UP kept");
     drive_enable = 1;
@@ -2843,6 +2945,7 @@
       "rail_stop": kinds = '{PROBE_STOPPED};
       "rail_glitch": kinds = '{PROBE_GLITCH};
       "scan_exit": kinds = '{PROBE_EXIT};
+      "rail_fall": ;
       default: fail($sformatf("unknown test %s", name));
     endcase
     if (!core_reset_seen)
@@ -2869,9 +2972,109 @@
       $display("%s: every clamp held, %0d cycles, %0d scan patterns, the held event out %0d times",
                probe_name(kinds[i]), rail_cycles, rail_patterns, times);
     end
+    if (name == "rail_fall")
+      rail_fall();
     rail_watch = 0;
     exit_watch = 0;
     ready_high_expected = 0;
   endtask
 
+  // RECOVERY
+  // A power-up after rst_n, then an event from every partition, checked
+  // against the model from its restart at rst_n, and a power-down.
+  task automatic serve_again(string what);
+    bit [31:0] hashes [PARTITIONS];
+    int services [$];
+
+    phase($sformatf("%s: service after rst_n and POWER_UP", what));
+    power_up();
+    evt_ready_percent = 100;
+    drive_enable = 1;
+    now_us += 100;
+    for (int p = 0; p < PARTITIONS; p++) begin
+      hashes[p] = make_hash(p, below(256), 22'(random32()));
+      services.push_back(40 + p);
+      send(data_desc(hashes[p], 32'd7000, 16'd1000, now_us + p, 8'(40 + p)));
+    end
+    flush_sends();
+    idle_cycles(40);
+    for (int p = 0; p < PARTITIONS; p++)
+      send(data_desc(hashes[p], 32'd7000, 16'd300, now_us + 10 + p, 8'(40 + p)));
+    flush_sends();
+    if (outstanding != PARTITIONS)
+      fail($sformatf("%s: the model made %0d events after the power-up, expected %0d", what, outstanding,
+                     PARTITIONS));
+    drain_events();
+    check_counters(services);
+    check_discards();
+    expect_status(ST_SERVING, 1, 0, 0, 0, $sformatf("%s: service after rst_n", what));
+    power_down();
+  endtask
+
+  // RAIL FALL IN SERVING
+  // Each partition holds a retransmission's event that the top has not taken
+  // when pwr_good falls, with clk stopped. The rail term closes every clamp at
+  // once, so nothing may leave while pwr_good stays low. Events and credits
+  // in flight are lost at the clamps, so the model is left alone until rst_n.
+  task automatic rail_fall();
+    bit [31:0]   hashes [PARTITIONS];
+    int unsigned first;
+    int          errors_before;
+
+    rail_step = "pwr_good low in SERVING";
+    phase(rail_step);
+    core_reset();
+    settle_after_core_reset();
+    power_up();
+    evt_ready_percent = 100;
+    drive_enable = 1;
+    now_us += 100;
+    for (int p = 0; p < PARTITIONS; p++) begin
+      hashes[p] = make_hash(p, below(256), 22'(random32()));
+      send(data_desc(hashes[p], 32'd5000, 16'd1000, now_us + p));
+    end
+    flush_sends();
+    idle_cycles(40);
+    for (int p = 0; p < PARTITIONS; p++)
+      send(data_desc(hashes[p], 32'd5000, 16'd200, now_us + 10 + p));
+    flush_sends();
+    if (outstanding != PARTITIONS) begin
+      fail($sformatf("%s: the retransmissions made %0d events in the model", rail_step, outstanding));
+      return;
+    end
+    first = cycle;
+    foreach (hashes[p])
+      if (pending[hashes[p]][0].cycle < first)
+        first = pending[hashes[p]][0].cycle;
+
+    // The first event is taken at edge seven or eight after its accept.
+    if (cycle > first + 6)
+      fail($sformatf("%s: retransmissions accepted too late for the stop", rail_step));
+    while (cycle < first + 6)
+      @(negedge clk);
+    clk_stopped = 1;
+    #(2 * clk_period);
+    safe_moment();
+    errors_before = errors;
+    force_good_low = 1;
+    events_ignored = 1;
+    evt_watch = 1;
+    #20.0;
+    restart_clk();
+    idle_cycles(100);
+    expect_status(ST_SERVING, 0, 0, 0, 0, rail_step);
+    idle_cycles(20);
+    evt_watch = 0;
+    if (errors == errors_before)
+      $display("%s: every clamp held, %0d cycles after the fall", rail_step, cycle - first - 6);
+
+    // RESTART
+    core_reset();
+    settle_after_core_reset();
+    wait_rail(0);
+    force_good_low = 0;
+    events_ignored = 0;
+    serve_again(rail_step);
+  endtask
+
 endmodule
