// Clamp AND gate that also asserts its enable (B) low, for the clamp enable proof.
module clamp_probe (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = A & B;

  always_comb assert (!B);

endmodule
