// Candidate output queue

module candidate_output (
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

  // The output register is the sixteenth entry
  localparam int DEPTH = 15;
  localparam int CAPACITY = DEPTH + 1;
  localparam int MAX_CANDIDATES = 8;

  // Steered flip-flops: pointers and count, the valid copies, last, then data
  localparam int VALID_COPIES = 4;
  localparam int CONTROL_BITS = 15 + VALID_COPIES;
  localparam int STEERED = CONTROL_BITS + 32;
  localparam int READY_COPIES = 4;
  localparam int DATA_PER_COPY = 11;
  localparam int DATA_PER_VALID = 8;

  logic [DEPTH-1:0] entry_clk;
  logic [32:0]      entries [DEPTH];

  logic [3:0]              write_pointer;
  logic [3:0]              read_pointer;
  logic [3:0]              stored;
  logic                    admitted;
  logic                    output_valid;
  logic [VALID_COPIES-1:0] data_valid;
  logic                    output_last;
  logic [31:0]             output_data;

  logic [32:0]             head_entry;
  logic [4:0]              held;
  logic [MAX_CANDIDATES:0] fits_for;
  logic                    fits;
  logic                    arriving;
  logic [3:0]              write_next_held;
  logic [3:0]              stored_next_held;
  logic [3:0]              write_next_free;
  logic [3:0]              read_next_free;
  logic [3:0]              stored_next_free;
  logic [33:0]             output_next_free;

  logic [READY_COPIES-1:0] ready;
  logic [STEERED-1:0]      steered_free;
  logic [STEERED-1:0]      steered_waiting;
  logic [STEERED-1:0]      steered_next;

  // Step a pointer around the storage
  function automatic logic [3:0] step(input logic [3:0] pointer);
    return (pointer == 4'(DEPTH - 1)) ? 4'd0 : pointer + 4'd1;
  endfunction

  // Prepare the admission for every count
  // The count is taken before any transfer in the same cycle. frame_candidates comes from the merge late in the
  // cycle and never exceeds eight, so it only selects one of the nine results prepared from the stored count.
  always_comb begin
    held = 5'(stored) + 5'(output_valid);
    for (int count = 0; count <= MAX_CANDIDATES; count++) begin
      fits_for[count] = held + 5'(count) <= 5'(CAPACITY);
    end
    fits = frame_candidates[3] ? fits_for[MAX_CANDIDATES] : fits_for[frame_candidates[2:0]];
  end

  // Admit a frame only if all its candidates fit and the output is not muted
  // Mute as it stands at the admission edge refuses the frame as if it did not fit, so a frame is sent whole or
  // not at all.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      admitted <= 1'b0;
      fifo_dropped <= 1'b0;
    end else begin
      fifo_dropped <= frame_start & (!fits | mute);
      if (frame_start) begin
        admitted <= fits & !mute;
      end
    end
  end

  // Route arriving candidates
  // An arrival is written at the write pointer even when it goes straight to the output register.
  // The pointer then stays, so the slot stays free, and the entry clock gates need no cand_tready.
  assign arriving = candidate_valid & admitted;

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

  // Resolve everything but cand_tready
  // The output register is free when it is empty or when cand_tready takes its word. Only cand_tready is left
  // open here: while it is low, an empty register still takes the free state and a full one the held state.
  always_comb begin
    steered_free = {write_next_free, read_next_free, stored_next_free, {(VALID_COPIES + 2){output_next_free[33]}},
                    output_next_free[32:0]};
    if (output_valid) begin
      steered_waiting = {write_next_held, read_pointer, stored_next_held, {(VALID_COPIES + 2){1'b1}}, output_last,
                         output_data};
    end else begin
      steered_waiting = steered_free;
    end
  end

  // Copy cand_tready
  for (genvar copy = 0; copy < READY_COPIES; copy++) begin : g_ready
    fanout_buffer u_ready_buffer (
      .source (cand_tready),
      .copy   (ready[copy])
    );
  end

  // Steer each flip-flop by a late select
  // The selects are kept cells, so cand_tready passes one gate to each flip-flop. The first copy drives the
  // pointers, the count, the valid copies and last, and the others up to eleven data bits each.
  for (genvar index = 0; index < STEERED; index++) begin : g_steer
    localparam int COPY = (index >= 32) ? 0 : index / DATA_PER_COPY + 1;

    late_select u_late_select (
      .low    (steered_waiting[index]),
      .high   (steered_free[index]),
      .select (ready[COPY]),
      .value  (steered_next[index])
    );
  end

  // Advance the pointers and the valid flags
  // cand_tvalid drives the port alone. output_valid, loaded with it, steers the queue, and the copies in
  // data_valid gate eight data pins each, so that none of these loads slows the port.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      stored <= 4'd0;
      cand_tvalid <= 1'b0;
      output_valid <= 1'b0;
      data_valid <= '0;
    end else begin
      {write_pointer, read_pointer, stored, cand_tvalid, output_valid, data_valid} <= steered_next[STEERED-1:33];
    end
  end

  // Load the output word
  // Data and last have no reset, to keep the reset out of their setup. The AND with a valid copy holds the
  // ports at zero while the word is not valid, also after a reset.
  always_ff @(posedge core_clk) begin
    {output_last, output_data} <= steered_next[32:0];
  end

  for (genvar index = 0; index < 32; index++) begin : g_data_port
    assign cand_tdata[index] = output_data[index] & data_valid[index / DATA_PER_VALID];
  end

  assign cand_tlast = output_last & data_valid[VALID_COPIES-1];

endmodule
