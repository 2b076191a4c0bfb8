// Short four-state run from an unknown state: no control output of the top may be unknown once its resets are released.
`timescale 1ns/1ps

module reset_x_tb;

  import carbon_lrc_pkg::*;

  localparam real CLK_NS = 1.176;
  localparam real PCLK_NS = 10.0;
  localparam real PCLK_PHASE_NS = 3.37;
  localparam int  RUN_CYCLES = 400;

  logic                   clk = 0;
  logic                   pclk = 0;
  logic                   rst_n = 0;
  logic                   presetn = 0;
  logic                   desc_ready;
  logic                   evt_valid;
  logic [63:0]            evt_data;
  logic                   apb_psel = 0;
  logic                   apb_penable = 0;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic                   pwr_req;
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
    .desc_valid  (1'b0),
    .desc_ready  (desc_ready),
    .desc_data   ('0),
    .evt_valid   (evt_valid),
    .evt_ready   (1'b1),
    .evt_data    (evt_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'h000),
    .apb_pwdata  ('0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .pwr_req     (pwr_req),
    .pwr_good    (1'b0),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // MONITOR
  bit watching = 0;

  always @(negedge clk) begin
    if (watching) begin
      unknown_record::note("desc_ready", $isunknown(desc_ready));
      unknown_record::note("evt_valid", $isunknown(evt_valid));
      unknown_record::note("apb_pready", $isunknown(apb_pready));
      unknown_record::note("apb_pslverr", $isunknown(apb_pslverr));
      unknown_record::note("pwr_req", $isunknown(pwr_req));
    end
  end

  // SEQUENCE
  // Each reset lasts its minimum length: 4 pclk and 16 clk periods for
  // rst_n, 4 pclk and 4 clk periods for presetn. The outputs are watched
  // from the release of the first one, and one read of ID checks the APB
  // response.
  int unsigned waits = 0;

  initial begin
    #(4 * PCLK_NS + 4 * CLK_NS);
    @(negedge pclk);
    presetn = 1;
    watching = 1;
    #(12 * CLK_NS);
    @(negedge clk);
    rst_n = 1;

    repeat (RUN_CYCLES / 2) @(negedge clk);
    @(negedge pclk);
    apb_psel = 1;
    @(negedge pclk);
    apb_penable = 1;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 20);
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0 || apb_prdata !== 32'h4C52_4301) begin
      unknown_record::note("ID read", 1'b1);
      $display("RESET-X FAIL: ID read gave pready %b pslverr %b prdata %h", apb_pready, apb_pslverr, apb_prdata);
    end
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    repeat (RUN_CYCLES / 2) @(negedge clk);

    if (unknown_record::report("RESET-X FAIL") == 0) begin
      $display("reset-x: %0d control outputs known in every cycle after reset", unknown_record::watched());
      $display("RESET-X PASSED");
    end else begin
      $error("RESET-X FAILED");
    end
    $finish;
  end

endmodule
