// Register block

module register_block
  import lauderet_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        request,
  input  logic [15:0] request_address,
  input  logic [31:0] request_write_data,
  input  logic        request_write,
  output logic        ack,
  output logic [31:0] reply_data,
  output logic        reply_error,
  output logic        core_alive,
  output logic        run_enable,
  output logic        requested_page,
  output logic        mute,
  input  logic        latched_page,
  input  logic        scan_busy,
  input  logic        frame_accept,
  input  logic        frame_malformed,
  input  logic        frame_early,
  input  logic        frame_disabled,
  input  logic        fifo_dropped,
  input  logic        runs_dropped_valid,
  input  logic [6:0]  runs_dropped_count,
  output logic        mem_select,
  output logic        mem_write,
  output logic [3:0]  mem_sram,
  output logic [7:0]  mem_address,
  output logic [31:0] mem_write_data,
  input  logic        mem_done,
  input  logic [31:0] mem_read_data,
  input  logic        scan_en,
  output logic [127:0] dead_sectors
);

  localparam logic [3:0] REVISION = 4'd3;

  // Number the register words
  localparam logic [3:0] IDENT = 4'h0;
  localparam logic [3:0] CONTROL = 4'h1;
  localparam logic [3:0] STATUS = 4'h2;
  localparam logic [3:0] FRAMES_ACCEPTED = 4'h4;
  localparam logic [3:0] FRAMES_MALFORMED = 4'h5;
  localparam logic [3:0] FRAMES_EARLY = 4'h6;
  localparam logic [3:0] FRAMES_DISABLED = 4'h7;
  localparam logic [3:0] RUNS_DROPPED = 4'h8;
  localparam logic [3:0] FRAMES_FIFO_DROPPED = 4'h9;

  logic        request_seen;
  logic        busy;
  logic        start;
  logic        register_space;
  logic        template_space;
  logic        mask_space;
  logic        mask_write;
  logic [1:0]  mask_index;
  logic [31:0] mask_value;
  logic [3:0]  revision;
  logic [31:0] ident_value;
  logic [3:0]  register_word;
  logic [3:0]  sram_index;
  logic        page;
  logic        sram_present;
  logic        page_in_use;
  logic        memory_access;
  logic        register_found;
  logic        register_valid;
  logic        control_write;
  logic        immediate_reply;
  logic        memory_reply;
  logic [31:0] register_value;
  logic [15:0] frames_accepted;
  logic [15:0] frames_malformed;
  logic [15:0] frames_early;
  logic [15:0] frames_disabled;
  logic [15:0] runs_dropped;
  logic [7:0]  dropped_low;
  logic [8:0]  dropped_high;
  logic [8:0]  dropped_upper;
  logic [15:0] frames_fifo_dropped;

  // Synchronize the request
  sync_bit u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_seen)
  );

  // Start once per request
  // The reply fields have no reset, so reset is part of the start condition to keep a request that is still
  // seen during reset from rewriting a reply that the bridge may be sampling.
  assign start = core_rst_n & request_seen & !ack & !busy;

  // Decode the address
  assign register_space = request_address[15:6] == 10'd0;
  assign template_space = request_address[15:14] == 2'b01;
  assign mask_space = request_address[15:4] == 12'h004;
  assign mask_index = request_address[3:2];
  assign register_word = request_address[5:2];
  assign sram_index = request_address[13:10];
  assign page = request_address[9];

  // Map SRAMs 4 to 7 only with the second lane
  assign sram_present = (sram_index < 4'd4) | (sram_index == 4'd8) | ((LANES > 1) & (sram_index < 4'd8));

  // Refuse writes to a page that the scan reads or is about to read
  assign page_in_use = (scan_busy & (page == latched_page))
                     | (run_enable & ((page == latched_page) | (page == requested_page)));
  assign memory_access = template_space & sram_present & !(request_write & page_in_use);

  // Tie the revision field
  // Each bit has its own tie cell, so that a metal-only change can give the next revision without new cells.
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_revision
    tie_cell #(
      .VALUE (REVISION[bit_index])
    ) u_revision_tie (
      .value (revision[bit_index])
    );
  end

  assign ident_value = {24'h4C_5401, revision, 4'(LANES)};

  // Select the register
  always_comb begin
    register_found = 1'b1;
    register_value = 32'd0;
    case (register_word)
      IDENT: register_value = ident_value;
      CONTROL: register_value = {29'd0, mute, requested_page, run_enable};
      STATUS: register_value = {20'd0, frames_accepted[3:0], 5'd0, run_enable, scan_busy, latched_page};
      FRAMES_ACCEPTED: register_value = {16'd0, frames_accepted};
      FRAMES_MALFORMED: register_value = {16'd0, frames_malformed};
      FRAMES_EARLY: register_value = {16'd0, frames_early};
      FRAMES_DISABLED: register_value = {16'd0, frames_disabled};
      RUNS_DROPPED: register_value = {16'd0, runs_dropped};
      FRAMES_FIFO_DROPPED: register_value = {16'd0, frames_fifo_dropped};
      default: register_found = 1'b0;
    endcase
  end

  // Accept writes to CONTROL only
  assign register_valid = register_space & register_found & (!request_write | (register_word == CONTROL));
  assign control_write = start & register_space & (register_word == CONTROL) & request_write;

  // Write the dead-sector mask like CONTROL, at the start of the access
  assign mask_write = start & mask_space & request_write;

  // Sequence the access
  assign immediate_reply = start & !memory_access;
  assign memory_reply = busy & mem_done;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_alive <= 1'b0;
      busy <= 1'b0;
      ack <= 1'b0;
      mem_select <= 1'b0;
    end else begin
      core_alive <= 1'b1;
      busy <= (start & memory_access) | (busy & !mem_done);
      ack <= immediate_reply | memory_reply | (ack & request_seen);
      mem_select <= start & memory_access;
    end
  end

  // Hold the reply for the bridge
  // A template write returns zero: the SRAM's read port is undefined during a write.
  always_ff @(posedge core_clk) begin
    if (immediate_reply) begin
      reply_data <= mask_space ? mask_value : register_value;
      reply_error <= !(register_valid | mask_space);
    end else if (memory_reply) begin
      reply_data <= mem_write ? 32'd0 : mem_read_data;
      reply_error <= 1'b0;
    end
  end

  // Hold the template access
  always_ff @(posedge core_clk) begin
    if (start) begin
      mem_write <= request_write;
      mem_sram <= sram_index;
      mem_address <= request_address[9:2];
      mem_write_data <= request_write_data;
    end
  end

  // Write the control register
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      run_enable <= 1'b0;
      requested_page <= 1'b0;
      mute <= 1'b0;
    end else if (control_write) begin
      run_enable <= request_write_data[0];
      requested_page <= request_write_data[1];
      mute <= request_write_data[2];
    end
  end

  // Add the dropped runs by carry select
  // The count is added to the low seven bits while the upper nine are incremented beside them, and the low carry
  // only selects the upper half. The selects are kept cells, because synthesis otherwise folds them back into an
  // increment that waits for the carry.
  always_comb begin
    dropped_low = {1'b0, runs_dropped[6:0]} + {1'b0, runs_dropped_count};
    dropped_high = runs_dropped[15:7] + 9'd1;
  end

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_dropped_upper
    late_select u_carry_select (
      .low    (runs_dropped[7 + bit_index]),
      .high   (dropped_high[bit_index]),
      .select (dropped_low[7]),
      .value  (dropped_upper[bit_index])
    );
  end

  // Count events
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frames_accepted <= 16'd0;
      frames_malformed <= 16'd0;
      frames_early <= 16'd0;
      frames_disabled <= 16'd0;
      runs_dropped <= 16'd0;
      frames_fifo_dropped <= 16'd0;
    end else begin
      if (frame_accept) begin
        frames_accepted <= frames_accepted + 16'd1;
      end
      if (frame_malformed) begin
        frames_malformed <= frames_malformed + 16'd1;
      end
      if (frame_early) begin
        frames_early <= frames_early + 16'd1;
      end
      if (frame_disabled) begin
        frames_disabled <= frames_disabled + 16'd1;
      end
      if (runs_dropped_valid) begin
        runs_dropped <= {dropped_upper, dropped_low[6:0]};
      end
      if (fifo_dropped) begin
        frames_fifo_dropped <= frames_fifo_dropped + 16'd1;
      end
    end
  end

  // Hold the written copy of the dead-sector mask
  // DEAD_SECTORn holds superlayer 2n in bits 15:0 and superlayer 2n+1 in bits 31:16, one gate a register. The gate
  // stays open in reset, so that the registers also clear at a clock edge where the reset never fell during the
  // run, as when simulation starts with it low.
  for (genvar index = 0; index < 4; index++) begin : g_dead_sector
    logic        gated_clk;
    logic [31:0] bits;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      ((mask_write & (mask_index == 2'(index))) | !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        bits <= '0;
      end else begin
        bits <= request_write_data;
      end
    end

    assign dead_sectors[32 * index +: 32] = bits;
  end

  // Read back the written copy
  assign mask_value = dead_sectors[32 * mask_index +: 32];

endmodule
