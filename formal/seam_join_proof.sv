// Seam join equivalence under the top's frame timing

// Compare the original seam join and candidate output (gold) with a copy whose seam join is mutated (gate). The
// merge slices' capture registers are modelled here: they take res_match on res_done and hold it. Their best
// template outputs depend on the run outputs, which are compared, so they are free inputs. Each reset is held for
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

  logic        gold_run_valid;
  logic [6:0]  gold_run_start;
  logic [6:0]  gold_run_end;
  logic        gold_run_wrap;
  logic        gold_run_all;
  logic        gold_cand_tvalid;
  logic [31:0] gold_cand_tdata;
  logic        gold_cand_tlast;
  logic        gold_fifo_dropped;
  logic        gold_runs_dropped_valid;
  logic [6:0]  gold_runs_dropped_count;
  logic        gate_run_valid;
  logic [6:0]  gate_run_start;
  logic [6:0]  gate_run_end;
  logic        gate_run_wrap;
  logic        gate_run_all;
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
    .frame_number       (frame_number),
    .run_valid          (gold_run_valid),
    .run_start          (gold_run_start),
    .run_end            (gold_run_end),
    .run_wrap           (gold_run_wrap),
    .run_all            (gold_run_all),
    .best_valid         (best_valid),
    .best_template      (best_template),
    .best_class         (best_class),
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
    .frame_number       (frame_number),
    .run_valid          (gate_run_valid),
    .run_start          (gate_run_start),
    .run_end            (gate_run_end),
    .run_wrap           (gate_run_wrap),
    .run_all            (gate_run_all),
    .best_valid         (best_valid),
    .best_template      (best_template),
    .best_class         (best_class),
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

  // Compare every output in every cycle
  always_comb begin
    assert (gold_run_valid == gate_run_valid);
    assert (gold_run_start == gate_run_start);
    assert (gold_run_end == gate_run_end);
    assert (gold_run_wrap == gate_run_wrap);
    assert (gold_run_all == gate_run_all);
    assert (gold_cand_tvalid == gate_cand_tvalid);
    assert (gold_cand_tdata == gate_cand_tdata);
    assert (gold_cand_tlast == gate_cand_tlast);
    assert (gold_fifo_dropped == gate_fifo_dropped);
    assert (gold_runs_dropped_valid == gate_runs_dropped_valid);
    assert (gold_runs_dropped_count == gate_runs_dropped_count);
  end

endmodule
