// Two-stage synchronizer

module sync_bit (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_stage;

  // Sample the foreign level
  // No reset: each side must see the other's true level as soon as its own reset ends.
  always_ff @(posedge clk) begin
    first_stage <= d;
    q <= first_stage;
  end

endmodule
