// One isolation clamp bit, a kit AND gate kept through synthesis.
module clamp_and (
  input  logic a,
  input  logic b,
  output logic y
);

  AND2x2_ASAP7_75t_R u_cell (
    .A (a),
    .B (b),
    .Y (y)
  );

endmodule
