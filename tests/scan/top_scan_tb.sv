// Scan shift and one capture of the top netlist with its partitions, through all twelve chains.
`timescale 1ns/1ps

module top_scan_tb;

  import carbon_lrc_pkg::*;

  localparam real SHIFT_NS = 10.0;

  logic                   clk = 0;
  logic                   scan_en = 0;
  logic                   scan_mode = 0;
  logic                   start = 0;
  logic [SCAN_CHAINS-1:0] stream_in;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   unload = 0;
  logic                   desc_ready;
  logic                   evt_valid;
  logic [63:0]            evt_data;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic                   pwr_req;
  logic                   done;
  int unsigned            errors;
  int unsigned            faults = 0;

  // Both clocks shift at the same period, and pclk runs in phase with clk.
  always #(SHIFT_NS / 2.0) clk = ~clk;

  carbon_lrc dut (
    .clk         (clk),
    .pclk        (clk),
    .rst_n       (1'b1),
    .presetn     (1'b1),
    .desc_valid  (1'b0),
    .desc_ready  (desc_ready),
    .desc_data   ('0),
    .evt_valid   (evt_valid),
    .evt_ready   (1'b0),
    .evt_data    (evt_data),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .pwr_req     (pwr_req),
    .pwr_good    (1'b1),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  `include "netlist_probes.svh"

  scan_stream #(.CHAINS(SCAN_CHAINS)) u_stream (
    .clk      (clk),
    .start    (start),
    .scan_in  (stream_in),
    .scan_out (scan_out),
    .done     (done),
    .errors   (errors)
  );

  assign scan_in = unload ? '0 : stream_in;

  // TEST MODE HOLDS
  // From the first shift on, through capture and unload, the rail request
  // stays up and every clamp stays open.
  always @(negedge clk) begin
    if (start) begin
      if (pwr_req !== 1'b1) begin
        faults++;
        if (faults <= 10) $display("SCAN FAIL at %0.1f ns: pwr_req is %b", $realtime, pwr_req);
      end
      if (clamp_enable !== {CLAMPS{1'b1}}) begin
        faults++;
        if (faults <= 10) $display("SCAN FAIL at %0.1f ns: a clamp is shut or its enable unknown (%b)", $realtime,
                                   clamp_enable);
      end
    end
  end

  int unsigned longest;

  initial begin
    longest = 0;
    for (int c = 0; c < SCAN_CHAINS; c++) begin
      int unsigned length;
      void'($value$plusargs($sformatf("chain_length%0d=%%d", c), length));
      if (length > longest) longest = length;
    end

    // SHIFT
    #(SHIFT_NS * 0.3);
    scan_mode = 1;
    scan_en = 1;
    start = 1;
    wait (done);

    // CAPTURE
    // One edge with scan_en low, as a tester captures, then an unload.
    @(negedge clk);
    scan_en = 0;
    @(negedge clk);
    scan_en = 1;
    unload = 1;
    repeat (longest + 2) @(negedge clk);
    $display("capture: one edge with scan_en low, then %0d shifts out", longest + 2);

    if (errors == 0 && faults == 0) begin
      $display("SCAN SHIFT PASSED");
    end else begin
      $error("SCAN SHIFT FAILED: %0d bits wrong, %0d cycles with the rail request or a clamp not held", errors, faults);
    end
    $finish;
  end

endmodule
