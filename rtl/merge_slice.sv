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
  input  logic         match_below,
  output logic [5:0]   quadrant_runs,
  input  logic         run_valid_next,
  input  logic [6:0]   run_start_next,
  input  logic [6:0]   run_end_next,
  input  logic         run_wrap_next,
  input  logic         run_all_next,
  output logic         best_valid,
  output logic [7:0]   best_template,
  output logic [7:0]   best_class
);

  localparam int POSITIONS = 32;
  localparam int GROUPS = 8;
  localparam int MEMBERS = POSITIONS / GROUPS;

  // Ones in a vector, by an adder tree
  function automatic logic [5:0] count_ones(input logic [POSITIONS-1:0] vector);
    logic [5:0] partial [POSITIONS];
    for (int p = 0; p < POSITIONS; p++) begin
      partial[p] = 6'(vector[p]);
    end
    for (int width = POSITIONS; width > 1; width = width / 2) begin
      for (int i = 0; i < width / 2; i++) begin
        partial[i] = partial[2*i] + partial[2*i + 1];
      end
    end
    return partial[0];
  endfunction

  logic capture_clk;
  logic group_clk;
  logic best_clk;

  logic [255:0] template_held;
  logic [255:0] class_held;

  logic [POSITIONS-1:0] inner_starts;
  logic                 edge_start;

  logic       run_valid;
  logic [6:0] run_start;
  logic [6:0] run_end;
  logic       run_wrap;
  logic       run_all;

  logic [POSITIONS-1:0] after_start;
  logic [POSITIONS-1:0] before_end;
  logic [POSITIONS-1:0] in_range;

  logic [7:0]         member_template [GROUPS][MEMBERS];
  logic [7:0]         member_class [GROUPS][MEMBERS];
  logic               member_ordered [GROUPS][MEMBERS][MEMBERS];
  logic [MEMBERS-1:0] member_wins [GROUPS];

  logic [GROUPS-1:0] group_found;
  logic [7:0]        group_found_template [GROUPS];
  logic [7:0]        group_found_class [GROUPS];

  logic              group_stage_valid;
  logic [GROUPS-1:0] group_valid;
  logic [7:0]        group_template [GROUPS];
  logic [7:0]        group_class [GROUPS];

  logic [8:0]        slice_key [GROUPS];
  logic              later_below [GROUPS][GROUPS];
  logic [GROUPS-1:0] group_wins;
  logic [7:0]        slice_template;
  logic [7:0]        slice_class;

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

  // Count the run starts of the quadrant
  // Only the start at the first position needs the top bit of the quadrant below, so that bit enters at the
  // last adder. The match bits stay put until the next frame, so the count loads every cycle.
  always_comb begin
    inner_starts[0] = 1'b0;
    for (int p = 1; p < POSITIONS; p++) begin
      inner_starts[p] = match_bits[p] & !match_bits[p - 1];
    end
    edge_start = match_bits[0] & !match_below;
  end

  always_ff @(posedge core_clk) begin
    quadrant_runs <= count_ones(inner_starts) + 6'(edge_start);
  end

  // Hold this slice's copy of the run
  // Every slice loads the seam join's next run at the same edge as the seam join does, so the long wire comes
  // before these registers.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      run_valid <= 1'b0;
    end else begin
      run_valid <= run_valid_next;
    end
  end

  always_ff @(posedge core_clk) begin
    run_start <= run_start_next;
    run_end <= run_end_next;
    run_wrap <= run_wrap_next;
    run_all <= run_all_next;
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

  // Compare the held templates of each group
  // The held templates stay put while the runs go by, so the six compares within each group of four positions are
  // made here, off the run's path. member_ordered[g][m][n] holds when position m may take the group over position n:
  // a template no higher, or strictly lower where n is the earlier position.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int m = 0; m < MEMBERS; m++) begin
        member_template[g][m] = template_held[8*(MEMBERS*g + m) +: 8];
        member_class[g][m] = class_held[8*(MEMBERS*g + m) +: 8];
      end
      for (int m = 0; m < MEMBERS; m++) begin
        for (int n = 0; n < MEMBERS; n++) begin
          if (n < m) begin
            member_ordered[g][m][n] = member_template[g][m] < member_template[g][n];
          end else begin
            member_ordered[g][m][n] = member_template[g][m] <= member_template[g][n];
          end
        end
      end
    end
  end

  // Pick the lowest template of each group
  // Only selects follow in_range: a position wins when it is in the run and no other position of the run may take
  // the group over it, so the lowest position wins a tie. A group with no position in the run takes its last
  // position.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_found[g] = |in_range[MEMBERS*g +: MEMBERS];
      for (int m = 0; m < MEMBERS; m++) begin
        member_wins[g][m] = in_range[MEMBERS*g + m];
        for (int n = 0; n < MEMBERS; n++) begin
          if (n != m) begin
            member_wins[g][m] = member_wins[g][m] & (!in_range[MEMBERS*g + n] | member_ordered[g][m][n]);
          end
        end
      end
      member_wins[g][MEMBERS-1] = member_wins[g][MEMBERS-1] | !group_found[g];
      group_found_template[g] = '0;
      group_found_class[g] = '0;
      for (int m = 0; m < MEMBERS; m++) begin
        group_found_template[g] = group_found_template[g] | (member_template[g][m] & {8{member_wins[g][m]}});
        group_found_class[g] = group_found_class[g] | (member_class[g][m] & {8{member_wins[g][m]}});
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
  // All 28 pairs of keys are compared at once. A group wins when it is below every group before it and not above
  // any group after it, so on equal keys the lowest group wins, as it did in a tree of compares.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      slice_key[g] = {!group_valid[g], group_template[g]};
    end
    for (int low = 0; low < GROUPS; low++) begin
      for (int high = 0; high < GROUPS; high++) begin
        later_below[low][high] = (high > low) && (slice_key[high] < slice_key[low]);
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_wins[g] = 1'b1;
      for (int other = 0; other < GROUPS; other++) begin
        if (other < g) begin
          group_wins[g] = group_wins[g] & later_below[other][g];
        end else if (other > g) begin
          group_wins[g] = group_wins[g] & !later_below[g][other];
        end
      end
    end
    slice_template = '0;
    slice_class = '0;
    for (int g = 0; g < GROUPS; g++) begin
      slice_template = slice_template | (group_template[g] & {8{group_wins[g]}});
      slice_class = slice_class | (group_class[g] & {8{group_wins[g]}});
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
    best_template <= slice_template;
    best_class <= slice_class;
  end

endmodule
