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
  input  logic [31:0] mem_read_data
);

  localparam logic [31:0] IDENT_VALUE = 32'h4C54_0100 | 32'(LANES);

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
  assign register_word = request_address[5:2];
  assign sram_index = request_address[13:10];
  assign page = request_address[9];

  // Map SRAMs 4 to 7 only with the second lane
  assign sram_present = (sram_index < 4'd4) | (sram_index == 4'd8) | ((LANES > 1) & (sram_index < 4'd8));

  // Refuse writes to a page that the scan reads or is about to read
  assign page_in_use = (scan_busy & (page == latched_page))
                     | (run_enable & ((page == latched_page) | (page == requested_page)));
  assign memory_access = template_space & sram_present & !(request_write & page_in_use);

  // Select the register
  always_comb begin
    register_found = 1'b1;
    register_value = 32'd0;
    case (register_word)
      IDENT: register_value = IDENT_VALUE;
      CONTROL: register_value = {30'd0, requested_page, run_enable};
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
      reply_data <= register_value;
      reply_error <= !register_valid;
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
    end else if (control_write) begin
      run_enable <= request_write_data[0];
      requested_page <= request_write_data[1];
    end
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
        runs_dropped <= runs_dropped + 16'(runs_dropped_count);
      end
      if (fifo_dropped) begin
        frames_fifo_dropped <= frames_fifo_dropped + 16'd1;
      end
    end
  end

endmodule
