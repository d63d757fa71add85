// Entry window equivalence under the partition's input rules

// The original window shifter (gold) and a mutated copy (gate) take the port registers of one template_input, as
// they do in the partition. Inputs follow the partition's interface: each reset is held for at least 35 core
// cycles, starting at power-up, templates arrive in frames that begin with tpl_first and end with tpl_last, and
// win_hits stays stable from the cycle after the first template's port register to the cycle after the last one's.
module entry_window_proof (
  input logic         core_clk,
  input logic         core_rst_n,
  input logic [511:0] win_hits,
  input logic         tpl_valid,
  input logic         tpl_first,
  input logic         tpl_last,
  input logic [6:0]   tpl_address,
  input logic [127:0] tpl_entry_mask,
  input logic [127:0] tpl_return_mask,
  input logic [7:0]   tpl_offset,
  input logic [15:0]  tpl_class,
  input logic [1:0]   tpl_enable
);

  localparam int RESET_CYCLES = 35;
  localparam int SPAN = 39;
  localparam int ENTRY_BASE = 12;

  logic                   port_valid;
  logic                   port_first;
  logic [1:0]             port_enable;
  logic [3:0][1:0][3:0]   port_offset;
  logic [7:0][SPAN-1:0]   gold_entry;
  logic [1:0][7:0][SPAN-1:0] gold_return;
  logic [7:0][SPAN-1:0]   gate_entry;
  logic [1:0][7:0][SPAN-1:0] gate_return;

  template_input u_template_input (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (1'b0),
    .tpl_valid        (tpl_valid),
    .tpl_first        (tpl_first),
    .tpl_last         (tpl_last),
    .tpl_address      (tpl_address),
    .tpl_entry_mask   (tpl_entry_mask),
    .tpl_return_mask  (tpl_return_mask),
    .tpl_offset       (tpl_offset),
    .tpl_class        (tpl_class),
    .tpl_enable       (tpl_enable),
    .port_valid       (port_valid),
    .port_first       (port_first),
    .port_enable      (port_enable),
    .port_offset      (port_offset),
    .template_valid   (),
    .template_first   (),
    .template_last    (),
    .template_address (),
    .template_class   (),
    .template_enable  (),
    .entry_mask       (),
    .return_mask      ()
  );

  design_gold gold (
    .core_clk      (core_clk),
    .scan_en       (1'b0),
    .win_hits      (win_hits),
    .port_valid    (port_valid),
    .port_first    (port_first),
    .port_enable   (port_enable),
    .port_offset   (port_offset),
    .entry_window  (gold_entry),
    .return_window (gold_return)
  );

  design_gate gate (
    .core_clk      (core_clk),
    .scan_en       (1'b0),
    .win_hits      (win_hits),
    .port_valid    (port_valid),
    .port_first    (port_first),
    .port_enable   (port_enable),
    .port_offset   (port_offset),
    .entry_window  (gate_entry),
    .return_window (gate_return)
  );

  // Count the cycles of the current reset
  logic [5:0] reset_count = 6'd0;

  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      reset_count <= 6'd0;
    end else if (reset_count < 6'(RESET_CYCLES)) begin
      reset_count <= reset_count + 6'd1;
    end
  end

  // Track the frame at the input, and the cycles in which the port registers hold its later templates or a gap
  logic frame_open;
  logic hold_hits;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_open <= 1'b0;
      hold_hits <= 1'b0;
    end else begin
      frame_open <= tpl_valid ? tpl_first & !tpl_last | frame_open & !tpl_last : frame_open;
      hold_hits <= tpl_valid ? !tpl_first : frame_open;
    end
  end

  // Keep the window that the frame's first template loaded
  logic [511:0] frame_hits;

  always_ff @(posedge core_clk) begin
    if (port_valid && port_first) begin
      frame_hits <= win_hits;
    end
  end

  logic [7:0][SPAN-1:0] frame_entry;

  always_comb begin
    for (int layer = 0; layer < 8; layer++) begin
      frame_entry[layer] = frame_hits[64*layer+ENTRY_BASE +: SPAN];
    end
  end

  // Apply the input rules
  always_comb begin
    if ($initstate) begin
      assume (!core_rst_n);
    end
    if (reset_count != 6'd0 && reset_count < 6'(RESET_CYCLES)) begin
      assume (!core_rst_n);
    end
    if (tpl_first || tpl_last) begin
      assume (tpl_valid);
    end
    if (tpl_valid && !tpl_first) begin
      assume (frame_open);
    end
    if (hold_hits) begin
      assume (win_hits == frame_hits);
    end
  end

  // Check the outputs, and the frame's window in the original
  always_comb begin
    assert (gold_entry == gate_entry);
    assert (gold_return == gate_return);
    if (port_valid && !port_first) begin
      assert (hold_hits);
    end
    if (hold_hits) begin
      assert (gold_entry == frame_entry);
    end
  end

endmodule
