diff -ruN a/tests/power/exit_cases_tb.sv b/tests/power/exit_cases_tb.sv
--- a/tests/power/exit_cases_tb.sv
+++ b/tests/power/exit_cases_tb.sv
@@ -0,0 +1,676 @@
+// Four-state runs of the top netlist through wrong-order scan exits and falls of pwr_good, with the partition outputs unknown while VDD_FT is off or ramping.
+`timescale 1ns/1ps
+
+module exit_cases_tb;
+
+  import carbon_lrc_pkg::*;
+
+  localparam real CLK_NS = 1.176;
+  localparam real PCLK_NS = 10.0;
+  localparam real PCLK_PHASE_NS = 3.37;
+  localparam real RISE_NS = 180.0;             // regulator delays
+  localparam real FALL_NS = 900.0;
+  localparam real SETTLE_NS = 0.001;
+  localparam real FAULT_NS = 200.0;
+  localparam real CASE_LIMIT_NS = 15_000.0;
+
+  localparam bit [11:0] ADDR_CMD = 12'h004;
+  localparam bit [11:0] ADDR_STATUS = 12'h008;
+  localparam int PROTOCOL_EDGES = 3;
+  localparam int RESTART_EDGES = 8;
+  localparam int SETTLE_EDGES = 20;
+
+  // Controller states
+  localparam bit [2:0] ST_OFF = 3'd0;
+  localparam bit [2:0] ST_RESET = 3'd2;
+  localparam bit [2:0] ST_CLEAR = 3'd3;
+  localparam bit [2:0] ST_SERVING = 3'd4;
+  localparam bit [2:0] ST_DRAIN = 3'd5;
+  localparam bit [2:0] ST_DOWN_WAIT = 3'd6;
+
+  // PORTS
+  logic                   clk = 0;
+  logic                   pclk = 0;
+  logic                   rst_n = 0;
+  logic                   presetn = 0;
+  logic                   desc_ready;
+  logic                   evt_valid;
+  logic [63:0]            evt_data;
+  logic                   apb_psel = 0;
+  logic                   apb_penable = 0;
+  logic                   apb_pwrite = 0;
+  logic [11:0]            apb_paddr = '0;
+  logic [31:0]            apb_pwdata = '0;
+  logic [31:0]            apb_prdata;
+  logic                   apb_pready;
+  logic                   apb_pslverr;
+  logic                   pwr_req;
+  logic                   regulator_good = 0;
+  bit                     rail_dip = 0;
+  wire                    pwr_good = regulator_good & ~rail_dip;
+  logic                   scan_en = 0;
+  logic                   scan_mode = 0;
+  logic [SCAN_CHAINS-1:0] scan_in = '0;
+  logic [SCAN_CHAINS-1:0] scan_out;
+
+  // CLOCKS
+  // clk stops low while clk_running is clear and starts again on its grid.
+  bit clk_running = 1;
+
+  always begin
+    #(CLK_NS / 2.0);
+    if (clk_running || clk) begin
+      clk = ~clk;
+    end
+  end
+
+  initial begin
+    #(PCLK_PHASE_NS);
+    forever #(PCLK_NS / 2.0) pclk = ~pclk;
+  end
+
+  carbon_lrc dut (
+    .clk         (clk),
+    .pclk        (pclk),
+    .rst_n       (rst_n),
+    .presetn     (presetn),
+    .desc_valid  (1'b0),
+    .desc_ready  (desc_ready),
+    .desc_data   ('0),
+    .evt_valid   (evt_valid),
+    .evt_ready   (1'b1),
+    .evt_data    (evt_data),
+    .apb_psel    (apb_psel),
+    .apb_penable (apb_penable),
+    .apb_pwrite  (apb_pwrite),
+    .apb_paddr   (apb_paddr),
+    .apb_pwdata  (apb_pwdata),
+    .apb_prdata  (apb_prdata),
+    .apb_pready  (apb_pready),
+    .apb_pslverr (apb_pslverr),
+    .pwr_req     (pwr_req),
+    .pwr_good    (pwr_good),
+    .scan_en     (scan_en),
+    .scan_mode   (scan_mode),
+    .scan_in     (scan_in),
+    .scan_out    (scan_out)
+  );
+
+  `include "netlist_probes.svh"
+  `include "exit_flops.svh"
+
+  // The rail term, at the input of the kept AND of the chain clamps
+  wire rail_term = dut.\u_power.u_rail_and.u_cell .A;
+
+  // REGULATOR
+  // pwr_good follows pwr_req after a delay, and a change of pwr_req before the
+  // delay has passed cancels the pending one. A dip pulls pwr_good low
+  // whatever the request.
+  int unsigned rail_change = 0;
+
+  always @(pwr_req) begin
+    rail_change++;
+    fork
+      begin
+        automatic int unsigned change = rail_change;
+        automatic logic target = pwr_req;
+        #(target === 1'b1 ? RISE_NS : FALL_NS);
+        if (change == rail_change) begin
+          regulator_good = target === 1'b1;
+        end
+      end
+    join_none
+  end
+
+  // RAIL
+  // VDD_FT is on only while pwr_req and pwr_good are both high. While they
+  // differ the rail ramps or has dipped, and then, as when it is off, every
+  // output of every partition is unknown.
+  bit rail_live = 0;
+
+  initial begin
+    isolate_partitions();
+    forever begin
+      @(pwr_req or pwr_good);
+      if ((pwr_req === 1'b1 && pwr_good === 1'b1) != rail_live) begin
+        rail_live = !rail_live;
+        if (rail_live) begin
+          release_partitions();
+        end else begin
+          isolate_partitions();
+        end
+      end
+    end
+  end
+
+  function automatic string rail_state();
+    if (rail_live) begin
+      return "on";
+    end else if (pwr_req === 1'b1) begin
+      return rail_dip ? "dipped" : "ramping up";
+    end else if (pwr_good === 1'b1) begin
+      return "ramping down";
+    end
+    return "off";
+  endfunction
+
+  // CLAMPS
+  // The chain outputs are the top bits of each partition's clamp.
+  localparam int CLAMP_WIDTH = PART_CHAINS + PART_EVENT_BITS + 3;
+
+  function automatic int clamp_bit(string name);
+    int open_at;
+    int value;
+    open_at = -1;
+    for (int i = 0; i + 8 <= name.len(); i++) begin
+      if (name.substr(i, i + 7) == "gen_bit[") begin
+        open_at = i + 8;
+        break;
+      end
+    end
+    if (open_at < 0) begin
+      $fatal(1, "clamp %s has no gen_bit index", name);
+    end
+    value = 0;
+    for (int i = open_at; i < name.len() && name[i] != "]"; i++) begin
+      if (name[i] < "0" || name[i] > "9") begin
+        $fatal(1, "clamp %s has no gen_bit index", name);
+      end
+      value = value * 10 + (name[i] - "0");
+    end
+    return value;
+  endfunction
+
+  int unsigned chain_clamps = 0;
+
+  initial begin
+    for (int i = 0; i < CLAMPS; i++) begin
+      chain_clamps += clamp_bit(CLAMP_NAMES[i]) >= CLAMP_WIDTH - PART_CHAINS;
+    end
+    if (CLAMPS != PARTITIONS * CLAMP_WIDTH || chain_clamps != PARTITIONS * PART_CHAINS) begin
+      $fatal(1, "%0d clamps with %0d on chain outputs, expected %0d with %0d", CLAMPS, chain_clamps,
+             PARTITIONS * CLAMP_WIDTH, PARTITIONS * PART_CHAINS);
+    end
+  end
+
+  // JUDGE
+  // Each change is judged once the zero-delay netlist has settled, and the
+  // first fault of a case is kept with its clamp and time.
+  bit    judging = 0;
+  string case_name = "";
+  string case_fault = "";
+
+  function automatic void judge();
+    int    first;
+    int    count;
+    string what;
+    if (!judging) begin
+      return;
+    end
+    first = -1;
+    count = 0;
+    if (!rail_live && $isunknown(clamp_output)) begin
+      for (int i = 0; i < CLAMPS; i++) begin
+        if ($isunknown(clamp_output[i])) begin
+          first = first < 0 ? i : first;
+          count++;
+        end
+      end
+      what = $sformatf("passed with the rail %s", rail_state());
+    end else if ((pwr_req !== 1'b1 || rail_term !== 1'b1) && clamp_output !== '0) begin
+      for (int i = 0; i < CLAMPS; i++) begin
+        if (clamp_output[i] !== 1'b0) begin
+          first = first < 0 ? i : first;
+          count++;
+        end
+      end
+      what = $sformatf("while pwr_req is %b and the rail term %b", pwr_req, rail_term);
+    end
+    if (first >= 0 && case_fault == "") begin
+      case_fault = $sformatf("FAIL at %0.3f ns: clamp %s output %b %s, %0d of %0d clamps", $realtime,
+                             CLAMP_NAMES[first], clamp_output[first], what, count, CLAMPS);
+    end
+  endfunction
+
+  always @(clamp_output or pwr_req or rail_term or rail_live) begin
+    fork
+      begin
+        #(SETTLE_NS);
+        judge();
+      end
+    join_none
+  end
+
+  // CASES
+  localparam int EXIT = 0;
+  localparam int FALL = 1;
+  localparam int PULSE = 2;
+
+  typedef struct {
+    string    name;
+    int       kind;
+    bit [2:0] state;       // loaded controller state
+    bit       open;        // loaded open_q
+    bit       request;     // loaded pwr_req_q
+    byte      clock;       // a runs, b and c restart before and after rst_n, s stops
+    real      pulse_ns;
+    int       seed;
+  } case_t;
+
+  case_t all_cases[$];
+  case_t chosen[$];
+  int    current = 0;
+  int    failed = 0;
+
+  function automatic void add_case(string name, int kind, bit [2:0] state, bit open, bit request, byte clock,
+                                   real pulse_ns);
+    case_t c;
+    c.name = name;
+    c.kind = kind;
+    c.state = state;
+    c.open = open;
+    c.request = request;
+    c.clock = clock;
+    c.pulse_ns = pulse_ns;
+    c.seed = all_cases.size() + 1;
+    all_cases.push_back(c);
+  endfunction
+
+  function automatic void list_cases();
+    bit [2:0] states [2] = '{ST_SERVING, ST_DOWN_WAIT};
+    string    state_names [2] = '{"serving", "down-wait"};
+    byte      clocks [3] = '{"a", "b", "c"};
+    for (int s = 0; s < 2; s++) begin
+      for (int load = 0; load < 4; load++) begin
+        for (int k = 0; k < 3; k++) begin
+          add_case($sformatf("exit-%s-%b%b-%c", state_names[s], load[1], load[0], clocks[k]), EXIT, states[s], load[1],
+                   load[0], clocks[k], 0.0);
+        end
+      end
+    end
+    add_case("good-fall-clk-running", FALL, ST_SERVING, 1, 1, "a", 0.0);
+    add_case("good-fall-clk-stopped", FALL, ST_SERVING, 1, 1, "s", 0.0);
+    add_case("good-pulse-half", PULSE, ST_SERVING, 1, 1, "a", 0.35);
+    add_case("good-pulse-1", PULSE, ST_SERVING, 1, 1, "a", CLK_NS);
+    add_case("good-pulse-2", PULSE, ST_SERVING, 1, 1, "a", 2.0 * CLK_NS);
+  endfunction
+
+  // +cases=NAME,NAME,... runs those cases in that order, and every case runs
+  // without it.
+  function automatic void choose_cases();
+    string list;
+    string name;
+    bit    found;
+    if (!$value$plusargs("cases=%s", list)) begin
+      chosen = all_cases;
+      return;
+    end
+    list = {list, ","};
+    name = "";
+    for (int i = 0; i < list.len(); i++) begin
+      if (list[i] != ",") begin
+        name = {name, string'(list[i])};
+      end else if (name != "") begin
+        found = 0;
+        foreach (all_cases[k]) begin
+          if (all_cases[k].name == name) begin
+            chosen.push_back(all_cases[k]);
+            found = 1;
+          end
+        end
+        if (!found) begin
+          $fatal(1, "unknown case %s", name);
+        end
+        name = "";
+      end
+    end
+    if (chosen.size() == 0) begin
+      $fatal(1, "no case in +cases=%s", list);
+    end
+  endfunction
+
+  task automatic note(string message);
+    $display("%0.1f ns: %s: %s", $realtime, case_name, message);
+  endtask
+
+  // RESULT
+  task automatic verdict();
+    if (case_fault == "") begin
+      $display("exit case %s: PASS", case_name);
+    end else begin
+      $display("exit case %s: %s", case_name, case_fault);
+      failed++;
+    end
+  endtask
+
+  task automatic finish_run();
+    $display("exit cases: %0d of %0d failed, %0d clamps watched (%0d functional, %0d chain)", failed, chosen.size(),
+             CLAMPS, CLAMPS - chain_clamps, chain_clamps);
+    if (failed == 0) begin
+      $display("EXIT CASES PASSED");
+    end else begin
+      $error("EXIT CASES FAILED: %0d of %0d cases", failed, chosen.size());
+    end
+    $finish;
+  endtask
+
+  // A bench step that goes wrong fails its case, and the cases after it are
+  // not run.
+  task automatic abort_run(string message);
+    if (case_fault == "") begin
+      case_fault = $sformatf("FAIL at %0.3f ns: %s", $realtime, message);
+    end
+    verdict();
+    for (int i = current + 1; i < chosen.size(); i++) begin
+      $display("exit case %s: FAIL: not run after the fault of %s", chosen[i].name, case_name);
+      failed++;
+    end
+    finish_run();
+  endtask
+
+  // APB
+  task automatic apb_access(bit write, bit [11:0] addr, bit [31:0] wdata, output bit [31:0] rdata);
+    int waits;
+    @(negedge pclk);
+    apb_psel = 1;
+    apb_penable = 0;
+    apb_pwrite = write;
+    apb_paddr = addr;
+    apb_pwdata = wdata;
+    @(negedge pclk);
+    apb_penable = 1;
+    waits = 0;
+    do begin
+      @(posedge pclk);
+      waits++;
+    end while (apb_pready !== 1'b1 && waits < 200);
+    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
+      abort_run($sformatf("APB access to %03h ended with pready %b and pslverr %b", addr, apb_pready, apb_pslverr));
+    end
+    rdata = apb_prdata;
+    @(negedge pclk);
+    apb_psel = 0;
+    apb_penable = 0;
+    apb_pwrite = 0;
+  endtask
+
+  task automatic command(bit [31:0] value);
+    bit [31:0] unused;
+    apb_access(1, ADDR_CMD, value, unused);
+  endtask
+
+  task automatic wait_state(bit [2:0] state, string what);
+    bit [31:0] status;
+    int reads;
+    reads = 0;
+    do begin
+      apb_access(0, ADDR_STATUS, 0, status);
+      reads++;
+    end while (status[2:0] !== state && reads < 60);
+    if (status[2:0] !== state) begin
+      abort_run($sformatf("%s: power state %0d never reached (STATUS %h)", what, state, status));
+    end
+    note($sformatf("%s, STATUS %h", what, status));
+  endtask
+
+  // LOADED FLOPS
+  // The controller's registers and the command pulses of the APB bridge. Their
+  // QN is read in OFF after reset, where every one of them is 0, so that a
+  // load holds whichever way synthesis mapped them.
+  localparam int LOADED = 14;
+  localparam string LOAD_NAMES [LOADED] = '{"open_q", "pwr_req_q", "state[0]", "state[1]", "state[2]", "part_rst_n_q",
+    "steer_q", "gate_phase_q", "clear_start_q", "drain_idle_q", "kept_up", "kept_down", "cmd_up_q", "cmd_down_q"};
+  localparam int LOAD_CHAIN [LOADED] = '{OPEN_CHAIN, REQUEST_CHAIN, STATE0_CHAIN, STATE1_CHAIN, STATE2_CHAIN,
+    PART_RESET_CHAIN, STEER_CHAIN, GATE_PHASE_CHAIN, CLEAR_START_CHAIN, DRAIN_IDLE_CHAIN, KEPT_UP_CHAIN,
+    KEPT_DOWN_CHAIN, CMD_UP_CHAIN, CMD_DOWN_CHAIN};
+  localparam int LOAD_PLACE [LOADED] = '{OPEN_PLACE, REQUEST_PLACE, STATE0_PLACE, STATE1_PLACE, STATE2_PLACE,
+    PART_RESET_PLACE, STEER_PLACE, GATE_PHASE_PLACE, CLEAR_START_PLACE, DRAIN_IDLE_PLACE, KEPT_UP_PLACE,
+    KEPT_DOWN_PLACE, CMD_UP_PLACE, CMD_DOWN_PLACE};
+  localparam bit LOAD_START_INVERTER [LOADED] = '{OPEN_START_INVERTER, REQUEST_START_INVERTER,
+    STATE0_START_INVERTER, STATE1_START_INVERTER, STATE2_START_INVERTER, PART_RESET_START_INVERTER,
+    STEER_START_INVERTER, GATE_PHASE_START_INVERTER, CLEAR_START_START_INVERTER, DRAIN_IDLE_START_INVERTER,
+    KEPT_UP_START_INVERTER, KEPT_DOWN_START_INVERTER, CMD_UP_START_INVERTER, CMD_DOWN_START_INVERTER};
+
+  wire [LOADED-1:0] load_qn = {cmd_down_flop_qn, cmd_up_flop_qn, kept_down_flop_qn, kept_up_flop_qn,
+    drain_idle_flop_qn, clear_start_flop_qn, gate_phase_flop_qn, steer_flop_qn, part_reset_flop_qn, state2_flop_qn,
+    state1_flop_qn, state0_flop_qn, request_flop_qn, open_flop_qn};
+  logic [LOADED-1:0] off_qn;
+
+  // The values of a settled state, with the open phase and rail request given
+  function automatic bit [LOADED-1:0] state_values(bit [2:0] state, bit open, bit request);
+    bit [LOADED-1:0] values;
+    values = '0;
+    values[0] = open;
+    values[1] = request;
+    values[4:2] = state;
+    values[5] = state inside {ST_CLEAR, ST_SERVING, ST_DRAIN};
+    values[6] = state == ST_SERVING;
+    values[7] = state inside {ST_RESET, ST_CLEAR};
+    return values;
+  endfunction
+
+  task automatic check_flops(bit [LOADED-1:0] values, string where);
+    for (int k = 0; k < LOADED; k++) begin
+      if (load_qn[k] !== (off_qn[k] ^ values[k])) begin
+        abort_run($sformatf("%s: QN %b on u_%s.%s, expected %b", where, load_qn[k], k >= 12 ? "apb" : "power",
+                            LOAD_NAMES[k], off_qn[k] ^ values[k]));
+      end
+    end
+  endtask
+
+  // The other chain bits come from a generator seeded by the case, so that
+  // each case loads the same pattern in every run.
+  bit [31:0] pattern;
+
+  function automatic bit [31:0] next_pattern();
+    pattern ^= pattern << 13;
+    pattern ^= pattern >> 17;
+    pattern ^= pattern << 5;
+    return pattern;
+  endfunction
+
+  // A chain bit reaches the flop at place k through k inverting stages, plus
+  // the chain's start inverter.
+  task automatic load_chains(bit [LOADED-1:0] values, int seed);
+    logic [SCAN_CHAINS-1:0] bits;
+    int                     shifts;
+    int                     place;
+    shifts = 0;
+    for (int k = 0; k < LOADED; k++) begin
+      shifts = LOAD_PLACE[k] >= shifts ? LOAD_PLACE[k] + 1 : shifts;
+    end
+    pattern = 32'h9e37_79b9 * seed;
+    scan_en = 1;
+    for (int n = 0; n < shifts; n++) begin
+      bits = SCAN_CHAINS'(next_pattern());
+      place = shifts - 1 - n;
+      for (int k = 0; k < LOADED; k++) begin
+        if (LOAD_PLACE[k] == place) begin
+          bits[LOAD_CHAIN[k]] = ~(off_qn[k] ^ values[k]) ^ LOAD_START_INVERTER[k] ^ place[0];
+        end
+      end
+      scan_in = bits;
+      @(negedge clk);
+    end
+    scan_en = 0;
+    scan_in = '0;
+  endtask
+
+  // STEPS
+  task automatic power_up();
+    command(32'd1);
+    wait_state(ST_SERVING, "serving");
+    check_flops(state_values(ST_SERVING, 1, 1), "in SERVING");
+  endtask
+
+  // rst_n and presetn low for 4 pclk and 16 clk periods. With restart set, clk
+  // is stopped and starts again once both are low.
+  task automatic reset_top(bit restart);
+    rst_n = 0;
+    presetn = 0;
+    if (restart) begin
+      #(10.0);
+      note("clk restarted after rst_n");
+      clk_running = 1;
+    end
+    repeat (4) @(negedge pclk);
+    repeat (16) @(negedge clk);
+    @(negedge pclk);
+    presetn = 1;
+    @(negedge clk);
+    rst_n = 1;
+    @(negedge clk);
+  endtask
+
+  // Every case ends in OFF with the regulator off, and no dip.
+  task automatic wait_off();
+    realtime since;
+    wait_state(ST_OFF, "off");
+    since = $realtime;
+    while (regulator_good !== 1'b0 && $realtime - since < FALL_NS + 100.0) begin
+      #(1.0);
+    end
+    if (regulator_good !== 1'b0 || pwr_req !== 1'b0) begin
+      abort_run($sformatf("rail not off in OFF: pwr_req %b, regulator pwr_good %b", pwr_req, regulator_good));
+    end
+    rail_dip = 0;
+  endtask
+
+  // clk stays stopped until pwr_good has been low for 20 ns, or for as long as
+  // the regulator takes to fall, where pwr_req stays high.
+  task automatic wait_rail_off();
+    realtime since;
+    since = $realtime;
+    while (pwr_good !== 1'b0 && $realtime - since < FALL_NS + 100.0) begin
+      #(1.0);
+    end
+    if (pwr_good === 1'b0) begin
+      #(20.0);
+      note($sformatf("rail %s with clk stopped, pwr_req %b", rail_state(), pwr_req));
+    end else begin
+      note($sformatf("rail still %s after %0.1f ns with clk stopped, pwr_req %b", rail_state(), $realtime - since,
+                     pwr_req));
+    end
+  endtask
+
+  // WRONG-ORDER EXIT
+  // From SERVING with the rail up, test mode is entered and the controller is
+  // loaded through the chains. scan_mode then falls before rst_n is asserted.
+  task automatic wrong_order_exit(case_t c);
+    bit [LOADED-1:0] values;
+    power_up();
+
+    @(negedge clk);
+    scan_mode = 1;
+    repeat (PROTOCOL_EDGES) @(posedge clk);
+    @(negedge clk);
+    if (pwr_good !== 1'b1 || rail_term !== 1'b1) begin
+      abort_run($sformatf("rail not up in test mode: pwr_good %b, rail term %b", pwr_good, rail_term));
+    end
+
+    values = state_values(c.state, c.open, c.request);
+    load_chains(values, c.seed);
+    check_flops(values, "after the scan load");
+    note($sformatf("scan load of state %0d, open_q %b, pwr_req_q %b", c.state, c.open, c.request));
+
+    scan_mode = 0;
+    if (c.clock == "a") begin
+      @(negedge clk);
+      reset_top(0);
+    end else begin
+      clk_running = 0;
+      wait_rail_off();
+      if (c.clock == "b") begin
+        note("clk restarted before rst_n");
+        clk_running = 1;
+        repeat (RESTART_EDGES) @(posedge clk);
+        @(negedge clk);
+        reset_top(0);
+      end else begin
+        reset_top(1);
+      end
+    end
+    wait_off();
+  endtask
+
+  // FALL OF PWR_GOOD
+  // The rail collapses in SERVING and pwr_good stays low until the top is
+  // reset and the regulator is off.
+  task automatic good_fall(case_t c);
+    power_up();
+    @(negedge clk);
+    if (c.clock == "s") begin
+      clk_running = 0;
+      #(5.0);
+    end
+    rail_dip = 1;
+    note("pwr_good fell");
+    #(FAULT_NS);
+    if (c.clock == "s") begin
+      note("clk restarted");
+      clk_running = 1;
+      repeat (RESTART_EDGES) @(posedge clk);
+      @(negedge clk);
+    end
+    reset_top(0);
+    wait_off();
+  endtask
+
+  // SHORT DIP OF PWR_GOOD
+  // The dip starts 0.1 ns after a falling clk edge.
+  task automatic good_pulse(case_t c);
+    power_up();
+    @(negedge clk);
+    #(0.1);
+    rail_dip = 1;
+    #(c.pulse_ns);
+    rail_dip = 0;
+    note($sformatf("pwr_good low for %0.3f ns", c.pulse_ns));
+    repeat (SETTLE_EDGES) @(negedge clk);
+    note($sformatf("rail term %b after %0d edges", rail_term, SETTLE_EDGES));
+    reset_top(0);
+    wait_off();
+  endtask
+
+  // SEQUENCE
+  initial begin
+    list_cases();
+    choose_cases();
+    case_name = chosen[0].name;
+
+    #(200.0);
+    @(negedge pclk);
+    presetn = 1;
+    @(negedge clk);
+    rst_n = 1;
+    repeat (4) @(negedge clk);
+    judging = 1;
+    judge();
+    wait_state(ST_OFF, "off after reset");
+    off_qn = load_qn;
+    if ($isunknown(off_qn)) begin
+      abort_run($sformatf("QN of the loaded flops unknown in OFF: %b", off_qn));
+    end
+
+    for (current = 0; current < chosen.size(); current++) begin
+      if (current > 0) begin
+        case_name = chosen[current].name;
+        case_fault = "";
+      end
+      case (chosen[current].kind)
+        EXIT: wrong_order_exit(chosen[current]);
+        FALL: good_fall(chosen[current]);
+        default: good_pulse(chosen[current]);
+      endcase
+      verdict();
+    end
+    finish_run();
+  end
+
+  initial begin
+    #(1.0);
+    #(CASE_LIMIT_NS * (chosen.size() + 1));
+    abort_run("the run did not end");
+  end
+
+endmodule
