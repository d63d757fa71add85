// Seam join and candidate output, as connected at the top

module join_and_output (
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
  input  logic         mute,
  input  logic         cand_tready,
  output logic         cand_tvalid,
  output logic [31:0]  cand_tdata,
  output logic         cand_tlast,
  output logic         fifo_dropped,
  output logic         runs_dropped_valid,
  output logic [6:0]   runs_dropped_count
);

  logic        frame_start;
  logic [3:0]  frame_candidates;
  logic        candidate_valid;
  logic [31:0] candidate_data;
  logic        candidate_last;

  seam_join u_seam_join (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .res_done           (res_done),
    .match_bits         (match_bits),
    .quadrant_runs      (quadrant_runs),
    .frame_number       (frame_number),
    .run_valid_next     (run_valid_next),
    .run_start_next     (run_start_next),
    .run_end_next       (run_end_next),
    .run_wrap_next      (run_wrap_next),
    .run_all_next       (run_all_next),
    .best_valid         (best_valid),
    .best_template      (best_template),
    .best_class         (best_class),
    .frame_start        (frame_start),
    .frame_candidates   (frame_candidates),
    .candidate_valid    (candidate_valid),
    .candidate_data     (candidate_data),
    .candidate_last     (candidate_last),
    .runs_dropped_valid (runs_dropped_valid),
    .runs_dropped_count (runs_dropped_count)
  );

  candidate_output u_candidate_output (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (1'b0),
    .mute             (mute),
    .frame_start      (frame_start),
    .frame_candidates (frame_candidates),
    .candidate_valid  (candidate_valid),
    .candidate_data   (candidate_data),
    .candidate_last   (candidate_last),
    .cand_tready      (cand_tready),
    .cand_tvalid      (cand_tvalid),
    .cand_tdata       (cand_tdata),
    .cand_tlast       (cand_tlast),
    .fifo_dropped     (fifo_dropped)
  );

endmodule
