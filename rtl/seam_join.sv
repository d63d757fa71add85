// Seam join and candidate words

module seam_join (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         res_done,
  input  logic [127:0] match_bits,
  input  logic [23:0]  quadrant_runs,
  input  logic [3:0]   frame_number,
  output logic         run_valid_next,
  output logic [6:0]   run_start_next,
  output logic [6:0]   run_end_next,
  output logic         run_wrap_next,
  output logic         run_all_next,
  input  logic [3:0]   best_valid,
  input  logic [31:0]  best_template,
  input  logic [31:0]  best_class,
  output logic         frame_start,
  output logic [3:0]   frame_candidates,
  output logic         candidate_valid,
  output logic [31:0]  candidate_data,
  output logic         candidate_last,
  output logic         runs_dropped_valid,
  output logic [6:0]   runs_dropped_count
);

  localparam int BINS = 128;
  localparam int QUADRANTS = 4;
  localparam int MAX_CANDIDATES = 8;

  // Lowest set bit
  // An empty vector gives 127, which the full ring relies on as its end.
  function automatic logic [6:0] lowest_index(input logic [BINS-1:0] vector);
    logic [BINS-1:0] found;
    logic [6:0]      index [BINS];
    found = vector;
    for (int p = 0; p < BINS; p++) begin
      index[p] = 7'd0;
    end
    for (int level = 0; level < 7; level++) begin
      for (int node = 0; node < (BINS >> (level + 1)); node++) begin
        if (found[2*node]) begin
          index[node] = index[2*node];
        end else begin
          index[node] = index[2*node + 1] | 7'(1 << level);
        end
        found[node] = found[2*node] | found[2*node + 1];
      end
    end
    return index[0];
  endfunction

  // Two or more bits set
  function automatic logic several_bits(input logic [BINS-1:0] vector);
    logic [BINS-1:0] found;
    logic [BINS-1:0] several;
    found = vector;
    several = '0;
    for (int level = 0; level < 7; level++) begin
      for (int node = 0; node < (BINS >> (level + 1)); node++) begin
        several[node] = several[2*node] | several[2*node + 1] | (found[2*node] & found[2*node + 1]);
        found[node] = found[2*node] | found[2*node + 1];
      end
    end
    return several[0];
  endfunction

  // Bins above a cursor
  // Split the decode so that each bin needs one gate and each cursor bit drives few.
  function automatic logic [BINS-1:0] bins_above(input logic [6:0] cursor);
    logic [7:0]  high_above;
    logic [7:0]  high_equal;
    logic [15:0] low_above;
    for (int h = 0; h < 8; h++) begin
      high_above[h] = 3'(h) > cursor[6:4];
      high_equal[h] = 3'(h) == cursor[6:4];
    end
    for (int l = 0; l < 16; l++) begin
      low_above[l] = 4'(l) > cursor[3:0];
    end
    for (int p = 0; p < BINS; p++) begin
      bins_above[p] = high_above[p / 16] | (high_equal[p / 16] & low_above[p % 16]);
    end
  endfunction

  logic results_ready;

  logic [BINS-1:0] run_starts;
  logic [BINS-1:0] run_ends;
  logic            all_matched;
  logic            wrap_matched;
  logic [6:0]      leading_end;

  logic [6:0] wrap_end;
  logic       wrap_flag;
  logic       all_flag;

  logic            active;
  logic [2:0]      emitted;
  logic [6:0]      start_cursor;
  logic [6:0]      end_cursor;
  logic [BINS-1:0] starts_left;
  logic [BINS-1:0] ends_left;
  logic            start_found;
  logic            start_several;
  logic [6:0]      start_index;
  logic            end_found;
  logic [6:0]      end_index;
  logic            emit;
  logic            eighth;
  logic            closing;
  logic [6:0]      frame_runs;
  logic            frame_has_runs;

  logic       run_valid;
  logic [6:0] run_start;
  logic [6:0] run_end;
  logic       run_last;
  logic       run_overflow;

  logic       width_valid;
  logic [6:0] width_start;
  logic [3:0] width_field;
  logic       width_last;
  logic       width_overflow;

  logic       align_valid;
  logic [6:0] align_start;
  logic [3:0] align_width;
  logic       align_last;
  logic       align_overflow;

  logic [6:0] run_span;
  logic [8:0] slice_key [QUADRANTS];
  logic [7:0] slice_class [QUADRANTS];

  // Delay the partitions' done pulse
  // The merge slices capture on that edge, so the match bits are settled one cycle later.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      results_ready <= 1'b0;
    end else begin
      results_ready <= res_done;
    end
  end

  // Mark run starts and ends on the ring
  always_comb begin
    for (int p = 0; p < BINS; p++) begin
      run_starts[p] = match_bits[p] & !match_bits[(p + BINS - 1) % BINS];
      run_ends[p] = match_bits[p] & !match_bits[(p + 1) % BINS];
    end
    all_matched = &match_bits;
    wrap_matched = match_bits[BINS-1] & match_bits[0] & !all_matched;
    leading_end = lowest_index(run_ends);
  end

  // Hold the frame's run summary
  // The match bits stay put until the next frame, so these registers load every cycle. Each merge slice counts
  // the run starts of its own quadrant at the same edge.
  always_ff @(posedge core_clk) begin
    wrap_end <= leading_end;
    wrap_flag <= wrap_matched;
    all_flag <= all_matched;
  end

  // Search past the last run taken
  // The first run of a frame searches the whole ring. With a run across the wrap, the end search
  // starts above the lowest end, which belongs to the last run. A full ring has no starts, so bin 0
  // stands in as its start.
  always_comb begin
    if (emitted == 3'd0) begin
      starts_left = run_starts;
    end else begin
      starts_left = run_starts & bins_above(start_cursor);
    end
    if (emitted == 3'd0 && !wrap_flag) begin
      ends_left = run_ends;
    end else begin
      ends_left = run_ends & bins_above(end_cursor);
    end
    starts_left[0] = starts_left[0] | (all_flag & (emitted == 3'd0));
    start_found = |starts_left;
    start_several = several_bits(starts_left);
    start_index = lowest_index(starts_left);
    end_found = |ends_left;
    end_index = lowest_index(ends_left);
    emit = active & start_found;
    eighth = emitted == 3'(MAX_CANDIDATES - 1);
    closing = !start_several | eighth;
    frame_runs = 7'(quadrant_runs[5:0]) + 7'(quadrant_runs[11:6]) + 7'(quadrant_runs[17:12]) + 7'(quadrant_runs[23:18])
               + 7'(all_flag);
  end

  // Take one run a cycle
  // The cursors also move while no frame is active, which is harmless because nothing is sent then.
  always_ff @(posedge core_clk) begin
    start_cursor <= start_index;
    if (results_ready) begin
      end_cursor <= leading_end;
    end else begin
      end_cursor <= end_index;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      active <= 1'b0;
      emitted <= 3'd0;
    end else if (results_ready) begin
      active <= 1'b1;
      emitted <= 3'd0;
    end else begin
      active <= emit & !closing;
      emitted <= emitted + 3'(emit);
    end
  end

  // Send the next run to the slices
  // Each slice registers its own copy of the run at the edge at which this unit registers it.
  always_comb begin
    run_valid_next = emit;
    run_start_next = start_index;
    run_end_next = end_found ? end_index : wrap_end;
    run_wrap_next = wrap_flag & !end_found;
    run_all_next = all_matched;
  end

  // Hold the run for its width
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
    run_last <= closing;
    run_overflow <= eighth & start_several;
  end

  // Request admission with the first run
  // The request comes from the run summary alone, so the queue decides on the same edge that
  // registers the first run without waiting for the search.
  always_comb begin
    frame_has_runs = all_flag;
    for (int q = 0; q < QUADRANTS; q++) begin
      frame_has_runs = frame_has_runs | (quadrant_runs[6*q +: 6] != 6'd0);
    end
    frame_start = active & (emitted == 3'd0) & frame_has_runs;
    if (frame_runs > 7'(MAX_CANDIDATES)) begin
      frame_candidates = 4'(MAX_CANDIDATES);
    end else begin
      frame_candidates = frame_runs[3:0];
    end
  end

  // Report the runs beyond the eighth
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      runs_dropped_valid <= 1'b0;
    end else begin
      runs_dropped_valid <= frame_start & (frame_runs > 7'(MAX_CANDIDATES));
    end
  end

  always_ff @(posedge core_clk) begin
    runs_dropped_count <= frame_runs - 7'(MAX_CANDIDATES);
  end

  // Measure the run while the slices search
  // The span wraps modulo 128, which also gives 127 for a full ring.
  always_comb begin
    run_span = run_end - run_start;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      width_valid <= 1'b0;
      align_valid <= 1'b0;
    end else begin
      width_valid <= run_valid;
      align_valid <= width_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    width_start <= run_start;
    if (run_span > 7'd15) begin
      width_field <= 4'd15;
    end else begin
      width_field <= run_span[3:0];
    end
    width_last <= run_last;
    width_overflow <= run_overflow;
    align_start <= width_start;
    align_width <= width_field;
    align_last <= width_last;
    align_overflow <= width_overflow;
  end

  // Pick the lowest template over the slices
  always_comb begin
    for (int q = 0; q < QUADRANTS; q++) begin
      slice_key[q] = {!best_valid[q], best_template[8*q +: 8]};
      slice_class[q] = best_class[8*q +: 8];
    end
    for (int width = QUADRANTS; width > 1; width = width / 2) begin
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

  // Form the candidate word
  // The frame number is read directly, because the sequencer holds it until long after the eighth run.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= align_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    candidate_data <= {align_overflow, frame_number, slice_class[0], slice_key[0][7:0], align_width, align_start};
    candidate_last <= align_last;
  end

endmodule
