diff -ruN a/tests/power/off_on_tb.sv b/tests/power/off_on_tb.sv
--- a/tests/power/off_on_tb.sv
+++ b/tests/power/off_on_tb.sv
@@ -1,4 +1,4 @@
-// Four-state run of the top netlist through a full VDD_FT off-on cycle, with the partition outputs unknown while isolated.
+// Four-state run of the top netlist through VDD_FT off-on cycles and test-mode entries and exits, with the partition outputs unknown while isolated.
 `timescale 1ns/1ps
 
 module off_on_tb;
@@ -37,6 +37,9 @@
   logic                   apb_pslverr;
   logic                   pwr_req;
   logic                   pwr_good = 0;
+  logic                   scan_en = 0;
+  logic                   scan_mode = 0;
+  logic [SCAN_CHAINS-1:0] scan_in = '0;
   logic [SCAN_CHAINS-1:0] scan_out;
 
   always #(CLK_NS / 2.0) clk = ~clk;
@@ -67,9 +70,9 @@
     .apb_pslverr (apb_pslverr),
     .pwr_req     (pwr_req),
     .pwr_good    (pwr_good),
-    .scan_en     (1'b0),
-    .scan_mode   (1'b0),
-    .scan_in     ('0),
+    .scan_en     (scan_en),
+    .scan_mode   (scan_mode),
+    .scan_in     (scan_in),
     .scan_out    (scan_out)
   );
 
@@ -305,12 +308,290 @@
     end
   endtask
 
+  // TEST MODE FROM OFF
+  // scan_mode rises in OFF and random data is shifted in while VDD_FT ramps,
+  // with the partition outputs unknown. Every clamp output must stay 0 until
+  // pwr_good has been high across two clk edges, whatever the shifted open
+  // phase, and every clamp must be open after the protocol's three edges.
+  localparam int RAIL_EDGES = 2;
+  localparam int PROTOCOL_EDGES = 3;
+
+  bit                entering = 0;
+  int unsigned       good_edges = 0;
+  int                opened_after = -1;
+  logic [CLAMPS-1:0] early = '0;
+  realtime           closed_at;
+  realtime           request_fall_at;
+
+  always @(posedge clk or negedge pwr_good) begin
+    if (pwr_good !== 1'b1) begin
+      good_edges = 0;
+    end else begin
+      good_edges++;
+    end
+  end
+
+  always @(clamp_output) begin
+    if (entering && good_edges < RAIL_EDGES) begin
+      for (int i = 0; i < CLAMPS; i++) begin
+        if (clamp_output[i] !== 1'b0 && !early[i]) begin
+          early[i] = 1;
+          if ($countones(early) <= 10) begin
+            $display("OFF-ON FAIL at %0.3f ns: clamp %s is %b in test mode, pwr_good %b after %0d edges", $realtime,
+                     CLAMP_NAMES[i], clamp_output[i], pwr_good, good_edges);
+          end
+        end
+      end
+    end
+  end
+
+  always @(clamp_enable) begin
+    if (entering && opened_after < 0 && clamp_enable === {CLAMPS{1'b1}}) begin
+      opened_after = pwr_good === 1'b1 ? int'(good_edges) : -2;
+    end
+    if (clamp_enable === {CLAMPS{1'b0}}) begin
+      closed_at = $realtime;
+    end
+  end
+
+  always @(negedge pwr_req) begin
+    request_fall_at = $realtime;
+  end
+
+  // rst_n for its minimum length of 4 pclk and 16 clk periods with
+  // scan_mode high, then scan_mode low. presetn goes with it, because the
+  // pclk chain has shifted the register file too.
+  task automatic exit_reset();
+    rst_n = 0;
+    presetn = 0;
+    repeat (4) @(negedge pclk);
+    repeat (16) @(negedge clk);
+    @(negedge pclk);
+    presetn = 1;
+    @(negedge clk);
+    rst_n = 1;
+    @(negedge clk);
+  endtask
+
+  task automatic test_mode_from_off();
+    int shifts;
+    int shut;
+    watching = 0;
+    if (clamp_output !== {CLAMPS{1'b0}}) begin
+      fail("a clamp output is not 0 in OFF before test mode");
+    end
+
+    // ENTRY
+    @(negedge clk);
+    entering = 1;
+    scan_mode = 1;
+    scan_en = 1;
+    shifts = 0;
+    while (good_edges < PROTOCOL_EDGES && shifts < 1000) begin
+      scan_in = SCAN_CHAINS'($urandom);
+      @(negedge clk);
+      shifts++;
+    end
+    scan_en = 0;
+    scan_in = '0;
+    entering = 0;
+    if (pwr_good !== 1'b1) begin
+      fail($sformatf("pwr_good never rose in test mode (pwr_req %b)", pwr_req));
+    end
+    if ($countones(early) != 0) begin
+      fail($sformatf("%0d of %0d clamps opened before pwr_good was high across %0d edges", $countones(early), CLAMPS,
+                     RAIL_EDGES));
+    end
+    shut = 0;
+    for (int i = 0; i < CLAMPS; i++) begin
+      shut += clamp_enable[i] !== 1'b1;
+    end
+    if (shut != 0) begin
+      fail($sformatf("%0d of %0d clamps not open %0d edges after pwr_good", shut, CLAMPS, PROTOCOL_EDGES));
+    end
+    $display("%0.1f ns: test mode from OFF, %0d shifts, %0d clamp outputs held at 0 until all opened %0d edges after pwr_good",
+             $realtime, shifts, CLAMPS - $countones(early), opened_after);
+
+    // EXIT
+    exit_reset();
+    scan_mode = 0;
+    #(1.0);
+    if (clamp_enable !== {CLAMPS{1'b0}} || pwr_req !== 1'b0) begin
+      fail($sformatf("test mode left with a clamp not shut or pwr_req %b", pwr_req));
+    end else if (closed_at > request_fall_at) begin
+      fail($sformatf("clamps shut at %0.3f ns, after pwr_req fell at %0.3f ns", closed_at, request_fall_at));
+    end
+    wait_state(ST_OFF, "off after test mode");
+    if (pwr_good !== 1'b0) begin
+      fail("pwr_good still high after test mode");
+    end
+    watching = 1;
+  endtask
+
+
+  // SCAN EXIT FROM THE OPEN PHASE
+  // The chains load open_q at 1 and pwr_req_q at 0, as an unload can leave
+  // them, and test mode is left by the protocol. Every clamp output must be
+  // 0 no later than pwr_req falls and stay 0 until the next power-up.
+  // +exit_order=mode_first lowers scan_mode before rst_n is asserted.
+  `include "exit_flops.svh"
+
+  string       exit_order = "reset_first";
+  bit          leaving = 0;
+  bit          request_fell = 0;
+  bit          exit_shut = 0;
+  realtime     shut_since;
+  realtime     exit_fall_at;
+  int unsigned exit_faults = 0;
+
+  initial begin
+    void'($value$plusargs("exit_order=%s", exit_order));
+    if (exit_order != "reset_first" && exit_order != "mode_first") begin
+      $fatal(1, "unknown exit order %s", exit_order);
+    end
+  end
+
+  function automatic int unsigned open_clamps();
+    int unsigned count;
+    count = 0;
+    for (int i = 0; i < CLAMPS; i++) begin
+      count += clamp_enable[i] !== 1'b0 || clamp_output[i] !== 1'b0;
+    end
+    return count;
+  endfunction
+
+  always @(clamp_enable or clamp_output) begin
+    if (leaving) begin
+      if (open_clamps() == 0 && !exit_shut) begin
+        shut_since = $realtime;
+      end
+      exit_shut = open_clamps() == 0;
+      if (request_fell && !exit_shut && $realtime > exit_fall_at) begin
+        exit_faults++;
+        if (exit_faults == 1) begin
+          fail($sformatf("%0d clamps not shut with output 0 at %0.3f ns, after pwr_req fell in the scan exit",
+                         open_clamps(), $realtime));
+        end
+      end
+    end
+  end
+
+  // The clamps are sampled just after the fall, once the netlist has settled.
+  always @(negedge pwr_req) begin
+    if (leaving && !request_fell) begin
+      request_fell = 1;
+      exit_fall_at = $realtime;
+      #(0.001);
+      if (open_clamps() != 0) begin
+        exit_faults++;
+        fail($sformatf("%0d of %0d clamps not shut with output 0 when pwr_req fell at %0.3f ns in the scan exit",
+                       open_clamps(), CLAMPS, exit_fall_at));
+      end
+    end
+  end
+
+  always @(posedge pwr_req) begin
+    if (leaving && request_fell) begin
+      leaving = 0;
+      if (exit_faults == 0) begin
+        $display("%0.1f ns: power-up, every clamp output 0 since pwr_req fell in the scan exit", $realtime);
+      end
+    end
+  end
+
+  // The flops' QN is read in OFF, where both registers are 0, so that the
+  // load holds whichever way synthesis mapped them. A chain bit reaches flop
+  // k through k inverting stages, plus the chain's start inverter.
+  task automatic scan_exit_from_open_phase();
+    logic                   open_off;
+    logic                   request_off;
+    logic [SCAN_CHAINS-1:0] bits;
+    logic                   open_bit;
+    logic                   request_bit;
+    int                     shifts;
+    int                     place;
+    watching = 0;
+    open_off = open_flop_qn;
+    request_off = request_flop_qn;
+    if ($isunknown({open_off, request_off}) || pwr_req !== 1'b0) begin
+      fail($sformatf("controller not at rest before the scan exit (QN %b %b, pwr_req %b)", open_off, request_off,
+                     pwr_req));
+    end
+
+    // ENTRY
+    @(negedge clk);
+    scan_mode = 1;
+    for (int n = 0; n < 1000 && pwr_good !== 1'b1; n++) begin
+      @(negedge clk);
+    end
+    if (pwr_good !== 1'b1) begin
+      fail($sformatf("pwr_good never rose in test mode (pwr_req %b)", pwr_req));
+    end
+    repeat (PROTOCOL_EDGES) @(posedge clk);
+    @(negedge clk);
+
+    // LOAD
+    shifts = OPEN_LENGTH > REQUEST_LENGTH ? OPEN_LENGTH : REQUEST_LENGTH;
+    scan_en = 1;
+    for (int n = 0; n < shifts; n++) begin
+      bits = SCAN_CHAINS'($urandom);
+      place = shifts - 1 - n;
+      if (place == OPEN_PLACE) begin
+        open_bit = open_off ^ OPEN_START_INVERTER ^ place[0];
+        bits[OPEN_CHAIN] = open_bit;
+      end
+      if (place == REQUEST_PLACE) begin
+        request_bit = ~request_off ^ REQUEST_START_INVERTER ^ place[0];
+        bits[REQUEST_CHAIN] = request_bit;
+      end
+      scan_in = bits;
+      @(negedge clk);
+    end
+    scan_en = 0;
+    scan_in = '0;
+    if (open_flop_qn !== ~open_off || request_flop_qn !== request_off) begin
+      fail($sformatf("scan load gave QN %b on open_q and %b on pwr_req_q, expected %b and %b", open_flop_qn,
+                     request_flop_qn, ~open_off, request_off));
+    end else begin
+      $display("%0.1f ns: scan load, open_q 1 at chain %0d bit %0d (shifted in as %b), pwr_req_q 0 at chain %0d bit %0d (%b)",
+               $realtime, OPEN_CHAIN, OPEN_PLACE, open_bit, REQUEST_CHAIN, REQUEST_PLACE, request_bit);
+    end
+
+    // EXIT
+    leaving = 1;
+    exit_shut = open_clamps() == 0;
+    shut_since = $realtime;
+    if (exit_order == "mode_first") begin
+      scan_mode = 0;
+      @(negedge clk);
+    end
+    exit_reset();
+    scan_mode = 0;
+    #(1.0);
+    if (!request_fell) begin
+      fail("pwr_req did not fall in the scan exit");
+    end else if (open_clamps() != 0 || shut_since > exit_fall_at) begin
+      if (exit_faults == 0) begin
+        fail($sformatf("%0d clamps not shut with output 0 after the scan exit, or shut only after pwr_req fell",
+                       open_clamps()));
+      end
+    end else if (exit_faults == 0) begin
+      $display("%0.1f ns: scan exit by %s, clamps shut at %0.3f ns, pwr_req fell at %0.3f ns", $realtime, exit_order,
+               shut_since, exit_fall_at);
+    end
+    wait_state(ST_OFF, "off after the scan exit");
+    if (pwr_good !== 1'b0) begin
+      fail("pwr_good still high after the scan exit");
+    end
+    watching = 1;
+  endtask
+
   // RESULT
   task automatic finish_run();
     $display("off-on: %0d isolations, %0d releases, %0d events, %0d clamp cells watched", isolations, releases,
              events, CLAMPS);
-    if (isolations != 2 || releases != 2) begin
-      fail($sformatf("%0d isolations and %0d releases, expected 2 of each", isolations, releases));
+    if (isolations != 4 || releases != 4) begin
+      fail($sformatf("%0d isolations and %0d releases, expected 4 of each", isolations, releases));
     end
     errors += unknown_record::report("OFF-ON FAIL");
     if (errors == 0) begin
@@ -341,6 +622,8 @@
     if (pwr_req !== 1'b0 || pwr_good !== 1'b0) begin
       fail($sformatf("rail not off: pwr_req %b pwr_good %b", pwr_req, pwr_good));
     end
+    test_mode_from_off();
+    scan_exit_from_open_phase();
     command(32'd1);
     wait_state(ST_SERVING, "serving after the second power-up");
     retransmissions(32'h0000_2000);
@@ -350,7 +633,7 @@
   end
 
   initial begin
-    #(50_000.0);
+    #(60_000.0);
     $error("OFF-ON FAILED: the run did not end");
     $finish;
   end
diff -ruN a/tests/scan/top_scan_tb.sv b/tests/scan/top_scan_tb.sv
--- a/tests/scan/top_scan_tb.sv
+++ b/tests/scan/top_scan_tb.sv
@@ -1,4 +1,4 @@
-// Scan shift and one capture of the top netlist with its partitions, through all twelve chains.
+// Test-mode entry from OFF by the protocol, scan shift and one capture of the top netlist with its partitions, through all twelve chains.
 `timescale 1ns/1ps
 
 module top_scan_tb;
@@ -6,8 +6,11 @@
   import carbon_lrc_pkg::*;
 
   localparam real SHIFT_NS = 10.0;
+  localparam real RISE_NS = 180.0;             // regulator delay
 
   logic                   clk = 0;
+  logic                   rst_n = 0;
+  logic                   pwr_good = 0;
   logic                   scan_en = 0;
   logic                   scan_mode = 0;
   logic                   start = 0;
@@ -32,8 +35,8 @@
   carbon_lrc dut (
     .clk         (clk),
     .pclk        (clk),
-    .rst_n       (1'b1),
-    .presetn     (1'b1),
+    .rst_n       (rst_n),
+    .presetn     (rst_n),
     .desc_valid  (1'b0),
     .desc_ready  (desc_ready),
     .desc_data   ('0),
@@ -49,7 +52,7 @@
     .apb_pready  (apb_pready),
     .apb_pslverr (apb_pslverr),
     .pwr_req     (pwr_req),
-    .pwr_good    (1'b1),
+    .pwr_good    (pwr_good),
     .scan_en     (scan_en),
     .scan_mode   (scan_mode),
     .scan_in     (scan_in),
@@ -69,6 +72,13 @@
 
   assign scan_in = unload ? '0 : stream_in;
 
+  always @(posedge pwr_req) begin
+    #(RISE_NS);
+    if (pwr_req === 1'b1) begin
+      pwr_good = 1;
+    end
+  end
+
   // TEST MODE HOLDS
   // From the first shift on, through capture and unload, the rail request
   // stays up and every clamp stays open.
@@ -87,8 +97,10 @@
   end
 
   int unsigned longest;
+  int unsigned rail_edges = 3;
 
   initial begin
+    void'($value$plusargs("rail_edges=%d", rail_edges));
     longest = 0;
     for (int c = 0; c < SCAN_CHAINS; c++) begin
       int unsigned length;
@@ -96,9 +108,28 @@
       if (length > longest) longest = length;
     end
 
-    // SHIFT
+    // RESET
+    // The controller starts in OFF with the rail down.
     #(SHIFT_NS * 0.3);
+    repeat (16) @(negedge clk);
+    rst_n = 1;
+    repeat (4) @(negedge clk);
+
+    // ENTRY
+    // scan_mode raises pwr_req, and shift starts only after pwr_good has been
+    // high for the protocol's edges, counted from pwr_good alone.
     scan_mode = 1;
+    for (int n = 0; n < 100 && pwr_good !== 1'b1; n++) begin
+      @(negedge clk);
+    end
+    if (pwr_good !== 1'b1) begin
+      faults++;
+      $display("SCAN FAIL at %0.1f ns: pwr_good never rose, pwr_req is %b", $realtime, pwr_req);
+    end
+    repeat (rail_edges) @(posedge clk);
+    $display("entry: scan_mode high from OFF, shift after %0d clk edges with pwr_good high", rail_edges);
+
+    // SHIFT
     scan_en = 1;
     start = 1;
     wait (done);
