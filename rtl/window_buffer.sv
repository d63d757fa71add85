// Partition hit window

module window_buffer
  import lauderet_pkg::*;
#(
  parameter int QUADRANT = 0
) (
  input  logic                               core_clk,
  input  logic                               scan_en,
  input  logic                               beat_valid,
  input  logic [2:0]                         beat_row,
  input  logic [BINS-1:0]                    beat_data,
  input  logic                               frame_load,
  output logic [SUPERLAYERS*WINDOW_BINS-1:0] win_hits
);

  localparam int HALO = (WINDOW_BINS - POSITIONS) / 2;
  localparam int FIRST_BIN = (POSITIONS * QUADRANT + BINS - HALO) % BINS;

  logic [WINDOW_BINS-1:0]             window_bins;
  logic [SUPERLAYERS*WINDOW_BINS-1:0] fill_slice;
  logic                               frame_clock;

  // Select the window bins, wrapping around the ring
  assign window_bins = WINDOW_BINS'({beat_data, beat_data} >> FIRST_BIN);

  // Write each fill row from its beat
  for (genvar row = 0; row < SUPERLAYERS; row++) begin : g_row
    logic                   row_clock;
    logic [WINDOW_BINS-1:0] row_bins;

    clock_gate u_row_gate (
      .clk         (core_clk),
      .enable      (beat_valid & (beat_row == 3'(row))),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_bins <= window_bins;
    end

    assign fill_slice[row*WINDOW_BINS +: WINDOW_BINS] = row_bins;
  end

  // Load the frame slice
  clock_gate u_frame_gate (
    .clk         (core_clk),
    .enable      (frame_load),
    .test_enable (scan_en),
    .gated_clk   (frame_clock)
  );

  always_ff @(posedge frame_clock) begin
    win_hits <= fill_slice;
  end

endmodule
