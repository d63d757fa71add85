// First match accumulator

module match_accumulator
  import lauderet_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            core_rst_n,
  input  logic                            scan_en,

  input  logic                            match_valid,
  input  logic                            match_first,
  input  logic                            match_last,
  input  logic [6:0]                      match_address,
  input  logic [LANES-1:0][7:0]           match_class,
  input  logic [LANES-1:0][POSITIONS-1:0] match_bits,

  output logic                            res_done,
  output logic [POSITIONS-1:0]            res_match,
  output logic [8*POSITIONS-1:0]          res_template,
  output logic [8*POSITIONS-1:0]          res_class
);

  logic                       restart;
  logic [POSITIONS-1:0]       any_lane;
  logic [POSITIONS-1:0]       take;
  logic [POSITIONS-1:0]       load;
  logic [POSITIONS-1:0][7:0]  winner_class;

  // Restart the accumulators on a frame's first template
  assign restart = match_valid & match_first;

  // Merge the lanes
  always_comb begin
    any_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      any_lane = any_lane | match_bits[lane];
    end
  end

  // Pick the class of the lowest matching lane
  always_comb begin
    for (int position = 0; position < POSITIONS; position++) begin
      winner_class[position] = match_class[LANES-1];
      for (int lane = LANES - 2; lane >= 0; lane--) begin
        if (match_bits[lane][position]) begin
          winner_class[position] = match_class[lane];
        end
      end
    end
  end

  // Take a match where none is held yet
  // The valid token gates the load because the match bits have no reset: at the first edge of a reset they still
  // hold the last word's result, which must not reach the held template and class.
  assign take = {POSITIONS{match_valid}} & any_lane & (~res_match | {POSITIONS{restart}});

  // Load every position at a restart
  // A position that does not match the first template reads zero, so the results never carry an earlier frame's
  // or an unknown value.
  assign load = take | {POSITIONS{restart}};

  // Hold the matched flags
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      res_match <= '0;
    end else begin
      res_match <= any_lane | (res_match & ~{POSITIONS{restart}});
    end
  end

  // Hold template number and class per position
  for (genvar position = 0; position < POSITIONS; position++) begin : g_position
    logic       gated_clk;
    logic [6:0] address;
    logic [7:0] template_class;

    clock_gate u_result_gate (
      .clk         (core_clk),
      .enable      (load[position]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      address <= any_lane[position] ? match_address : 7'd0;
      template_class <= any_lane[position] ? winner_class[position] : 8'd0;
    end

    // Store the lane as the low bit of the template number
    if (LANES > 1) begin : g_lane
      logic lane;

      always_ff @(posedge gated_clk) begin
        lane <= any_lane[position] & ~match_bits[0][position];
      end

      assign res_template[8*position] = lane;
    end else begin : g_single_lane
      assign res_template[8*position] = 1'b0;
    end

    assign res_template[8*position+1 +: 7] = address;
    assign res_class[8*position +: 8] = template_class;
  end

  // Signal the last template's result
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      res_done <= 1'b0;
    end else begin
      res_done <= match_valid & match_last;
    end
  end

endmodule
