// Runs the top-level testbench and dumps the nets of both levels over one window of the run.
`timescale 1ns/1ps

module bench_activity;

  carbon_lrc_tb bench ();

  // The window comes from a first run of the same test, which prints it. The
  // run stops at the end of the window, so the dump holds nothing after it.
  real   start_ns = 0.0;
  real   end_ns = 0.0;
  string file_name = "activity.vcd";

  initial begin
    void'($value$plusargs("activity_file=%s", file_name));
    if (!$value$plusargs("activity_start_ns=%f", start_ns) || !$value$plusargs("activity_end_ns=%f", end_ns)) begin
      $fatal(1, "bench_activity: +activity_start_ns and +activity_end_ns are required");
    end
    if (end_ns <= start_ns) begin
      $fatal(1, "bench_activity: the window ends before it starts");
    end
    #(start_ns);
    $dumpfile(file_name);
    $dumpvars(1, bench.dut);
    $dumpvars(1, bench.dut.u_part0);
    $dumpvars(1, bench.dut.u_part1);
    $dumpvars(1, bench.dut.u_part2);
    $dumpvars(1, bench.dut.u_part3);
    #(end_ns - start_ns);
    $dumpflush;
    $finish;
  end

endmodule
