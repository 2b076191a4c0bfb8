diff -ruN a/tb/carbon_lrc_tb.sv b/tb/carbon_lrc_tb.sv
--- a/tb/carbon_lrc_tb.sv
+++ b/tb/carbon_lrc_tb.sv
@@ -42,9 +42,11 @@
   real         fall_ns = 900.0;
   real         rst_min_ns;
   real         presetn_min_ns;
+  string       then_name = "";            // cases run after the named test
 
   // PORTS
   logic                 clk = 0;
+  bit                   clk_stopped = 0;  // clk held low from its next edge
   logic                 pclk = 0;
   logic                 rst_n = 1;
   logic                 presetn = 1;
@@ -160,11 +162,12 @@
     void'($value$plusargs("rise_ns=%f", rise_ns));
     void'($value$plusargs("fall_ns=%f", fall_ns));
     void'($value$plusargs("period_ns=%f", clk_period));
+    void'($value$plusargs("then=%s", then_name));
     rst_min_ns = 4.0 * pclk_period + 16.0 * clk_period + 0.05;
     presetn_min_ns = 4.0 * pclk_period + 4.0 * clk_period + 0.05;
     lrc_traffic::seed(run_seed * 7919 + test_name.len());
     fork
-      forever #(clk_period / 2.0) clk = ~clk;
+      forever #(clk_period / 2.0) clk = ~clk & !clk_stopped;
       begin
         #(pclk_phase);
         forever #(pclk_period / 2.0) pclk = ~pclk;
@@ -1448,8 +1451,10 @@
       "resets": run_resets();
       "apb": run_apb();
       "idle": run_idle();
-      default: fail($sformatf("unknown test %s", test_name));
+      default: then_name = test_name;
     endcase
+    if (then_name != "")
+      run_isolation(then_name);
     finish_run();
   endtask
 
@@ -2486,4 +2491,384 @@
     check_discards();
   endtask
 
+  // ISOLATION IN TEST MODE
+  // With scan_mode high the clamps follow the rail term alone. It rises once
+  // pwr_good has been high across two clk edges and falls the moment pwr_good
+  // falls, whatever clk does. good_edges counts those edges.
+  int unsigned good_edges = 0;
+  bit          rail_watch = 0;           // checks of the isolation cases
+  bit          evt_watch = 0;            // no event may pass the clamps
+  bit          entry_watch = 0;          // events only through the rail term
+  bit          exit_watch = 0;           // clamps closed while pwr_req is low
+  bit          top_chains = 0;           // this view has the top's chains
+  string       rail_step = "";
+  int unsigned rail_patterns = 0;
+  int unsigned rail_cycles = 0;
+
+  // An event that the rail term lets in is seen on evt_valid with pwr_good
+  // high for seven clk edges at the earliest: two for the term, then the
+  // top's queue, merge and event buffer.
+  localparam int unsigned OPEN_EDGES = 7;
+
+  // The longest chain is 794 flops.
+  localparam int FILL_SHIFTS = 800;
+
+  always @(posedge clk) begin
+    if (rail_watch && rst_n === 1'b1 && evt_valid === 1'b1) begin
+      if (evt_watch)
+        fail($sformatf("%s: an event passed the partition clamps", rail_step));
+      else if (entry_watch && scan_mode === 1'b1 && good_edges < OPEN_EDGES)
+        fail($sformatf("%s: an event passed the partition clamps with pwr_good high for %0d clk edges",
+                       rail_step, good_edges));
+      else if (entry_watch && verbose)
+        $display("%s: event out with pwr_good high for %0d clk edges", rail_step, good_edges);
+    end
+    if (pwr_good !== 1'b1)
+      good_edges = 0;
+    else if (good_edges < 1000000)
+      good_edges++;
+    if (rail_watch)
+      rail_cycles++;
+  end
+
+  always @(negedge pwr_good)
+    good_edges = 0;
+
+  always @(scan_out)
+    if (scan_out[SCAN_CHAINS-1:2 * PARTITIONS] != 0)
+      top_chains = 1;
+
+  // The partition chain clamps drive scan_out[7:0] directly. The partition's
+  // RTL ties its chain outputs to 0, so these checks bite only on a view
+  // with the partition's chains stitched. A check runs 10 ps after any
+  // change, once the clamps have settled.
+  task automatic check_clamps();
+    bit [2 * PARTITIONS - 1:0] chains;
+    chains = scan_out[2 * PARTITIONS - 1:0];
+    if (!rail_watch)
+      return;
+    if (scan_mode === 1'b1 && pwr_req !== 1'b1)
+      fail($sformatf("%s: pwr_req low with scan_mode high", rail_step));
+    if (scan_mode === 1'b1 && good_edges < 2 && chains != 0)
+      fail($sformatf("%s: partition chain outputs %b pass the clamps with pwr_good high for %0d clk edges",
+                     rail_step, chains, good_edges));
+    if (scan_mode !== 1'b1 && exit_watch && pwr_req === 1'b0 && chains != 0)
+      fail($sformatf("%s: partition chain outputs %b pass the clamps with pwr_req low", rail_step, chains));
+  endtask
+
+  always @(scan_out or scan_mode or pwr_req or good_edges or rail_watch) begin
+    #0.01;
+    check_clamps();
+  end
+
+  // TEST MODE
+  // Entry: pwr_good high, then three clk edges before the first shift
+  task automatic wait_rail_term(int limit_cycles = 4000);
+    int waited;
+    waited = 0;
+    while (good_edges < 3 && waited < limit_cycles) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (good_edges < 3)
+      fail("pwr_good never rose for test mode");
+  endtask
+
+  task automatic raise_scan_mode();
+    @(negedge clk);
+    scan_mode = 1;
+    #0.3;
+    if (pwr_req !== 1'b1)
+      fail($sformatf("%s: pwr_req did not rise with scan_mode", rail_step));
+  endtask
+
+  // Random patterns through every chain, each shifted in and captured once.
+  // The first fills the longest chain, so that a view with the top's chains
+  // shows them on scan_out[11:8]. There the shifts load the top's registers,
+  // and no event is judged again until rst_n has acted.
+  task automatic scan_patterns(int patterns, int shifts);
+    bit watching;
+    bit ignoring;
+    watching = evt_watch;
+    ignoring = events_ignored;
+    evt_watch = 0;
+    events_ignored = 1;
+    for (int k = 0; k < patterns; k++) begin
+      @(negedge clk);
+      scan_en = 1;
+      repeat (k == 0 ? FILL_SHIFTS : shifts) begin
+        scan_in = SCAN_CHAINS'(random32());
+        @(negedge clk);
+      end
+      scan_en = 0;
+      rail_patterns++;
+      if (k == 0 && !top_chains) begin
+        evt_watch = watching;
+        events_ignored = ignoring;
+      end
+    end
+    @(negedge clk);
+  endtask
+
+  // Exit: rst_n for its minimum length with clk running and scan_mode high,
+  // then scan_mode low, which must close the clamps as pwr_req falls. presetn
+  // follows, since the shifts also load the APB port's registers.
+  task automatic leave_test_mode();
+    bit [2 * PARTITIONS - 1:0] chains;
+    scan_en = 0;
+    core_reset_assert();
+    #(rst_min_ns);
+    exit_watch = 1;
+    safe_moment();
+    scan_mode = 0;
+    #0.3;
+    chains = scan_out[2 * PARTITIONS - 1:0];
+    if (pwr_req !== 1'b0)
+      fail($sformatf("%s: pwr_req still high after scan_mode fell", rail_step));
+    if (chains != 0)
+      fail($sformatf("%s: partition chain outputs %b pass the clamps after scan_mode fell", rail_step, chains));
+    isolated = 1;
+    core_reset_release();
+    apb_reset();
+    events_ignored = 0;
+  endtask
+
+  // Starts clk again in its own phase, a rising edge first
+  task automatic restart_clk();
+    longint periods;
+    periods = longint'($realtime / clk_period - 0.5);
+    #((periods + 1) * clk_period - $realtime + 0.05);
+    clk_stopped = 0;
+  endtask
+
+  // PROBES
+  // A two-state simulation has no unknown partition outputs, so an event
+  // held in a stopped partition stands for them: a nonzero output that the
+  // clamps must keep from the top until the rail term rises. rst_n stops the
+  // partition's clock at one of two edges after the retransmission's
+  // accept, and the event is held at exactly one of them.
+  //
+  // The stopped-clock probe freezes the event by stopping clk instead, in
+  // test mode with the rail up, and pwr_good falls while clk is stopped. At
+  // one of the edges six and seven the partition has loaded the event and
+  // the top has not taken it, and it must stay out when clk runs again. At
+  // edge eight the top has taken it before the stop.
+  localparam int PROBE_ENTRY = 0;        // the regulator answers pwr_req
+  localparam int PROBE_RAIL_OFF = 1;     // pwr_good held low for a while
+  localparam int PROBE_STOPPED = 2;      // pwr_good falls with clk stopped
+  localparam int PROBE_GLITCH = 3;       // one-cycle pulses of pwr_good
+  localparam int PROBE_EXIT = 4;         // power-up, patterns, exit
+
+  function automatic string probe_name(int kind);
+    case (kind)
+      PROBE_ENTRY: return "entry from OFF";
+      PROBE_RAIL_OFF: return "ECO-1 rail held off in test mode entered from OFF";
+      PROBE_STOPPED: return "ECO-2 pwr_good falls with clk stopped";
+      PROBE_GLITCH: return "ECO-2 one-cycle glitches of pwr_good";
+      default: return "ECO-3 exit sequence after a power-up in test mode";
+    endcase
+  endfunction
+
+  task automatic probe(int kind, int part, int edge_number, output bit released);
+    bit [31:0]   hashes [PARTITIONS];
+    bit [31:0]   hash;
+    pending_t    held;
+
+    rail_step = probe_name(kind);
+    released = 0;
+    core_reset();
+    settle_after_core_reset();
+    power_up();
+    ready_high_expected = 0;
+    evt_ready_percent = 100;
+    drive_enable = 1;
+    hash = make_hash(part, below(256), 22'(random32()));
+    now_us += 100;
+    send(data_desc(hash, 32'd5000, 16'd1000, now_us));
+    flush_sends();
+    idle_cycles(40);
+    if (kind == PROBE_STOPPED) begin
+      raise_scan_mode();
+      idle_cycles(10);
+    end
+    send(data_desc(hash, 32'd5000, 16'd200, now_us + 1));
+    flush_sends();
+    if (!pending.exists(hash) || pending[hash].size() != 1) begin
+      fail($sformatf("partition %0d: the retransmission made no event in the model", part));
+      return;
+    end
+    held = pending[hash][0];
+
+    // STOPPED CLOCK
+    if (kind == PROBE_STOPPED) begin
+      while (cycle < held.cycle + edge_number)
+        @(negedge clk);
+      clk_stopped = 1;
+      #(2 * clk_period);
+      safe_moment();
+      force_good_low = 1;
+      #20.0;
+      restart_clk();
+      idle_cycles(40);
+      released = outstanding == 0;
+      leave_test_mode();
+      clear_expectations();
+      force_good_low = 0;
+      return;
+    end
+
+    // HELD EVENT
+    while (cycle < held.cycle + edge_number - 1)
+      @(negedge clk);
+    core_reset_assert();
+    #(rst_min_ns);
+    core_reset_release();
+    settle_after_core_reset();
+    ready_high_expected = 0;
+    pending[hash].push_back(held);
+    outstanding = 1;
+
+    // ENTRY
+    entry_watch = 1;
+    force_good_low = kind == PROBE_RAIL_OFF || kind == PROBE_GLITCH;
+    raise_scan_mode();
+    if (force_good_low) begin
+      wait_rail(1);
+      for (int k = 0; k < 6 && kind == PROBE_GLITCH; k++) begin
+        @(negedge clk);
+        #(0.06 + 0.19 * k);
+        force_good_low = 0;
+        #(clk_period);
+        force_good_low = 1;
+        idle_cycles(12);
+      end
+      #(kind == PROBE_RAIL_OFF ? 300.0 : 20.0);
+      safe_moment();
+      force_good_low = 0;
+    end
+    wait_rail_term();
+    for (int i = 0; i < 40 && outstanding > 0; i++)
+      @(negedge clk);
+    released = outstanding == 0;
+    entry_watch = 0;
+    clear_expectations();
+
+    // OPEN PHASE IN TEST MODE
+    // A power-up loads it, and events pass the open clamps.
+    if (kind == PROBE_EXIT) begin
+      rail_step = "ECO-3 power-up in test mode";
+      apb_write(ADDR_CMD, CMD_UP);
+      wait_state(ST_SERVING, 2000);
+      model.clear_tables();
+      service_on = 1;
+      now_us += 100;
+      for (int p = 0; p < PARTITIONS; p++) begin
+        hashes[p] = make_hash(p, below(256), 22'(random32()));
+        send(data_desc(hashes[p], 32'd5000, 16'd1000, now_us + p));
+      end
+      flush_sends();
+      idle_cycles(40);
+      for (int p = 0; p < PARTITIONS; p++)
+        send(data_desc(hashes[p], 32'd5000, 16'd300, now_us + 10 + p));
+      flush_sends();
+      drain_events();
+      scan_patterns(3, 30);
+      rail_step = probe_name(kind);
+    end
+
+    // EXIT
+    leave_test_mode();
+    if (kind == PROBE_EXIT) begin
+      evt_watch = 1;
+      settle_after_core_reset();
+      idle_cycles(50);
+      evt_watch = 0;
+    end
+  endtask
+
+  // ECO-1
+  // Events made while the rail falls in test mode entered from SERVING, with
+  // the open phase loaded, then random patterns.
+  task automatic rail_falls_in_service();
+    bit [31:0] hashes [PARTITIONS];
+
+    rail_step = "ECO-1 rail falls in test mode entered from SERVING";
+    core_reset();
+    settle_after_core_reset();
+    power_up();
+    ready_high_expected = 0;
+    drive_enable = 1;
+    now_us += 100;
+    for (int p = 0; p < PARTITIONS; p++) begin
+      hashes[p] = make_hash(p, below(256), 22'(random32()));
+      send(data_desc(hashes[p], 32'd5000, 16'd1000, now_us + p));
+    end
+    flush_sends();
+    idle_cycles(40);
+    raise_scan_mode();
+    idle_cycles(10);
+    safe_moment();
+    force_good_low = 1;
+    evt_watch = 1;
+    events_ignored = 1;
+    for (int round = 0; round < 4; round++)
+      for (int p = 0; p < PARTITIONS; p++)
+        send(data_desc(hashes[p], 32'd5000, 16'(200 + round), now_us + 10 + round));
+    flush_sends();
+    idle_cycles(100);
+    scan_patterns(4, 30);
+    idle_cycles(20);
+    evt_watch = 0;
+    leave_test_mode();
+    clear_expectations();
+    force_good_low = 0;
+  endtask
+
+  // CASES
+  // Each probe runs at both freeze edges, and the held event must come out
+  // exactly once over the two. The stopped-clock probe runs at three edges,
+  // and its event must come out at one or two of them.
+  task automatic run_isolation(string name);
+    int kinds [$];
+    int times;
+    bit released;
+
+    case (name)
+      "isolation": kinds = '{PROBE_ENTRY, PROBE_RAIL_OFF, PROBE_STOPPED, PROBE_GLITCH, PROBE_EXIT};
+      "scan_entry": kinds = '{PROBE_ENTRY};
+      "scan_rail_off": kinds = '{PROBE_RAIL_OFF};
+      "rail_stop": kinds = '{PROBE_STOPPED};
+      "rail_glitch": kinds = '{PROBE_GLITCH};
+      "scan_exit": kinds = '{PROBE_EXIT};
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+    if (!core_reset_seen)
+      start_up();
+    scan_noise = 0;
+    traffic_on = 0;
+    evt_ready_percent = 100;
+    events_forbidden = 0;
+    rail_watch = 1;
+
+    foreach (kinds[i]) begin
+      phase(probe_name(kinds[i]));
+      rail_cycles = 0;
+      rail_patterns = 0;
+      if (kinds[i] == PROBE_RAIL_OFF)
+        rail_falls_in_service();
+      times = 0;
+      for (int edge_number = 6; edge_number <= (kinds[i] == PROBE_STOPPED ? 8 : 7); edge_number++) begin
+        probe(kinds[i], (edge_number + i) % PARTITIONS, edge_number, released);
+        times += released;
+      end
+      if (kinds[i] == PROBE_STOPPED ? times == 0 || times == 3 : times != 1)
+        fail($sformatf("%s: the held event came out %0d times over the freeze edges", probe_name(kinds[i]), times));
+      $display("%s: every clamp held, %0d cycles, %0d scan patterns, the held event out %0d times",
+               probe_name(kinds[i]), rail_cycles, rail_patterns, times);
+    end
+    rail_watch = 0;
+    exit_watch = 0;
+    ready_high_expected = 0;
+  endtask
+
 endmodule
