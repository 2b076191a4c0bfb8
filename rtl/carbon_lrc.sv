// Carbon-LRC top: ingress, power control, four flow partitions behind clamps, event merge and export.
module carbon_lrc
  import carbon_lrc_pkg::*;
(
  input  logic                   clk,
  input  logic                   pclk,
  input  logic                   rst_n,
  input  logic                   presetn,
  input  logic                   desc_valid,
  output logic                   desc_ready,
  input  logic [DESC_BITS-1:0]   desc_data,
  output logic                   evt_valid,
  input  logic                   evt_ready,
  output logic [63:0]            evt_data,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  output logic                   pwr_req,
  input  logic                   pwr_good,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;

  reset_sync u_clk_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_rst_n)
  );

  reset_sync u_pclk_reset (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .reset_out_n (apb_rst_n)
  );

  // PARTITION SIGNALS
  // Raw signals come from VDD_FT, and only their clamped copies are used here.
  logic [PARTITIONS-1:0]                      part_clk;
  logic [PARTITIONS-1:0]                      gate_enable;
  logic [PARTITIONS-1:0]                      dl_valid;
  logic [PART_DESC_BITS-1:0]                  dl_data;
  logic [PARTITIONS-1:0]                      raw_dl_credit;
  logic [PARTITIONS-1:0]                      raw_el_valid;
  logic [PARTITIONS-1:0][PART_EVENT_BITS-1:0] raw_el_data;
  logic [PARTITIONS-1:0]                      raw_busy;
  logic [PARTITIONS-1:0][PART_CHAINS-1:0]     raw_scan_out;
  logic [PARTITIONS-1:0]                      dl_credit;
  logic [PARTITIONS-1:0]                      el_valid;
  logic [PARTITIONS-1:0][PART_EVENT_BITS-1:0] el_data;
  logic [PARTITIONS-1:0]                      busy;
  logic [PARTITIONS-1:0][PART_CHAINS-1:0]     part_scan_out;
  logic [PARTITIONS-1:0]                      el_credit;
  logic [PARTITIONS-1:0]                      queue_active;
  logic [PARTITIONS-1:0]                      credits_out;

  // CONTROL
  logic        steer_enable;
  logic        clamp_open;
  logic        part_rst_n;
  logic        clear_start;
  logic        gate_phase;
  logic [2:0]  power_state;
  logic        pwr_good_seen;
  logic        up_pending;
  logic        down_pending;
  logic        cmd_up;
  logic        cmd_down;
  logic        counter_clear;
  logic [31:0] discards;

  // INGRESS
  desc_ingress u_ingress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data),
    .steer_enable (steer_enable),
    .dl_credit    (dl_credit),
    .dl_valid     (dl_valid),
    .dl_data      (dl_data),
    .credits_out  (credits_out),
    .discards     (discards)
  );

  // POWER CONTROL
  power_ctrl u_power (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_mode     (scan_mode),
    .cmd_up        (cmd_up),
    .cmd_down      (cmd_down),
    .pwr_good      (pwr_good),
    .pwr_req       (pwr_req),
    .counter_clear (counter_clear),
    .busy          (busy),
    .el_valid      (el_valid),
    .credits_out   (credits_out),
    .queue_active  (queue_active),
    .power_state   (power_state),
    .pwr_good_seen (pwr_good_seen),
    .up_pending    (up_pending),
    .down_pending  (down_pending),
    .steer_enable  (steer_enable),
    .clamp_open    (clamp_open),
    .part_rst_n    (part_rst_n),
    .clear_start   (clear_start),
    .gate_phase    (gate_phase)
  );

  // PARTITION CLOCK ENABLES
  assign gate_enable = {PARTITIONS{gate_phase}} | dl_valid | credits_out | queue_active | busy;

  // PARTITION 0
  clock_gate u_pcg0 (
    .clk         (clk),
    .enable      (gate_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (part_clk[0])
  );

  flow_partition u_part0 (
    .clk         (part_clk[0]),
    .rst_n       (part_rst_n),
    .dl_valid    (dl_valid[0]),
    .dl_data     (dl_data),
    .dl_credit   (raw_dl_credit[0]),
    .el_valid    (raw_el_valid[0]),
    .el_data     (raw_el_data[0]),
    .el_credit   (el_credit[0]),
    .clear_start (clear_start),
    .busy        (raw_busy[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (raw_scan_out[0])
  );

  partition_clamp u_clamp0 (
    .open          (clamp_open),
    .scan_open     (scan_mode),
    .busy_in       (raw_busy[0]),
    .dl_credit_in  (raw_dl_credit[0]),
    .el_valid_in   (raw_el_valid[0]),
    .el_data_in    (raw_el_data[0]),
    .scan_out_in   (raw_scan_out[0]),
    .busy_out      (busy[0]),
    .dl_credit_out (dl_credit[0]),
    .el_valid_out  (el_valid[0]),
    .el_data_out   (el_data[0]),
    .scan_out_out  (part_scan_out[0])
  );

  // PARTITION 1
  clock_gate u_pcg1 (
    .clk         (clk),
    .enable      (gate_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (part_clk[1])
  );

  flow_partition u_part1 (
    .clk         (part_clk[1]),
    .rst_n       (part_rst_n),
    .dl_valid    (dl_valid[1]),
    .dl_data     (dl_data),
    .dl_credit   (raw_dl_credit[1]),
    .el_valid    (raw_el_valid[1]),
    .el_data     (raw_el_data[1]),
    .el_credit   (el_credit[1]),
    .clear_start (clear_start),
    .busy        (raw_busy[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (raw_scan_out[1])
  );

  partition_clamp u_clamp1 (
    .open          (clamp_open),
    .scan_open     (scan_mode),
    .busy_in       (raw_busy[1]),
    .dl_credit_in  (raw_dl_credit[1]),
    .el_valid_in   (raw_el_valid[1]),
    .el_data_in    (raw_el_data[1]),
    .scan_out_in   (raw_scan_out[1]),
    .busy_out      (busy[1]),
    .dl_credit_out (dl_credit[1]),
    .el_valid_out  (el_valid[1]),
    .el_data_out   (el_data[1]),
    .scan_out_out  (part_scan_out[1])
  );

  // PARTITION 2
  clock_gate u_pcg2 (
    .clk         (clk),
    .enable      (gate_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (part_clk[2])
  );

  flow_partition u_part2 (
    .clk         (part_clk[2]),
    .rst_n       (part_rst_n),
    .dl_valid    (dl_valid[2]),
    .dl_data     (dl_data),
    .dl_credit   (raw_dl_credit[2]),
    .el_valid    (raw_el_valid[2]),
    .el_data     (raw_el_data[2]),
    .el_credit   (el_credit[2]),
    .clear_start (clear_start),
    .busy        (raw_busy[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (raw_scan_out[2])
  );

  partition_clamp u_clamp2 (
    .open          (clamp_open),
    .scan_open     (scan_mode),
    .busy_in       (raw_busy[2]),
    .dl_credit_in  (raw_dl_credit[2]),
    .el_valid_in   (raw_el_valid[2]),
    .el_data_in    (raw_el_data[2]),
    .scan_out_in   (raw_scan_out[2]),
    .busy_out      (busy[2]),
    .dl_credit_out (dl_credit[2]),
    .el_valid_out  (el_valid[2]),
    .el_data_out   (el_data[2]),
    .scan_out_out  (part_scan_out[2])
  );

  // PARTITION 3
  clock_gate u_pcg3 (
    .clk         (clk),
    .enable      (gate_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (part_clk[3])
  );

  flow_partition u_part3 (
    .clk         (part_clk[3]),
    .rst_n       (part_rst_n),
    .dl_valid    (dl_valid[3]),
    .dl_data     (dl_data),
    .dl_credit   (raw_dl_credit[3]),
    .el_valid    (raw_el_valid[3]),
    .el_data     (raw_el_data[3]),
    .el_credit   (el_credit[3]),
    .clear_start (clear_start),
    .busy        (raw_busy[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (raw_scan_out[3])
  );

  partition_clamp u_clamp3 (
    .open          (clamp_open),
    .scan_open     (scan_mode),
    .busy_in       (raw_busy[3]),
    .dl_credit_in  (raw_dl_credit[3]),
    .el_valid_in   (raw_el_valid[3]),
    .el_data_in    (raw_el_data[3]),
    .scan_out_in   (raw_scan_out[3]),
    .busy_out      (busy[3]),
    .dl_credit_out (dl_credit[3]),
    .el_valid_out  (el_valid[3]),
    .el_data_out   (el_data[3]),
    .scan_out_out  (part_scan_out[3])
  );

  // Top chains on clk and pclk are stitched after placement.
  assign scan_out = {{(SCAN_CHAINS - PARTITIONS * PART_CHAINS){1'b0}}, part_scan_out};

  // EVENT MERGE
  logic                      room;
  logic                      hold;
  logic                      merge_load;
  logic                      merge_valid;
  logic [$bits(event_t)-1:0] merge_data;
  event_t                    merged;

  event_merge u_merge (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .el_valid     (el_valid),
    .el_data      (el_data),
    .el_credit    (el_credit),
    .queue_active (queue_active),
    .room         (room),
    .hold         (hold),
    .merge_load   (merge_load),
    .merge_valid  (merge_valid),
    .merge_data   (merge_data)
  );

  assign merged = merge_data;

  // SERVICE COUNTERS
  logic        count_request;
  logic [7:0]  count_service;
  logic [1:0]  count_field;
  logic        count_done;
  logic [20:0] count_value;

  service_counters u_counters (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .event_valid   (merge_valid),
    .event_service (merged.service),
    .event_kind    (merged.kind),
    .hold          (hold),
    .clearing      (counter_clear),
    .read_request  (count_request),
    .read_service  (count_service),
    .read_field    (count_field),
    .read_done     (count_done),
    .read_count    (count_value)
  );

  // EVENT BUFFER AND OUTPUT
  event_fifo u_fifo (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .reserve     (merge_load),
    .write_valid (merge_valid),
    .write_data  (merge_data),
    .room        (room),
    .evt_valid   (evt_valid),
    .evt_ready   (evt_ready),
    .evt_data    (evt_data)
  );

  // REGISTER PORT
  apb_regs u_apb (
    .pclk          (pclk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cmd_up        (cmd_up),
    .cmd_down      (cmd_down),
    .status        ({down_pending, up_pending, counter_clear, pwr_good_seen, power_state}),
    .discards      (discards),
    .count_request (count_request),
    .count_service (count_service),
    .count_field   (count_field),
    .count_done    (count_done),
    .count_value   (count_value)
  );

endmodule
