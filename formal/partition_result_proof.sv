// Partition equivalence at the matched positions

// Compare the original partition (gold) with a mutated copy (gate) as the merge slices read it, under the reset
// rule alone: every input is free, and each reset is held for at least 35 core cycles, starting at power-up. The
// merge slices capture the results only in a cycle with res_done high, and they read a position's template and
// class only inside a run, which holds matched positions alone. res_done and res_match are compared in every cycle.
module partition_result_proof (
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
  localparam int POSITIONS = 32;

  logic         gold_done;
  logic [31:0]  gold_match;
  logic [255:0] gold_template;
  logic [255:0] gold_class;
  logic         gate_done;
  logic [31:0]  gate_match;
  logic [255:0] gate_template;
  logic [255:0] gate_class;

  design_gold gold (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (1'b0),
    .scan_in         (4'd0),
    .scan_out        (),
    .win_hits        (win_hits),
    .tpl_valid       (tpl_valid),
    .tpl_first       (tpl_first),
    .tpl_last        (tpl_last),
    .tpl_address     (tpl_address),
    .tpl_entry_mask  (tpl_entry_mask),
    .tpl_return_mask (tpl_return_mask),
    .tpl_offset      (tpl_offset),
    .tpl_class       (tpl_class),
    .tpl_enable      (tpl_enable),
    .res_done        (gold_done),
    .res_match       (gold_match),
    .res_template    (gold_template),
    .res_class       (gold_class)
  );

  design_gate gate (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (1'b0),
    .scan_in         (4'd0),
    .scan_out        (),
    .win_hits        (win_hits),
    .tpl_valid       (tpl_valid),
    .tpl_first       (tpl_first),
    .tpl_last        (tpl_last),
    .tpl_address     (tpl_address),
    .tpl_entry_mask  (tpl_entry_mask),
    .tpl_return_mask (tpl_return_mask),
    .tpl_offset      (tpl_offset),
    .tpl_class       (tpl_class),
    .tpl_enable      (tpl_enable),
    .res_done        (gate_done),
    .res_match       (gate_match),
    .res_template    (gate_template),
    .res_class       (gate_class)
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

  // Excuse each position's held template while the position holds no match
  for (genvar position = 0; position < POSITIONS; position++) begin : g_position
    (* keep *) logic unmatched;

    assign unmatched = !gold_match[position];
  end

  // Hold each reset for its minimum length, starting at power-up
  always_comb begin
    if ($initstate) begin
      assume (!core_rst_n);
    end
    if (reset_count != 6'd0 && reset_count < 6'(RESET_CYCLES)) begin
      assume (!core_rst_n);
    end
  end

  // Compare the outputs that the merge slices read
  always_comb begin
    assert (gold_done == gate_done);
    assert (gold_match == gate_match);
    for (int position = 0; position < POSITIONS; position++) begin
      if (gold_done && gold_match[position]) begin
        assert (gold_template[8*position +: 8] == gate_template[8*position +: 8]);
        assert (gold_class[8*position +: 8] == gate_class[8*position +: 8]);
      end
    end
  end

endmodule
