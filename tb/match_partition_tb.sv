// Match partition testbench

`timescale 1ns/1ps

module match_partition_tb;

  import lauderet_pkg::*;

  // Frame and timing
  localparam int WORDS = 128;
  localparam int TERMS = 2 * MASK_BITS;
  localparam int ENTRY_BASE = 12;
  localparam int FIRST_READ = 4;
  localparam int LAST_READ = 57;
  localparam int FOLD_DELAY = 4;
  localparam int DONE_DELAY = WORDS + 3;
  localparam int RESET_CYCLES = 35;
  localparam real DRIVE_DELAY = 0.5;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int MAX_ERRORS = 10;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // Clock, reset and ports
  real core_period = 9.09;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic [SUPERLAYERS*WINDOW_BINS-1:0] win_hits = '0;
  logic tpl_valid = 1'b0;
  logic tpl_first = 1'b0;
  logic tpl_last = 1'b0;
  logic [6:0] tpl_address = '0;
  logic [MASK_BITS*LANES-1:0] tpl_entry_mask = '0;
  logic [MASK_BITS*LANES-1:0] tpl_return_mask = '0;
  logic [4*LANES-1:0] tpl_offset = '0;
  logic [8*LANES-1:0] tpl_class = '0;
  logic [LANES-1:0] tpl_enable = '0;
  logic res_done;
  logic [POSITIONS-1:0] res_match;
  logic [8*POSITIONS-1:0] res_template;
  logic [8*POSITIONS-1:0] res_class;
  logic [PARTITION_CHAINS-1:0] scan_out;

  match_partition dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out),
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
    .res_done        (res_done),
    .res_match       (res_match),
    .res_template    (res_template),
    .res_class       (res_class)
  );

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // Count rising edges; at a falling edge, cycle is the number of the rising edge just passed
  longint cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  // Verdict
  string test = "rule";
  int errors = 0;
  int frames = 0;
  int sent = 0;

  task automatic finish_run();
    if (errors == 0) begin
      $display("%0d frames checked", frames);
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= MAX_ERRORS) begin
      finish_run();
    end
  endtask

  // Watchdog
  initial begin
    wait (cycle >= WATCHDOG_CYCLES);
    fail("watchdog expired");
    finish_run();
  end

  // Pseudo-random numbers, the same in every simulator
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(input int count);
    return int'(next_random() % count);
  endfunction

  function automatic bit chance(input int percent);
    return pick(100) < percent;
  endfunction

  function automatic bit [63:0] random_bits(input int percent);
    bit [63:0] bits = '0;
    for (int index = 0; index < 64; index++) begin
      bits[index] = chance(percent);
    end
    return bits;
  endfunction

  // Frame under construction
  bit [SUPERLAYERS*WINDOW_BINS-1:0] frame_window;
  bit [MASK_BITS-1:0] frame_entry [WORDS][LANES];
  bit [MASK_BITS-1:0] frame_return [WORDS][LANES];
  bit [3:0] frame_offset [WORDS][LANES];
  bit [7:0] frame_class [WORDS][LANES];
  bit frame_enable [WORDS][LANES];
  int frame_start_word = 0;
  string frame_name;

  function automatic void set_template(input int word, input int lane, input bit [63:0] entry,
                                       input bit [63:0] return_mask, input int offset, input bit enable);
    frame_entry[word][lane] = entry;
    frame_return[word][lane] = return_mask;
    frame_offset[word][lane] = 4'(offset);
    frame_class[word][lane] = 8'(pick(256));
    frame_enable[word][lane] = enable;
  endfunction

  function automatic int random_offset();
    return pick(16) - 8;
  endfunction

  function automatic int other_lane(input int lane);
    return (lane + 1) % LANES;
  endfunction

  // Fill every read bin with density percent ones, and the unread bins at random
  function automatic void fill_window(input int percent);
    for (int layer = 0; layer < SUPERLAYERS; layer++) begin
      for (int bin = 0; bin < WINDOW_BINS; bin++) begin
        if (bin >= FIRST_READ && bin <= LAST_READ) begin
          frame_window[WINDOW_BINS*layer + bin] = chance(percent);
        end else begin
          frame_window[WINDOW_BINS*layer + bin] = chance(50);
        end
      end
    end
  endfunction

  function automatic bit window_bin(input int layer, input int index);
    return frame_window[WINDOW_BINS*layer + index];
  endfunction

  // Window index read by term (0 to 63 entry, 64 to 127 return) at a position
  function automatic int term_index(input int term, input int position, input int offset);
    int layer_bit = term % MASK_BITS;
    int index = position + ENTRY_BASE + layer_bit % 8;
    if (term >= MASK_BITS) begin
      index += offset;
    end
    return index;
  endfunction

  function automatic void set_term(input int word, input int lane, input int term);
    if (term < MASK_BITS) begin
      frame_entry[word][lane][term] = 1'b1;
    end else begin
      frame_return[word][lane][term - MASK_BITS] = 1'b1;
    end
  endfunction

  // Build a template that passes at a position on percent of the terms it could use, and optionally fails on one more
  function automatic void target_template(input int word, input int lane, input int position, input int percent,
                                          input bit near_miss, input bit enable);
    int offset = random_offset();
    int failing [$];
    set_template(word, lane, '0, '0, offset, enable);
    for (int term = 0; term < TERMS; term++) begin
      if (window_bin(term % MASK_BITS / 8, term_index(term, position, offset))) begin
        if (chance(percent)) begin
          set_term(word, lane, term);
        end
      end else begin
        failing.push_back(term);
      end
    end
    if (near_miss && failing.size() > 0) begin
      set_term(word, lane, failing[pick(failing.size())]);
    end
  endfunction

  function automatic int random_position();
    int roll = pick(10);
    if (roll == 0) begin
      return 0;
    end else if (roll == 1) begin
      return POSITIONS - 1;
    end
    return pick(POSITIONS);
  endfunction

  // Reference: the match rule of the specification
  typedef struct {
    int number;
    string name;
    longint done_cycle;
    bit [POSITIONS-1:0] match;
    bit [8*POSITIONS-1:0] template_number;
    bit [8*POSITIONS-1:0] class_value;
  } result_t;

  function automatic bit template_matches(input int word, input int lane, input int position);
    int offset = int'($signed(frame_offset[word][lane]));
    if (!frame_enable[word][lane]) begin
      return 1'b0;
    end
    for (int layer = 0; layer < SUPERLAYERS; layer++) begin
      bit [7:0] entry_bins = frame_window[WINDOW_BINS*layer + position + ENTRY_BASE +: 8];
      bit [7:0] return_bins = frame_window[WINDOW_BINS*layer + position + offset + ENTRY_BASE +: 8];
      if ((frame_entry[word][lane][8*layer +: 8] & ~entry_bins) != 0) begin
        return 1'b0;
      end
      if ((frame_return[word][lane][8*layer +: 8] & ~return_bins) != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void expect_frame(output result_t result);
    result.number = sent;
    result.name = frame_name;
    result.done_cycle = 0;
    result.match = '0;
    result.template_number = '0;
    result.class_value = '0;
    for (int word = frame_start_word; word < WORDS && !(&result.match); word++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int position = 0; position < POSITIONS; position++) begin
          if (!result.match[position] && template_matches(word, lane, position)) begin
            result.match[position] = 1'b1;
            result.template_number[8*position +: 8] = 8'(2*word + lane);
            result.class_value[8*position +: 8] = frame_class[word][lane];
          end
        end
      end
    end
  endfunction

  // Monitor state, shared with the driver
  result_t pending [$];
  bit checking = 1'b0;
  bit hold_active = 1'b0;
  longint hold_since = 0;
  longint first_fold = 0;
  longint reset_edge = NEVER;
  longint release_edge = NEVER;
  bit hold_known = 1'b0;
  bit [POSITIONS-1:0] hold_match;
  logic [8*POSITIONS-1:0] hold_template;
  logic [8*POSITIONS-1:0] hold_class;
  string hold_label;

  task automatic compare_results(input string when, input bit [POSITIONS-1:0] match,
                                 input logic [8*POSITIONS-1:0] template_number,
                                 input logic [8*POSITIONS-1:0] class_value, input bit values_known = 1'b1);
    for (int position = 0; position < POSITIONS; position++) begin
      if (res_match[position] !== match[position]
          || values_known && res_template[8*position +: 8] !== template_number[8*position +: 8]
          || values_known && res_class[8*position +: 8] !== class_value[8*position +: 8]) begin
        fail($sformatf("%s, position %0d: match %b template %0d class 0x%h, expected match %b template %0d class 0x%h",
                       when, position, res_match[position], res_template[8*position +: 8],
                       res_class[8*position +: 8], match[position], template_number[8*position +: 8],
                       class_value[8*position +: 8]));
        return;
      end
    end
  endtask

  // Check the outputs after every rising edge
  always @(negedge core_clk) begin
    bit done_expected;
    result_t result;

    // End the hold once the next frame's first template is folded
    if (hold_active && first_fold > hold_since && first_fold <= cycle) begin
      hold_active = 1'b0;
    end

    // Take the reset: in-flight frames are lost and res_template and res_class keep their values
    if (reset_edge == cycle) begin
      hold_known = checking;
      if (pending.size() > 0 && pending[0].done_cycle == cycle) begin
        hold_template = pending[0].template_number;
        hold_class = pending[0].class_value;
      end else if (!hold_active) begin
        hold_template = res_template;
        hold_class = res_class;
      end
      pending.delete();
      hold_label = $sformatf("outputs kept from the reset at cycle %0d", cycle);
      hold_match = '0;
      hold_active = 1'b1;
      hold_since = cycle;
      first_fold = 0;
      checking = 1'b1;
    end

    // Take res_template and res_class as the power-up reset leaves them, since they had no defined value before it
    if (!hold_known && release_edge == cycle) begin
      hold_template = res_template;
      hold_class = res_class;
      hold_known = 1'b1;
    end

    if (checking) begin
      done_expected = pending.size() > 0 && pending[0].done_cycle == cycle;
      if (res_done !== done_expected) begin
        fail($sformatf("res_done is %b, expected %b", res_done, done_expected));
      end
      if (done_expected) begin
        result = pending.pop_front();
        compare_results($sformatf("frame %0d (%s) result", result.number, result.name), result.match,
                        result.template_number, result.class_value);
        frames++;
        hold_label = $sformatf("frame %0d result held", result.number);
        hold_match = result.match;
        hold_template = result.template_number;
        hold_class = result.class_value;
        hold_known = 1'b1;
        hold_active = 1'b1;
        hold_since = cycle;
      end else if (hold_active) begin
        compare_results(hold_label, hold_match, hold_template, hold_class, hold_known);
      end
    end
  end

  // Wait for the next rising edge and return its number
  task automatic next_edge(output longint edge_number);
    @(negedge core_clk);
    edge_number = cycle + 1;
    @(posedge core_clk);

    // Change the inputs a clock-to-output delay after the edge, so that no simulator lets a gated register see them early
    #(DRIVE_DELAY);
  endtask

  task automatic idle(input int cycles);
    longint edge_number;
    repeat (cycles) begin
      next_edge(edge_number);
      tpl_valid <= 1'b0;
      tpl_first <= 1'b0;
      tpl_last <= 1'b0;
    end
  endtask

  // Drive the tokens of one word as the top's token and capture registers do
  task automatic drive_word(input int word);
    logic [MASK_BITS*LANES-1:0] entry_vector;
    logic [MASK_BITS*LANES-1:0] return_vector;
    logic [4*LANES-1:0] offset_vector;
    logic [8*LANES-1:0] class_vector;
    logic [LANES-1:0] enable_vector;
    for (int lane = 0; lane < LANES; lane++) begin
      entry_vector[MASK_BITS*lane +: MASK_BITS] = frame_entry[word][lane];
      return_vector[MASK_BITS*lane +: MASK_BITS] = frame_return[word][lane];
      offset_vector[4*lane +: 4] = frame_offset[word][lane];
      class_vector[8*lane +: 8] = frame_class[word][lane];
      enable_vector[lane] = frame_enable[word][lane];
    end
    tpl_valid <= 1'b1;
    tpl_first <= word == frame_start_word;
    tpl_last <= word == WORDS - 1;
    tpl_address <= 7'(word);
    tpl_entry_mask <= entry_vector;
    tpl_return_mask <= return_vector;
    tpl_offset <= offset_vector;
    tpl_class <= class_vector;
    tpl_enable <= enable_vector;
  endtask

  // Send the frame built so far, or its first words only when a reset cuts it short
  task automatic send_frame(input int words = WORDS);
    result_t expected;
    longint edge_number;
    int matched;
    expect_frame(expected);
    matched = $countones(expected.match);
    $display("frame %0d (%s): %0d positions match", sent, frame_name, matched);
    sent++;
    for (int word = frame_start_word; word < words; word++) begin
      next_edge(edge_number);
      if (word == frame_start_word) begin
        first_fold = edge_number + FOLD_DELAY;
        expected.done_cycle = edge_number + DONE_DELAY - frame_start_word;
        pending.push_back(expected);
      end
      // A one-word frame takes its window with its only word, so the run leaves a gap before it
      if (word == frame_start_word + 1 || frame_start_word == WORDS - 1) begin
        win_hits <= frame_window;
      end
      drive_word(word);
    end
  endtask

  // Assert the reset for its minimum length, clearing the tokens with it as the top does
  task automatic reset_core();
    longint edge_number;
    next_edge(edge_number);
    core_rst_n <= 1'b0;
    tpl_valid <= 1'b0;
    tpl_first <= 1'b0;
    tpl_last <= 1'b0;
    reset_edge = edge_number;
    repeat (RESET_CYCLES - 1) begin
      next_edge(edge_number);
    end
    next_edge(edge_number);
    core_rst_n <= 1'b1;
    release_edge = edge_number;
  endtask

  // Hold the tokens high through the reset with a catch-all template, and drop them as it ends
  // Nothing may reach the accumulators, because no port register takes a token while the reset is asserted.
  task automatic reset_with_tokens(input bit first_and_last);
    longint edge_number;
    next_edge(edge_number);
    core_rst_n <= 1'b0;
    tpl_valid <= 1'b1;
    tpl_first <= first_and_last;
    tpl_last <= first_and_last;
    tpl_address <= 7'(1 + pick(WORDS - 1));
    tpl_entry_mask <= '0;
    tpl_return_mask <= '0;
    tpl_class <= (8*LANES)'({next_random(), next_random()});
    tpl_enable <= '1;
    reset_edge = edge_number;
    repeat (RESET_CYCLES - 1) begin
      next_edge(edge_number);
    end
    next_edge(edge_number);
    core_rst_n <= 1'b1;
    tpl_valid <= 1'b0;
    tpl_first <= 1'b0;
    tpl_last <= 1'b0;
    release_edge = edge_number;
  endtask

  // Frame builders

  function automatic void clear_frame(input string name);
    frame_name = name;
    frame_start_word = 0;
    frame_window = '0;
    for (int word = 0; word < WORDS; word++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        set_template(word, lane, '0, '0, 0, 1'b0);
      end
    end
  endfunction

  // Each template has one mask bit on an empty window, so that bit alone fails at every position
  function automatic void build_single_bits(input int rotation);
    clear_frame("single bits");
    fill_window(0);
    for (int word = 0; word < WORDS; word++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int term = (word + rotation + 37*lane) % TERMS;
        set_template(word, lane, '0, '0, (word + 5*lane) % 16 - 8, 1'b1);
        set_term(word, lane, term);
      end
    end
  endfunction

  // Dense near misses that fail on one term of one superlayer, then a catch-all on one lane and a backstop on the other
  function automatic void build_near_misses(input int layer, input int lane_first);
    clear_frame($sformatf("near misses, superlayer %0d, lane %0d first", layer, lane_first));
    for (int bin = 0; bin < WINDOW_BINS; bin++) begin
      for (int other = 0; other < SUPERLAYERS; other++) begin
        frame_window[WINDOW_BINS*other + bin] = other != layer;
      end
    end
    for (int word = 1; word < WORDS; word++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int term = (word + 8*lane) % 16;
        bit [63:0] entry = random_bits(50);
        bit [63:0] return_mask = random_bits(50);
        entry[8*layer +: 8] = 8'h00;
        return_mask[8*layer +: 8] = 8'h00;
        set_template(word, lane, entry, return_mask, random_offset(), 1'b1);
        set_term(word, lane, (term / 8) * MASK_BITS + 8*layer + term % 8);
      end
    end
    set_template(WORDS - 2, lane_first, ~(64'hFF << 8*layer), ~(64'hFF << 8*layer), random_offset(), 1'b1);
    set_template(WORDS - 1, other_lane(lane_first), '0, '0, random_offset(), 1'b1);
  endfunction

  // A valid template with all-zero masks on an empty window, then a backstop on the other lane
  function automatic void build_empty_window(input int lane_first);
    build_single_bits(11 * lane_first);
    frame_name = $sformatf("all-zero masks, lane %0d first", lane_first);
    for (int lane = 0; lane < LANES; lane++) begin
      set_template(0, lane, '0, '0, random_offset(), 1'b0);
    end
    set_template(1, lane_first, '0, '0, random_offset(), 1'b1);
    set_template(2, other_lane(lane_first), '0, '0, random_offset(), 1'b1);
  endfunction

  // A template with every mask bit on a full window, then a backstop on the other lane
  function automatic void build_full_window(input int lane_first);
    clear_frame($sformatf("all-one masks, lane %0d first", lane_first));
    fill_window(100);
    for (int word = 0; word < WORDS; word++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        set_template(word, lane, '1, '1, random_offset(), word > 2);
      end
    end
    set_template(1, lane_first, '1, '1, random_offset(), 1'b1);
    set_template(2, other_lane(lane_first), '1, '1, random_offset(), 1'b1);
  endfunction

  // Targeted templates and near misses on a random window
  function automatic void build_random(input string name, input int density, input int match_percent,
                                       input int twin_percent, input int invalid_percent);
    clear_frame(name);
    fill_window(density);
    for (int word = 0; word < WORDS; word++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int percent = 20 + 20 * pick(5);
        if (lane > 0 && chance(twin_percent)) begin
          set_template(word, lane, frame_entry[word][0], frame_return[word][0],
                       int'($signed(frame_offset[word][0])), frame_enable[word][0]);
        end else if (chance(invalid_percent)) begin
          target_template(word, lane, random_position(), percent, 1'b0, 1'b0);
        end else begin
          target_template(word, lane, random_position(), percent, !chance(match_percent), 1'b1);
        end
      end
    end
  endfunction

  // Give each position its own first match, spread over the words and lanes, and leave some positions without one
  function automatic void build_spread(input int unmatched_percent);
    int slot_position [WORDS*LANES];
    clear_frame($sformatf("spread results, %0d%% unmatched", unmatched_percent));
    fill_window(50);
    for (int slot = 0; slot < WORDS*LANES; slot++) begin
      slot_position[slot] = -1;
    end
    for (int position = 0; position < POSITIONS; position++) begin
      if (!chance(unmatched_percent)) begin
        int slot = pick(WORDS*LANES);
        while (slot_position[slot] >= 0) begin
          slot = (slot + 1) % (WORDS*LANES);
        end
        slot_position[slot] = position;
      end
    end
    for (int slot = 0; slot < WORDS*LANES; slot++) begin
      int word = slot / LANES;
      int lane = slot % LANES;
      if (slot_position[slot] >= 0) begin
        target_template(word, lane, slot_position[slot], 100, 1'b0, 1'b1);
      end else if (chance(15)) begin
        target_template(word, lane, random_position(), 100, 1'b0, 1'b0);
      end else begin
        target_template(word, lane, random_position(), 20 + 20 * pick(5), 1'b1, 1'b1);
      end
    end

    // Add twins, so both lanes match the same positions at one word
    for (int word = 0; word < WORDS; word++) begin
      if (LANES > 1 && chance(10)) begin
        set_template(word, 1, frame_entry[word][0], frame_return[word][0],
                     int'($signed(frame_offset[word][0])), frame_enable[word][0]);
      end
    end
  endfunction

  // Every position first matches the last template of the frame
  function automatic void build_last_only();
    build_single_bits(3);
    frame_name = "last template only";
    set_template(WORDS - 1, LANES - 1, '0, '0, random_offset(), 1'b1);
    frame_class[WORDS - 1][LANES - 1] = 8'hFF;
  endfunction

  // Every position first matches the first template of the frame
  function automatic void build_first_only();
    build_random("first template only", 50, 30, 10, 10);
    set_template(0, 0, '0, '0, random_offset(), 1'b1);
  endfunction

  // No template is valid
  function automatic void build_all_invalid();
    build_random("all templates invalid", 70, 100, 0, 100);
  endfunction

  // Runs

  task automatic run_rule();
    for (int rotation = 0; rotation < 2; rotation++) begin
      build_single_bits(64 * rotation);
      send_frame();
    end
    for (int layer = 0; layer < SUPERLAYERS; layer++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        build_near_misses(layer, lane);
        send_frame();
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      build_empty_window(lane);
      send_frame();
      build_full_window(lane);
      send_frame();
    end
    for (int index = 0; index < 64; index++) begin
      int density = 30 + 20 * (index % 4);
      build_random($sformatf("random, density %0d%%", density), density, 25, 10, 10);
      send_frame();
      idle(index % 3);
    end
    idle(WORDS + 40);
  endtask

  task automatic run_results();
    idle(20);
    build_last_only();
    send_frame();
    idle(9);
    build_single_bits(17);
    send_frame();
    build_first_only();
    send_frame();
    idle(1);
    build_all_invalid();
    send_frame();
    for (int index = 0; index < 48; index++) begin
      build_spread(10 * (index % 4));
      send_frame();
      idle(pick(4) == 0 ? pick(30) : 0);
    end
    idle(WORDS + 40);
  endtask

  // Cut frames short at edges that catch each pipeline stage, then send a clean frame at once
  task automatic run_reset(input bit hits_in_flight);
    int cuts [14] = '{0, 1, 2, 3, 4, 5, 64, 126, 127, 128, 129, 130, 131, 160};
    build_spread(20);
    send_frame();
    for (int index = 0; index < $size(cuts); index++) begin
      int cut = cuts[index];
      idle(FOLD_DELAY + index % 3);
      build_random($sformatf("cut after %0d words", cut), 50, 40, 10, 10);

      // Put a catch-all one stage before the match stage at the reset, so a token that outlives the reset shows
      if (cut >= 2 && cut - 2 < WORDS) begin
        set_template(cut - 2, 0, '0, '0, random_offset(), 1'b1);
      end

      // Leave the match stage without hits at the reset, unless the run checks that its hits are lost
      if (cut >= 3 && cut - 3 < WORDS) begin
        for (int lane = 0; lane < LANES; lane++) begin
          set_template(cut - 3, lane, '0, '0, random_offset(), hits_in_flight);
        end
      end

      if (cut > 0 && cut < WORDS) begin
        send_frame(cut);
      end else if (cut >= WORDS) begin
        send_frame();
        idle(cut - WORDS);
      end
      reset_core();
      if (index % 3 == 2) begin
        idle(index);
      end
      build_spread(25);
      send_frame();
    end
    idle(WORDS + 40);
  endtask

  // Reset with the tokens held high, after full, cut and no frames
  task automatic run_held_tokens();
    int cuts [6] = '{0, 3, 64, 128, 130, 131};
    build_spread(20);
    send_frame();
    for (int index = 0; index < 2 * $size(cuts); index++) begin
      int cut = cuts[index % $size(cuts)];
      idle(FOLD_DELAY + index % 3);
      build_random($sformatf("cut after %0d words", cut), 50, 40, 10, 10);
      if (cut > 0 && cut < WORDS) begin
        send_frame(cut);
      end else if (cut >= WORDS) begin
        send_frame();
        idle(cut - WORDS);
      end
      reset_with_tokens(index >= $size(cuts));
      idle(index % 4);
      build_spread(25);
      send_frame();
    end
    idle(WORDS + 40);
  endtask

  // Frames that begin at a later word, so that positions without a match must still read template 0
  task automatic run_late_start();
    int starts [6] = '{1, 5, 64, 100, 126, 127};
    for (int index = 0; index < 24; index++) begin
      int start = index < $size(starts) ? starts[index] : 1 + pick(WORDS - 1);
      case (index % 3)
        0: build_single_bits(index);
        1: build_spread(30);
        default: build_random("late random", 50, 25, 10, 10);
      endcase
      frame_start_word = start;
      frame_name = $sformatf("%s, from word %0d", frame_name, start);
      idle(2);
      send_frame();
    end
    idle(WORDS + 40);
  endtask

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test));
    if ($value$plusargs("seed=%d", seed)) begin
      random_state ^= seed;
    end
    $display("match partition test %s", test);
    reset_core();
    case (test)
      "rule": run_rule();
      "results": run_results();
      "reset": run_reset(1'b0);
      "reset_keep": run_reset(1'b1);
      "held_tokens": run_held_tokens();
      "late_start": run_late_start();
      default: fail($sformatf("unknown test %s", test));
    endcase
    if (pending.size() != 0) begin
      fail($sformatf("%0d frames still pending at the end", pending.size()));
    end
    finish_run();
  end

endmodule
