// Hit window shifter

module window_shifter
  import lauderet_pkg::*;
#(
  parameter int GROUPS = 4,
  localparam int WIDTH = MASK_BITS / SUPERLAYERS,
  localparam int SPAN = POSITIONS + WIDTH - 1
) (
  input  logic                                      core_clk,
  input  logic                                      scan_en,

  input  logic [SUPERLAYERS*WINDOW_BINS-1:0]        win_hits,
  input  logic                                      port_valid,
  input  logic                                      port_first,
  input  logic [LANES-1:0]                          port_enable,
  input  logic [GROUPS-1:0][LANES-1:0][3:0]         port_offset,

  output logic [SUPERLAYERS-1:0][SPAN-1:0]          entry_window,
  output logic [LANES-1:0][SUPERLAYERS-1:0][SPAN-1:0] return_window
);

  // Window index of bin b = 0 at position 0, and the reach of the return offset
  localparam int ENTRY_BASE = (WINDOW_BINS - POSITIONS) / 2 - WIDTH / 2;
  localparam int RETURN_BASE = ENTRY_BASE - 8;
  localparam int REACH = SPAN + 15;

  logic entry_load;

  // Load the entry window once per frame
  // The window holds still for a whole frame, so only the first template's cycle needs to load it.
  assign entry_load = port_valid & port_first;

  for (genvar layer = 0; layer < SUPERLAYERS; layer++) begin : g_entry
    logic            gated_clk;
    logic [SPAN-1:0] window;

    clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      window <= win_hits[WINDOW_BINS*layer+ENTRY_BASE +: SPAN];
    end

    assign entry_window[layer] = window;
  end

  // Shift the return window by each lane's offset
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                   load;
    logic [GROUPS-1:0][3:0] shift;

    assign load = port_valid & port_enable[lane];

    // Bias the offset from -8..7 to 0..15
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      assign shift[group] = {~port_offset[group][lane][3], port_offset[group][lane][2:0]};
    end

    for (genvar layer = 0; layer < SUPERLAYERS; layer++) begin : g_layer
      logic             gated_clk;
      logic [REACH-1:0] reach;
      logic [SPAN-1:0]  shifted;
      logic [SPAN-1:0]  window;

      assign reach = win_hits[WINDOW_BINS*layer+RETURN_BASE +: REACH];

      // Shift each group's bins by the offset copy of that group
      for (genvar group = 0; group < GROUPS; group++) begin : g_part
        localparam int FIRST = (group * SPAN + GROUPS - 1) / GROUPS;
        localparam int COUNT = ((group + 1) * SPAN + GROUPS - 1) / GROUPS - FIRST;

        assign shifted[FIRST +: COUNT] = COUNT'(reach[FIRST +: COUNT + 15] >> shift[group]);
      end

      clock_gate u_return_gate (
        .clk         (core_clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        window <= shifted;
      end

      assign return_window[lane][layer] = window;
    end
  end

endmodule
