// Scan shift of the flow partition's netlist through both of its chains.
`timescale 1ns/1ps

module partition_scan_tb;

  localparam int CHAINS = 2;
  localparam real SHIFT_NS = 10.0;

  logic              clk = 0;
  logic              scan_en = 0;
  logic              start = 0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              busy;
  logic              dl_credit;
  logic              el_valid;
  logic [61:0]       el_data;
  logic              done;
  int unsigned       errors;

  always #(SHIFT_NS / 2.0) clk = ~clk;

  flow_partition dut (
    .busy        (busy),
    .clear_start (1'b0),
    .clk         (clk),
    .dl_credit   (dl_credit),
    .dl_valid    (1'b0),
    .el_credit   (1'b0),
    .el_valid    (el_valid),
    .rst_n       (1'b0),
    .scan_en     (scan_en),
    .dl_data     ('0),
    .el_data     (el_data),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_stream #(.CHAINS(CHAINS)) u_stream (
    .clk      (clk),
    .start    (start),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done),
    .errors   (errors)
  );

  initial begin
    #(SHIFT_NS * 0.3);
    scan_en = 1;
    start = 1;
    wait (done);
    if (errors == 0) begin
      $display("SCAN SHIFT PASSED");
    end else begin
      $error("SCAN SHIFT FAILED: %0d bits wrong", errors);
    end
    $finish;
  end

endmodule
