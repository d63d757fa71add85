// Candidate output held at zero while not valid

// Every input is free after a reset at the start. The data and last outputs must read zero in every cycle in
// which cand_tvalid is low.
module output_zero_proof (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        mute,
  input logic        frame_start,
  input logic [3:0]  frame_candidates,
  input logic        candidate_valid,
  input logic [31:0] candidate_data,
  input logic        candidate_last,
  input logic        cand_tready
);

  logic        cand_tvalid;
  logic [31:0] cand_tdata;
  logic        cand_tlast;
  logic        fifo_dropped;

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

  // Start in reset
  always_comb begin
    if ($initstate) begin
      assume (!core_rst_n);
    end
  end

  // Check the outputs while not valid
  always_comb begin
    if (!cand_tvalid) begin
      assert (cand_tdata == 32'd0);
      assert (!cand_tlast);
    end
  end

endmodule
