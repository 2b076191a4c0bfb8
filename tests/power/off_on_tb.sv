// Four-state run of the top netlist through a full VDD_FT off-on cycle, with the partition outputs unknown while isolated.
`timescale 1ns/1ps

module off_on_tb;

  import carbon_lrc_pkg::*;

  localparam real CLK_NS = 1.176;
  localparam real PCLK_NS = 10.0;
  localparam real PCLK_PHASE_NS = 3.37;
  localparam real RISE_NS = 180.0;             // regulator delays
  localparam real FALL_NS = 900.0;

  localparam bit [11:0] ADDR_CMD = 12'h004;
  localparam bit [11:0] ADDR_STATUS = 12'h008;
  localparam int ST_OFF = 0;
  localparam int ST_SERVING = 4;

  // PORTS
  logic                   clk = 0;
  logic                   pclk = 0;
  logic                   rst_n = 0;
  logic                   presetn = 0;
  logic                   desc_valid = 0;
  logic                   desc_ready;
  logic [DESC_BITS-1:0]   desc_data = '0;
  logic                   evt_valid;
  logic                   evt_ready = 1;
  logic [63:0]            evt_data;
  logic                   apb_psel = 0;
  logic                   apb_penable = 0;
  logic                   apb_pwrite = 0;
  logic [11:0]            apb_paddr = '0;
  logic [31:0]            apb_pwdata = '0;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic                   pwr_req;
  logic                   pwr_good = 0;
  logic [SCAN_CHAINS-1:0] scan_out;

  always #(CLK_NS / 2.0) clk = ~clk;

  initial begin
    #(PCLK_PHASE_NS);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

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
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  `include "netlist_probes.svh"

  int unsigned errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("OFF-ON FAIL at %0.3f ns: %s", $realtime, message);
    end
  endtask

  // REGULATOR
  // pwr_good follows pwr_req after a delay. A change of pwr_req earlier the
  // delay has passed cancels the pending one.
  int unsigned rail_change = 0;

  always @(pwr_req) begin
    rail_change++;
    fork
      begin
        automatic int unsigned change = rail_change;
        automatic logic target = pwr_req;
        #(target === 1'b1 ? RISE_NS : FALL_NS);
        if (change == rail_change) begin
          pwr_good = target === 1'b1;
        end
      end
    join_none
  end

  // ISOLATION
  // While any data clamp is shut, or its enable is unknown, VDD_FT counts as
  // off and every output of every partition is unknown. The clamps of the
  // chain outputs open only in test mode, so they stay shut here whether the
  // partitions are on or off, and are watched but not counted.
  localparam int CLAMP_WIDTH = PART_CHAINS + PART_EVENT_BITS + 3;

  // The bit index in a name such as u_clamp0.gen_bit[65].u_and.u_cell
  function automatic int clamp_bit(string name);
    int open_at;
    int value;
    open_at = -1;
    for (int i = 0; i + 8 <= name.len(); i++) begin
      if (name.substr(i, i + 7) == "gen_bit[") begin
        open_at = i + 8;
        break;
      end
    end
    if (open_at < 0) begin
      $fatal(1, "clamp %s has no gen_bit index", name);
    end
    value = 0;
    for (int i = open_at; i < name.len() && name[i] != "]"; i++) begin
      if (name[i] < "0" || name[i] > "9") begin
        $fatal(1, "clamp %s has no gen_bit index", name);
      end
      value = value * 10 + (name[i] - "0");
    end
    return value;
  endfunction

  logic [CLAMPS-1:0] data_clamp;
  int unsigned       data_clamps = 0;

  initial begin
    for (int i = 0; i < CLAMPS; i++) begin
      data_clamp[i] = clamp_bit(CLAMP_NAMES[i]) < CLAMP_WIDTH - PART_CHAINS;
      data_clamps += data_clamp[i];
    end
    if (data_clamps != CLAMPS - PARTITIONS * PART_CHAINS) begin
      $fatal(1, "%0d data clamps among %0d, expected %0d", data_clamps, CLAMPS, CLAMPS - PARTITIONS * PART_CHAINS);
    end
  end

  int unsigned isolations = 0;
  int unsigned releases = 0;
  bit          isolated = 0;

  always @(clamp_enable) begin
    if ((clamp_enable | ~data_clamp) === {CLAMPS{1'b1}}) begin
      if (isolated) begin
        release_partitions();
        isolated = 0;
        releases++;
      end
    end else if (!isolated) begin
      isolate_partitions();
      isolated = 1;
      isolations++;
    end
  end

  initial begin
    isolate_partitions();
    isolated = 1;
    isolations++;
  end

  // MONITOR
  // Nothing unknown may pass a clamp once the top is out of reset. Control
  // outputs are known after reset, and data outputs while their valid or
  // ready is high. The top's own chains end on data registers without reset
  // and pass no clamp, so their outputs are watched only through the clamps
  // of the partition chains.
  bit watching = 0;

  always @(negedge clk) begin
    if (watching) begin
      for (int i = 0; i < CLAMPS; i++) begin
        unknown_record::note({"clamp ", CLAMP_NAMES[i]}, $isunknown(clamp_output[i]));
      end
      unknown_record::note("output desc_ready", $isunknown(desc_ready));
      unknown_record::note("output evt_valid", $isunknown(evt_valid));
      unknown_record::note("output evt_data", evt_valid === 1'b1 && $isunknown(evt_data));
      unknown_record::note("output apb_prdata", apb_pready === 1'b1 && $isunknown(apb_prdata));
      unknown_record::note("output apb_pready", $isunknown(apb_pready));
      unknown_record::note("output apb_pslverr", $isunknown(apb_pslverr));
      unknown_record::note("output pwr_req", $isunknown(pwr_req));
      for (int c = 0; c < PARTITIONS * PART_CHAINS; c++) begin
        unknown_record::note($sformatf("output scan_out[%0d]", c), $isunknown(scan_out[c]));
      end
    end
  end

  // APB
  task automatic apb_access(bit write, bit [11:0] addr, bit [31:0] wdata, output bit [31:0] rdata);
    int waits;
    @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 200);
    if (apb_pready !== 1'b1) begin
      fail($sformatf("APB access to %03h never ended", addr));
    end else if (apb_pslverr !== 1'b0) begin
      fail($sformatf("APB access to %03h ended with pslverr %b", addr, apb_pslverr));
    end
    rdata = apb_prdata;
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  task automatic command(bit [31:0] value);
    bit [31:0] unused;
    apb_access(1, ADDR_CMD, value, unused);
  endtask

  task automatic wait_state(int state, string what);
    bit [31:0] status;
    int reads;
    reads = 0;
    do begin
      apb_access(0, ADDR_STATUS, 0, status);
      reads++;
    end while (status[2:0] !== 3'(state) && reads < 60);
    if (status[2:0] !== 3'(state)) begin
      fail($sformatf("%s: power state %0d never reached (STATUS %h)", what, state, status));
      finish_run();
    end
    $display("%0.1f ns: %s, STATUS %h", $realtime, what, status);
  endtask

  // TRAFFIC
  // Each flow is created by one data segment and the same segment again is a
  // retransmission, so every partition makes one event.
  int unsigned events = 0;

  always @(posedge clk) begin
    if (evt_valid === 1'b1 && evt_ready === 1'b1) begin
      events++;
    end
  end

  function automatic bit [DESC_BITS-1:0] data_segment(bit [31:0] hash, bit [31:0] seq, bit [31:0] timestamp);
    bit [DESC_BITS-1:0] d;
    d = '0;
    d[D_HASH +: 32] = hash;
    d[D_DIR] = 1'b0;
    d[D_SEQ +: 32] = seq;
    d[D_LEN +: 16] = 16'd1000;
    d[D_TS +: 32] = timestamp;
    d[D_SERVICE +: 8] = 8'd3;
    return d;
  endfunction

  task automatic send(bit [DESC_BITS-1:0] d);
    int waits;
    @(negedge clk);
    desc_valid = 1;
    desc_data = d;
    waits = 0;
    do begin
      @(posedge clk);
      waits++;
    end while (desc_ready !== 1'b1 && waits < 1000);
    if (desc_ready !== 1'b1) begin
      fail("descriptor never accepted");
    end
    @(negedge clk);
    desc_valid = 0;
  endtask

  task automatic retransmissions(bit [31:0] salt);
    int unsigned earlier;
    int waits;
    earlier = events;
    for (int p = 0; p < PARTITIONS; p++) begin
      send(data_segment({salt[29:0], 2'(p)}, 32'h1000_0000 + salt, 32'd5000));
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      send(data_segment({salt[29:0], 2'(p)}, 32'h1000_0000 + salt, 32'd9000));
    end
    waits = 0;
    while (events < earlier + PARTITIONS && waits < 2000) begin
      @(negedge clk);
      waits++;
    end
    if (events != earlier + PARTITIONS) begin
      fail($sformatf("%0d events for %0d retransmissions", events - earlier, PARTITIONS));
    end
  endtask

  // RESULT
  task automatic finish_run();
    $display("off-on: %0d isolations, %0d releases, %0d events, %0d clamp cells watched", isolations, releases,
             events, CLAMPS);
    if (isolations != 2 || releases != 2) begin
      fail($sformatf("%0d isolations and %0d releases, expected 2 of each", isolations, releases));
    end
    errors += unknown_record::report("OFF-ON FAIL");
    if (errors == 0) begin
      $display("OFF-ON PASSED");
    end else begin
      $error("OFF-ON FAILED: %0d faults", errors);
    end
    $finish;
  endtask

  // SEQUENCE
  initial begin
    #(200.0);
    @(negedge pclk);
    presetn = 1;
    @(negedge clk);
    rst_n = 1;
    repeat (4) @(negedge clk);
    watching = 1;

    wait_state(ST_OFF, "off after reset");
    command(32'd1);
    wait_state(ST_SERVING, "serving after the first power-up");
    retransmissions(32'h0000_1000);

    command(32'd2);
    wait_state(ST_OFF, "off after power-down");
    if (pwr_req !== 1'b0 || pwr_good !== 1'b0) begin
      fail($sformatf("rail not off: pwr_req %b pwr_good %b", pwr_req, pwr_good));
    end
    command(32'd1);
    wait_state(ST_SERVING, "serving after the second power-up");
    retransmissions(32'h0000_2000);
    repeat (50) @(negedge clk);

    finish_run();
  end

  initial begin
    #(50_000.0);
    $error("OFF-ON FAILED: the run did not end");
    $finish;
  end

endmodule
