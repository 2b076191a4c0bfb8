// Event register onto the event link.
module part_egress
  import carbon_lrc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       event_valid,
  input  part_event_t                event_data,
  output logic                       el_valid,
  output logic [PART_EVENT_BITS-1:0] el_data
);

  // The data register is reset and loaded only with an event, so that the
  // outputs are known as soon as the partition leaves reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      el_valid <= 1'b0;
      el_data <= '0;
    end else begin
      el_valid <= event_valid;
      if (event_valid) begin
        el_data <= event_data;
      end
    end
  end

endmodule
