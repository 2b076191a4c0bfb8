// Two-flop synchronizer with its reset value given on a pin.
module sync_2ff (
  input  logic clk,
  input  logic rst_n,
  input  logic reset_value,
  input  logic d,
  output logic q
);

  logic first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= reset_value;
      q <= reset_value;
    end else begin
      first <= d;
      q <= first;
    end
  end

endmodule
