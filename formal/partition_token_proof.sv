// Partition equivalence for the top's template tokens

// Compare the original partition (gold) with a mutated copy (gate) as the top drives it: each reset is held for
// at least 35 core cycles, starting at power-up, tpl_first and tpl_last come only with tpl_valid, and templates
// arrive in frames that begin with tpl_first and end with tpl_last. The merge slices take res_match, res_template
// and res_class only in a cycle with res_done high, so those two are compared in such cycles; res_done and
// res_match are compared in every cycle.
module partition_token_proof (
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

  // Follow the tokens through the port, template and match registers
  logic       frame_open;
  logic [2:0] valid_stage;
  logic [2:0] first_stage;
  logic [2:0] last_stage;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_open <= 1'b0;
      valid_stage <= 3'd0;
      first_stage <= 3'd0;
      last_stage <= 3'd0;
    end else begin
      frame_open <= tpl_valid ? tpl_first & !tpl_last | frame_open & !tpl_last : frame_open;
      valid_stage <= {valid_stage[1:0], tpl_valid};
      first_stage <= {first_stage[1:0], tpl_first};
      last_stage <= {last_stage[1:0], tpl_last};
    end
  end

  // Mark the held results stale from a reset until the next frame's first template is folded
  logic restart;
  logic first_in_flight;
  (* keep *) logic results_stale;
  logic stale = 1'b0;

  assign restart = valid_stage[2] & first_stage[2];
  assign first_in_flight = |(valid_stage & first_stage);

  always_ff @(posedge core_clk) begin
    stale <= !core_rst_n | stale & !restart;
  end

  assign results_stale = stale;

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
  end

  // Compare the outputs that the top reads, and check the token bookkeeping
  always_comb begin
    assert (gold_done == gate_done);
    assert (gold_match == gate_match);
    if (gold_done) begin
      assert (gold_template == gate_template);
      assert (gold_class == gate_class);
      assert (!results_stale);
    end
    if (results_stale && frame_open) begin
      assert (first_in_flight);
    end
    assert (!(results_stale && valid_stage[2] && !first_stage[2]));
    if (results_stale && valid_stage[1] && !first_stage[1]) begin
      assert (valid_stage[2] && first_stage[2]);
    end
    if (results_stale && valid_stage[0] && !first_stage[0]) begin
      assert (valid_stage[2] && first_stage[2] || valid_stage[1] && first_stage[1]);
    end
  end

endmodule
