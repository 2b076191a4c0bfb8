diff -ruN a/tb/carbon_lrc_tb.sv b/tb/carbon_lrc_tb.sv
--- a/tb/carbon_lrc_tb.sv
+++ b/tb/carbon_lrc_tb.sv
@@ -117,6 +117,9 @@
   bit          service_on = 0;           // accepted descriptors reach a partition
   bit          service_unsure = 0;       // the power state may be changing
   int unsigned unsure_accepts = 0;
+  bit [DESC_BITS-1:0] unsure_taken [$];  // the descriptors of unsure_accepts
+  bit          unsure_served = 0;        // they may make events
+  bit [63:0]   unsure_events [$];
   bit          ready_high_expected = 0;  // out of service for certain
   bit          events_forbidden = 0;
   bit          events_ignored = 0;       // scan_mode let unreset partitions through
@@ -265,6 +268,7 @@
       $display("%0d accept %s", cycle, desc_text(d));
     if (service_unsure) begin
       unsure_accepts++;
+      unsure_taken.push_back(d);
       return;
     end
     if (!service_on) begin
@@ -280,6 +284,13 @@
     end
   endfunction
 
+  function automatic bit unsure_flow(bit [31:0] hash);
+    foreach (unsure_taken[i])
+      if (unsure_taken[i][D_HASH +: 32] == hash)
+        return 1;
+    return 0;
+  endfunction
+
   task automatic take_event(bit [63:0] e);
     pending_t p;
     bit [31:0] hash;
@@ -295,6 +306,10 @@
       return;
     end
     if (!pending.exists(hash) || pending[hash].size() == 0) begin
+      if (unsure_served && unsure_flow(hash)) begin
+        unsure_events.push_back(e);
+        return;
+      end
       fail($sformatf("unexpected event: %s", event_text(e)));
       return;
     end
@@ -1451,6 +1466,7 @@
       "resets": run_resets();
       "apb": run_apb();
       "idle": run_idle();
+      "drain_stall": run_drain_stall();
       default: then_name = test_name;
     endcase
     run_cases(then_name);
@@ -1463,12 +1479,19 @@
     for (int i = 0; i <= names.len(); i++) begin
       if (i == names.len() || names[i] == ",") begin
         if (i > start)
-          run_isolation(names.substr(start, i - 1));
+          run_case(names.substr(start, i - 1));
         start = i + 1;
       end
     end
   endtask
 
+  task automatic run_case(string name);
+    if (name == "drain_stall")
+      run_drain_stall();
+    else
+      run_isolation(name);
+  endtask
+
   // Peak load: every descriptor with four SACK blocks, partitions in turn
   task automatic run_workload();
     real rate;
@@ -2194,6 +2217,163 @@
     check_discards();
   endtask
 
+  // POWER_DOWN WITH THE INPUT HELD
+  // Spurious retransmissions with evt_ready low fill the event path until
+  // desc_ready falls with one descriptor offered, and CMD.POWER_DOWN is
+  // written while the input is still held. Every descriptor taken before the
+  // write must be served. The one taken during the write may be served or
+  // discarded, so its event is held aside until DISCARDS is read in OFF.
+  localparam int HELD_FLOWS = 64;
+  localparam int HELD_WAIT = 700;        // cycles from the hold to the write
+  localparam int HELD_DRAIN = 5000;      // cycles of DRAIN with evt_ready low
+  localparam int HELD_LATE = 16;         // descriptors sent after the write
+
+  task automatic run_drain_stall();
+    bit [31:0]   hashes [HELD_FLOWS];
+    bit [31:0]   discards_read;
+    int unsigned flow;
+    int unsigned start_accepted;
+    int unsigned start_events;
+    int unsigned start_discards;
+    int unsigned write_accepted;
+    int unsigned during;
+    int unsigned late;
+    int unsigned taken;
+    int unsigned served;
+    string       what;
+
+    what = "POWER_DOWN with the input held";
+    if (!core_reset_seen)
+      start_up();
+    else begin
+      core_reset();
+      settle_after_core_reset();
+    end
+    power_up();
+    evt_ready_percent = 100;
+    drive_enable = 1;
+    now_us = 32'h0010_0000;
+
+    phase("64 flows over the four partitions, each acknowledged and with data outstanding");
+    for (int i = 0; i < HELD_FLOWS; i++) begin
+      hashes[i] = make_hash(i % 4, 16 * (i / 4) + 3, 22'h3000 + 22'(i));
+      now_us += 2;
+      send(ack_desc(hashes[i], 32'h7000, now_us, 0, 0, 0, 8'd0));
+      send(data_desc(hashes[i], 32'h7000, 16'd1000, now_us + 1, 8'd0));
+    end
+    flush_sends();
+    drain_events();
+
+    phase("spurious retransmissions with evt_ready low until desc_ready holds the input");
+    evt_ready_percent = 0;
+    start_accepted = accepted;
+    start_events = events_seen;
+    start_discards = model.discards;
+    flow = 0;
+    ready_low_run = 0;
+    while (ready_low_run < 100 && accepted - start_accepted < 1000) begin
+      while (send_q.size() < 2) begin
+        now_us += 1;
+        send(data_desc(hashes[flow], 32'h6F9C, 16'd50, now_us, 8'd0));
+        flow = (flow + 1) % HELD_FLOWS;
+      end
+      @(negedge clk);
+    end
+    drive_enable = 0;
+    send_q.delete();
+    taken = accepted - start_accepted;
+    if (ready_low_run < 100)
+      fail($sformatf("%s: desc_ready never fell with evt_ready low", what));
+    if (taken < EVENT_BUFFER_DEPTH + PARTITIONS * (EVENT_CREDITS + DESC_CREDITS))
+      fail($sformatf("%s: only %0d descriptors taken before desc_ready fell", what, taken));
+    $display("%s: %0d retransmissions taken before desc_ready fell", what, taken);
+
+    phase("CMD.POWER_DOWN with the input held and evt_ready low");
+    idle_cycles(HELD_WAIT);
+    if (desc_valid !== 1'b1 || desc_ready !== 1'b0 || ready_low_run < HELD_WAIT)
+      fail($sformatf("%s: the input was not held when the write began", what));
+    write_accepted = accepted;
+    unsure_taken.delete();
+    unsure_events.delete();
+    unsure_accepts = 0;
+    unsure_served = 1;
+    service_unsure = 1;
+    apb_write(ADDR_CMD, CMD_DOWN);
+    service_on = 0;
+    service_unsure = 0;
+    ready_high_expected = 1;
+    during = accepted - write_accepted;
+
+    // Retransmissions of the same flows, which must all be discarded
+    drive_enable = 1;
+    for (int i = 0; i < HELD_LATE; i++) begin
+      now_us += 1;
+      send(data_desc(hashes[flow], 32'h6F9C, 16'd50, now_us, 8'd0), i % 3);
+      flow = (flow + 1) % HELD_FLOWS;
+    end
+    flush_sends();
+    late = accepted - write_accepted - during;
+
+    phase("DRAIN held with evt_ready low");
+    expect_status(ST_DRAIN, 1, 0, 0, 0, $sformatf("%s, evt_ready low", what));
+    expect_req_steady(1, HELD_DRAIN, $sformatf("%s, evt_ready low", what));
+    expect_status(ST_DRAIN, 1, 0, 0, 0, $sformatf("%s, %0d cycles later", what, HELD_DRAIN));
+    apb_read(ADDR_DISCARDS, discards_read);
+    if (discards_read < start_discards + late || discards_read > start_discards + late + during)
+      fail($sformatf("%s: DISCARDS read %0d in DRAIN, expected %0d for the descriptors taken after the write, plus up to %0d taken during it",
+                     what, discards_read - start_discards, late, during));
+
+    phase("evt_ready high until OFF");
+    evt_ready_percent = 100;
+    drain_events(2000);
+    foreach (pending[hash, i])
+      fail($sformatf("%s: event of a descriptor taken at cycle %0d, before the write, never left: %s",
+                     what, pending[hash][i].cycle, event_text(pending[hash][i].record)));
+    clear_expectations();
+    wait_state(ST_OFF, 1000);
+    if (pwr_req !== 1'b0)
+      fail("pwr_req high in OFF");
+    isolated = 1;
+    unsure_served = 0;
+
+    // DESCRIPTORS TAKEN DURING THE WRITE
+    foreach (unsure_taken[i]) begin
+      bit [63:0] e;
+      int found;
+      found = -1;
+      foreach (unsure_events[j])
+        if (found < 0 && unsure_events[j][43:12] == unsure_taken[i][D_HASH +: 32])
+          found = j;
+      if (found < 0)
+        model.discard();
+      else begin
+        if (!model.process(unsure_taken[i], e))
+          fail($sformatf("%s: event %s for a descriptor taken during the write, none expected", what,
+                         event_text(unsure_events[found])));
+        else if (e !== unsure_events[found])
+          fail($sformatf("%s: event %s for a descriptor taken during the write, expected %s", what,
+                         event_text(unsure_events[found]), event_text(e)));
+        unsure_events.delete(found);
+      end
+    end
+    foreach (unsure_events[j])
+      fail($sformatf("%s: unexpected event: %s", what, event_text(unsure_events[j])));
+
+    // COUNTS
+    apb_read(ADDR_DISCARDS, discards_read);
+    served = events_seen - start_events;
+    if (discards_read != model.discards)
+      fail($sformatf("%s: DISCARDS read %0d in OFF, expected %0d (%0d taken after the write, %0d during it without an event)",
+                     what, discards_read - start_discards, model.discards - start_discards, late,
+                     model.discards - start_discards - late));
+    if (served + discards_read - start_discards != accepted - start_accepted)
+      fail($sformatf("%s: %0d events and %0d discards for %0d descriptors", what, served,
+                     discards_read - start_discards, accepted - start_accepted));
+    check_counters('{0});
+    $display("%s: %0d descriptors taken before the write, %0d during it and %0d after it; %0d events, %0d discarded",
+             what, taken, during, late, served, discards_read - start_discards);
+  endtask
+
   // An access in the first pclk cycle after rst_n release may still see the
   // reset; if it is served, its data must be right. One begun once the pclk
   // side has seen the release is served normally.
