// Buffer cell for proofs

module sky130_fd_sc_hd__buf_4 (
  input  logic A,
  output logic X
);

  assign X = A;

endmodule
