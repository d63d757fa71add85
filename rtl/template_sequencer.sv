// Template sequencer

module template_sequencer (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       frame_accept,
  input  logic       requested_page,
  output logic       latched_page,
  output logic       scan_busy,
  output logic       read_enable,
  output logic [7:0] read_address,
  output logic       capture_enable,
  output logic       tpl_valid,
  output logic       tpl_first,
  output logic       tpl_last,
  output logic [6:0] tpl_address,
  output logic       frame_load,
  output logic [3:0] frame_number
);

  logic [6:0] capture_address;
  logic       numbered;
  logic       number_step;

  // Step the port-1 address through the page
  // Bit 7 holds the page latched at acceptance and keeps it after the scan.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_enable <= 1'b0;
      read_address <= '0;
    end else if (frame_accept) begin
      read_enable <= 1'b1;
      read_address <= {requested_page, 7'd0};
    end else if (read_enable) begin
      read_enable <= ~(&read_address[6:0]);
      read_address[6:0] <= read_address[6:0] + 7'd1;
    end
  end

  assign latched_page = read_address[7];

  // Follow the read into the capture registers
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      capture_enable <= 1'b0;
    end else begin
      capture_enable <= read_enable;
    end
  end

  always_ff @(posedge core_clk) begin
    capture_address <= read_address[6:0];
  end

  // Keep the pages busy until the last read has been captured
  assign scan_busy = read_enable | capture_enable;

  // Register the tokens beside the captured template
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tpl_valid <= 1'b0;
      tpl_first <= 1'b0;
      tpl_last <= 1'b0;
    end else begin
      tpl_valid <= capture_enable;
      tpl_first <= capture_enable & (capture_address == 7'd0);
      tpl_last <= capture_enable & (&capture_address);
    end
  end

  always_ff @(posedge core_clk) begin
    tpl_address <= capture_address;
  end

  // Load the frame slices with the first template
  assign frame_load = tpl_first;

  // Number the frame at its last read
  // The first frame after reset keeps number 0, so the first step adds nothing.
  assign number_step = read_enable & (read_address[6:0] == 7'd126);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_number <= '0;
      numbered <= 1'b0;
    end else if (number_step) begin
      frame_number <= frame_number + {3'd0, numbered};
      numbered <= 1'b1;
    end
  end

endmodule
