// Kept buffer wrapper

module fanout_buffer (
  input  logic source,
  output logic copy
);

  // Use the kit's buffer
  // The cell stays through synthesis, so that a late input reaches each group of its loads through a copy of its own.
  sky130_fd_sc_hd__buf_4 u_buffer (
    .A (source),
    .X (copy)
  );

endmodule
