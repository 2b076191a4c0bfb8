// Isolation clamps on every output of one flow partition.
module partition_clamp
  import carbon_lrc_pkg::*;
(
  input  logic                       open,
  input  logic                       scan_open,         // scan_mode
  input  logic                       busy_in,
  input  logic                       dl_credit_in,
  input  logic                       el_valid_in,
  input  logic [PART_EVENT_BITS-1:0] el_data_in,
  input  logic [PART_CHAINS-1:0]     scan_out_in,
  output logic                       busy_out,
  output logic                       dl_credit_out,
  output logic                       el_valid_out,
  output logic [PART_EVENT_BITS-1:0] el_data_out,
  output logic [PART_CHAINS-1:0]     scan_out_out
);

  localparam int WIDTH = PART_CHAINS + PART_EVENT_BITS + 3;

  logic [WIDTH-1:0] raw;
  logic [WIDTH-1:0] enable;
  logic [WIDTH-1:0] clamped;

  assign raw = {scan_out_in, el_data_in, el_valid_in, dl_credit_in, busy_in};

  // The chain outputs pass only in test mode. In functional operation they
  // come from data registers without reset, which would carry unknowns
  // through an open clamp.
  assign enable = {{PART_CHAINS{scan_open}}, {(WIDTH - PART_CHAINS){open}}};

  for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
    clamp_and u_and (
      .a (raw[i]),
      .b (enable[i]),
      .y (clamped[i])
    );
  end

  assign {scan_out_out, el_data_out, el_valid_out, dl_credit_out, busy_out} = clamped;

endmodule
