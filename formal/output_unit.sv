// Candidate output as the top drives it

// The seam join never asks for more than eight candidates, so the count is saturated here as it is there. The
// data and last outputs are gated by cand_tvalid, which revision C does itself and revision B1 needs no gate for
// (proof output_zero), so that both revisions can be compared register by register.
module output_unit (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        mute,
  input  logic        frame_start,
  input  logic [3:0]  frame_candidates,
  input  logic        candidate_valid,
  input  logic [31:0] candidate_data,
  input  logic        candidate_last,
  input  logic        cand_tready,
  output logic        cand_tvalid,
  output logic [31:0] cand_tdata,
  output logic        cand_tlast,
  output logic        fifo_dropped
);

  logic [3:0]  count;
  logic [31:0] data;
  logic        last;

  assign count = (frame_candidates > 4'd8) ? 4'd8 : frame_candidates;

  candidate_output u_candidate_output (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .mute             (mute),
    .frame_start      (frame_start),
    .frame_candidates (count),
    .candidate_valid  (candidate_valid),
    .candidate_data   (candidate_data),
    .candidate_last   (candidate_last),
    .cand_tready      (cand_tready),
    .cand_tvalid      (cand_tvalid),
    .cand_tdata       (data),
    .cand_tlast       (last),
    .fifo_dropped     (fifo_dropped)
  );

  assign cand_tdata = data & {32{cand_tvalid}};
  assign cand_tlast = last & cand_tvalid;

endmodule
