// Sequencer for the partition rail, with isolation, partition reset, clock phases and table clear.
module power_ctrl
  import carbon_lrc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_mode,
  input  logic                  cmd_up,
  input  logic                  cmd_down,
  input  logic                  pwr_good,
  output logic                  pwr_req,
  input  logic                  counter_clear,
  input  logic [PARTITIONS-1:0] busy,
  input  logic [PARTITIONS-1:0] el_valid,
  input  logic [PARTITIONS-1:0] credits_out,
  input  logic [PARTITIONS-1:0] queue_active,
  output logic [2:0]            power_state,
  output logic                  pwr_good_seen,
  output logic                  up_pending,
  output logic                  down_pending,
  output logic                  steer_enable,
  output logic                  clamp_open,
  output logic                  part_rst_n,
  output logic                  clear_start,
  output logic                  gate_phase
);

  typedef enum logic [2:0] {
    OFF       = 3'd0,
    UP_WAIT   = 3'd1,
    RESET     = 3'd2,
    CLEAR     = 3'd3,
    SERVING   = 3'd4,
    DRAIN     = 3'd5,
    DOWN_WAIT = 3'd6
  } state_t;

  // REGULATOR STATUS
  // The synchronizer resets to good, so a low must be seen before OFF.
  logic good;

  sync_2ff u_good_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .reset_value (1'b1),
    .d           (pwr_good),
    .q           (good)
  );

  // PARTITION ACTIVITY
  state_t state;
  logic   busy_q;
  logic   drain_idle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      drain_idle_q <= 1'b0;
    end else begin
      busy_q <= |busy;
      drain_idle_q <= (state == DRAIN) && !(|{busy, el_valid, credits_out, queue_active});
    end
  end

  // NEXT STATE
  state_t     state_next;
  logic [8:0] count;
  logic [8:0] count_next;
  logic       kept_up;
  logic       kept_down;
  logic       want_up;
  logic       want_down;
  logic       kept_up_next;
  logic       kept_down_next;

  // A new command replaces a kept one.
  assign want_up = cmd_up | (kept_up & ~cmd_down);
  assign want_down = cmd_down | (kept_down & ~cmd_up);

  always_comb begin
    state_next = state;
    kept_up_next = want_up;
    kept_down_next = want_down;
    case (state)
      OFF: begin
        kept_down_next = 1'b0;
        if (want_up && !counter_clear) begin
          state_next = UP_WAIT;
          kept_up_next = 1'b0;
        end
      end
      UP_WAIT: begin
        if (good) begin
          state_next = RESET;
        end
      end
      RESET: begin
        if (count == 9'(RESET_CYCLES - 1)) begin
          state_next = CLEAR;
        end
      end
      CLEAR: begin
        if (count == 9'(CLEAR_CYCLES) && !busy_q) begin
          state_next = SERVING;
        end
      end
      SERVING: begin
        kept_up_next = 1'b0;
        if (want_down) begin
          state_next = DRAIN;
          kept_down_next = 1'b0;
        end
      end
      DRAIN: begin
        if (drain_idle_q) begin
          state_next = DOWN_WAIT;
        end
      end
      default: begin
        if (!good) begin
          state_next = OFF;
        end
      end
    endcase
  end

  // The phase count stops at the length of the table clear.
  always_comb begin
    count_next = count + {8'd0, count != 9'(CLEAR_CYCLES)};
    if (state_next != state) begin
      count_next = 9'd0;
    end
  end

  // STATE AND REGISTERED CONTROLS
  // The clear pulse comes in the third cycle of CLEAR, so that the partition
  // has seen its reset released for two edges when the pulse arrives.
  logic pwr_req_q;
  logic open_q;
  logic part_rst_n_q;
  logic steer_q;
  logic gate_phase_q;
  logic clear_start_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DOWN_WAIT;
      count <= 9'd0;
      kept_up <= 1'b0;
      kept_down <= 1'b0;
      pwr_req_q <= 1'b0;
      open_q <= 1'b0;
      part_rst_n_q <= 1'b0;
      steer_q <= 1'b0;
      gate_phase_q <= 1'b0;
      clear_start_q <= 1'b0;
    end else begin
      state <= state_next;
      count <= count_next;
      kept_up <= kept_up_next;
      kept_down <= kept_down_next;
      pwr_req_q <= state_next inside {UP_WAIT, RESET, CLEAR, SERVING, DRAIN};
      open_q <= state_next inside {CLEAR, SERVING, DRAIN};
      part_rst_n_q <= state_next inside {CLEAR, SERVING, DRAIN};
      steer_q <= state_next == SERVING;
      gate_phase_q <= state_next inside {RESET, CLEAR};
      clear_start_q <= (state == CLEAR) && (count == 9'd1);
    end
  end

  // TEST MODE OVERRIDES
  clamp_or u_req_or (
    .a (pwr_req_q),
    .b (scan_mode),
    .y (pwr_req)
  );

  clamp_or u_open_or (
    .a (open_q),
    .b (scan_mode),
    .y (clamp_open)
  );

  assign power_state = state;
  assign pwr_good_seen = good;
  assign up_pending = kept_up;
  assign down_pending = kept_down;
  assign steer_enable = steer_q;
  assign part_rst_n = part_rst_n_q;
  assign clear_start = clear_start_q;
  assign gate_phase = gate_phase_q;

endmodule
