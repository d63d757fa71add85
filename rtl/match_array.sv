// Template match array

module match_array
  import lauderet_pkg::*;
#(
  parameter int GROUPS = 4,
  localparam int WIDTH = MASK_BITS / SUPERLAYERS,
  localparam int SPAN = POSITIONS + WIDTH - 1
) (
  input  logic                                      core_clk,
  input  logic                                      core_rst_n,

  input  logic                                      template_valid,
  input  logic                                      template_first,
  input  logic                                      template_last,
  input  logic [6:0]                                template_address,
  input  logic [LANES-1:0][7:0]                     template_class,
  input  logic [LANES-1:0]                          template_enable,
  input  logic [GROUPS-1:0][LANES-1:0][MASK_BITS-1:0] entry_mask,
  input  logic [GROUPS-1:0][LANES-1:0][MASK_BITS-1:0] return_mask,
  input  logic [SUPERLAYERS-1:0][SPAN-1:0]          entry_window,
  input  logic [LANES-1:0][SUPERLAYERS-1:0][SPAN-1:0] return_window,

  output logic                                      match_valid,
  output logic                                      match_first,
  output logic                                      match_last,
  output logic [6:0]                                match_address,
  output logic [LANES-1:0][7:0]                     match_class,
  output logic [LANES-1:0][POSITIONS-1:0]           match_bits
);

  localparam int GROUP_SIZE = POSITIONS / GROUPS;

  logic [LANES-1:0][POSITIONS-1:0] hit;

  // Test every position of every lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar position = 0; position < POSITIONS; position++) begin : g_position
      logic [MASK_BITS-1:0] entry_seen;
      logic [MASK_BITS-1:0] return_seen;
      logic                 entry_ok;
      logic                 return_ok;

      // Gather the bins under the mask
      for (genvar layer = 0; layer < SUPERLAYERS; layer++) begin : g_layer
        assign entry_seen[WIDTH*layer +: WIDTH] = entry_window[layer][position +: WIDTH];
        assign return_seen[WIDTH*layer +: WIDTH] = return_window[lane][layer][position +: WIDTH];
      end

      // Require a hit under every mask bit
      assign entry_ok = &(~entry_mask[position/GROUP_SIZE][lane] | entry_seen);
      assign return_ok = &(~return_mask[position/GROUP_SIZE][lane] | return_seen);
      assign hit[lane][position] = template_valid & template_enable[lane] & entry_ok & return_ok;
    end
  end

  // Register the match bits
  always_ff @(posedge core_clk) begin
    match_bits <= hit;
    match_address <= template_address;
    match_class <= template_class;
  end

  // Pass the tokens on
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      match_valid <= 1'b0;
      match_first <= 1'b0;
      match_last <= 1'b0;
    end else begin
      match_valid <= template_valid;
      match_first <= template_first;
      match_last <= template_last;
    end
  end

endmodule
