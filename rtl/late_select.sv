// Kept select wrapper

module late_select (
  input  logic low,
  input  logic high,
  input  logic select,
  output logic value
);

  // Use the kit's two-input multiplexer
  // The cell stays through synthesis, so that the late select reaches the flip-flop through this one gate.
  sky130_fd_sc_hd__mux2_1 u_select (
    .A0 (low),
    .A1 (high),
    .S  (select),
    .X  (value)
  );

endmodule
