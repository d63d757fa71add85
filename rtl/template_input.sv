// Template input registers

module template_input
  import lauderet_pkg::*;
#(
  parameter int GROUPS = 4
) (
  input  logic                                      core_clk,
  input  logic                                      core_rst_n,
  input  logic                                      scan_en,

  input  logic                                      tpl_valid,
  input  logic                                      tpl_first,
  input  logic                                      tpl_last,
  input  logic [6:0]                                tpl_address,
  input  logic [MASK_BITS*LANES-1:0]                tpl_entry_mask,
  input  logic [MASK_BITS*LANES-1:0]                tpl_return_mask,
  input  logic [4*LANES-1:0]                        tpl_offset,
  input  logic [8*LANES-1:0]                        tpl_class,
  input  logic [LANES-1:0]                          tpl_enable,

  output logic                                      port_valid,
  output logic                                      port_first,
  output logic [LANES-1:0]                          port_enable,
  output logic [GROUPS-1:0][LANES-1:0][3:0]         port_offset,

  output logic                                      template_valid,
  output logic                                      template_first,
  output logic                                      template_last,
  output logic [6:0]                                template_address,
  output logic [LANES-1:0][7:0]                     template_class,
  output logic [LANES-1:0]                          template_enable,
  output logic [GROUPS-1:0][LANES-1:0][MASK_BITS-1:0] entry_mask,
  output logic [GROUPS-1:0][LANES-1:0][MASK_BITS-1:0] return_mask
);

  logic                             port_last;
  logic [6:0]                       port_address;
  logic [LANES-1:0][7:0]            port_class;
  logic [LANES-1:0][MASK_BITS-1:0]  port_entry_mask;
  logic [LANES-1:0][MASK_BITS-1:0]  port_return_mask;

  // Register the port tokens
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      port_valid <= 1'b0;
      port_first <= 1'b0;
      port_last <= 1'b0;
    end else begin
      port_valid <= tpl_valid;
      port_first <= tpl_first;
      port_last <= tpl_last;
    end
  end

  // Register the port data
  always_ff @(posedge core_clk) begin
    port_address <= tpl_address;
    port_entry_mask <= tpl_entry_mask;
    port_return_mask <= tpl_return_mask;
    port_class <= tpl_class;
    port_enable <= tpl_enable;
  end

  // Register the offsets once per group of positions
  // Each copy steers only its own group's part of the return window, to keep the select fanout short. The keep
  // attribute stops synthesis from joining the equal copies.
  for (genvar group = 0; group < GROUPS; group++) begin : g_offset
    (* keep *) logic [LANES-1:0][3:0] offset_copy;

    always_ff @(posedge core_clk) begin
      offset_copy <= tpl_offset;
    end

    assign port_offset[group] = offset_copy;
  end

  // Pass the tokens on
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      template_valid <= 1'b0;
      template_first <= 1'b0;
      template_last <= 1'b0;
    end else begin
      template_valid <= port_valid;
      template_first <= port_first;
      template_last <= port_last;
    end
  end

  // Pass the template fields on
  always_ff @(posedge core_clk) begin
    template_address <= port_address;
    template_class <= port_class;
    template_enable <= port_enable;
  end

  // Copy the masks once per group of positions
  // Each copy feeds only its own group, to keep the mask fanout short. The keep attribute stops synthesis from
  // joining the equal copies.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic load;

    assign load = port_valid & port_enable[lane];

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic                 gated_clk;
      (* keep *) logic [MASK_BITS-1:0] entry_copy;
      (* keep *) logic [MASK_BITS-1:0] return_copy;

      clock_gate u_mask_gate (
        .clk         (core_clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        entry_copy <= port_entry_mask[lane];
        return_copy <= port_return_mask[lane];
      end

      assign entry_mask[group][lane] = entry_copy;
      assign return_mask[group][lane] = return_copy;
    end
  end

endmodule
