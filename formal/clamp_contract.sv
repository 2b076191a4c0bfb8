// Power controllers of releases 1.3 and 1.2 on shared inputs, with the regulator's contract assumed.
module clamp_contract
  import carbon_lrc_pkg::*;
#(
  parameter bit RISE_RULE = 1'b1,
  parameter bit FALL_RULE = 1'b1
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  cmd_up,
  input logic                  cmd_down,
  input logic                  pwr_good,
  input logic                  counter_clear,
  input logic [PARTITIONS-1:0] busy,
  input logic [PARTITIONS-1:0] el_valid,
  input logic [PARTITIONS-1:0] credits_out,
  input logic [PARTITIONS-1:0] queue_active
);

  // CONTROLLERS
  // Both sit in functional mode. pwr_good is an input of the solver's step,
  // so it changes only at clock edges, and the rail term's asynchronous
  // clear takes effect in the step where pwr_good is low.
  logic pwr_req;
  logic clamp_open;
  logic clamp_open_release12;

  power_ctrl u_release13 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (1'b0),
    .cmd_up        (cmd_up),
    .cmd_down      (cmd_down),
    .pwr_good      (pwr_good),
    .pwr_req       (pwr_req),
    .counter_clear (counter_clear),
    .busy          (busy),
    .el_valid      (el_valid),
    .credits_out   (credits_out),
    .queue_active  (queue_active),
    .power_state   (),
    .pwr_good_seen (),
    .up_pending    (),
    .down_pending  (),
    .steer_enable  (),
    .clamp_open    (clamp_open),
    .scan_open     (),
    .part_rst_n    (),
    .clear_start   (),
    .gate_phase    ()
  );

  power_ctrl_release12 u_release12 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (1'b0),
    .cmd_up        (cmd_up),
    .cmd_down      (cmd_down),
    .pwr_good      (pwr_good),
    .pwr_req       (),
    .counter_clear (counter_clear),
    .busy          (busy),
    .el_valid      (el_valid),
    .credits_out   (credits_out),
    .queue_active  (queue_active),
    .power_state   (),
    .pwr_good_seen (),
    .up_pending    (),
    .down_pending  (),
    .steer_enable  (),
    .clamp_open    (clamp_open_release12),
    .scan_open     (),
    .part_rst_n    (),
    .clear_start   (),
    .gate_phase    ()
  );

  // RESET
  // rst_n is low in the first step, so every later step follows a reset
  // edge. The rail term has no reset and starts from any value.
  logic first_step = 1'b1;

  always_ff @(posedge clk) begin
    first_step <= 1'b0;
  end

  always_comb begin
    if (first_step) assume (!rst_n);
  end

  // REGULATOR CONTRACT
  // pwr_good may change at the same edge as pwr_req. A rise needs pwr_req
  // high on either side of that edge, and a fall needs it low on either side.
  logic pwr_good_last;
  logic pwr_req_last;

  always_ff @(posedge clk) begin
    pwr_good_last <= pwr_good;
    pwr_req_last <= pwr_req;
  end

  always_comb begin
    if (RISE_RULE && !first_step && pwr_good && !pwr_good_last) assume (pwr_req || pwr_req_last);
    if (FALL_RULE && !first_step && !pwr_good && pwr_good_last) assume (!pwr_req || !pwr_req_last);
  end

  // CLAMP ENABLE
  always_comb begin
    if (!first_step) clamp_equal: assert (clamp_open == clamp_open_release12);
  end

  // REACHABILITY
  // The clamps can open under the contract, and the rail can then be
  // switched off, so that the proof does not pass on assumptions that
  // exclude the open phase.
  logic opened = 1'b0;

  always_ff @(posedge clk) begin
    if (clamp_open && !first_step) opened <= 1'b1;
  end

  always_comb begin
    if (!first_step) begin
      open_phase: cover (clamp_open);
      rail_off_after_open: cover (opened && !pwr_good);
    end
  end

endmodule
