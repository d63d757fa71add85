// Tie cell wrapper

module tie_cell #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // Use the kit's tie cell
  // The cell stays through synthesis and layout, so that a metal-only change can move the value to its other pin.
  sky130_fd_sc_hd__conb_1 u_tie (
    .HI (high),
    .LO (low)
  );

  assign value = VALUE ? high : low;

endmodule
