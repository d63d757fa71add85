// Merge slice

module merge_slice #(
  parameter int QUADRANT = 0
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         res_done,
  input  logic [31:0]  res_match,
  input  logic [255:0] res_template,
  input  logic [255:0] res_class,
  output logic [31:0]  match_bits,
  input  logic         run_valid,
  input  logic [6:0]   run_start,
  input  logic [6:0]   run_end,
  input  logic         run_wrap,
  input  logic         run_all,
  output logic         best_valid,
  output logic [7:0]   best_template,
  output logic [7:0]   best_class
);

  localparam int POSITIONS = 32;
  localparam int GROUPS = 8;
  localparam int PAIRS = POSITIONS / 2;

  logic capture_clk;
  logic group_clk;
  logic best_clk;

  logic [255:0] template_held;
  logic [255:0] class_held;

  logic [POSITIONS-1:0] after_start;
  logic [POSITIONS-1:0] before_end;
  logic [POSITIONS-1:0] in_range;

  logic [PAIRS-1:0] pair_ordered;
  logic [PAIRS-1:0] pair_valid;
  logic [7:0]       pair_template [PAIRS];
  logic [7:0]       pair_class [PAIRS];

  logic [GROUPS-1:0] group_first;
  logic [GROUPS-1:0] group_found;
  logic [7:0]        group_found_template [GROUPS];
  logic [7:0]        group_found_class [GROUPS];

  logic              group_stage_valid;
  logic [GROUPS-1:0] group_valid;
  logic [7:0]        group_template [GROUPS];
  logic [7:0]        group_class [GROUPS];

  logic [8:0] slice_key [GROUPS];
  logic [7:0] slice_class [GROUPS];

  // Capture the partition results
  clock_gate u_capture_gate (
    .clk         (core_clk),
    .enable      (res_done),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    match_bits <= res_match;
    template_held <= res_template;
    class_held <= res_class;
  end

  // Mask the positions by the run
  // Every position inside a run has matched, so the match bits are not needed here.
  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      after_start[p] = 7'(POSITIONS * QUADRANT + p) >= run_start;
      before_end[p] = 7'(POSITIONS * QUADRANT + p) <= run_end;
      if (run_all) begin
        in_range[p] = 1'b1;
      end else if (run_wrap) begin
        in_range[p] = after_start[p] | before_end[p];
      end else begin
        in_range[p] = after_start[p] & before_end[p];
      end
    end
  end

  // Pick the lower template of each pair
  // The held templates stay put while the runs go by, so these compares are off the run's path.
  always_comb begin
    for (int i = 0; i < PAIRS; i++) begin
      pair_ordered[i] = template_held[16*i +: 8] <= template_held[16*i + 8 +: 8];
      pair_valid[i] = in_range[2*i] | in_range[2*i + 1];
      if (in_range[2*i] && (pair_ordered[i] || !in_range[2*i + 1])) begin
        pair_template[i] = template_held[16*i +: 8];
        pair_class[i] = class_held[16*i +: 8];
      end else begin
        pair_template[i] = template_held[16*i + 8 +: 8];
        pair_class[i] = class_held[16*i + 8 +: 8];
      end
    end
  end

  // Pick the lower pair of each group
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_first[g] = pair_valid[2*g] & (!pair_valid[2*g + 1] | (pair_template[2*g] <= pair_template[2*g + 1]));
      group_found[g] = pair_valid[2*g] | pair_valid[2*g + 1];
      if (group_first[g]) begin
        group_found_template[g] = pair_template[2*g];
        group_found_class[g] = pair_class[2*g];
      end else begin
        group_found_template[g] = pair_template[2*g + 1];
        group_found_class[g] = pair_class[2*g + 1];
      end
    end
  end

  // Register the group minima
  clock_gate u_group_gate (
    .clk         (core_clk),
    .enable      (run_valid),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      group_stage_valid <= 1'b0;
    end else begin
      group_stage_valid <= run_valid;
    end
  end

  always_ff @(posedge group_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      group_valid <= '0;
    end else begin
      group_valid <= group_found;
    end
  end

  always_ff @(posedge group_clk) begin
    group_template <= group_found_template;
    group_class <= group_found_class;
  end

  // Reduce the groups to one
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      slice_key[g] = {!group_valid[g], group_template[g]};
      slice_class[g] = group_class[g];
    end
    for (int width = GROUPS; width > 1; width = width / 2) begin
      for (int i = 0; i < width / 2; i++) begin
        if (slice_key[2*i + 1] < slice_key[2*i]) begin
          slice_key[i] = slice_key[2*i + 1];
          slice_class[i] = slice_class[2*i + 1];
        end else begin
          slice_key[i] = slice_key[2*i];
          slice_class[i] = slice_class[2*i];
        end
      end
    end
  end

  // Register the slice minimum
  clock_gate u_best_gate (
    .clk         (core_clk),
    .enable      (group_stage_valid),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= |group_valid;
    end
  end

  always_ff @(posedge best_clk) begin
    best_template <= slice_key[0][7:0];
    best_class <= slice_class[0];
  end

endmodule
