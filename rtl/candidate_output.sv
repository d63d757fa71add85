// Candidate output queue

module candidate_output (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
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

  // The output register is the sixteenth entry
  localparam int DEPTH = 15;
  localparam int CAPACITY = DEPTH + 1;

  logic [DEPTH-1:0] entry_clk;
  logic [32:0]      entries [DEPTH];

  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [3:0] stored;
  logic       admitted;

  logic [32:0] head_entry;
  logic [4:0]  held;
  logic        fits;
  logic        arriving;
  logic        output_free;
  logic [3:0]  write_next_held;
  logic [3:0]  stored_next_held;
  logic [3:0]  write_next_free;
  logic [3:0]  read_next_free;
  logic [3:0]  stored_next_free;
  logic [33:0] output_next_free;

  // Step a pointer around the storage
  function automatic logic [3:0] step(input logic [3:0] pointer);
    return (pointer == 4'(DEPTH - 1)) ? 4'd0 : pointer + 4'd1;
  endfunction

  // Admit a frame only if all its candidates fit
  // The count is taken before any transfer in the same cycle.
  always_comb begin
    held = 5'(stored) + 5'(cand_tvalid);
    fits = held + 5'(frame_candidates) <= 5'(CAPACITY);
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      admitted <= 1'b0;
      fifo_dropped <= 1'b0;
    end else begin
      fifo_dropped <= frame_start & !fits;
      if (frame_start) begin
        admitted <= fits;
      end
    end
  end

  // Route arriving candidates
  // An arrival is written at the write pointer even when it goes straight to the output register.
  // The pointer then stays, so the slot stays free, and the entry clock gates need no cand_tready.
  always_comb begin
    arriving = candidate_valid & admitted;
    output_free = !cand_tvalid | cand_tready;
  end

  // Write the storage entries
  for (genvar k = 0; k < DEPTH; k++) begin : gen_entry
    clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (arriving & (write_pointer == 4'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[k])
    );

    logic [32:0] entry;

    always_ff @(posedge entry_clk[k]) begin
      entry <= {candidate_last, candidate_data};
    end

    assign entries[k] = entry;
  end

  // Select the oldest entry
  always_comb begin
    head_entry = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (read_pointer == 4'(k)) begin
        head_entry = entries[k];
      end
    end
  end

  // Prepare the next state for a free and for a held output register
  // cand_tready arrives late in the cycle, so it only selects between the two prepared states.
  always_comb begin
    write_next_held = arriving ? step(write_pointer) : write_pointer;
    stored_next_held = stored + 4'(arriving);
    write_next_free = (arriving & (stored != 4'd0)) ? step(write_pointer) : write_pointer;
    read_next_free = (stored != 4'd0) ? step(read_pointer) : read_pointer;
    stored_next_free = stored - 4'(stored != 4'd0) + 4'(arriving & (stored != 4'd0));
    if (stored != 4'd0) begin
      output_next_free = {1'b1, head_entry};
    end else if (arriving) begin
      output_next_free = {1'b1, candidate_last, candidate_data};
    end else begin
      output_next_free = 34'd0;
    end
  end

  // Advance the pointers
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      stored <= 4'd0;
    end else if (output_free) begin
      write_pointer <= write_next_free;
      read_pointer <= read_next_free;
      stored <= stored_next_free;
    end else begin
      write_pointer <= write_next_held;
      stored <= stored_next_held;
    end
  end

  // Load the output register
  // Data and last are cleared whenever the register empties, so they read zero while not valid.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cand_tvalid <= 1'b0;
      cand_tlast <= 1'b0;
      cand_tdata <= 32'd0;
    end else if (output_free) begin
      {cand_tvalid, cand_tlast, cand_tdata} <= output_next_free;
    end
  end

endmodule
