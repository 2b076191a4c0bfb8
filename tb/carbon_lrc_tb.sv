`timescale 1ns/1ps

module carbon_lrc_tb;

  import carbon_lrc_pkg::*;
  import lrc_ref_model::*;
  import lrc_traffic::*;

  // REGISTER MAP
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CMD = 12'h004;
  localparam bit [11:0] ADDR_STATUS = 12'h008;
  localparam bit [11:0] ADDR_DISCARDS = 12'h00C;
  localparam bit [11:0] ADDR_FAST = 12'h400;
  localparam bit [11:0] ADDR_TIMEOUT = 12'h800;
  localparam bit [11:0] ADDR_SPUR = 12'hC00;
  localparam bit [31:0] ID_VALUE = 32'h4C52_4301;

  localparam int ST_OFF = 0;
  localparam int ST_UP_WAIT = 1;
  localparam int ST_RESET = 2;
  localparam int ST_CLEAR = 3;
  localparam int ST_SERVING = 4;
  localparam int ST_DRAIN = 5;
  localparam int ST_DOWN_WAIT = 6;

  localparam bit [31:0] CMD_UP = 32'd1;
  localparam bit [31:0] CMD_DOWN = 32'd2;

  // The evt_ register loads at the eleventh edge after the accept at the
  // earliest, so no event is taken before the twelfth.
  localparam int unsigned EARLIEST_EVENT = 12;

  // PLUSARGS
  string       test_name = "workload";
  int unsigned run_seed = 1;
  bit          verbose = 0;
  real         clk_period = 1.176;
  real         pclk_period = 10.0;
  real         pclk_phase = 3.37;
  real         rise_ns = 180.0;           // regulator delays
  real         fall_ns = 900.0;
  real         rst_min_ns;
  real         presetn_min_ns;

  // PORTS
  logic                 clk = 0;
  logic                 pclk = 0;
  logic                 rst_n = 1;
  logic                 presetn = 1;
  logic                 desc_valid = 0;
  logic                 desc_ready;
  logic [DESC_BITS-1:0] desc_data = '0;
  logic                 evt_valid;
  logic                 evt_ready = 0;
  logic [63:0]          evt_data;
  logic                 apb_psel = 0;
  logic                 apb_penable = 0;
  logic                 apb_pwrite = 0;
  logic [11:0]          apb_paddr = '0;
  logic [31:0]          apb_pwdata = '0;
  logic [31:0]          apb_prdata;
  logic                 apb_pready;
  logic                 apb_pslverr;
  logic                 pwr_req;
  logic                 pwr_good;
  logic                 scan_en = 0;
  logic                 scan_mode = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  carbon_lrc dut (
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .evt_valid   (evt_valid),
    .evt_ready   (evt_ready),
    .evt_data    (evt_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .pwr_req     (pwr_req),
    .pwr_good    (pwr_good),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // SCOREBOARD STATE
  typedef struct {
    bit [63:0]   record;
    int unsigned cycle;
  } pending_t;

  lrc_model    model = new();
  pending_t    pending [bit [31:0]][$];
  int          outstanding = 0;
  int unsigned cycle = 0;
  int unsigned accepted = 0;
  int unsigned events_seen = 0;
  int unsigned latency_max = 0;
  int unsigned latency_min = 0;
  int unsigned predicted [3][256];       // events the model made, unwrapped
  int unsigned delivered [3][256];       // events that left on evt_
  bit          service_on = 0;           // accepted descriptors reach a partition
  bit          service_unsure = 0;       // the power state may be changing
  int unsigned unsure_accepts = 0;
  bit          ready_high_expected = 0;  // out of service for certain
  bit          events_forbidden = 0;
  bit          events_ignored = 0;       // scan_mode let unreset partitions through
  bit          isolated = 0;             // OFF or DOWN_WAIT for certain
  bit          record_events = 0;
  bit [63:0]   recorded [$];

  // RESULT
  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
    $error("%s", message);
  endtask

  function automatic string path_name(int i);
    path_t p;
    p = path_t'(i);
    return p.name();
  endfunction

  task automatic finish_run();
    $display("descriptors accepted %0d, discarded %0d, events %0d, latency min %0d max %0d cycles",
             accepted, model.discards, events_seen, latency_min, latency_max);
    model.path_seen[PATH_MERGE_TRUNCATED] = lrc_model::truncated;
    for (int i = 0; i < PATH_COUNT; i++)
      $display("  %s %0d", path_name(i), model.path_seen[i]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  // CLOCKS
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", run_seed));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("pclk_ns=%f", pclk_period));
    void'($value$plusargs("pclk_phase_ns=%f", pclk_phase));
    void'($value$plusargs("rise_ns=%f", rise_ns));
    void'($value$plusargs("fall_ns=%f", fall_ns));
    void'($value$plusargs("period_ns=%f", clk_period));
    rst_min_ns = 4.0 * pclk_period + 16.0 * clk_period + 0.05;
    presetn_min_ns = 4.0 * pclk_period + 4.0 * clk_period + 0.05;
    lrc_traffic::seed(run_seed * 7919 + test_name.len());
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(pclk_phase);
        forever #(pclk_period / 2.0) pclk = ~pclk;
      end
    join_none
    run_test();
  end

  // Keeps a changing input away from both clocks' edges, so that no
  // simulator has to order an input change against an edge.
  function automatic bit near_edge(realtime t);
    longint tp;
    longint hc;
    longint hp;
    longint ph;
    longint r1;
    longint r2;
    tp = longint'(t * 1000.0);
    hc = longint'(clk_period * 500.0);
    hp = longint'(pclk_period * 500.0);
    ph = longint'(pclk_phase * 1000.0);
    r1 = tp % hc;
    r2 = (tp >= ph) ? (tp - ph) % hp : hp / 2;
    return r1 < 20 || r1 > hc - 20 || r2 < 20 || r2 > hp - 20;
  endfunction

  task automatic safe_moment();
    while (near_edge($realtime))
      #0.013;
  endtask

  // REGULATOR
  // pwr_good follows pwr_req after a delay, slower to fall than to rise. A
  // change of pwr_req before the delay has passed cancels the pending one.
  logic        rail_good = 0;
  bit          force_good_low = 0;
  int unsigned rail_change = 0;

  assign pwr_good = rail_good & !force_good_low;

  task automatic regulator_follow(int unsigned change, bit target);
    #(target ? rise_ns : fall_ns);
    @(negedge clk);
    if (change == rail_change)
      rail_good = target;
  endtask

  initial begin
    #0.5;
    rail_change++;
    fork
      regulator_follow(rail_change, pwr_req === 1'b1);
    join_none
  end

  always @(pwr_req) begin
    rail_change++;
    fork
      regulator_follow(rail_change, pwr_req === 1'b1);
    join_none
  end

  function automatic string event_text(bit [63:0] e);
    return $sformatf("class %0d dupack %0d service %0d hash %08h elapsed %0d",
                     e[1:0], e[3:2], e[11:4], e[43:12], e[63:44]);
  endfunction

  function automatic string desc_text(bit [DESC_BITS-1:0] d);
    return $sformatf("hash %08h dir %0d seq %08h ack %08h len %0d ts %06h flags %03h sacks %0d skip %h svc %0d",
                     d[D_HASH +: 32], d[D_DIR], d[D_SEQ +: 32], d[D_ACK +: 32], d[D_LEN +: 16],
                     d[D_TS +: 22], d[D_FLAGS +: 9], d[D_SACK_COUNT +: 3], d[D_SACK_SKIP +: 4],
                     d[D_SERVICE +: 8]);
  endfunction

  function automatic void clear_expectations();
    pending.delete();
    outstanding = 0;
  endfunction

  function automatic void clear_counts();
    model.clear_counters();
    model.discards = 0;
    foreach (predicted[k, s]) begin
      predicted[k][s] = 0;
      delivered[k][s] = 0;
    end
  endfunction

  function automatic void accept(bit [DESC_BITS-1:0] d);
    bit [63:0] e;
    pending_t  p;

    accepted++;
    if (verbose)
      $display("%0d accept %s", cycle, desc_text(d));
    if (service_unsure) begin
      unsure_accepts++;
      return;
    end
    if (!service_on) begin
      model.discard();
      return;
    end
    if (model.process(d, e)) begin
      p.record = e;
      p.cycle = cycle;
      pending[e[43:12]].push_back(p);
      outstanding++;
      predicted[e[1:0] - 1][e[11:4]]++;
    end
  endfunction

  task automatic take_event(bit [63:0] e);
    pending_t p;
    bit [31:0] hash;

    hash = e[43:12];
    events_seen++;
    if (verbose)
      $display("%0d event %s", cycle, event_text(e));
    if (record_events)
      recorded.push_back(e);
    if (e[1:0] == 0) begin
      fail($sformatf("event with class 0: %s", event_text(e)));
      return;
    end
    if (!pending.exists(hash) || pending[hash].size() == 0) begin
      fail($sformatf("unexpected event: %s", event_text(e)));
      return;
    end
    p = pending[hash].pop_front();
    outstanding--;
    if (p.record !== e)
      fail($sformatf("event mismatch for flow %08h: expected %s, got %s",
                     hash, event_text(p.record), event_text(e)));
    if (cycle - p.cycle > latency_max)
      latency_max = cycle - p.cycle;
    if (latency_min == 0 || cycle - p.cycle < latency_min)
      latency_min = cycle - p.cycle;
    if (cycle - p.cycle < EARLIEST_EVENT)
      fail($sformatf("event for flow %08h left %0d cycles after its descriptor, earlier than the pipeline allows",
                     hash, cycle - p.cycle));
    delivered[e[1:0] - 1][e[11:4]]++;
  endtask

  // DESCRIPTOR DRIVER
  typedef struct {
    bit [DESC_BITS-1:0] desc;
    int                 gap;
  } send_t;

  send_t              send_q [$];
  bit                 traffic_on = 0;     // refill from the generator
  bit                 drive_enable = 0;
  bit                 current_valid = 0;
  bit [DESC_BITS-1:0] current_desc = '0;
  bit                 next_loaded = 0;
  send_t              next_item;
  int                 gap_left = 0;
  bit                 idle_noise = 0;     // junk on desc_data while not valid
  int                 evt_ready_percent = 100;
  bit                 fresh_only = 0;     // only new flows, which change nothing seen later
  bit                 scan_noise = 0;     // scan_in toggles while scan_en is low

  always @(negedge clk) begin
    if (traffic_on && send_q.size() < 8)
      refill();
    if (!current_valid && drive_enable) begin
      if (!next_loaded && send_q.size() > 0) begin
        next_item = send_q.pop_front();
        gap_left = next_item.gap;
        next_loaded = 1;
      end
      if (next_loaded) begin
        if (gap_left > 0)
          gap_left--;
        else begin
          current_desc = next_item.desc;
          current_valid = 1;
          next_loaded = 0;
        end
      end
    end
    desc_valid = current_valid;
    if (current_valid)
      desc_data = current_desc;
    else if (idle_noise)
      desc_data = {12{random32()}};
    if (scan_noise)
      scan_in = SCAN_CHAINS'(random32());
    evt_ready = (evt_ready_percent >= 100) ? 1'b1 : (evt_ready_percent <= 0) ? 1'b0 : chance(evt_ready_percent);
  end

  task automatic send(bit [DESC_BITS-1:0] d, int gap = 0);
    send_t item;
    item.desc = d;
    item.gap = gap;
    send_q.push_back(item);
  endtask

  // Waits until everything queued has been accepted.
  task automatic flush_sends(int limit_cycles = 20000);
    int waited;
    waited = 0;
    while ((send_q.size() > 0 || next_loaded || current_valid) && waited < limit_cycles) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit_cycles)
      fail("descriptors not accepted in time");
  endtask

  task automatic pause_traffic(int limit_cycles = 20000);
    int waited;
    traffic_on = 0;
    drive_enable = 0;
    waited = 0;
    while (current_valid && waited < limit_cycles) begin
      @(negedge clk);
      waited++;
    end
    if (current_valid)
      fail("descriptor not accepted while pausing");
  endtask

  task automatic resume_traffic();
    traffic_on = 1;
    drive_enable = 1;
  endtask

  // Waits until every expected event has left.
  task automatic drain_events(int limit_cycles = 20000);
    int waited;
    waited = 0;
    while (outstanding > 0 && waited < limit_cycles) begin
      @(negedge clk);
      waited++;
    end
    if (outstanding > 0)
      fail($sformatf("%0d expected events never arrived", outstanding));
    repeat (30)
      @(negedge clk);
  endtask

  task automatic phase(string name);
    $display("%0.1f ns: %s", $realtime, name);
  endtask

  task automatic idle_cycles(int n);
    repeat (n)
      @(negedge clk);
  endtask

  // CLK MONITOR
  bit          core_reset_seen = 0;      // the first rst_n has been released
  bit          apb_reset_seen = 0;
  int unsigned release_edges = 0;        // clk edges since rst_n rose
  int unsigned reset_edges = 0;          // clk edges since rst_n fell
  bit          evt_stalled = 0;
  bit [63:0]   evt_held;
  realtime     last_clk_rise = 0;
  bit          pwr_req_last = 0;
  int unsigned good_low_edges = 0;
  bit          raise_allowed = 0;        // pwr_good was seen low since pwr_req fell
  int unsigned ready_low_run = 0;

  always @(posedge clk) begin
    last_clk_rise = $realtime;
    cycle++;

    if (rst_n !== 1'b1) begin
      release_edges = 0;
      reset_edges++;
      if (!core_reset_seen)
        ;
      else if (desc_ready !== 1'b0)
        fail("desc_ready not low while rst_n is asserted");
      if (core_reset_seen && reset_edges > 1 && evt_valid !== 1'b0)
        fail("evt_valid not low while rst_n is asserted");
      if (core_reset_seen && reset_edges > 1 && pwr_req !== 1'b0 && scan_mode == 0)
        fail("pwr_req not low while rst_n is asserted");
      evt_stalled = 0;
      good_low_edges = 0;
      raise_allowed = 0;
      pwr_req_last = 0;
    end else begin
      reset_edges = 0;
      if (release_edges < 1000000)
        release_edges++;
      if (release_edges <= 3) begin
        if (desc_ready !== 1'b0)
          fail($sformatf("desc_ready high %0d edges after rst_n release", release_edges));
        if (evt_valid !== 1'b0)
          fail("evt_valid high before the reset release is synchronized");
      end else if (release_edges == 4 && desc_ready !== 1'b1)
        fail("desc_ready not high four edges after rst_n release");
    end

    if (rst_n === 1'b1 && release_edges >= 4) begin
      if ($isunknown({desc_ready, evt_valid, pwr_req}))
        fail("unknown control output");
      if (evt_valid === 1'b1 && $isunknown(evt_data))
        fail("unknown event data");

      if (desc_valid && desc_ready === 1'b1) begin
        accept(desc_data);
        current_valid = 0;
      end

      if (events_ignored)
        ;
      else if (evt_stalled && (evt_valid !== 1'b1 || evt_data !== evt_held))
        fail($sformatf("event withdrawn or changed before transfer: held %s", event_text(evt_held)));
      if (evt_valid === 1'b1 && evt_ready && !events_ignored)
        take_event(evt_data);
      evt_stalled = evt_valid === 1'b1 && !evt_ready;
      evt_held = evt_data;

      if (ready_high_expected && desc_ready !== 1'b1)
        fail("desc_ready low while out of service");

      // the partition chains leave through the clamps
      if (isolated && scan_mode == 0 && scan_out[2 * PARTITIONS - 1:0] !== '0)
        fail($sformatf("partition scan_out %b not forced to zero while isolated",
                       scan_out[2 * PARTITIONS - 1:0]));
      if (events_forbidden && evt_valid !== 1'b0)
        fail("evt_valid high with no event expected");
      ready_low_run = desc_ready ? 0 : ready_low_run + 1;

      // pwr_req may rise only after pwr_good was seen low since it fell
      if (scan_mode == 0) begin
        if (pwr_req && !pwr_req_last && !raise_allowed)
          fail("pwr_req rose before pwr_good was seen low");
        if (!pwr_req && pwr_req_last)
          raise_allowed = 0;
        if (!pwr_req && pwr_good === 1'b0)
          good_low_edges++;
        else
          good_low_edges = 0;
        if (good_low_edges >= 2)
          raise_allowed = 1;
        pwr_req_last = pwr_req;
      end
    end
  end

  // desc_ready and evt_valid come from registers
  always @(desc_ready) begin
    if (rst_n === 1'b1 && release_edges >= 4 && $realtime != last_clk_rise)
      fail("desc_ready changed between clock edges");
  end

  always @(evt_valid) begin
    if (rst_n === 1'b1 && release_edges >= 4 && $realtime != last_clk_rise)
      fail("evt_valid changed between clock edges");
  end

  // APB MONITOR
  int unsigned preset_release_edges = 0;

  always @(posedge pclk) begin
    if (presetn !== 1'b1) begin
      preset_release_edges = 0;
      if (apb_reset_seen && apb_pready !== 1'b0)
        fail("apb_pready not low while presetn is asserted");
    end else begin
      if (preset_release_edges < 1000000)
        preset_release_edges++;
      if (preset_release_edges > 4 && $isunknown(apb_pready))
        fail("apb_pready unknown");
    end
  end

  // APB MASTER
  typedef struct {
    bit [31:0]   data;
    bit          error;
    bit          done;                   // not abandoned by presetn
    int          waits;
    realtime     start;
    realtime     finish;
  } apb_result_t;

  bit apb_busy = 0;

  // One access. With now set, the setup phase starts at once instead of at
  // the next falling pclk edge.
  task automatic apb_access(bit write, bit [11:0] addr, bit [31:0] wdata, output apb_result_t r,
                            input bit now = 0);
    r.data = '0;
    r.error = 0;
    r.done = 0;
    r.waits = 0;
    if (!now)
      @(negedge pclk);
    apb_busy = 1;
    r.start = $realtime;
    if (write && addr == ADDR_CMD && wdata[0])
      isolated = 0;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge pclk);
    if (presetn === 1'b1) begin
      @(negedge pclk);
      apb_penable = 1;
      forever begin
        @(posedge pclk);
        if (presetn !== 1'b1)
          break;
        if (apb_pready === 1'b1) begin
          r.done = 1;
          r.error = apb_pslverr;
          r.data = apb_prdata;
          if ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata)))
            fail($sformatf("unknown APB response at address %03h", addr));
          break;
        end
        r.waits++;
        if (r.waits > 600) begin
          fail($sformatf("APB access to %03h never ended", addr));
          break;
        end
      end
    end
    r.finish = $realtime;
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 12'(random32());
    apb_pwdata = random32();
    apb_busy = 0;
    if (r.done && r.error && !write && r.data != 0)
      fail($sformatf("read of %03h with error returned %08h", addr, r.data));
  endtask

  task automatic apb_read(bit [11:0] addr, output bit [31:0] data, input bit expect_error = 0);
    apb_result_t r;
    apb_access(0, addr, 0, r);
    if (!r.done)
      fail($sformatf("read of %03h abandoned", addr));
    else if (r.error != expect_error)
      fail($sformatf("read of %03h: pslverr %0d, expected %0d", addr, r.error, expect_error));
    data = r.data;
  endtask

  task automatic apb_write(bit [11:0] addr, bit [31:0] data, input bit expect_error = 0);
    apb_result_t r;
    apb_access(1, addr, data, r);
    if (!r.done)
      fail($sformatf("write of %03h abandoned", addr));
    else if (r.error != expect_error)
      fail($sformatf("write of %08h to %03h: pslverr %0d, expected %0d", data, addr, r.error, expect_error));
  endtask

  task automatic expect_read(bit [11:0] addr, bit [31:0] value, string what);
    bit [31:0] data;
    apb_read(addr, data);
    if (data !== value)
      fail($sformatf("%s (%03h) read %08h, expected %08h", what, addr, data, value));
  endtask

  function automatic int field_state(bit [31:0] status);
    return status[2:0];
  endfunction

  task automatic read_status(output bit [31:0] status);
    apb_read(ADDR_STATUS, status);
    if (status[31:7] != 0)
      fail($sformatf("STATUS reserved bits set: %08h", status));
  endtask

  task automatic expect_state(int state, string what);
    bit [31:0] status;
    read_status(status);
    if (status[2:0] != state)
      fail($sformatf("%s: power_state %0d, expected %0d (STATUS %08h)", what, status[2:0], state, status));
  endtask

  task automatic wait_state(int state, int limit_reads = 400);
    bit [31:0] status;
    int reads;
    reads = 0;
    do begin
      read_status(status);
      reads++;
    end while (status[2:0] != state && reads < limit_reads);
    if (status[2:0] != state)
      fail($sformatf("power_state %0d never reached (STATUS %08h)", state, status));
  endtask

  // COUNTERS
  function automatic bit [11:0] counter_address(int kind, int service);
    case (kind)
      0: return ADDR_FAST + 12'(4 * service);
      1: return ADDR_TIMEOUT + 12'(4 * service);
      default: return ADDR_SPUR + 12'(4 * service);
    endcase
  endfunction

  // At a quiet point every read must match the model.
  task automatic check_counters(int services [$]);
    bit [31:0] data;
    foreach (services[i]) begin
      for (int k = 0; k < 3; k++) begin
        apb_read(counter_address(k, services[i]), data);
        if (data !== {11'd0, model.count(k, services[i])})
          fail($sformatf("counter %0d of service %0d read %0d, expected %0d",
                         k, services[i], data, model.count(k, services[i])));
      end
    end
  endtask

  task automatic check_all_counters();
    int services [$];
    for (int s = 0; s < 256; s++)
      services.push_back(s);
    check_counters(services);
  endtask

  // Under load a read lies between what had left on evt_ when the access
  // began and what the model had made when it ended.
  task automatic check_counter_bounds(int kind, int service);
    apb_result_t r;
    int unsigned low;
    int unsigned high;
    low = delivered[kind][service];
    apb_access(0, counter_address(kind, service), 0, r);
    high = predicted[kind][service];
    if (!r.done || r.error)
      fail($sformatf("counter read %03h failed", counter_address(kind, service)));
    else if (r.data < low || r.data > high)
      fail($sformatf("counter %0d of service %0d read %0d under load, outside %0d to %0d",
                     kind, service, r.data, low, high));
  endtask

  // With evt_ready low from the start and everything stalled, the counters
  // hold at least the events in the full event buffer.
  task automatic check_stalled_counters();
    int services [$];
    bit [31:0] data;
    int unsigned total;
    int unsigned made;
    pool_services(services);
    total = 0;
    made = 0;
    foreach (services[i]) begin
      for (int k = 0; k < 3; k++) begin
        apb_read(counter_address(k, services[i]), data);
        if (data > predicted[k][services[i]])
          fail($sformatf("counter %0d of service %0d read %0d, above the %0d events made", k,
                         services[i], data, predicted[k][services[i]]));
        total += data;
        made += predicted[k][services[i]];
      end
    end
    $display("counted %0d of %0d events with evt_ready low", total, made);
    if (total < EVENT_BUFFER_DEPTH)
      fail($sformatf("only %0d events counted with the event buffer full", total));
  endtask

  task automatic check_discards();
    expect_read(ADDR_DISCARDS, model.discards, "DISCARDS");
  endtask

  // RESETS
  realtime rst_assert_time = 0;
  realtime rst_release_time = 0;

  task automatic core_reset_assert();
    safe_moment();
    rst_n = 0;
    rst_assert_time = $realtime;
    isolated = 0;
    service_on = 0;
    service_unsure = 0;
    ready_high_expected = 0;
    clear_expectations();
    clear_counts();
    model.clear_tables();
  endtask

  task automatic core_reset_release();
    safe_moment();
    rst_n = 1;
    core_reset_seen = 1;
    rst_release_time = $realtime;
  endtask

  task automatic core_reset(real length_ns = 0.0);
    core_reset_assert();
    #(length_ns > rst_min_ns ? length_ns : rst_min_ns);
    core_reset_release();
  endtask

  task automatic apb_reset(real length_ns = 0.0);
    safe_moment();
    presetn = 0;
    #(length_ns > presetn_min_ns ? length_ns : presetn_min_ns);
    safe_moment();
    presetn = 1;
  endtask

  // The counter clear after rst_n, then OFF once pwr_good is seen low.
  task automatic settle_after_core_reset();
    wait (release_edges >= 4);
    @(negedge clk);
    #(CLEAR_CYCLES * clk_period + 20.0);
    wait_state(ST_OFF);
    ready_high_expected = 1;
    isolated = 1;
  endtask

  task automatic start_up();
    clear_counts();
    clear_expectations();
    #0.1;
    rst_n = 0;
    presetn = 0;
    #(rst_min_ns + 3.1);
    apb_reset_release_at_start();
    core_reset_release();
    settle_after_core_reset();
  endtask

  task automatic apb_reset_release_at_start();
    safe_moment();
    presetn = 1;
    apb_reset_seen = 1;
    #1.7;
  endtask

  // POWER
  task automatic power_up();
    bit was_on;
    was_on = traffic_on;
    pause_traffic();
    isolated = 0;
    ready_high_expected = 1;
    apb_write(ADDR_CMD, CMD_UP);
    wait_state(ST_SERVING, 2000);
    if (pwr_req !== 1'b1)
      fail("pwr_req low in SERVING");
    ready_high_expected = 0;
    model.clear_tables();
    service_on = 1;
    if (was_on)
      resume_traffic();
  endtask

  // Called with the traffic paused. Leaves the block OFF.
  task automatic power_down();
    apb_write(ADDR_CMD, CMD_DOWN);
    service_on = 0;
    wait_state(ST_OFF, 1000);
    if (pwr_req !== 1'b0)
      fail("pwr_req high in OFF");
    ready_high_expected = 1;
    isolated = 1;
  endtask

  // TRAFFIC
  localparam int TRAFFIC_SPREAD = 0;     // partitions in turn
  localparam int TRAFFIC_POOL = 1;       // any flow of the pool

  flow_source part_pool [4][$];
  flow_source pool [$];
  flow_source last_flow = null;
  int         traffic_kind = TRAFFIC_SPREAD;
  int         weights [ACT_COUNT];
  int         gap_percent = 0;
  int         gap_max = 1;
  int         repeat_percent = 0;
  int         part_next = 0;
  bit [31:0]  now_us = 0;
  int         time_step = 2;
  int         jump_percent = 0;

  function automatic bit [31:0] make_hash(int part, int set, bit [21:0] tag);
    return {tag, 8'(set), 2'(part)};
  endfunction

  function automatic flow_source new_flow(bit [31:0] hash, bit [7:0] service);
    flow_source f;
    f = new(hash, service);
    return f;
  endfunction

  function automatic void set_weights(int data, int ack, int dupack, int retx_head, int retx_acked,
                                      int retx_sacked, int retx_middle, int rst, int odd,
                                      int episode = 0);
    foreach (weights[i])
      weights[i] = 0;
    weights[ACT_DATA] = data;
    weights[ACT_ACK] = ack;
    weights[ACT_DUPACK] = dupack;
    weights[ACT_RETX_HEAD] = retx_head;
    weights[ACT_RETX_ACKED] = retx_acked;
    weights[ACT_RETX_SACKED] = retx_sacked;
    weights[ACT_RETX_MIDDLE] = retx_middle;
    weights[ACT_RST] = rst;
    weights[ACT_OLD_ACK] = odd;
    weights[ACT_JUMP_ACK] = odd;
    weights[ACT_EMPTY_DATA] = odd;
    weights[ACT_FLAGGED_ACK] = odd;
    weights[ACT_RANDOM] = odd;
    weights[ACT_FAST_EPISODE] = episode;
    weights[ACT_FAR_SACK] = odd;
  endfunction

  function automatic action_t pick_action();
    int total;
    int r;
    total = 0;
    foreach (weights[i])
      total += weights[i];
    r = below(total);
    foreach (weights[i]) begin
      if (r < weights[i])
        return action_t'(i);
      r -= weights[i];
    end
    return ACT_DATA;
  endfunction

  function automatic void advance_time();
    now_us += below(time_step + 1);
    if (jump_percent > 0 && below(1000) < jump_percent)
      now_us += 20000 + below(2500000);
  endfunction

  // A data segment that carries an acknowledgment arrives as two
  // descriptors: its own, and one for the reverse flow.
  int piggyback_percent = 40;

  function automatic void refill();
    flow_source f;
    send_t item;
    action_t action;

    advance_time();
    if (traffic_kind == TRAFFIC_SPREAD) begin
      f = part_pool[part_next][below(part_pool[part_next].size())];
      part_next = (part_next + 1) % 4;
    end else if (last_flow != null && chance(repeat_percent))
      f = last_flow;
    else
      f = pool[below(pool.size())];
    action = pick_action();
    if (fresh_only)
      item.desc = fresh_desc();
    else
      item.desc = f.make(action, now_us);
    item.gap = (gap_percent > 0 && chance(gap_percent)) ? 1 + below(gap_max) : 0;
    send_q.push_back(item);
    last_flow = f;
    if (!fresh_only && action == ACT_DATA && f.peer != null && f.peer.nxt != f.peer.una
        && chance(piggyback_percent)) begin
      item.desc = f.peer.make(ACT_ACK, now_us);
      item.gap = 0;
      send_q.push_back(item);
    end
  endfunction

  // Flows spread over every partition, each at its own set.
  task automatic build_spread_pool(int per_partition, int services, bit four_blocks);
    for (int p = 0; p < 4; p++) begin
      part_pool[p].delete();
      for (int i = 0; i < per_partition; i++) begin
        flow_source f;
        f = new_flow(make_hash(p, (i * 37 + p * 11) % 256, 22'(random32())), 8'(below(services) * 17));
        f.four_blocks = four_blocks;
        part_pool[p].push_back(f);
      end
    end
    for (int p = 0; p < 4; p += 2)
      for (int i = 0; i < per_partition; i++) begin
        part_pool[p][i].peer = part_pool[p + 1][i];
        part_pool[p + 1][i].peer = part_pool[p][i];
      end
  endtask

  // Flows crowded into few sets: several flows a set in every partition.
  task automatic build_crowded_pool(int sets_per_partition, int flows_per_set, int loose_flows);
    pool.delete();
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < sets_per_partition; s++) begin
        int set;
        set = below(256);
        for (int i = 0; i < flows_per_set; i++)
          pool.push_back(new_flow(make_hash(p, set, 22'(random32())), 8'(below(256))));
      end
    end
    for (int i = 0; i < loose_flows; i++)
      pool.push_back(new_flow(random32(), 8'(below(256))));
    for (int i = 0; i + 1 < pool.size(); i += 2) begin
      pool[i].peer = pool[i + 1];
      pool[i + 1].peer = pool[i];
    end
  endtask

  // Services used by a pool, for the counter checks
  function automatic void pool_services(ref int services [$]);
    bit used [256];
    foreach (used[s])
      used[s] = 0;
    foreach (pool[i])
      used[pool[i].service] = 1;
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < part_pool[p].size(); i++)
        used[part_pool[p][i].service] = 1;
    services.delete();
    foreach (used[s])
      if (used[s])
        services.push_back(s);
  endfunction

  // Throughput over a window with desc_valid held high
  task automatic measure_rate(int window, output real rate);
    int unsigned start_accepted;
    int unsigned valid_low;
    start_accepted = accepted;
    valid_low = 0;
    repeat (window) begin
      @(negedge clk);
      if (!desc_valid)
        valid_low++;
    end
    rate = real'(accepted - start_accepted) / real'(window);
    if (valid_low != 0)
      fail($sformatf("desc_valid was low in %0d cycles of the throughput window", valid_low));
  endtask

  // DIRECTED DESCRIPTORS
  function automatic bit [DESC_BITS-1:0] data_desc(bit [31:0] hash, bit [31:0] seq, bit [15:0] length,
                                                   bit [31:0] ts, bit [7:0] service = 8'd9);
    fields_t f;
    f.hash = hash;
    f.direction = 0;
    f.seq = seq;
    f.ack = 0;
    f.length = length;
    f.timestamp = ts;
    f.flags = TCP_ACK;
    f.sack_count = 0;
    f.service = service;
    f.left = '0;
    f.right = '0;
    f.skip = 0;
    return pack(f);
  endfunction

  function automatic bit [DESC_BITS-1:0] ack_desc(bit [31:0] hash, bit [31:0] ack, bit [31:0] ts,
                                                  int blocks = 0, bit [23:0] left0 = 0, bit [23:0] right0 = 0,
                                                  bit [7:0] service = 8'd9);
    fields_t f;
    f.hash = hash;
    f.direction = 1;
    f.seq = 0;
    f.ack = ack;
    f.length = 0;
    f.timestamp = ts;
    f.flags = TCP_ACK;
    f.sack_count = 3'(blocks);
    f.service = service;
    f.left = '0;
    f.right = '0;
    f.left[0] = left0;
    f.right[0] = right0;
    f.skip = 0;
    return pack(f);
  endfunction

  function automatic bit [DESC_BITS-1:0] rst_desc(bit [31:0] hash, bit [31:0] ts);
    fields_t f;
    f.hash = hash;
    f.direction = 0;
    f.seq = 0;
    f.ack = 0;
    f.length = 0;
    f.timestamp = ts;
    f.flags = 9'h004;
    f.sack_count = 0;
    f.service = 0;
    f.left = '0;
    f.right = '0;
    f.skip = 0;
    return pack(f);
  endfunction

  // Victim choice against older descriptors of the same set: two and three
  // new flows back to back, a hit followed by a miss, and a probe of which
  // flows survived. Sent once without gaps and once with them, on
  // different partitions, the events must agree apart from the partition.
  task automatic set_collisions(int part, int set, int gap);
    bit [31:0] x;
    bit [31:0] y;
    bit [31:0] z;
    bit [31:0] w;
    bit [31:0] t;

    x = make_hash(part, set, 22'h0001A5);
    y = make_hash(part, set, 22'h0002B6);
    z = make_hash(part, set, 22'h0003C7);
    w = make_hash(part, set, 22'h0004D8);
    t = 32'h0000_5000;

    // two new flows back to back, then both probed
    send(data_desc(x, 32'd1000, 16'd1000, t + 0), gap);
    send(data_desc(y, 32'd5000, 16'd1000, t + 1), gap);
    send(data_desc(x, 32'd1000, 16'd100, t + 2), gap);
    send(data_desc(y, 32'd5000, 16'd100, t + 3), gap);

    // a hit that refreshes x, followed by a new flow: y is older and goes
    send(ack_desc(x, 32'd1500, t + 10), gap);
    send(data_desc(z, 32'd9000, 16'd500, t + 11), gap);
    send(data_desc(x, 32'd1500, 16'd200, t + 12), gap);
    send(data_desc(y, 32'd5000, 16'd100, t + 13), gap);
    send(data_desc(z, 32'd9000, 16'd100, t + 14), gap);

    // three new flows back to back after the set is emptied
    send(rst_desc(x, t + 20), gap);
    send(rst_desc(y, t + 20), gap);
    send(rst_desc(z, t + 20), gap);
    send(data_desc(w, 32'd100, 16'd100, t + 30), gap);
    send(data_desc(x, 32'd200, 16'd100, t + 31), gap);
    send(data_desc(y, 32'd300, 16'd100, t + 32), gap);
    send(data_desc(w, 32'd100, 16'd50, t + 33), gap);
    send(data_desc(x, 32'd200, 16'd50, t + 34), gap);
    send(data_desc(y, 32'd300, 16'd50, t + 35), gap);

    // a tie in last-ACK time gives way 0, and ages compare across the
    // 22-bit wrap and at half its range
    send(rst_desc(w, t + 50), gap);
    send(rst_desc(x, t + 50), gap);
    send(rst_desc(y, t + 50), gap);
    send(data_desc(x, 32'd1000, 16'd100, t + 60), gap);
    send(data_desc(w, 32'd2000, 16'd100, t + 60), gap);
    send(data_desc(z, 32'd3000, 16'd100, t + 61), gap);
    send(data_desc(x, 32'd1000, 16'd50, t + 62), gap);
    send(data_desc(w, 32'd2000, 16'd50, t + 63), gap);
    send(rst_desc(x, t + 64), gap);
    send(rst_desc(w, t + 64), gap);
    send(rst_desc(z, t + 64), gap);
    send(data_desc(x, 32'd1000, 16'd100, 32'h003F_FFF0), gap);
    send(data_desc(w, 32'd2000, 16'd100, 32'h0040_0010), gap);
    send(data_desc(y, 32'd3000, 16'd100, 32'h0040_0020), gap);
    send(data_desc(x, 32'd1000, 16'd50, 32'h0040_0030), gap);
    send(data_desc(w, 32'd2000, 16'd50, 32'h0040_0031), gap);
    send(data_desc(y, 32'd3000, 16'd50, 32'h0040_0032), gap);
    send(rst_desc(x, t + 70), gap);
    send(rst_desc(w, t + 70), gap);
    send(rst_desc(y, t + 70), gap);
    send(data_desc(x, 32'd1000, 16'd100, 32'h0010_0000), gap);
    send(data_desc(w, 32'd2000, 16'd100, 32'h0030_0001), gap);
    send(data_desc(z, 32'd3000, 16'd100, 32'h0030_0002), gap);
    send(data_desc(x, 32'd1000, 16'd50, 32'h0030_0003), gap);
    send(data_desc(w, 32'd2000, 16'd50, 32'h0030_0004), gap);
    send(data_desc(z, 32'd3000, 16'd50, 32'h0030_0005), gap);
    send(rst_desc(x, t + 80), gap);
    send(rst_desc(w, t + 80), gap);
    send(rst_desc(z, t + 80), gap);

    // an ACK that ages nothing, then the same flow twice in a row
    send(ack_desc(y, 32'd350, t + 40, 1, 24'd10, 24'd20), gap);
    send(ack_desc(y, 32'd350, t + 41, 1, 24'd20, 24'd30), gap);
    send(data_desc(y, 32'd360, 16'd10, t + 42), gap);
    send(data_desc(y, 32'd300, 16'd60, t + 43), gap);
    flush_sends();
  endtask

  // Two flows whose hashes differ in one bit, for every bit: each must keep
  // its own entry, partition and event.
  task automatic hash_bit_pairs();
    for (int b = 0; b < 32; b++) begin
      bit [31:0] base;
      bit [31:0] other;
      base = random32();
      other = base ^ (32'd1 << b);
      send(data_desc(base, 32'd4000, 16'd1000, now_us, 8'(b)), 0);
      send(data_desc(other, 32'd9000, 16'd1000, now_us + 1, 8'(b + 64)), 0);
      send(data_desc(base, 32'd4000, 16'd200, now_us + 2, 8'(b)), 0);
      send(data_desc(other, 32'd9000, 16'd300, now_us + 3, 8'(b + 64)), 0);
      send(rst_desc(base, now_us + 4), 0);
      send(rst_desc(other, now_us + 4), 0);
      now_us += 10;
    end
    flush_sends();
    drain_events();
  endtask

  // Two flows in the first and last sets of every partition. Made before a
  // power-down, probed after the power-up, where they must all miss.
  task automatic edge_set_flows(bit probe);
    int sets [6];
    sets = '{0, 1, 127, 128, 254, 255};
    for (int p = 0; p < 4; p++) begin
      foreach (sets[i]) begin
        for (int w = 0; w < 2; w++) begin
          bit [31:0] hash;
          hash = make_hash(p, sets[i], w ? 22'h2A_AAAA : 22'h15_5555);
          now_us += 1;
          send(data_desc(hash, 32'd1000, probe ? 16'd500 : 16'd1000, now_us), 0);
        end
      end
    end
    flush_sends();
  endtask

  function automatic bit [DESC_BITS-1:0] sack_desc(bit [31:0] hash, bit [31:0] ack, bit [31:0] ts,
                                                   bit [3:0][23:0] left, bit [3:0][23:0] right,
                                                   bit [3:0] skip);
    fields_t f;
    f.hash = hash;
    f.direction = 1;
    f.seq = 0;
    f.ack = ack;
    f.length = 0;
    f.timestamp = ts;
    f.flags = TCP_ACK;
    f.sack_count = 3'd4;
    f.service = 8'd77;
    f.left = left;
    f.right = right;
    f.skip = skip;
    return pack(f);
  endfunction

  // Interval edges that a sorted merge must keep apart: the last two blocks
  // end a few bytes apart around a one-byte gap, and an interval lies 8 MB
  // above the ACK. Each is probed where a wrong edge changes the class.
  task automatic interval_edges();
    record_events = 1;
    recorded.delete();
    for (int p = 0; p < 4; p++) begin
      bit [31:0] near;
      bit [31:0] far;
      bit [31:0] ack;
      near = make_hash(p, below(256), 22'(random32()));
      far = make_hash(p, below(256), 22'(random32()));
      ack = random32();
      // blocks 3 and 2 are 4106 to 4112 and 4113 to 4115 (patterns list block 3 first)
      send(sack_desc(near, ack, now_us, '{24'd4106, 24'd4113, 24'd0, 24'd0},
                     '{24'd4112, 24'd4115, 24'd0, 24'd0}, 4'b0011), 0);
      send(data_desc(near, ack + 4112, 16'd1, now_us + 1), 0);
      send(data_desc(near, ack + 4113, 16'd2, now_us + 2), 0);
      send(sack_desc(far, ack, now_us, '{24'h7F_FF00, 24'h80_2000, 24'd0, 24'h80_0000},
                     '{24'h80_0100, 24'h80_3000, 24'd0, 24'h80_0100}, 4'b0010), 0);
      send(data_desc(far, ack + 32'h0080_0010, 16'h20, now_us + 3), 0);
      send(data_desc(far, ack + 32'h0080_1000, 16'h20, now_us + 4), 0);
      send(rst_desc(near, now_us + 5), 0);
      send(rst_desc(far, now_us + 5), 0);
      now_us += 10;
      expect_case("interval edges", '{'{near, CLASS_FAST}, '{near, CLASS_SPURIOUS}, '{far, CLASS_SPURIOUS},
                                       '{far, CLASS_FAST}});

      // four stored intervals above 8 MB, merged again by a second ACK whose
      // low block pushes the highest one out of the list
      send(sack_desc(far, ack, now_us, '{24'h83_0000, 24'h82_0000, 24'h81_0000, 24'h80_0000},
                     '{24'h83_0100, 24'h82_0100, 24'h81_0100, 24'h80_0100}, 4'b0000), 0);
      send(sack_desc(far, ack, now_us + 1, '{24'd0, 24'd0, 24'd0, 24'h10}, '{24'd0, 24'd0, 24'd0, 24'h20},
                     4'b1110), 0);
      for (int k = 0; k < 4; k++)
        send(data_desc(far, ack + 32'h0080_0010 + 32'h0001_0000 * k, 16'h20, now_us + 2 + k), 0);
      send(rst_desc(far, now_us + 8), 0);
      now_us += 10;
      expect_case("stored intervals above 8 MB", '{'{far, CLASS_SPURIOUS}, '{far, CLASS_SPURIOUS},
                                                    '{far, CLASS_SPURIOUS}, '{far, CLASS_TIMEOUT}});

      // block 1 of a second ACK lies above the highest of four stored
      // intervals, so it is the one truncated and the highest stays
      send(sack_desc(far, ack, now_us, '{24'h4000, 24'h3000, 24'h2000, 24'h1000},
                     '{24'h4100, 24'h3100, 24'h2100, 24'h1100}, 4'b0000), 0);
      send(sack_desc(far, ack, now_us + 1, '{24'd0, 24'd0, 24'h5000, 24'd0}, '{24'd0, 24'd0, 24'h5100, 24'd0},
                     4'b1101), 0);
      send(data_desc(far, ack + 32'h4010, 16'h20, now_us + 2), 0);
      send(data_desc(far, ack + 32'h5010, 16'h20, now_us + 3), 0);
      send(rst_desc(far, now_us + 4), 0);
      now_us += 10;
      expect_case("block above the stored intervals", '{'{far, CLASS_SPURIOUS}, '{far, CLASS_TIMEOUT}});

      // block 1 of a second ACK starts three bytes below the highest of four
      // stored intervals and ends inside it, so that interval grows down
      send(sack_desc(far, ack, now_us, '{24'h4000, 24'h3000, 24'h2000, 24'h1000},
                     '{24'h4100, 24'h3100, 24'h2100, 24'h1100}, 4'b0000), 0);
      send(sack_desc(far, ack, now_us + 1, '{24'd0, 24'd0, 24'h3ffd, 24'd0}, '{24'd0, 24'd0, 24'h4080, 24'd0},
                     4'b1101), 0);
      send(data_desc(far, ack + 32'h3ffd, 16'h3, now_us + 2), 0);
      send(rst_desc(far, now_us + 3), 0);
      now_us += 10;
      expect_case("block just below the highest stored interval", '{'{far, CLASS_SPURIOUS}});
    end
    record_events = 0;
  endtask

  // Events of a directed case, in any order across flows
  typedef struct {
    bit [31:0] hash;
    int        kind;
  } expected_t;

  task automatic expect_case(string name, expected_t want [$]);
    bit [63:0] got [$];
    flush_sends();
    drain_events();
    got = recorded;
    recorded.delete();
    foreach (want[i]) begin
      int found;
      found = -1;
      foreach (got[j])
        if (found < 0 && got[j][43:12] == want[i].hash)
          found = j;
      if (found < 0)
        fail($sformatf("%s: no event for flow %08h", name, want[i].hash));
      else begin
        if (got[found][1:0] != want[i].kind)
          fail($sformatf("%s: flow %08h event class %0d, expected %0d", name, want[i].hash,
                         got[found][1:0], want[i].kind));
        got.delete(found);
      end
    end
    foreach (got[j])
      fail($sformatf("%s: extra event %s", name, event_text(got[j])));
  endtask

  // The directed cases of the protocol models, at the given spacing
  task automatic model_cases(int part, int set, int gap);
    bit [31:0] a;
    bit [31:0] b;
    bit [31:0] c;
    bit [31:0] d;
    bit [31:0] x;
    bit [31:0] y;
    bit [31:0] t;
    bit [31:0] seq;
    int        other;

    record_events = 1;
    recorded.delete();
    t = now_us;
    seq = 32'hFFFF_F000;
    a = make_hash(part, set, 22'h0A0A0A);
    b = make_hash(part, set, 22'h0B0B0B);
    c = make_hash(part, set, 22'h0C0C0C);
    x = make_hash(part, set, 22'h1D1D1D);
    y = make_hash(part, set, 22'h1E1E1E);
    other = (set + 97) % 256;
    d = make_hash(part, other, 22'h0A0A0A);

    // M-1: the first segment arrives late
    send(data_desc(x, seq + 1000, 16'd1000, t), gap);
    send(data_desc(x, seq, 16'd1000, t + 1), gap);
    send(rst_desc(x, t + 2), gap);
    expect_case("M-1 first segment late", '{'{x, CLASS_TIMEOUT}});

    // M-1 after an eviction by two new flows
    send(data_desc(x, seq, 16'd1000, t + 10), gap);
    send(data_desc(x, seq + 1000, 16'd1000, t + 11), gap);
    send(data_desc(y, 32'd5000, 16'd1000, t + 12), gap);
    send(data_desc(a, 32'd7000, 16'd1000, t + 13), gap);
    send(data_desc(x, seq + 2000, 16'd1000, t + 14), gap);
    send(data_desc(x, seq + 1000, 16'd1000, t + 15), gap);
    send(rst_desc(x, t + 16), gap);
    send(rst_desc(y, t + 16), gap);
    send(rst_desc(a, t + 16), gap);
    expect_case("M-1 after eviction", '{'{x, CLASS_TIMEOUT}});

    // M-2: SACK blocks at creation
    send(ack_desc(x, seq, t + 20, 1, 24'd1000, 24'd2000), gap);
    send(data_desc(x, seq + 1000, 16'd1000, t + 21), gap);
    send(rst_desc(x, t + 22), gap);
    expect_case("M-2 SACK at creation", '{'{x, CLASS_SPURIOUS}});

    // M-3: the same tag in another set, back to back
    send(data_desc(b, 32'd3000, 16'd2000, t + 30), gap);
    send(data_desc(a, 32'd9000, 16'd2000, t + 31), gap);
    flush_sends();
    send(ack_desc(d, 32'd40000, t + 32), 0);
    send(data_desc(a, 32'd9000, 16'd1000, t + 33), 0);
    send(data_desc(b, 32'd3000, 16'd500, t + 34), gap);
    send(data_desc(d, 32'd39000, 16'd500, t + 35), gap);
    send(rst_desc(a, t + 36), gap);
    send(rst_desc(b, t + 36), gap);
    send(rst_desc(d, t + 36), gap);
    expect_case("M-3 same tag, other set", '{'{a, CLASS_TIMEOUT}, '{b, CLASS_TIMEOUT}, '{d, CLASS_SPURIOUS}});

    // a tie in last-ACK time evicts way 0; the evicted flow is probed last,
    // since its probe is a miss that evicts again
    send(data_desc(x, 32'd1000, 16'd1000, t + 40), gap);
    send(data_desc(a, 32'd9000, 16'd1000, t + 41), gap);
    send(rst_desc(x, t + 42), gap);
    send(ack_desc(b, 32'd20000, t + 41), gap);
    send(ack_desc(c, 32'd30000, t + 41), gap);
    send(data_desc(a, 32'd9000, 16'd500, t + 43), gap);
    send(data_desc(c, 32'd29000, 16'd500, t + 44), gap);
    send(data_desc(b, 32'd19000, 16'd500, t + 45), gap);
    send(rst_desc(a, t + 46), gap);
    send(rst_desc(b, t + 46), gap);
    send(rst_desc(c, t + 46), gap);
    expect_case("victim tie", '{'{a, CLASS_TIMEOUT}, '{c, CLASS_SPURIOUS}});

    // a data hit does not refresh the victim's age
    send(data_desc(y, 32'd1000, 16'd1000, t + 100), gap);
    send(data_desc(a, 32'd9000, 16'd1000, t + 50), gap);
    send(rst_desc(y, t + 101), gap);
    send(data_desc(x, 32'd5000, 16'd1000, t + 200), gap);
    send(data_desc(a, 32'd10000, 16'd500, t + 300), gap);
    send(data_desc(c, 32'd7000, 16'd1000, t + 301), gap);
    send(data_desc(x, 32'd5000, 16'd500, t + 302), gap);
    send(data_desc(c, 32'd7000, 16'd500, t + 303), gap);
    send(data_desc(a, 32'd9000, 16'd500, t + 304), gap);
    send(rst_desc(a, t + 305), gap);
    send(rst_desc(x, t + 305), gap);
    send(rst_desc(c, t + 305), gap);
    expect_case("victim after a data hit", '{'{x, CLASS_TIMEOUT}, '{c, CLASS_TIMEOUT}});

    record_events = 0;
    now_us = t + 400;
  endtask

  task automatic directed_collisions();
    bit [63:0] first [$];
    bit [63:0] second [$];
    int set;

    set = 8'(below(256));
    record_events = 1;
    recorded.delete();
    drive_enable = 1;
    set_collisions(1, set, 0);
    drain_events();
    first = recorded;
    recorded.delete();
    set_collisions(2, set, 3);
    drain_events();
    second = recorded;
    recorded.delete();
    set_collisions(3, set, 1);
    drain_events();
    record_events = 0;

    if (first.size() == 0 || first.size() != second.size())
      fail($sformatf("set collisions gave %0d events without gaps and %0d with them",
                     first.size(), second.size()));
    else begin
      foreach (first[i]) begin
        bit [63:0] a;
        bit [63:0] b;
        a = first[i];
        b = second[i];
        a[13:12] = 0;
        b[13:12] = 0;
        if (a != b)
          fail($sformatf("spacing changed event %0d: %s against %s", i, event_text(first[i]),
                         event_text(second[i])));
      end
    end
  endtask

  // RUNS
  task automatic run_test();
    real watchdog_us;
    watchdog_us = 400.0;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run %s did not end", test_name));
        finish_run();
      end
    join_none
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "random": run_random();
      "backpressure": run_backpressure();
      "power": run_power();
      "resets": run_resets();
      "apb": run_apb();
      "idle": run_idle();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask

  // Peak load: every descriptor with four SACK blocks, partitions in turn
  task automatic run_workload();
    real rate;
    int services [$];

    start_up();
    power_up();
    build_spread_pool(64, 16, 1);
    traffic_kind = TRAFFIC_SPREAD;
    set_weights(46, 26, 4, 1, 2, 2, 1, 1, 0, 8);
    time_step = 2;
    now_us = {10'(random32()), 22'h3F_F000};
    evt_ready_percent = 100;
    resume_traffic();
    idle_cycles(200);
    $display("FIGURE window_start_ns %0.1f", $realtime);
    measure_rate(4000, rate);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    $display("FIGURE descriptors_per_cycle %0.3f", rate);
    if (rate < 1.0)
      fail($sformatf("throughput %0.3f descriptors a cycle, below 1.0", rate));
    pause_traffic();
    drain_events();
    pool_services(services);
    check_counters(services);
    check_discards();
  endtask

  // Single descriptors far apart
  task automatic run_latency();
    bit [31:0] hashes [$];
    bit [31:0] t;

    start_up();
    power_up();
    evt_ready_percent = 100;
    drive_enable = 1;
    t = 32'h0012_3456;
    for (int i = 0; i < 16; i++)
      hashes.push_back(make_hash(i % 4, below(256), 22'(random32())));
    foreach (hashes[i]) begin
      send(data_desc(hashes[i], 32'd70000 * i, 16'd1448, t), 40);
      flush_sends();
    end
    for (int round = 0; round < 4; round++) begin
      foreach (hashes[i]) begin
        t += 700;
        if (round == 1)
          send(ack_desc(hashes[i], 32'd70000 * i + 400, t, 1, 24'd600, 24'd900), 40);
        else
          send(data_desc(hashes[i], 32'd70000 * i + 100 * round, 16'd300, t), 40);
        flush_sends();
      end
    end
    drain_events();
    $display("FIGURE uncontended_latency_cycles %0d", latency_max);
    if (events_seen < 48)
      fail($sformatf("latency run saw only %0d events", events_seen));
    if (latency_max > 20)
      fail($sformatf("uncontended latency %0d cycles, above 20", latency_max));
    // The pipeline is specified to put an uncontended event on evt_ within
    // 12 cycles of the accept, so it is taken at the 13th edge at the latest.
    if (latency_max > 13)
      fail($sformatf("uncontended event left after %0d cycles, later than the pipeline allows", latency_max));
  endtask

  // Crowded sets, same-flow runs and varied spacing
  task automatic run_random();
    int services [$];
    real rate;

    scan_noise = 1;

    start_up();
    power_up();
    evt_ready_percent = 100;
    idle_noise = 1;
    now_us = random32();
    directed_collisions();
    model_cases(0, below(256), 0);
    model_cases(3, below(256), 4);
    interval_edges();
    hash_bit_pairs();

    build_crowded_pool(4, 3 + run_seed % 3, 24);
    traffic_kind = TRAFFIC_POOL;
    set_weights(30, 22, 10, 8, 4, 4, 4, 2, 2, 6);
    repeat_percent = 30;
    gap_percent = 30;
    gap_max = 6;
    time_step = 40;
    jump_percent = 3;
    foreach (pool[i])
      pool[i].jumble = 10 + 10 * (run_seed % 3);
    resume_traffic();

    for (int phase = 0; phase < 6; phase++) begin
      evt_ready_percent = (phase % 2 == 1) ? 60 : 100;
      gap_percent = (phase == 2) ? 0 : 10 + 10 * (run_seed % 4);
      repeat_percent = (phase == 4) ? 70 : 30;
      idle_cycles(1500);
      check_counter_bounds(below(3), pool[below(pool.size())].service);
    end

    pause_traffic();
    drain_events();
    pool_services(services);
    check_counters(services);
    check_discards();
  endtask

  // Buffers filled with evt_ready low, then released
  task automatic run_backpressure();
    int unsigned start_count;
    real rate;

    scan_noise = 1;

    start_up();
    power_up();
    build_spread_pool(16, 8, 0);
    traffic_kind = TRAFFIC_SPREAD;
    time_step = 3;
    now_us = random32();

    phase("open every flow with some data outstanding");
    set_weights(1, 0, 0, 0, 0, 0, 0, 0, 0);
    evt_ready_percent = 100;
    resume_traffic();
    idle_cycles(400);
    pause_traffic();
    drain_events();

    phase("retransmissions only, nothing taken");
    evt_ready_percent = 0;
    set_weights(0, 0, 0, 10, 0, 0, 0, 0, 0);
    start_count = accepted;
    resume_traffic();
    ready_low_run = 0;
    while (ready_low_run < 300 && accepted - start_count < 1000)
      @(negedge clk);
    if (ready_low_run < 300)
      fail("desc_ready never fell with evt_ready low");
    if (accepted - start_count < 64 + 4 * 4 + 4 * 6)
      fail($sformatf("only %0d descriptors taken before desc_ready fell", accepted - start_count));
    $display("held %0d descriptors with evt_ready low", accepted - start_count);
    check_stalled_counters();

    phase("release and let the backlog go");
    evt_ready_percent = 100;
    idle_cycles(600);
    pause_traffic();
    drain_events();

    phase("full rate again on every partition");
    set_weights(10, 10, 0, 0, 0, 0, 0, 0, 0);
    resume_traffic();
    idle_cycles(100);
    measure_rate(1000, rate);
    $display("rate after release %0.3f", rate);
    if (rate < 1.0)
      fail($sformatf("traffic resumed at %0.3f descriptors a cycle", rate));

    phase("evt_ready toggling under a retransmission mix");
    set_weights(20, 10, 5, 10, 2, 2, 2, 0, 0);
    evt_ready_percent = 35;
    idle_cycles(3000);
    evt_ready_percent = 100;
    pause_traffic();
    drain_events();
    check_discards();
  endtask

  // HELD EVENTS
  // rst_n closes the clamps with a retransmission's event in the partition's
  // event register. No enable term is then left for the partition's clock, so
  // it keeps the event through both resets until scan_mode opens the clamps.
  // The register loads at the sixth edge after the accept, or the seventh
  // after a wait for the read slot, so the clock is stopped at each in turn.
  task automatic held_event(int part, int freeze_edge, output bit released);
    bit [31:0] hash;
    pending_t  held;

    core_reset();
    settle_after_core_reset();
    power_up();
    evt_ready_percent = 100;
    drive_enable = 1;
    hash = make_hash(part, below(256), 22'(random32()));
    now_us += 100;
    send(data_desc(hash, 32'd5000, 16'd1000, now_us));
    flush_sends();
    idle_cycles(40);
    send(data_desc(hash, 32'd5000, 16'd200, now_us + 1));
    flush_sends();
    if (!pending.exists(hash) || pending[hash].size() != 1) begin
      fail($sformatf("partition %0d: the retransmission made no event in the model", part));
      released = 0;
      return;
    end
    held = pending[hash][0];

    while (cycle < held.cycle + freeze_edge - 1)
      @(negedge clk);
    core_reset_assert();
    #(rst_min_ns);
    core_reset_release();
    settle_after_core_reset();

    pending[hash].push_back(held);
    outstanding = 1;
    @(negedge clk);
    scan_mode = 1;
    for (int i = 0; i < 40 && outstanding > 0; i++)
      @(negedge clk);
    scan_mode = 0;
    idle_cycles(20);
    released = outstanding == 0;
    clear_expectations();
  endtask

  task automatic run_idle();
    int times;
    bit released;

    start_up();
    power_up();
    evt_ready_percent = 100;
    events_forbidden = 1;
    ready_high_expected = 1;
    $display("FIGURE window_start_ns %0.1f", $realtime);
    idle_cycles(3000);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    ready_high_expected = 0;
    events_forbidden = 0;
    expect_state(ST_SERVING, "idle");

    phase("an event held in a stopped partition passes the clamps with scan_mode high");
    for (int p = 0; p < PARTITIONS; p++) begin
      times = 0;
      for (int edge_number = 6; edge_number <= 7; edge_number++) begin
        held_event(p, edge_number, released);
        if (released)
          $display("partition %0d: held event let out after a stop at edge %0d", p, edge_number);
        times += released;
      end
      if (times != 1)
        fail($sformatf("partition %0d: the event held when rst_n stopped its clock came out %0d times with scan_mode high, expected once",
                       p, times));
    end
  endtask

  // Descriptors that change nothing that a later descriptor could see: one
  // new flow each, as an acknowledgment with four blocks.
  function automatic bit [DESC_BITS-1:0] fresh_desc();
    flow_source f;
    f = new_flow(random32(), 8'(below(256)));
    f.four_blocks = 1;
    return f.make(ACT_DUPACK, now_us);
  endfunction

  int unsigned req_falls = 0;
  int unsigned req_rises = 0;

  always @(pwr_req) begin
    if (pwr_req === 1'b0)
      req_falls++;
    else if (pwr_req === 1'b1)
      req_rises++;
  end

  task automatic wait_rail(bit level, int limit_ns = 20000);
    int waited;
    waited = 0;
    while (rail_good !== level && waited < limit_ns) begin
      #1;
      waited++;
    end
    if (rail_good !== level)
      fail($sformatf("regulator never reached %0d", level));
  endtask

  task automatic expect_status(int state, int good, int clearing, int up_pending, int down_pending,
                               string what);
    bit [31:0] status;
    read_status(status);
    if (state >= 0 && status[2:0] != state)
      fail($sformatf("%s: power_state %0d, expected %0d", what, status[2:0], state));
    if (good >= 0 && status[3] != good)
      fail($sformatf("%s: STATUS.pwr_good %0d, expected %0d", what, status[3], good));
    if (clearing >= 0 && status[4] != clearing)
      fail($sformatf("%s: STATUS.counter_clear %0d, expected %0d", what, status[4], clearing));
    if (up_pending >= 0 && status[5] != up_pending)
      fail($sformatf("%s: STATUS.up_pending %0d, expected %0d", what, status[5], up_pending));
    if (down_pending >= 0 && status[6] != down_pending)
      fail($sformatf("%s: STATUS.down_pending %0d, expected %0d", what, status[6], down_pending));
  endtask

  // pwr_req must hold its level for a while
  task automatic expect_req_steady(bit level, int cycles, string what);
    repeat (cycles) begin
      @(negedge clk);
      if (pwr_req !== level) begin
        fail($sformatf("%s: pwr_req %0b, expected %0b", what, pwr_req, level));
        break;
      end
    end
  endtask

  task automatic send_discarded(int count);
    for (int i = 0; i < count; i++)
      send(fresh_desc(), i % 3);
    flush_sends();
  endtask

  // Event traffic: retransmissions spread over the partitions
  task automatic send_retransmissions(int count);
    for (int i = 0; i < count; i++) begin
      flow_source f;
      f = part_pool[i % 4][below(part_pool[i % 4].size())];
      now_us += 3;
      if (f.nxt == f.una)
        send(f.make(ACT_DATA, now_us), 0);
      send(f.make(ACT_RETX_HEAD, now_us), 0);
    end
  endtask

  task automatic open_flows();
    set_weights(1, 0, 0, 0, 0, 0, 0, 0, 0);
    traffic_kind = TRAFFIC_SPREAD;
    resume_traffic();
    idle_cycles(300);
    pause_traffic();
    drain_events();
  endtask

  task automatic mixed_traffic(int cycles);
    set_weights(30, 20, 8, 8, 3, 3, 3, 1, 1, 5);
    traffic_kind = TRAFFIC_SPREAD;
    resume_traffic();
    idle_cycles(cycles);
    pause_traffic();
  endtask

  task automatic run_power();
    bit [31:0] status;
    int services [$];
    int unsigned falls;
    int unsigned rises;
    int unsigned low_count;
    int unsigned high_count;
    bit [31:0] discards_read;

    scan_noise = 1;

    phase("the rail is still up when the block leaves reset, and falls slowly");
    clear_counts();
    clear_expectations();
    rail_good = 1;
    fall_ns = 2500.0;
    rise_ns = 700.0;
    #0.1;
    rst_n = 0;
    presetn = 0;
    #(rst_min_ns + 3.1);
    apb_reset_release_at_start();
    core_reset_release();
    wait (release_edges >= 4);
    ready_high_expected = 1;
    #(6 * pclk_period);
    expect_status(ST_DOWN_WAIT, 1, 1, 0, 0, "after reset with the rail up");
    drive_enable = 1;
    now_us = random32();
    send_discarded(10);
    #(CLEAR_CYCLES * clk_period + 40.0);
    expect_status(ST_DOWN_WAIT, 1, 0, 0, 0, "waiting for the rail to fall");
    if (pwr_req !== 1'b0)
      fail("pwr_req high in DOWN_WAIT");
    wait_state(ST_OFF);
    if (rail_good !== 1'b0)
      fail("OFF reached before pwr_good fell");
    expect_status(ST_OFF, 0, 0, 0, 0, "OFF");

    phase("POWER_DOWN in OFF does nothing; descriptors are counted");
    apb_write(ADDR_CMD, CMD_DOWN);
    send_discarded(20);
    expect_status(ST_OFF, 0, 0, 0, 0, "POWER_DOWN in OFF");
    expect_req_steady(0, 200, "POWER_DOWN in OFF");
    check_discards();

    phase("scan_mode holds pwr_req high whatever the state");
    @(negedge clk);
    events_ignored = 1;
    scan_mode = 1;
    #1.0;
    if (pwr_req !== 1'b1)
      fail("pwr_req low with scan_mode high");
    #20.0;
    @(negedge clk);
    scan_mode = 0;
    #1.0;
    if (pwr_req !== 1'b0)
      fail("pwr_req stays high after scan_mode falls in OFF");

    // scan_mode opened the clamps onto partitions never reset, so the
    // top starts again from rst_n
    core_reset_assert();
    events_ignored = 0;
    #(rst_min_ns);
    core_reset_release();
    settle_after_core_reset();
    expect_req_steady(0, 300, "after the scan_mode pulse");
    expect_status(ST_OFF, 0, 0, 0, 0, "after the scan_mode pulse");

    phase("power-up with descriptors offered in every state of it");
    ready_high_expected = 1;
    apb_write(ADDR_CMD, CMD_UP);
    if (pwr_req !== 1'b1)
      fail("pwr_req low after POWER_UP in OFF");
    expect_status(ST_UP_WAIT, 0, 0, 0, 0, "UP_WAIT");
    apb_write(ADDR_CMD, CMD_UP);
    fork
      begin
        for (int i = 0; i < 400; i++)
          send(fresh_desc(), i % 2);
      end
      begin
        wait_rail(1);
        #150.0;
        drive_enable = 0;
      end
    join
    wait (!current_valid);
    send_q.delete();
    next_loaded = 0;
    wait_state(ST_SERVING);
    check_discards();
    ready_high_expected = 0;
    model.clear_tables();
    service_on = 1;

    phase("service, and POWER_UP in SERVING does nothing");
    build_spread_pool(24, 12, 1);
    open_flows();
    mixed_traffic(1500);
    apb_write(ADDR_CMD, CMD_UP);
    expect_status(ST_SERVING, 1, 0, 0, 0, "POWER_UP in SERVING");
    mixed_traffic(500);

    phase("a fall of pwr_good in SERVING is shown and nothing else");
    @(negedge clk);
    force_good_low = 1;
    resume_traffic();
    idle_cycles(40);
    expect_status(ST_SERVING, 0, 0, 0, 0, "pwr_good low in SERVING");
    idle_cycles(300);
    pause_traffic();
    @(negedge clk);
    force_good_low = 0;
    idle_cycles(10);
    expect_status(ST_SERVING, 1, 0, 0, 0, "pwr_good back in SERVING");

    phase("DRAIN held by full event queues, with a POWER_UP kept");
    drive_enable = 1;
    edge_set_flows(0);
    evt_ready_percent = 0;
    send_retransmissions(100);
    flush_sends();
    idle_cycles(100);
    falls = req_falls;
    apb_write(ADDR_CMD, CMD_DOWN);
    service_on = 0;
    ready_high_expected = 1;
    expect_status(ST_DRAIN, 1, 0, 0, 0, "DRAIN with events held");
    send_discarded(12);
    apb_write(ADDR_CMD, CMD_UP);
    expect_status(ST_DRAIN, 1, 0, 1, 0, "POWER_UP kept in DRAIN");
    if (pwr_req !== 1'b1)
      fail("pwr_req low in DRAIN");
    evt_ready_percent = 100;
    drain_events();
    wait (req_falls != falls);
    #(4 * pclk_period);
    expect_status(ST_DOWN_WAIT, 1, 0, 1, 0, "DOWN_WAIT with POWER_UP kept");
    wait_state(ST_SERVING, 2000);
    if (rail_good !== 1'b1)
      fail("SERVING without the rail");
    ready_high_expected = 0;
    check_discards();
    model.clear_tables();
    service_on = 1;

    phase("the old flows are gone");
    drive_enable = 1;
    edge_set_flows(1);
    send_retransmissions(40);
    flush_sends();
    mixed_traffic(800);
    drain_events();

    phase("back-to-back POWER_DOWN and POWER_UP");
    falls = req_falls;
    rises = req_rises;
    apb_write(ADDR_CMD, CMD_DOWN);
    service_on = 0;
    apb_write(ADDR_CMD, CMD_UP);
    ready_high_expected = 1;
    wait (req_falls != falls);
    wait_state(ST_SERVING, 2000);
    if (req_rises == rises)
      fail("no new power-up after POWER_DOWN and POWER_UP");
    ready_high_expected = 0;
    model.clear_tables();
    service_on = 1;
    mixed_traffic(600);
    drain_events();

    phase("POWER_DOWN during the up sequence, swept over it, with a quick regulator");
    apb_write(ADDR_CMD, CMD_DOWN);
    service_on = 0;
    ready_high_expected = 1;
    wait_state(ST_OFF, 2000);
    rise_ns = 120.0;
    fall_ns = 160.0;
    for (int k = 0; k < 24; k++) begin
      apb_write(ADDR_CMD, CMD_UP);
      #(k * 9.7);
      apb_write(ADDR_CMD, CMD_DOWN);
      read_status(status);
      if (status[2:0] == ST_UP_WAIT || status[2:0] == ST_RESET || status[2:0] == ST_CLEAR) begin
        if (!status[6])
          fail($sformatf("POWER_DOWN not kept during the up sequence (STATUS %08h)", status));
      end
      wait_state(ST_OFF, 2000);
      expect_req_steady(0, 100, "after POWER_DOWN in the up sequence");
    end

    phase("a later command replaces a kept one");
    apb_write(ADDR_CMD, CMD_UP);
    apb_write(ADDR_CMD, CMD_DOWN);
    apb_write(ADDR_CMD, CMD_UP);
    wait_state(ST_SERVING, 2000);
    expect_status(ST_SERVING, 1, 0, 0, 0, "POWER_DOWN replaced by POWER_UP");
    model.clear_tables();
    service_on = 1;
    ready_high_expected = 0;
    open_flows();
    evt_ready_percent = 0;
    drive_enable = 1;
    send_retransmissions(100);
    flush_sends();
    idle_cycles(60);
    apb_write(ADDR_CMD, CMD_DOWN);
    service_on = 0;
    ready_high_expected = 1;
    apb_write(ADDR_CMD, CMD_UP);
    apb_write(ADDR_CMD, CMD_DOWN);
    expect_status(ST_DRAIN, 1, 0, 0, -1, "POWER_UP replaced by POWER_DOWN in DRAIN");
    apb_write(ADDR_CMD, 32'd0);
    evt_ready_percent = 100;
    drain_events();
    wait_state(ST_OFF, 2000);
    expect_req_steady(0, 800, "POWER_UP replaced in DRAIN");
    expect_status(ST_OFF, 0, 0, 0, 0, "OFF after the replaced POWER_UP");

    phase("off and on again in mid-traffic, with desc_valid held high");
    rise_ns = 300.0;
    fall_ns = 1500.0;
    power_up();
    build_spread_pool(24, 12, 1);
    open_flows();
    set_weights(30, 20, 8, 8, 3, 3, 3, 1, 1, 5);
    evt_ready_percent = 70;
    resume_traffic();
    idle_cycles(800);
    fresh_only = 1;
    idle_cycles(20);
    service_unsure = 1;
    unsure_accepts = 0;
    apb_write(ADDR_CMD, CMD_DOWN);
    service_on = 0;
    service_unsure = 0;
    ready_high_expected = 1;
    idle_cycles(50);
    apb_write(ADDR_CMD, CMD_UP);
    evt_ready_percent = 100;
    wait_state(ST_UP_WAIT, 2000);
    pause_traffic();
    fresh_only = 0;
    wait_state(ST_SERVING, 2000);
    apb_read(ADDR_DISCARDS, discards_read);
    if (discards_read < model.discards || discards_read > model.discards + unsure_accepts)
      fail($sformatf("DISCARDS %0d outside %0d to %0d after a power-down in traffic", discards_read,
                     model.discards, model.discards + unsure_accepts));
    model.discards = discards_read;
    ready_high_expected = 0;
    model.clear_tables();
    service_on = 1;
    drain_events();
    mixed_traffic(800);
    drain_events();

    phase("rst_n alone in SERVING, the rail still up and falling slowly");
    fall_ns = 2500.0;
    resume_traffic();
    idle_cycles(300);
    core_reset();
    wait (release_edges >= 4);
    ready_high_expected = 1;
    pause_traffic();
    #(6 * pclk_period);
    expect_status(ST_DOWN_WAIT, 1, 1, 0, 0, "rst_n in SERVING with the rail up");
    #(CLEAR_CYCLES * clk_period);
    apb_write(ADDR_CMD, CMD_UP);
    expect_status(ST_DOWN_WAIT, 1, 0, 1, 0, "POWER_UP kept in DOWN_WAIT");
    if (pwr_req !== 1'b0)
      fail("pwr_req high in DOWN_WAIT");
    wait_state(ST_SERVING, 3000);
    ready_high_expected = 0;
    model.clear_tables();
    service_on = 1;
    check_discards();
    build_spread_pool(24, 12, 1);
    open_flows();
    mixed_traffic(1000);
    drain_events();
    pool_services(services);
    check_counters(services);
    check_discards();
  endtask

  // An access in the first pclk cycle after rst_n release may still see the
  // reset; if it is served, its data must be right. One begun once the pclk
  // side has seen the release is served normally.
  task automatic first_access_after_core_reset();
    apb_result_t r;
    apb_access(0, ADDR_STATUS, 0, r, 1);
    if (!r.done)
      fail("access in the first cycle after rst_n release abandoned");
    else if (!r.error && r.data[2:0] != ST_DOWN_WAIT && r.data[2:0] != ST_OFF)
      fail($sformatf("STATUS %08h in the first cycle after rst_n release", r.data));
    wait (!apb_busy);
    #(4 * pclk_period);
    apb_access(0, ADDR_STATUS, 0, r);
    if (!r.done || r.error)
      fail("access after the pclk side saw the rst_n release ended with pslverr");
  endtask

  task automatic run_resets();
    apb_result_t r;
    apb_result_t first;
    bit [31:0] data;
    int services [$];
    realtime up_time;

    scan_noise = 1;

    start_up();

    phase("pclk side during rst_n: ID answers, clk registers fail");
    core_reset_assert();
    #(3 * pclk_period);
    apb_access(0, ADDR_ID, 0, r);
    if (!r.done || r.error || r.data != ID_VALUE)
      fail("ID read failed during rst_n");
    apb_access(0, ADDR_STATUS, 0, r);
    if (!r.done || !r.error)
      fail("STATUS read during rst_n ended without pslverr");
    apb_access(1, ADDR_CMD, CMD_UP, r);
    if (!r.done || !r.error)
      fail("CMD write during rst_n ended without pslverr");
    apb_access(0, ADDR_FAST + 12'd8, 0, r);
    if (!r.done || !r.error)
      fail("counter read during rst_n ended without pslverr");
    #(rst_min_ns);
    core_reset_release();
    first_access_after_core_reset();
    settle_after_core_reset();
    expect_req_steady(0, 300, "POWER_UP given during rst_n");

    // A counter read given in the clear cannot be acknowledged before the
    // clear ends, so rst_n at any of these offsets meets its request still
    // waiting on the clk side, and the access must end with pslverr.
    phase("rst_n during a counter read waiting in the clear");
    for (int k = 0; k < 4; k++) begin
      bit [11:0] addr;
      realtime   asserted;
      addr = counter_address(k % 3, 5 + 40 * k);
      core_reset();
      #(6 * pclk_period);
      asserted = 0;
      fork
        apb_access(0, addr, 0, r);
        begin
          wait (apb_penable === 1'b1);
          #(0.4 + (1 + 3 * k) * pclk_period);
          if (apb_busy) begin
            core_reset_assert();
            asserted = rst_assert_time;
            #(rst_min_ns);
            core_reset_release();
          end
        end
      join
      if (asserted == 0)
        fail($sformatf("counter read of %03h ended in the clear before rst_n", addr));
      else if (!r.done || !r.error)
        fail($sformatf("counter read of %03h waiting at rst_n ended without pslverr: access %0.1f to %0.1f ns, rst_n %0.1f ns",
                       addr, r.start, r.finish, asserted));
      settle_after_core_reset();
      apb_access(0, addr, 0, r);
      if (!r.done || r.error || r.data != 0)
        fail($sformatf("counter read of %03h after rst_n during a read failed", addr));
    end

    phase("a counter read in the clear waits for it, and POWER_UP is held");
    core_reset();
    #(6 * pclk_period);
    expect_status(-1, -1, 1, -1, -1, "counter clear after rst_n");
    apb_access(0, ADDR_TIMEOUT + 12'd20, 0, r);
    if (!r.done || r.error || r.data != 0)
      fail("counter read during the clear failed");
    if (r.finish < rst_release_time + CLEAR_CYCLES * clk_period)
      fail($sformatf("counter read ended %0.1f ns after rst_n release, inside the clear",
                     r.finish - rst_release_time));
    core_reset();
    #(6 * pclk_period);
    up_time = 0;
    fork
      apb_write(ADDR_CMD, CMD_UP);
      begin
        wait (pwr_req === 1'b1);
        up_time = $realtime;
      end
    join_any
    wait (pwr_req === 1'b1);
    if (up_time == 0)
      up_time = $realtime;
    if (up_time < rst_release_time + CLEAR_CYCLES * clk_period)
      fail("POWER_UP acted on during the counter clear");
    wait_state(ST_SERVING, 2000);
    model.clear_tables();
    service_on = 1;
    ready_high_expected = 0;

    phase("rst_n alone in mid-traffic, at several phases of clk");
    build_spread_pool(24, 12, 1);
    for (int k = 0; k < 4; k++) begin
      open_flows();
      set_weights(30, 20, 8, 8, 3, 3, 3, 1, 1, 5);
      evt_ready_percent = 80;
      resume_traffic();
      idle_cycles(500 + 37 * k);
      @(negedge clk);
      #(0.05 + 0.27 * k);
      core_reset_assert();
      #0.02;
      if (desc_ready !== 1'b0)
        fail("desc_ready not low at once when rst_n is asserted");
      #(rst_min_ns);
      core_reset_release();
      first_access_after_core_reset();
      settle_after_core_reset();
      pause_traffic();
      check_discards();
      evt_ready_percent = 100;
      check_counters('{0, 17, 34, 51});
      power_up();
    end

    phase("presetn alone, swept over an access, with traffic running");
    open_flows();
    set_weights(30, 20, 8, 8, 3, 3, 3, 1, 1, 5);
    resume_traffic();
    for (int k = 0; k < 28; k++) begin
      bit [11:0] addr;
      case (k % 4)
        0: addr = ADDR_STATUS;
        1: addr = ADDR_DISCARDS;
        2: addr = ADDR_FAST + 12'(4 * 17);
        default: addr = ADDR_ID;
      endcase
      fork
        apb_access(0, addr, 0, r);
        begin
          #(0.3 + 4.1 * k);
          apb_reset();
          apb_access(0, ADDR_ID, 0, first, 1);
          if (!first.done || first.error || first.data != ID_VALUE)
            fail("ID access in the first cycle after presetn release failed");
        end
      join
      if (r.done && r.error)
        fail($sformatf("access to %03h ended with pslverr around presetn", addr));
      expect_status(ST_SERVING, 1, 0, 0, 0, "after presetn alone");
    end
    pause_traffic();
    drain_events();
    pool_services(services);
    check_counters(services);
    check_discards();

    // DISCARDS holds a count before each step. A read that ends without
    // error returns that count or the 0 that the reset leaves.
    phase("rst_n swept over an access crossing to clk");
    drive_enable = 1;
    for (int k = 0; k < 48; k++) begin
      bit [11:0] addr;
      bit        write;
      bit [31:0] count;
      send_discarded(2 + k % 5);
      count = model.discards;
      write = k % 3 == 1;
      addr = write ? ADDR_CMD : (k % 3 == 0) ? ADDR_DISCARDS : ADDR_SPUR + 12'(4 * 17);
      first.done = 0;
      fork
        begin
          apb_access(write, addr, CMD_UP, r);
          if (k % 2 == 1)
            apb_access(0, ADDR_DISCARDS, 0, first);
        end
        begin
          #(0.2 + 3.1 * k);
          core_reset_assert();
          #(rst_min_ns);
          core_reset_release();
          wait (!apb_busy);
          first_access_after_core_reset();
        end
      join
      if (r.done && !r.error && r.finish > rst_assert_time + 3.0 * pclk_period)
        fail($sformatf("access to %03h waiting at rst_n ended without pslverr", addr));
      if (r.done && !r.error && addr == ADDR_DISCARDS && r.data != count && r.data != 0)
        fail($sformatf("DISCARDS read %0d without pslverr, count %0d: access %0.1f to %0.1f ns, rst_n %0.1f to %0.1f ns",
                       r.data, count, r.start, r.finish, rst_assert_time, rst_release_time));
      if (first.done && !first.error && first.data != count && first.data != 0)
        fail($sformatf("second DISCARDS read %0d without pslverr, count %0d: access %0.1f to %0.1f ns, rst_n %0.1f to %0.1f ns",
                       first.data, count, first.start, first.finish, rst_assert_time, rst_release_time));
      settle_after_core_reset();
      expect_status(ST_OFF, 0, 0, 0, 0, "after rst_n during an access");
      expect_req_steady(0, 300, "command of an access cut by rst_n");
    end

    // rst_n comes in the last cycle of one access, whose acknowledge is
    // already through, and the next access follows without an idle cycle:
    // it meets the old acknowledge and the reset together.
    phase("rst_n in the last cycle of an access, with the next one back to back");
    for (int k = 0; k < 16; k++) begin
      bit [31:0] count;
      send_discarded(1 + k % 3);
      count = model.discards;
      fork
        begin
          apb_access(0, ADDR_DISCARDS, 0, r);
          apb_access(0, ADDR_DISCARDS, 0, first, 1);
        end
        begin
          @(posedge apb_pready);
          #(0.3 + 0.55 * k);
          core_reset_assert();
          #(rst_min_ns);
          core_reset_release();
        end
      join
      if (r.done && !r.error && r.finish > rst_assert_time + 3.0 * pclk_period)
        fail("access waiting at rst_n ended without pslverr");
      if (r.done && !r.error && r.data != count && r.data != 0)
        fail($sformatf("DISCARDS read %0d at rst_n, count was %0d", r.data, count));
      if (!first.done || !first.error)
        fail("access begun with rst_n asserted ended without pslverr");
      settle_after_core_reset();
    end

    // In SERVING with the rail up, STATUS reads 0x0C before rst_n and shows
    // DOWN_WAIT after it, so a read that ends without error returns one of
    // those and never 0.
    phase("rst_n swept over a STATUS read in SERVING");
    for (int k = 0; k < 16; k++) begin
      power_up();
      fork
        apb_access(0, ADDR_STATUS, 0, r);
        begin
          #(12.3 + 1.3 * k);
          core_reset_assert();
          #(rst_min_ns);
          core_reset_release();
        end
      join
      if (r.done && !r.error && r.data != 32'h0000_000C && r.data[2:0] != ST_DOWN_WAIT)
        fail($sformatf("STATUS read %08h without pslverr: access %0.1f to %0.1f ns, rst_n from %0.1f ns",
                       r.data, r.start, r.finish, rst_assert_time));
      settle_after_core_reset();
    end

    phase("presetn during a counter read that waits for the clear");
    for (int k = 0; k < 3; k++) begin
      core_reset();
      #(5 * pclk_period);
      fork
        apb_access(0, ADDR_FAST + 12'(4 * k), 0, r);
        begin
          #(60.3 + 50.0 * k);
          apb_reset();
          apb_access(0, ADDR_ID, 0, first, 1);
          if (!first.done || first.error || first.data != ID_VALUE)
            fail("ID access in the first cycle after presetn release failed");
        end
      join
      if (r.done)
        fail("counter read not abandoned by presetn");
      apb_access(0, ADDR_FAST + 12'(4 * k), 0, r);
      if (!r.done || r.error || r.data != 0)
        fail("counter read after presetn in the clear failed");
      settle_after_core_reset();
    end

    phase("both resets together from traffic with an access under way");
    power_up();
    open_flows();
    set_weights(30, 20, 8, 8, 3, 3, 3, 1, 1, 5);
    evt_ready_percent = 60;
    resume_traffic();
    for (int k = 0; k < 3; k++) begin
      idle_cycles(400 + 91 * k);
      fork
        apb_access(0, ADDR_DISCARDS, 0, r);
        begin
          #(7.3 + 21.7 * k);
          safe_moment();
          presetn = 0;
          core_reset_assert();
          #(rst_min_ns);
          safe_moment();
          presetn = 1;
          core_reset_release();
          apb_access(0, ADDR_STATUS, 0, first, 1);
          if (first.done && !first.error && first.data[2:0] != ST_DOWN_WAIT && first.data[2:0] != ST_OFF)
            fail($sformatf("STATUS %08h just after both resets", first.data));
        end
      join
      settle_after_core_reset();
      pause_traffic();
      check_discards();
      check_counters('{0, 17});
      if (k < 2) begin
        power_up();
        resume_traffic();
      end
    end
  endtask

  task automatic run_apb();
    bit [31:0] data;
    apb_result_t r;
    int services [$];
    bit [11:0] bad_reads [$];
    bit [11:0] read_only [$];

    scan_noise = 1;

    start_up();

    phase("every register");
    apb_access(0, ADDR_ID, 0, r);
    if (r.error || r.data != ID_VALUE || r.waits != 0)
      fail($sformatf("ID read %08h with %0d wait states", r.data, r.waits));
    expect_read(ADDR_CMD, 0, "CMD");
    expect_status(ST_OFF, 0, 0, 0, 0, "after reset");
    check_discards();
    check_counters('{0, 1, 128, 255});

    phase("every error case, each without effect");
    bad_reads = '{12'h010, 12'h014, 12'h100, 12'h204, 12'h3FC, 12'h001, 12'h002, 12'h003,
                  12'h005, 12'h00A, 12'h00F, 12'h401, 12'h7FE, 12'h802, 12'hC03, 12'hFFF};
    foreach (bad_reads[i]) begin
      apb_read(bad_reads[i], data, 1);
      apb_write(bad_reads[i], CMD_UP, 1);
    end
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_DISCARDS, ADDR_FAST, ADDR_FAST + 12'h3FC,
                  ADDR_TIMEOUT + 12'd12, ADDR_SPUR + 12'h200};
    foreach (read_only[i])
      apb_write(read_only[i], CMD_UP, 1);
    apb_write(ADDR_CMD, 32'd3, 1);
    apb_write(ADDR_CMD, 32'd0);
    expect_req_steady(0, 400, "after the refused accesses");
    expect_status(ST_OFF, 0, 0, 0, 0, "after the refused accesses");
    expect_read(ADDR_ID, ID_VALUE, "ID");

    phase("counters under a full event load");
    power_up();
    apb_write(ADDR_CMD, 32'd3, 1);
    expect_status(ST_SERVING, 1, 0, 0, 0, "CMD with both bits in SERVING");
    for (int p = 0; p < 4; p++) begin
      part_pool[p].delete();
      for (int i = 0; i < 12; i++) begin
        flow_source f;
        bit [7:0] service;
        service = (i < 8) ? 8'(1 << i) : (i == 8) ? 8'd0 : (i == 9) ? 8'd255 : 8'(i * 85);
        f = new_flow(make_hash(p, i * 16 + p, 22'(random32())), service);
        part_pool[p].push_back(f);
      end
    end
    now_us = random32();
    open_flows();
    set_weights(4, 4, 4, 40, 6, 0, 6, 0, 0, 8);
    traffic_kind = TRAFFIC_SPREAD;
    evt_ready_percent = 100;
    resume_traffic();
    for (int i = 0; i < 40; i++) begin
      flow_source f;
      f = part_pool[i % 4][below(12)];
      check_counter_bounds(i % 3, f.service);
    end
    pause_traffic();
    drain_events();
    check_all_counters();
    check_discards();

    phase("after rst_n the counters read zero");
    resume_traffic();
    idle_cycles(200);
    core_reset();
    first_access_after_core_reset();
    #(4 * pclk_period);
    apb_access(0, ADDR_FAST + 12'd4, 0, r);
    if (r.error || r.data != 0 || r.finish < rst_release_time + CLEAR_CYCLES * clk_period)
      fail("counter read in the clear did not wait for it");
    settle_after_core_reset();
    pause_traffic();
    check_all_counters();
    check_discards();
  endtask

endmodule
