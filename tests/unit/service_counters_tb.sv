// Unit testbench of the service counters: wrap of the two halves as one 21-bit count.
`timescale 1ns/1ps
module service_counters_tb;
  import carbon_lrc_pkg::*;

  localparam int COUNT_MAX = (1 << 21) - 1;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        event_valid = 1'b0;
  logic [7:0]  event_service = '0;
  logic [1:0]  event_kind = '0;
  logic        hold;
  logic        clearing;
  logic        read_request = 1'b0;
  logic [7:0]  read_service = '0;
  logic [1:0]  read_field = 2'd1;
  logic        read_done;
  logic [20:0] read_count;

  always #0.5 clk = ~clk;

  service_counters dut (.*);

  int passed = 0;
  int failed = 0;
  int expected [4][256];                 // by kind and service, modulo 2^21

  // MERGE STAND-IN
  // Events wait in a queue and load the event register only while the
  // counters do not hold the merge, as the event merge does.
  typedef struct packed {
    logic [7:0] service;
    logic [1:0] kind;
  } pending_t;

  pending_t queue [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else if (!hold && queue.size() != 0) begin
      event_valid <= 1'b1;
      event_service <= queue[0].service;
      event_kind <= queue[0].kind;
      expected[queue[0].kind][queue[0].service] = (expected[queue[0].kind][queue[0].service] + 1) & COUNT_MAX;
      void'(queue.pop_front());
    end else begin
      event_valid <= 1'b0;
    end
  end

  task automatic post(input int service, input int kind, input int count);
    for (int i = 0; i < count; i++) begin
      queue.push_back('{service: 8'(service), kind: 2'(kind)});
    end
  endtask

  task automatic drain();
    while (queue.size() != 0 || event_valid) begin
      @(negedge clk);
    end
    repeat (3) @(negedge clk);
  endtask

  task automatic read(input int service, input int kind, output int value);
    @(negedge clk);
    read_request = 1'b1;
    read_service = 8'(service);
    read_field = 2'(kind);
    while (!read_done) begin
      @(negedge clk);
    end
    value = int'(read_count);
    read_request = 1'b0;
  endtask

  task automatic check(input string what, input int service, input int kind, input int want);
    int value;
    read(service, kind, value);
    if (value == want) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: service %0d kind %0d read %0d, expected %0d", what, service, kind, value, want);
    end
  endtask

  // Writes one field of one half directly into the macro model, at a
  // negative edge with no event or read in flight.
  task automatic preload(input int half, input int service, input int kind, input int value);
    logic [63:0] word;
    int low;
    low = 21 * (kind - 1);
    if (half == 0) begin
      word = dut.u_half0.u_macro.memory[service];
      word[low +: 21] = 21'(value);
      dut.u_half0.u_macro.memory[service] = word;
    end else begin
      word = dut.u_half1.u_macro.memory[service];
      word[low +: 21] = 21'(value);
      dut.u_half1.u_macro.memory[service] = word;
    end
    expected[kind][service] = (expected[kind][service] + value) & COUNT_MAX;
  endtask

  initial begin
    int value;
    int low_bound;

    // RESET AND CLEAR
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (clearing) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL clear did not start after reset");
    end
    while (clearing) begin
      @(negedge clk);
    end
    check("cleared", 5, CLASS_FAST, 0);
    check("cleared", 255, CLASS_SPURIOUS, 0);

    // ONE HALF NEAR THE TOP
    preload(0, 5, CLASS_FAST, COUNT_MAX - 1);
    check("preloaded", 5, CLASS_FAST, COUNT_MAX - 1);
    post(5, CLASS_FAST, 1);
    drain();
    check("at the top", 5, CLASS_FAST, COUNT_MAX);
    post(5, CLASS_FAST, 1);
    drain();
    check("wrapped", 5, CLASS_FAST, 0);
    post(5, CLASS_FAST, 3);
    drain();
    check("after the wrap", 5, CLASS_FAST, 3);

    // BOTH HALVES PAST THE TOP TOGETHER
    preload(0, 9, CLASS_TIMEOUT, COUNT_MAX);
    preload(1, 9, CLASS_TIMEOUT, 5);
    check("halves summed", 9, CLASS_TIMEOUT, 4);
    post(9, CLASS_TIMEOUT, 1);
    drain();
    check("halves summed", 9, CLASS_TIMEOUT, 5);

    // FIELDS STAY APART
    preload(1, 9, CLASS_FAST, COUNT_MAX);
    post(9, CLASS_FAST, 2);
    drain();
    check("fast beside timeout", 9, CLASS_FAST, 1);
    check("timeout beside fast", 9, CLASS_TIMEOUT, 5);
    check("spurious untouched", 9, CLASS_SPURIOUS, 0);

    // READS UNDER A FULL EVENT LOAD
    preload(1, 200, CLASS_SPURIOUS, COUNT_MAX - 20);
    post(200, CLASS_SPURIOUS, 60);
    post(201, CLASS_FAST, 30);
    for (int i = 0; i < 4; i++) begin
      low_bound = expected[CLASS_SPURIOUS][200];
      read(200, CLASS_SPURIOUS, value);
      if (((value - low_bound) & COUNT_MAX) <= 60) begin
        passed++;
      end else begin
        failed++;
        $display("FAIL read under load: %0d, at least %0d", value, low_bound);
      end
    end
    drain();
    check("after load", 200, CLASS_SPURIOUS, 39);
    check("after load", 201, CLASS_FAST, 30);

    $display("service_counters: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "service_counters bench failed");
    end
    $finish;
  end

  initial begin
    #20000;
    $fatal(1, "service_counters bench timed out");
  end

endmodule
