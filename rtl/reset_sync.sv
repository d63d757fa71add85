// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;
  logic timed_stage;

  // Release through two stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Assert on the clock edge too
  // The domain sees both edges of the reset a clock-to-output after an edge, so no register that drives an SRAM
  // pin can change inside the macro's setup window when the port is pulled low.
  always_ff @(posedge clk) begin
    timed_stage <= second_stage;
  end

  // Select the port in scan mode
  assign rst_n_out = scan_mode ? rst_n : timed_stage;

endmodule
