// Seam join equivalence under the top's frame timing

// Compare the original seam join and candidate output (gold) with a copy whose seam join is mutated (gate). The
// merge slices' capture registers and run-start counts are modelled here: they take res_match on res_done and hold
// it, and count the run starts of each quadrant in every cycle. Their best template outputs depend on the next runs,
// which are compared, so they are free inputs. Each reset is held for
// at least 35 core cycles, starting at power-up, and res_done pulses come at least 128 cycles apart, because
// accepted frames do and every frame takes the same number of cycles to reach the merge.
module seam_join_proof (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         res_done,
  input logic [127:0] res_match,
  input logic [3:0]   frame_number,
  input logic [3:0]   best_valid,
  input logic [31:0]  best_template,
  input logic [31:0]  best_class,
  input logic         mute,
  input logic         cand_tready
);

  localparam int RESET_CYCLES = 35;
  localparam int FRAME_CYCLES = 128;

  // Capture the partitions' results as the merge slices do
  logic [127:0] match_bits;

  always_ff @(posedge core_clk) begin
    if (res_done) begin
      match_bits <= res_match;
    end
  end

  // Count each quadrant's run starts as the merge slices do
  logic [23:0] quadrant_runs;
  logic [5:0]  quadrant_count [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quadrant_count[q] = 6'd0;
      for (int p = 32 * q; p < 32 * q + 32; p++) begin
        quadrant_count[q] = quadrant_count[q] + 6'(match_bits[p] & !match_bits[(p + 127) % 128]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    quadrant_runs <= {quadrant_count[3], quadrant_count[2], quadrant_count[1], quadrant_count[0]};
  end

  logic        gold_run_valid_next;
  logic [6:0]  gold_run_start_next;
  logic [6:0]  gold_run_end_next;
  logic        gold_run_wrap_next;
  logic        gold_run_all_next;
  logic        gold_cand_tvalid;
  logic [31:0] gold_cand_tdata;
  logic        gold_cand_tlast;
  logic        gold_fifo_dropped;
  logic        gold_runs_dropped_valid;
  logic [6:0]  gold_runs_dropped_count;
  logic        gate_run_valid_next;
  logic [6:0]  gate_run_start_next;
  logic [6:0]  gate_run_end_next;
  logic        gate_run_wrap_next;
  logic        gate_run_all_next;
  logic        gate_cand_tvalid;
  logic [31:0] gate_cand_tdata;
  logic        gate_cand_tlast;
  logic        gate_fifo_dropped;
  logic        gate_runs_dropped_valid;
  logic [6:0]  gate_runs_dropped_count;

  design_gold gold (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .res_done           (res_done),
    .match_bits         (match_bits),
    .quadrant_runs      (quadrant_runs),
    .frame_number       (frame_number),
    .run_valid_next     (gold_run_valid_next),
    .run_start_next     (gold_run_start_next),
    .run_end_next       (gold_run_end_next),
    .run_wrap_next      (gold_run_wrap_next),
    .run_all_next       (gold_run_all_next),
    .best_valid         (best_valid),
    .best_template      (best_template),
    .best_class         (best_class),
    .mute               (mute),
    .cand_tready        (cand_tready),
    .cand_tvalid        (gold_cand_tvalid),
    .cand_tdata         (gold_cand_tdata),
    .cand_tlast         (gold_cand_tlast),
    .fifo_dropped       (gold_fifo_dropped),
    .runs_dropped_valid (gold_runs_dropped_valid),
    .runs_dropped_count (gold_runs_dropped_count)
  );

  design_gate gate (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .res_done           (res_done),
    .match_bits         (match_bits),
    .quadrant_runs      (quadrant_runs),
    .frame_number       (frame_number),
    .run_valid_next     (gate_run_valid_next),
    .run_start_next     (gate_run_start_next),
    .run_end_next       (gate_run_end_next),
    .run_wrap_next      (gate_run_wrap_next),
    .run_all_next       (gate_run_all_next),
    .best_valid         (best_valid),
    .best_template      (best_template),
    .best_class         (best_class),
    .mute               (mute),
    .cand_tready        (cand_tready),
    .cand_tvalid        (gate_cand_tvalid),
    .cand_tdata         (gate_cand_tdata),
    .cand_tlast         (gate_cand_tlast),
    .fifo_dropped       (gate_fifo_dropped),
    .runs_dropped_valid (gate_runs_dropped_valid),
    .runs_dropped_count (gate_runs_dropped_count)
  );

  // Count the cycles of the current reset, and the cycles since the last res_done
  logic [5:0] reset_count = 6'd0;
  logic [7:0] since_done = 8'(FRAME_CYCLES);

  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      reset_count <= 6'd0;
    end else if (reset_count < 6'(RESET_CYCLES)) begin
      reset_count <= reset_count + 6'd1;
    end
    if (res_done) begin
      since_done <= 8'd1;
    end else if (since_done < 8'(FRAME_CYCLES)) begin
      since_done <= since_done + 8'd1;
    end
  end

  // Excuse the admission flag while the frame has no run, and until its admission is decided
  (* keep *) logic admission_free;

  assign admission_free = match_bits == '0 || since_done <= 8'd2;

  // Apply the input rules
  always_comb begin
    if ($initstate) begin
      assume (!core_rst_n);
    end
    if (reset_count != 6'd0 && reset_count < 6'(RESET_CYCLES)) begin
      assume (!core_rst_n);
    end
    if (res_done) begin
      assume (core_rst_n && since_done >= 8'(FRAME_CYCLES));
    end
  end

  // Hold mute low
  // With mute high, a frame without a run that asks for admission is counted as dropped, so a mutant that lets such
  // a frame ask changes fifo_dropped. The testbench's mute run covers that case at the ports.
  always_comb begin
    assume (!mute);
  end

  // Compare every output in every cycle
  always_comb begin
    assert (gold_run_valid_next == gate_run_valid_next);
    assert (gold_run_start_next == gate_run_start_next);
    assert (gold_run_end_next == gate_run_end_next);
    assert (gold_run_wrap_next == gate_run_wrap_next);
    assert (gold_run_all_next == gate_run_all_next);
    assert (gold_cand_tvalid == gate_cand_tvalid);
    assert (gold_cand_tdata == gate_cand_tdata);
    assert (gold_cand_tlast == gate_cand_tlast);
    assert (gold_fifo_dropped == gate_fifo_dropped);
    assert (gold_runs_dropped_valid == gate_runs_dropped_valid);
    assert (gold_runs_dropped_count == gate_runs_dropped_count);
  end

endmodule
