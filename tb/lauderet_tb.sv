// Lauderet-TF top-level testbench

`timescale 1ns/1ps

module lauderet_tb;

  import lauderet_pkg::*;
  import lauderet_tb_revision::*;

  // Vector records
  localparam int STREAM_RECORDS = 8192;
  localparam int EXPECT_RECORDS = 4096;
  localparam int MAX_SEGMENTS = 256;
  localparam logic [7:0] BEAT = 8'h01;
  localparam logic [7:0] WRITE = 8'h02;
  localparam logic [7:0] READ = 8'h03;
  localparam logic [7:0] RESET = 8'h04;
  localparam logic [7:0] READY = 8'h05;
  localparam logic [7:0] MARK = 8'h06;
  localparam logic [7:0] SEGMENT = 8'h10;
  localparam logic [7:0] END = 8'h1F;
  localparam int TIMED_SEGMENT = 0;
  localparam int QUIET_SEGMENT = 1;
  localparam int SWEEP_SEGMENT = 2;
  localparam int LAST = 0;
  localparam int FIRST = 1;
  localparam int TIMED_FIRST = 2;
  localparam int NUMBERED = 3;
  localparam int CHOICE = 4;
  localparam int SECOND = 5;
  localparam int OPTIONAL = 6;
  localparam int COUNTED = 7;

  // Sweep kinds
  localparam int MASK_SET = 1;
  localparam int MASK_CLEAR = 2;
  localparam int MUTE_SET = 3;
  localparam int MUTE_CLEAR = 4;

  // Timing
  localparam real APB_PERIOD = 20.0;
  localparam real RESET_NS = 320.0;
  localparam int LATENCY_LIMIT = 150;
  localparam int FIRST_SAMPLED = 142;
  localparam int APB_TIMEOUT = 2000;

  // Handshake, in core_clk edges after the one at which the core's sync_bit shows a request
  // The core starts the access and performs a register write at the first of them. Ack rises at that edge for a
  // register or an error, and 5 edges later for the template memory.
  localparam int REGISTER_EDGES = 1;
  localparam int MEMORY_EDGES = 6;
  localparam int REFUSED_WAIT_STATES = 1;
  localparam int ALIVE_EDGES = 5;
  localparam real SWEEP_MARGIN = 0.15;
  localparam real SWEEP_CENTRE = 0.825;
  localparam real SWEEP_WIDTH = 0.25;

  // Register map
  localparam logic [15:0] IDENT = 16'h0000;
  localparam logic [15:0] CONTROL = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] FRAMES_ACCEPTED = 16'h0010;
  localparam logic [15:0] FRAMES_MALFORMED = 16'h0014;
  localparam logic [15:0] FRAMES_EARLY = 16'h0018;
  localparam logic [15:0] FRAMES_DISABLED = 16'h001C;
  localparam logic [15:0] RUNS_DROPPED = 16'h0020;
  localparam logic [15:0] FRAMES_FIFO_DROPPED = 16'h0024;
  localparam logic [15:0] DEAD_SECTOR0 = 16'h0040;
  localparam logic [31:0] IDENT_VALUE = 32'h4C54_0100 | (32'(REVISION) << 4) | LANES;

  // Clocks, resets and ports
  real core_period = 9.09;
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic scan_mode = 1'b0;
  logic hit_tvalid = 1'b0;
  logic [127:0] hit_tdata = '0;
  logic hit_tlast = 1'b0;
  logic cand_tvalid;
  logic cand_tready = 1'b1;
  logic [31:0] cand_tdata;
  logic cand_tlast;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [CHAINS-1:0] scan_out;

  lauderet dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .hit_tvalid  (hit_tvalid),
    .hit_tdata   (hit_tdata),
    .hit_tlast   (hit_tlast),
    .cand_tvalid (cand_tvalid),
    .cand_tready (cand_tready),
    .cand_tdata  (cand_tdata),
    .cand_tlast  (cand_tlast),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_mode   (scan_mode),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  always #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;

  // Count core edges; at a falling edge, cycle is the number of the rising edge just passed
  longint cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  // Time the rising edges of core_clk as simulated
  real core_rise_ns = -1.0;
  real core_step_ns = 0.0;
  bit edge_tie = 1'b0;

  always @(posedge core_clk) begin
    if (core_rise_ns >= 0.0) begin
      core_step_ns = $realtime - core_rise_ns;
    end
    core_rise_ns = $realtime;
  end

  // Find the first rising edge of each clock after a time
  // An event within 1 ps of the other clock's edge has no one outcome, so it sets edge_tie.
  function automatic real core_edge_after(input real time_ns);
    real edge_ns;
    edge_ns = core_rise_ns + ($floor((time_ns - core_rise_ns) / core_step_ns) + 1.0) * core_step_ns;
    if (edge_ns - time_ns < 0.001 || edge_ns - time_ns > core_step_ns - 0.001) begin
      edge_tie = 1'b1;
    end
    return edge_ns;
  endfunction

  function automatic real apb_edge_after(input real time_ns);
    real edge_ns;
    edge_ns = APB_PERIOD / 2.0 + ($floor((time_ns - APB_PERIOD / 2.0) / APB_PERIOD) + 1.0) * APB_PERIOD;
    if (edge_ns - time_ns < 0.001 || edge_ns - time_ns > APB_PERIOD - 0.001) begin
      edge_tie = 1'b1;
    end
    return edge_ns;
  endfunction

  // Count whole apb_clk periods
  function automatic int apb_periods(input real time_ns);
    return int'($floor(time_ns / APB_PERIOD));
  endfunction

  // Wait states of a transfer that finds the handshake idle
  // Ack rises edges + 1 core periods after the first core edge that follows the setup's sampling edge. The bridge's
  // sync_bit shows it at the second apb_clk edge after that, PREADY rises at the next and the transfer completes at
  // the one after. The highest figure counts the phase as one wait state, a lost sample in the bridge's sync_bit as
  // one, and a lost sample in the core's as the apb_clk periods that one core period can span.
  function automatic int lowest_wait_states(input int edges);
    return apb_periods(real'(edges + 1) * core_period) + 3;
  endfunction

  function automatic int highest_wait_states(input int edges);
    return lowest_wait_states(edges) + 2 + int'($ceil(core_period / APB_PERIOD));
  endfunction

  // Cycles added while the previous handshake closes
  // The bridge drops the request as it raises PREADY, the core drops ack at the third core edge after that, and the
  // bridge raises the next request at the third apb_clk edge after ack falls. The setup of the next transfer is
  // sampled two apb_clk edges after the request falls at the earliest.
  function automatic int lowest_closing_cycles();
    return apb_periods(2.0 * core_period) + 1;
  endfunction

  function automatic int highest_closing_cycles();
    return apb_periods(4.0 * core_period) + 2;
  endfunction

  // The phase and both lost samples together cost less than their sum, so the most that any transfer takes is
  // counted from the handshake with all three at once.
  function automatic int highest_transfer_wait_states();
    return apb_periods(real'(MEMORY_EDGES + 3) * core_period) + 4 + highest_closing_cycles();
  endfunction

  // First apb_clk edge after a core reset ends whose setup the bridge serves
  // core_alive rises at most 5 core edges after the release. The first apb_clk edge after the release may come at
  // once, so the bridge samples core_alive at edge floor(5 Tcore / Tapb) + 2 at the latest, shows it two edges
  // later with one lost sample, and serves a setup sampled at the edge after that.
  function automatic int served_setup_edge();
    return apb_periods(real'(ALIVE_EDGES) * core_period) + 5;
  endfunction

  // Sweep phase
  // A sweep write's setup comes at the first apb_clk falling edge after the core falling edge of its record's cycle,
  // and the bridge samples it half an apb_clk period later. The setup falls 0.7 to 0.95 of a core period after that
  // falling edge and the bridge samples it SWEEP_MARGIN of a period away from any core edge, so the core performs
  // every sweep write sweep_edges() + 3 edges after its record. The two clocks meet at phases that repeat in steps of
  // the greatest common divisor of their periods. Where that step is wider than the band, the band widens to one
  // step about the same centre, so that it still holds one phase.
  function automatic int sweep_edges();
    return int'($floor(APB_PERIOD / (2.0 * core_period) + 0.5)) + 1;
  endfunction

  function automatic real phase_step();
    longint core_ps;
    longint apb_ps;
    longint rest;
    core_ps = longint'($rtoi(core_period * 1000.0 + 0.5));
    apb_ps = longint'($rtoi(APB_PERIOD * 1000.0 + 0.5));
    while (apb_ps != 0) begin
      rest = core_ps % apb_ps;
      core_ps = apb_ps;
      apb_ps = rest;
    end
    return real'(core_ps) / 1000.0;
  endfunction

  function automatic real sweep_width();
    real width;
    width = SWEEP_WIDTH * core_period;
    return phase_step() > width ? phase_step() : width;
  endfunction

  function automatic real sweep_gap_lowest();
    return SWEEP_CENTRE * core_period - sweep_width() / 2.0;
  endfunction

  function automatic real sweep_gap_highest();
    return SWEEP_CENTRE * core_period + sweep_width() / 2.0;
  endfunction

  // Verdict
  string test = "workload";
  int errors = 0;

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.1f ns, core cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 20) begin
      finish_run();
    end
  endtask

  // Vectors
  logic [191:0] stream_memory [STREAM_RECORDS];
  logic [87:0] expect_memory [EXPECT_RECORDS];
  int segment_first [MAX_SEGMENTS];
  int segment_flags [MAX_SEGMENTS];
  logic [31:0] segment_data [MAX_SEGMENTS];
  bit segment_sent [MAX_SEGMENTS];
  int segments = 0;

  function automatic logic [7:0] kind_of(input int index);
    return stream_memory[index][159:152];
  endfunction

  task automatic load_vectors(input string name);
    string stream_file;
    string expect_file;
    int handle;

    // Take this revision's own vectors where they differ from those of the run's first revision
    stream_file = $sformatf("tests/cases/%s_rev%0d_stream.hex", name, REVISION);
    expect_file = $sformatf("tests/cases/%s_rev%0d_expect.hex", name, REVISION);
    handle = $fopen(stream_file, "r");
    if (handle != 0) begin
      $fclose(handle);
    end else begin
      stream_file = $sformatf("tests/cases/%s_stream.hex", name);
      expect_file = $sformatf("tests/cases/%s_expect.hex", name);
    end
    for (int i = 0; i < STREAM_RECORDS; i++) begin
      stream_memory[i] = {32'd0, END, 24'd0, 128'd0};
    end
    for (int i = 0; i < EXPECT_RECORDS; i++) begin
      expect_memory[i] = {16'hFFFF, 72'd0};
    end
    $readmemh(stream_file, stream_memory);
    $readmemh(expect_file, expect_memory);
    segments = 0;
    for (int i = 0; i < STREAM_RECORDS && kind_of(i) != END; i++) begin
      if (kind_of(i) == SEGMENT) begin
        if (segments == MAX_SEGMENTS) begin
          fail($sformatf("more than %0d segments in %s", MAX_SEGMENTS, stream_file));
          finish_run();
        end
        segment_first[segments] = i;
        segment_flags[segments] = int'(stream_memory[i][135:128]);
        segment_data[segments] = stream_memory[i][31:0];
        segment_sent[segments] = 1'b0;
        segments++;
      end
    end
    if (segments == 0) begin
      fail($sformatf("no segment in %s", stream_file));
      finish_run();
    end
    $display("vectors %s, revision %0d: %0d segments from %s", name, REVISION, segments, stream_file);
  endtask

  // Candidate sink and scoreboard
  typedef struct {
    longint first_edge;
    logic [7:0] flags;
    logic [31:0] word;
  } expected_t;

  expected_t expected [$];
  bit checks_on = 1'b0;
  bit check_candidates = 1'b1;
  int ready_mode = 1;
  int ready_chance = 256;
  int bench_frame_number = 0;
  longint latency_worst = 0;
  int latency_checked = 0;
  int candidates_seen = 0;
  longint core_reset_edge = -1000;
  longint core_release_edge = -1000;
  longint purge_edge = -1;
  longint purge_before = 0;
  bit stalled = 1'b0;
  logic [32:0] stalled_beat = '0;
  longint back_to_back = -1;
  bit back_to_back_frame = 1'b0;
  int optional_sent = 0;
  int optional_refused = 0;
  int counted_refused = 0;

  task automatic drop_frame_entries();
    void'(expected.pop_front());
    while (expected.size() > 0 && !expected[0].flags[FIRST]) begin
      void'(expected.pop_front());
    end
  endtask

  // Take the frame at the head as sent nothing, which it may do only when it is optional
  // A COUNTED frame that sends nothing is counted in FRAMES_FIFO_DROPPED, which a later read checks.
  task automatic refuse_optional_frame();
    optional_refused++;
    if (expected[0].flags[COUNTED]) begin
      counted_refused++;
    end
    drop_frame_entries();
  endtask

  function automatic bit optional_waiting();
    foreach (expected[index]) begin
      if (expected[index].flags[OPTIONAL]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Compare the candidate with an expected entry
  function automatic bit expected_fits(input int index);
    logic [31:0] want;
    want = expected[index].word;
    if (expected[index].flags[NUMBERED]) begin
      want[30:27] = bench_frame_number[3:0];
    end
    return {cand_tlast, cand_tdata} === {expected[index].flags[LAST], want};
  endfunction

  // Pick the list that the candidate belongs to when a frame may take either of two masks
  // Both lists stay queued while they agree, so one that is the start of the other is still told apart by tlast.
  task automatic choose_expected_list();
    int second;
    bit first_fits;
    bit second_fits;
    if (expected.size() == 0 || !expected[0].flags[CHOICE] || expected[0].flags[SECOND]) begin
      return;
    end
    second = 0;
    while (second < expected.size() - 1 && !expected[second].flags[LAST]) begin
      second++;
    end
    second++;
    if (second >= expected.size() || !expected[second].flags[SECOND]) begin
      return;
    end
    first_fits = expected_fits(0);
    second_fits = expected_fits(second);
    if (first_fits && second_fits) begin
      expected.delete(second);
    end else if (second_fits) begin
      repeat (second) begin
        void'(expected.pop_front());
      end
    end else begin
      while (second < expected.size() && expected[second].flags[SECOND]) begin
        expected.delete(second);
      end
    end
  endtask

  task automatic take_candidate(input longint handshake_edge);
    expected_t entry;
    logic [31:0] want;
    longint latency;
    candidates_seen++;
    if (!check_candidates) begin
      return;
    end
    // A candidate that is not the first of an optional frame shows that frame sent nothing
    while (expected.size() > 0 && expected[0].flags[OPTIONAL] && expected[0].flags[FIRST] && !expected_fits(0)) begin
      refuse_optional_frame();
    end
    if (expected.size() == 0) begin
      fail($sformatf("unexpected candidate %08h tlast %0d", cand_tdata, cand_tlast));
      return;
    end
    choose_expected_list();
    if (expected[0].flags[OPTIONAL] && expected[0].flags[FIRST]) begin
      optional_sent++;
    end
    entry = expected.pop_front();
    want = entry.word;
    if (entry.flags[NUMBERED]) begin
      want[30:27] = bench_frame_number[3:0];
    end
    if ({cand_tlast, cand_tdata} !== {entry.flags[LAST], want}) begin
      fail($sformatf("candidate %08h tlast %0d, expected %08h tlast %0d (frame ending at edge %0d)",
                     cand_tdata, cand_tlast, want, entry.flags[LAST], entry.first_edge));
    end
    // With cand_tready high and the FIFO empty the first candidate shows after E141 and the rest follow back to back
    if (back_to_back >= 0 && !entry.flags[FIRST] && handshake_edge != back_to_back) begin
      fail($sformatf("candidate %08h came %0d cycles after the one before it", want, handshake_edge - back_to_back + 1));
    end
    back_to_back = -1;
    if (entry.flags[FIRST]) begin
      latency = handshake_edge - entry.first_edge;
      if (entry.flags[TIMED_FIRST]) begin
        latency_checked++;
        if (latency > latency_worst) begin
          latency_worst = latency;
        end
        if (latency > LATENCY_LIMIT) begin
          fail($sformatf("first candidate %0d cycles after its last beat", latency));
        end else if (latency != FIRST_SAMPLED) begin
          fail($sformatf("first candidate sampled %0d cycles after its last beat, not at E%0d", latency, FIRST_SAMPLED));
        end
      end
    end
    if (!entry.flags[LAST] && (entry.flags[TIMED_FIRST] || back_to_back_frame)) begin
      back_to_back = handshake_edge + 1;
    end
    back_to_back_frame = !entry.flags[LAST] && (entry.flags[TIMED_FIRST] || back_to_back_frame);
  endtask

  // Drive cand_tready and check the stream at every falling edge, ahead of the rising edge that samples it
  always @(negedge core_clk) begin
    logic ready;
    longint next_edge;
    next_edge = cycle + 1;

    if (purge_edge >= 0 && cycle >= purge_edge) begin
      while (expected.size() > 0 && expected[0].first_edge < purge_before) begin
        void'(expected.pop_front());
      end
      purge_edge = -1;
      counted_refused = 0;
    end

    case (ready_mode)
      0: ready = 1'b0;
      1: ready = 1'b1;
      default: ready = ($urandom % 256) < ready_chance;
    endcase
    cand_tready = ready;

    // Check the stream's protocol from the second edge of the first core reset on, whatever the start state
    if (checks_on || (core_reset_edge >= 0 && cycle - core_reset_edge >= 2)) begin
      if ($isunknown(cand_tvalid) || (cand_tvalid && $isunknown({cand_tlast, cand_tdata}))) begin
        fail("candidate stream unknown");
      end else if (!cand_tvalid && (cand_tdata !== '0 || cand_tlast !== 1'b0)) begin
        fail($sformatf("tdata %08h tlast %0d while tvalid is low", cand_tdata, cand_tlast));
      end
      if (stalled && cycle - core_reset_edge > 4 && core_rst_n) begin
        if (!cand_tvalid || {cand_tlast, cand_tdata} !== stalled_beat) begin
          fail("candidate changed while cand_tready was low");
        end
      end
      if (!core_rst_n && cycle - core_reset_edge >= 2 && cand_tvalid !== 1'b0) begin
        fail("cand_tvalid high during core reset");
      end

      // No frame accepted after a core reset can reach the output before E141
      if (core_rst_n && core_release_edge >= core_reset_edge && cycle - core_release_edge < FIRST_SAMPLED
          && cand_tvalid !== 1'b0) begin
        fail($sformatf("cand_tvalid high %0d cycles after a core reset ended", cycle - core_release_edge));
      end
      stalled = cand_tvalid && !ready;
      stalled_beat = {cand_tlast, cand_tdata};
    end

    if (checks_on) begin
      if (check_candidates && expected.size() > 0 && expected[0].flags[FIRST] && expected[0].flags[TIMED_FIRST]
          && next_edge - expected[0].first_edge > LATENCY_LIMIT) begin
        if (expected[0].flags[OPTIONAL]) begin
          refuse_optional_frame();
        end else begin
          fail($sformatf("no candidate %0d cycles after the frame ending at edge %0d", LATENCY_LIMIT,
                         expected[0].first_edge));
          drop_frame_entries();
        end
      end
      if (cand_tvalid === 1'b1 && ready) begin
        take_candidate(next_edge);
      end
    end
  end

  // Resets
  real reset_event_ns = 0.0;

  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    reset_event_ns = $realtime;
    core_reset_edge = cycle;
    purge_before = cycle + 1;
    purge_edge = cycle + 3;
    counted_refused = 0;
  endtask

  task automatic core_reset_pulse(input real length);
    assert_core_reset();
    #(length);
    core_rst_n = 1'b1;
    core_release_edge = cycle;
    reset_event_ns = $realtime;
  endtask

  task automatic apb_reset_pulse(input real length);
    apb_rst_n = 1'b0;
    reset_event_ns = $realtime;
    #(length);
    apb_rst_n = 1'b1;
    reset_event_ns = $realtime;
  endtask

  task automatic power_on_reset();
    #1;
    apb_rst_n = 1'b0;
    assert_core_reset();
    #(RESET_NS);
    apb_rst_n = 1'b1;
    core_rst_n = 1'b1;
    core_release_edge = cycle;
    reset_event_ns = $realtime;
    repeat (10) @(posedge apb_clk);
    checks_on = 1'b1;
  endtask

  // APB master; a transfer ends early when apb_rst_n is asserted, as the master shares that reset,
  // unless it is told to hold the transfer across the reset
  event apb_setup;
  bit apb_in_use = 1'b0;
  bit apb_chain = 1'b0;
  bit apb_selected = 1'b0;
  int apb_cycles = 0;
  int wait_states = 0;
  real apb_done_ns = -1.0e9;
  bit apb_done_served = 1'b0;
  int transfers_timed = 0;

  // Wait states that the handshake gives a transfer served by the core, from the edge that samples its setup
  function automatic int handshake_wait_states(input real sample_ns, input int edges);
    real request_ns;
    real ack_ns;
    bit tie;
    request_ns = sample_ns;

    // Wait for the previous handshake to close
    if (apb_done_served) begin
      tie = edge_tie;
      ack_ns = core_edge_after(core_edge_after(core_edge_after(apb_done_ns - APB_PERIOD)));
      request_ns = apb_edge_after(ack_ns) + 2.0 * APB_PERIOD;
      if (request_ns < sample_ns) begin
        request_ns = sample_ns;
        edge_tie = tie;
      end
    end

    ack_ns = core_edge_after(request_ns) + real'(edges + 1) * core_step_ns;
    return int'($floor((apb_edge_after(ack_ns) - sample_ns) / APB_PERIOD + 0.5)) + 2;
  endfunction

  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] value,
                              input bit hold, output logic [31:0] data, output logic error, output bit completed);
    int waited;
    int expected_waits;
    real setup_ns;
    real done_ns;
    bit timed;
    waited = 0;
    completed = 1'b0;
    error = 1'b1;
    data = '0;
    if (apb_in_use) begin
      fail("two APB transfers at once");
    end
    apb_in_use = 1'b1;

    // Start at the next falling edge, or at once where the transfer before kept PSEL for this one
    if (apb_selected) begin
      apb_selected = 1'b0;
      if (!apb_rst_n && !hold) begin
        apb_psel = 1'b0;
      end
    end else begin
      @(negedge apb_clk);
    end
    if (apb_rst_n || hold) begin
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = value;
      setup_ns = $realtime;
      -> apb_setup;
      @(negedge apb_clk or negedge apb_rst_n);
      if (apb_rst_n || hold) begin
        if (!hold || apb_rst_n) begin
          apb_penable = 1'b1;
        end else begin
          @(negedge apb_clk);
          apb_penable = 1'b1;
        end
        forever begin
          @(posedge apb_clk or negedge apb_rst_n);
          if (!apb_rst_n && !hold) begin
            break;
          end
          if (!apb_rst_n) begin
            continue;
          end
          waited++;
          if (checks_on && $isunknown(apb_pready)) begin
            fail("PREADY unknown");
          end
          if (apb_pready === 1'b1) begin
            data = apb_prdata;
            error = apb_pslverr;
            completed = 1'b1;
            done_ns = $realtime;
            if (checks_on && ($isunknown(apb_pslverr) || (!write && !apb_pslverr && $isunknown(apb_prdata)))) begin
              fail($sformatf("PSLVERR or PRDATA unknown at %04h", address));
            end
            break;
          end
          if (waited > APB_TIMEOUT) begin
            fail($sformatf("no PREADY for the transfer to %04h", address));
            break;
          end
        end
      end
      apb_cycles = waited;
      wait_states = waited - 1;

      // Hold every transfer away from the resets to the handshake's timing and to the bound for any transfer
      timed = completed && checks_on && setup_ns - reset_event_ns > 1000.0;
      if (timed && wait_states > highest_transfer_wait_states()) begin
        fail($sformatf("transfer to %04h took %0d wait states", address, wait_states));
      end
      if (timed && (apb_done_served || setup_ns - apb_done_ns > 200.0)) begin
        edge_tie = 1'b0;
        expected_waits = handshake_wait_states(setup_ns + APB_PERIOD / 2.0, address[15:14] == 2'b01 && error === 1'b0
                                               ? MEMORY_EDGES : REGISTER_EDGES);
        if (!edge_tie) begin
          transfers_timed++;
          if (wait_states != expected_waits) begin
            fail($sformatf("%s of %04h took %0d wait states, and the handshake gives %0d at this phase",
                           write ? "write" : "read", address, wait_states, expected_waits));
          end
        end
      end
      apb_done_served = timed;
      if (completed) begin
        apb_done_ns = done_ns;
      end

      // End the transfer, keeping PSEL where the next transfer follows at once
      if (completed) begin
        @(negedge apb_clk);
      end
      if (completed && apb_chain) begin
        apb_selected = 1'b1;
      end else begin
        apb_psel = 1'b0;
      end
      apb_penable = 1'b0;
    end
    apb_chain = 1'b0;
    apb_in_use = 1'b0;
  endtask

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] value,
                            output logic [31:0] data, output logic error, output bit completed);
    apb_transfer(write, address, value, 1'b0, data, error, completed);
  endtask

  // PSLVERR is low whenever PREADY is low, and both are low from the second edge of apb reset until the
  // bridge leaves it at the 4th or 5th edge after the release
  int apb_reset_edges = 0;
  int apb_release_edges = 100;
  always @(posedge apb_clk) begin
    apb_reset_edges = apb_rst_n ? 0 : apb_reset_edges + 1;
    apb_release_edges = !apb_rst_n ? 0 : apb_release_edges < 100 ? apb_release_edges + 1 : 100;
    if (checks_on) begin
      if (apb_pready !== 1'b1 && apb_pslverr !== 1'b0) begin
        fail("PSLVERR high without PREADY");
      end
      if ((apb_reset_edges >= 2 || (apb_release_edges <= 4 && apb_reset_edges == 0 && apb_release_edges > 0))
          && apb_pready !== 1'b0) begin
        fail("PREADY high while the bridge is in reset");
      end
    end
  end

  // A transfer met by a core reset ends with PSLVERR long before the reset does
  task automatic await_apb_idle();
    if (apb_in_use) begin
      fail("a transfer met by the reset was still open when the reset ended");
      wait (!apb_in_use);
    end
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] value, output logic error);
    logic [31:0] data;
    bit completed;
    apb_access(1'b1, address, value, data, error, completed);
    if (!completed) begin
      fail($sformatf("write to %04h did not complete", address));
    end
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data, output logic error);
    bit completed;
    apb_access(1'b0, address, '0, data, error, completed);
    if (!completed) begin
      fail($sformatf("read of %04h did not complete", address));
    end
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] value);
    logic error;
    apb_write(address, value, error);
    if (error !== 1'b0) begin
      fail($sformatf("write of %08h to %04h refused", value, address));
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic error;
    apb_read(address, data, error);
    if (error !== 1'b0 || data !== value) begin
      fail($sformatf("read of %04h gave %08h error %0d, expected %08h", address, data, error, value));
    end
  endtask

  // Read until the core answers; a core coming out of reset may refuse for a while
  task automatic read_when_ready(input logic [15:0] address, output logic [31:0] data);
    logic error;
    bit completed;
    for (int attempt = 0; attempt < 200; attempt++) begin
      apb_access(1'b0, address, '0, data, error, completed);
      if (completed && error === 1'b0) begin
        return;
      end
    end
    fail($sformatf("read of %04h refused 200 times", address));
  endtask

  // Stream segments
  longint accepted_read = -1;
  bit marking = 1'b0;
  real mark_start_ns = 0.0;
  real mark_end_ns = 0.0;
  longint first_marked_last = -1;
  longint last_marked_last = -1;
  int marked_frames = 0;

  task automatic drive_idle(input bit quiet);
    hit_tvalid = 1'b0;
    if (quiet) begin
      hit_tlast = 1'b0;
      hit_tdata = '0;
    end else begin
      hit_tlast = $urandom_range(0, 1) == 1;
      hit_tdata = {$urandom, $urandom, $urandom, $urandom};
    end
  endtask

  function automatic int next_stream_record(input int index);
    int i;
    i = index;
    while (kind_of(i) == WRITE || kind_of(i) == READ) begin
      i++;
    end
    return i;
  endfunction

  task automatic drive_segment(input int index, input longint base);
    int i;
    bit quiet;
    logic [191:0] record;
    longint next_edge;
    longint record_edge;
    quiet = segment_flags[index][QUIET_SEGMENT];
    i = next_stream_record(segment_first[index] + 1);
    @(negedge core_clk);
    forever begin
      next_edge = cycle + 1;
      drive_idle(quiet);
      while (kind_of(i) != SEGMENT && kind_of(i) != END) begin
        record = stream_memory[i];
        record_edge = base + longint'(record[191:160]);
        if (record_edge > next_edge) begin
          break;
        end
        if (record_edge < next_edge) begin
          fail($sformatf("stream record %0d is %0d cycles late", i, next_edge - record_edge));
        end
        case (record[159:152])
          BEAT: begin
            hit_tvalid = 1'b1;
            hit_tlast = record[128];
            hit_tdata = record[127:0];
            if (marking && record[128]) begin
              if (first_marked_last < 0) begin
                first_marked_last = next_edge;
              end
              last_marked_last = next_edge;
              marked_frames++;
            end
          end
          RESET: begin
            $display("core reset at cycle %0d of segment %0d", next_edge - base, index);
            fork
              core_reset_pulse(RESET_NS);
            join_none
          end
          READY: begin
            ready_mode = int'(record[1:0]);
            ready_chance = int'(record[15:8]);
          end
          MARK: begin
            marking = record[128] == 1'b0;
            if (marking) begin
              mark_start_ns = $realtime;
            end else begin
              mark_end_ns = $realtime;
            end
          end
          default: fail($sformatf("stream record %0d has kind %02h", i, record[159:152]));
        endcase
        i = next_stream_record(i + 1);
      end
      if (kind_of(i) == SEGMENT || kind_of(i) == END) begin
        break;
      end
      @(negedge core_clk);
    end
    @(negedge core_clk);
    drive_idle(quiet);
  endtask

  task automatic check_write_back(input logic [15:0] address, input logic [31:0] value, input logic [31:0] old,
                                  input logic error, input bit loose);
    logic [31:0] data;
    read_when_ready(address, data);
    if (error === 1'b0 && data !== value) begin
      fail($sformatf("%04h holds %08h after a write of %08h was accepted", address, data, value));
    end else if (error !== 1'b0 && data !== old && !(loose && data === value)) begin
      fail($sformatf("%04h holds %08h after a refused write of %08h over %08h", address, data, value, old));
    end
  endtask

  task automatic access_segment(input int index, input longint base);
    bit timed;
    logic [191:0] record;
    logic [15:0] address;
    int response;
    longint start;
    longint finished;
    longint window;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] want;
    logic error;
    timed = segment_flags[index][TIMED_SEGMENT];
    for (int i = segment_first[index] + 1; kind_of(i) != SEGMENT && kind_of(i) != END; i++) begin
      record = stream_memory[i];
      if (record[159:152] != WRITE && record[159:152] != READ) begin
        continue;
      end
      address = record[143:128];
      response = int'(record[146:144]);
      window = longint'(record[79:64]);
      start = base + longint'(record[191:160]);
      if (timed) begin
        while (cycle < start) begin
          @(negedge core_clk);
        end
      end
      if (record[159:152] == WRITE) begin
        apb_write(address, record[31:0], error);
        finished = cycle;
        case (response)
          0: if (error !== 1'b0) fail($sformatf("write of %08h to %04h refused", record[31:0], address));
          1: if (error !== 1'b1) fail($sformatf("write of %08h to %04h accepted, expected PSLVERR", record[31:0], address));
          default: check_write_back(address, record[31:0], record[63:32], error, response == 3);
        endcase
      end else begin
        apb_read(address, data, error);
        finished = cycle;
        mask = record[63:32];
        case (response)
          0: if (error !== 1'b0 || (data & mask) !== (record[31:0] & mask)) begin
               fail($sformatf("read of %04h gave %08h error %0d, expected %08h mask %08h", address, data, error,
                              record[31:0], mask));
             end
          // A counter that also counts the optional frames found refused
          4: begin
               if (optional_waiting()) begin
                 fail($sformatf("read of %04h while a frame that may be refused is still queued", address));
               end
               want = record[31:0] + 32'(counted_refused);
               if (error !== 1'b0 || (data & mask) !== (want & mask)) begin
                 fail($sformatf("read of %04h gave %08h error %0d, expected %08h with %0d refused frames", address,
                                data, error, want, counted_refused));
               end
             end
          default: if (error !== 1'b1) fail($sformatf("read of %04h gave %08h, expected PSLVERR", address, data));
        endcase
        if (address == FRAMES_ACCEPTED && error === 1'b0) begin
          accepted_read = longint'(data);
        end
      end
      if (timed && finished - start > window) begin
        fail($sformatf("access to %04h ended %0d cycles after its record, past its window of %0d", address,
                       finished - start, window));
      end
    end
  endtask

  task automatic await_candidates(input int index);
    int waited;
    waited = 0;
    while (expected.size() > 0 && waited < 20000) begin
      @(negedge core_clk);
      waited++;
    end
    if (expected.size() > 0) begin
      fail($sformatf("segment %0d ended with %0d candidates missing, the next one %08h from the frame ending at edge %0d",
                     index, expected.size(), expected[0].word, expected[0].first_edge));
      expected.delete();
    end
  endtask

  // Start a sweep segment where its write finds the clocks at one phase
  function automatic longint sweep_base(input int index, input longint earliest);
    int i;
    longint write_cycle;
    real edge_ns;
    real setup_ns;
    real gap;
    real sample;
    i = segment_first[index] + 1;
    while (kind_of(i) == BEAT || kind_of(i) == READY || kind_of(i) == MARK) begin
      i++;
    end
    if (kind_of(i) != WRITE) begin
      return -1;
    end
    write_cycle = longint'(stream_memory[i][191:160]);
    for (longint base = earliest; base < earliest + 64; base++) begin
      edge_ns = $realtime + real'(base + write_cycle - cycle) * core_period;
      setup_ns = ($floor(edge_ns / APB_PERIOD) + 1.0) * APB_PERIOD;
      gap = setup_ns - edge_ns;
      sample = (gap + APB_PERIOD / 2.0 - core_period / 2.0) / core_period;
      sample = sample - $floor(sample);
      if (gap > sweep_gap_lowest() && gap < sweep_gap_highest() && sample > SWEEP_MARGIN && sample < 1.0 - SWEEP_MARGIN) begin
        return base;
      end
    end
    return -1;
  endfunction

  function automatic int sweep_offset(input int index);
    return int'($signed(segment_data[index][31:16]));
  endfunction

  task automatic play_segment(input int index);
    longint base;
    int count;
    int seen;
    longint last_record;
    @(negedge core_clk);
    base = cycle + 2;
    if (segment_flags[index][SWEEP_SEGMENT]) begin
      base = sweep_base(index, base);
      if (base < 0) begin
        fail($sformatf("sweep segment %0d has no write to align, or no phase to align it to", index));
        finish_run();
      end
    end
    count = 0;
    for (int i = 0; i < EXPECT_RECORDS && expect_memory[i][87:72] != 16'hFFFF; i++) begin
      if (int'(expect_memory[i][87:72]) == index) begin
        expected.push_back('{base + longint'(expect_memory[i][71:40]), expect_memory[i][39:32], expect_memory[i][31:0]});
        count++;
      end
    end
    if (segment_flags[index][SWEEP_SEGMENT]) begin
      $display("segment %0d: sweep %0d, write at offset %0d, %0d candidates expected", index,
               segment_data[index][7:0], sweep_offset(index), count);
    end else if (segment_flags[index][TIMED_SEGMENT]) begin
      $display("segment %0d: timed stream, %0d candidates expected", index, count);
    end else begin
      $display("segment %0d: register accesses", index);
    end
    seen = candidates_seen;
    fork
      drive_segment(index, base);
      access_segment(index, base);
    join
    await_candidates(index);

    // Wait out the latency limit after a sweep's last record, so that its frame has sent or been refused
    if (segment_flags[index][SWEEP_SEGMENT]) begin
      last_record = 0;
      for (int i = segment_first[index] + 1; kind_of(i) != SEGMENT && kind_of(i) != END; i++) begin
        if (longint'(stream_memory[i][191:160]) > last_record) begin
          last_record = longint'(stream_memory[i][191:160]);
        end
      end
      while (cycle < base + last_record + LATENCY_LIMIT + 2) begin
        @(negedge core_clk);
      end
    end
    segment_sent[index] = candidates_seen > seen;
  endtask

  // Check that each sweep changes its outcome at one offset, the same for the mask and for mute
  // A mask write performed at beat 0's edge or before applies to the frame, and mute performed at E136 or
  // before refuses it. Every sweep write is performed sweep_edges() + 3 edges after its record, so the new value
  // applies up to that offset below the deciding edge, and t + 1 and t + 2 are E137 and E138 for mute.
  task automatic check_sweeps();
    int threshold [MUTE_CLEAR + 1];
    int highest_new;
    int lowest_old;
    int played [int];
    bit new_applies;
    int kind;
    int offset;
    int failures;
    failures = errors;
    for (kind = MASK_SET; kind <= MUTE_CLEAR; kind++) begin
      highest_new = -32768;
      lowest_old = 32767;
      played.delete();
      for (int index = 0; index < segments; index++) begin
        if (!segment_flags[index][SWEEP_SEGMENT] || int'(segment_data[index][7:0]) != kind) begin
          continue;
        end
        offset = sweep_offset(index);
        played[offset] = 1;
        new_applies = segment_sent[index] ^ (kind == MASK_CLEAR || kind == MUTE_SET);
        if (new_applies && offset > highest_new) begin
          highest_new = offset;
        end
        if (!new_applies && offset < lowest_old) begin
          lowest_old = offset;
        end
      end
      threshold[kind] = highest_new;
      if (played.num() == 0) begin
        fail($sformatf("no sweep of kind %0d", kind));
      end else if (highest_new == -32768 || lowest_old == 32767) begin
        fail($sformatf("sweep %0d never changed its outcome", kind));
      end else if (highest_new > lowest_old) begin
        fail($sformatf("sweep %0d: the new value applied at offset %0d but not at %0d", kind, highest_new,
                       lowest_old));
      end else if (!played.exists(highest_new - 1) || !played.exists(highest_new + 1)
                   || !played.exists(highest_new + 2)) begin
        fail($sformatf("sweep %0d does not cover offsets %0d to %0d", kind, highest_new - 1, highest_new + 2));
      end else if (threshold[kind] != threshold[MASK_SET]) begin
        fail($sformatf("sweep %0d changes its outcome after offset %0d, the mask's sweep after %0d", kind,
                       threshold[kind], threshold[MASK_SET]));
      end else if (highest_new != -(sweep_edges() + 3)) begin
        fail($sformatf("sweep %0d: the new value applies up to offset %0d, not %0d", kind, highest_new,
                       -(sweep_edges() + 3)));
      end
      $display("sweep %0d: the new value applies up to offset %0d, over %0d offsets", kind, highest_new,
               played.num());
    end
    if (errors == failures) begin
      $display("mute set by a write performed at E136 refused the frame, at E137 or E138 it was sent");
      $display("mute cleared by a write performed at E136 let the frame pass, at E137 or E138 it was refused");
    end
  endtask

  task automatic play_all();
    for (int index = 0; index < segments; index++) begin
      play_segment(index);
    end
  endtask

  // Runs
  bit traffic_stop = 1'b0;
  bit apb_stop = 1'b0;
  logic [31:0] control_written = '0;
  logic [31:0] control_pending = '0;

  function automatic logic [15:0] template_address(input int sram, input int word);
    return 16'h4000 | 16'(sram << 10) | 16'(word << 2);
  endfunction

  function automatic string access_name(input int write);
    if (write != 0) begin
      return "write";
    end
    return "read";
  endfunction

  function automatic string reset_name(input int kind);
    case (kind)
      0: return "core alone";
      1: return "apb alone";
      2: return "together";
      default: return "overlapping";
    endcase
  endfunction

  task automatic check_counters_clear();
    expect_read(CONTROL, 32'd0);
    expect_read(STATUS, 32'd0);
    expect_read(FRAMES_ACCEPTED, 32'd0);
    expect_read(FRAMES_MALFORMED, 32'd0);
    expect_read(FRAMES_EARLY, 32'd0);
    expect_read(FRAMES_DISABLED, 32'd0);
    expect_read(RUNS_DROPPED, 32'd0);
    expect_read(FRAMES_FIFO_DROPPED, 32'd0);
  endtask

  // Check the mask cleared after a core reset, then clear it for the probe
  task automatic clear_dead_sectors(input bit after_core_reset);
    logic [31:0] data;
    for (int index = 0; index < 4; index++) begin
      read_when_ready(DEAD_SECTOR0 + 16'(4 * index), data);
      if (after_core_reset && data !== 32'd0) begin
        fail($sformatf("DEAD_SECTOR%0d is %08h after a core reset", index, data));
      end
      expect_write(DEAD_SECTOR0 + 16'(4 * index), 32'd0);
    end
  endtask

  // Replay the probe segment once traffic has drained; its frame number follows FRAMES_ACCEPTED
  task automatic play_probe(input int index, input bit after_core_reset);
    logic [31:0] accepted;
    ready_mode = 1;
    drive_idle(1'b1);
    repeat (400) @(negedge core_clk);
    expected.delete();
    check_candidates = 1'b1;
    read_when_ready(FRAMES_ACCEPTED, accepted);
    if (after_core_reset && accepted !== 32'd0) begin
      fail($sformatf("FRAMES_ACCEPTED is %0d after a core reset", accepted));
    end
    bench_frame_number = int'(accepted[3:0]);
    clear_dead_sectors(after_core_reset);
    play_segment(index);
    control_written = 32'd1;
  endtask

  // Transfer lengths, for sweeping a reset across every cycle of one
  task automatic transfer_cycles(input bit write, input logic [15:0] address, input logic [31:0] value,
                                 output int apb_length, output int core_length);
    logic [31:0] data;
    logic error;
    bit completed;
    longint start;
    start = cycle;
    apb_access(write, address, value, data, error, completed);
    if (!completed || error !== 1'b0) begin
      fail($sformatf("%s of %04h refused", access_name(write), address));
    end
    apb_length = apb_cycles + 1;
    core_length = int'(cycle - start);
  endtask

  task automatic run_workload();
    real frame_cycles;
    power_on_reset();
    expect_read(IDENT, IDENT_VALUE);
    play_all();
    if (accepted_read < 2 || marked_frames < 2) begin
      fail("the workload measured no frame");
      return;
    end
    frame_cycles = real'(last_marked_last - first_marked_last) / real'(accepted_read - 1);
    $display("%0d frames sent, %0d accepted, last beats %0d cycles apart on average", marked_frames, accepted_read,
             (last_marked_last - first_marked_last) / (marked_frames - 1));
    $display("FIGURE frame_cycles %0.2f", frame_cycles);
    $display("FIGURE latency_cycles %0d", latency_worst);
    $display("FIGURE workload_start_ns %0.1f", mark_start_ns);
    $display("FIGURE workload_end_ns %0.1f", mark_end_ns);
  endtask

  task automatic run_stream_test();
    power_on_reset();
    expect_read(IDENT, IDENT_VALUE);
    play_all();
  endtask

  // APB reset in each apb_clk cycle of a write and of a read
  task automatic run_apb_reset();
    logic [15:0] target;
    logic [15:0] neighbour;
    logic [31:0] value;
    logic [31:0] neighbour_value;
    logic [31:0] control_value;
    logic [31:0] data;
    logic [31:0] fresh;
    logic error;
    bit completed;
    int lengths [2];
    int core_length;
    logic [31:0] first;
    bit accepted;
    target = template_address(2, 8'h40);
    neighbour = template_address(2, 8'h41);
    power_on_reset();
    expect_read(IDENT, IDENT_VALUE);
    play_segment(0);
    play_probe(1, 1'b1);

    control_value = 32'd2;
    expect_write(CONTROL, control_value);
    value = $urandom;
    neighbour_value = $urandom;
    expect_write(neighbour, neighbour_value);
    transfer_cycles(1'b1, target, value, lengths[0], core_length);
    transfer_cycles(1'b0, target, '0, lengths[1], core_length);
    $display("a template write takes %0d apb_clk cycles, a read %0d", lengths[0], lengths[1]);

    for (int write = 1; write >= 0; write--) begin
      for (int k = 0; k <= lengths[1 - write] + 1; k++) begin
        fresh = $urandom;
        fork
          apb_access(write[0], target, fresh, data, error, completed);
          begin
            @(apb_setup);
            repeat (k) @(posedge apb_clk);
            #3;
            apb_reset_pulse(RESET_NS);
          end
        join
        if (!write && completed && (error !== 1'b0 || data !== value)) begin
          fail($sformatf("read of %04h gave %08h error %0d before the reset, expected %08h", target, data, error, value));
        end
        accepted = completed && error === 1'b0;

        // Start an access in the first cycle after the reset; it waits for the bridge and is served
        apb_read(target, data, error);
        if (error !== 1'b0) begin
          fail("first read after apb reset refused");
        end
        first = data;
        read_when_ready(target, data);
        if (data !== first) begin
          fail($sformatf("first read after apb reset gave %08h, the next %08h", first, data));
        end
        if (write && accepted && data !== fresh) begin
          fail($sformatf("accepted write of %08h lost to an apb reset", fresh));
        end else if (data !== value && !(write && data === fresh)) begin
          fail($sformatf("apb reset in cycle %0d of a %s left %08h, neither %08h nor %08h", k,
                         access_name(write), data, value, fresh));
        end
        value = data;
        expect_read(CONTROL, control_value);
        expect_read(neighbour, neighbour_value);
        expect_read(IDENT, IDENT_VALUE);
      end
      $display("apb reset swept over each cycle of a %s", access_name(write));
    end

    // A master that holds its transfer across the reset has it taken again and served
    for (int k = 0; k <= lengths[0]; k += 2) begin
      fresh = $urandom;
      fork
        apb_transfer(1'b1, target, fresh, 1'b1, data, error, completed);
        begin
          @(apb_setup);
          repeat (k) @(posedge apb_clk);
          #3;
          apb_reset_pulse(RESET_NS);
        end
      join
      if (!completed || error !== 1'b0) begin
        fail($sformatf("write held across an apb reset in cycle %0d ended with error %0d", k, error));
      end
      expect_read(target, fresh);
      value = fresh;
    end
    $display("writes held across an apb reset were served");

    // Wait states of a transfer that finds the handshake idle
    check_wait_states(1'b0, IDENT, REGISTER_EDGES, 1'b0);
    check_wait_states(1'b1, CONTROL, REGISTER_EDGES, 1'b0);
    check_wait_states(1'b0, 16'h000C, REGISTER_EDGES, 1'b1);
    check_wait_states(1'b0, target, MEMORY_EDGES, 1'b0);
    check_wait_states(1'b1, target, MEMORY_EDGES, 1'b0);
    fork
      core_reset_pulse(RESET_NS);
      begin
        #(RESET_NS / 2.0);
        check_wait_states(1'b0, IDENT, REGISTER_EDGES, 1'b1);
      end
    join
    read_when_ready(IDENT, data);
    play_probe(1, 1'b1);
  endtask

  // Wait for the apb_clk edge whose sampling edge lies nearest a phase of core_clk, within 50 cycles
  // The transfer that starts after this samples its setup at the second rising edge from now.
  task automatic align_setup(input real phase);
    real sample_ns;
    real offset;
    real best;
    int chosen;
    best = 2.0;
    chosen = 0;
    for (int step = 0; step < 50; step++) begin
      sample_ns = $realtime + APB_PERIOD * real'(step + 1);
      offset = (core_edge_after(sample_ns) - sample_ns) / core_step_ns - phase;
      offset = offset < 0.0 ? -offset : offset;
      if (offset < best) begin
        best = offset;
        chosen = step;
      end
    end
    repeat (chosen) @(posedge apb_clk);
  endtask

  // Measure at five phases of core_clk against apb_clk, then with the setup in the cycle after another transfer
  task automatic check_wait_states(input bit write, input logic [15:0] address, input int edges, input bit refused);
    logic [31:0] data;
    logic error;
    bit completed;
    bit in_reset;
    int lowest;
    int highest;
    int seen [$];
    int chained [$];
    in_reset = refused && !core_rst_n;
    lowest = in_reset ? REFUSED_WAIT_STATES : lowest_wait_states(edges);
    highest = in_reset ? REFUSED_WAIT_STATES : highest_wait_states(edges);
    for (int phase = 0; phase < (in_reset ? 1 : 5); phase++) begin
      if (!in_reset) begin
        repeat (12) @(posedge apb_clk);
        align_setup((real'(phase) + 0.5) / 5.0);
      end
      apb_access(write, address, write ? 32'd2 : 32'd0, data, error, completed);
      seen.push_back(wait_states);
      if (!completed || wait_states < lowest || wait_states > highest) begin
        fail($sformatf("%s of %04h took %0d wait states, outside %0d to %0d", access_name(write), address,
                       wait_states, lowest, highest));
      end else if (wait_states > lowest + 1) begin
        fail($sformatf("%s of %04h found the handshake idle and took %0d wait states, not %0d or %0d",
                       access_name(write), address, wait_states, lowest, lowest + 1));
      end
      if (error !== refused) begin
        fail($sformatf("%s of %04h ended with PSLVERR %0d", access_name(write), address, error));
      end
    end
    $display("%s of %04h: wait states %p", access_name(write), address, seen);
    if (in_reset) begin
      return;
    end

    // Keep PSEL high after a transfer, so that the next setup meets the closing handshake
    lowest += lowest_closing_cycles();
    highest += highest_closing_cycles();
    for (int phase = 0; phase < 5; phase++) begin
      repeat (12) @(posedge apb_clk);
      align_setup((real'(phase) + 0.5) / 5.0);
      apb_chain = 1'b1;
      apb_access(write, address, write ? 32'd2 : 32'd0, data, error, completed);
      apb_access(write, address, write ? 32'd2 : 32'd0, data, error, completed);
      chained.push_back(wait_states);
      if (!completed || wait_states < lowest || wait_states > highest) begin
        fail($sformatf("%s of %04h in the cycle after another took %0d wait states, outside %0d to %0d",
                       access_name(write), address, wait_states, lowest, highest));
      end
      if (error !== refused) begin
        fail($sformatf("%s of %04h ended with PSLVERR %0d", access_name(write), address, error));
      end
    end
    $display("%s of %04h in the cycle after another: wait states %p", access_name(write), address, chained);
  endtask

  // Core reset in each core_clk cycle of a read and of a write
  task automatic run_core_reset();
    logic [15:0] target;
    logic [31:0] value;
    logic [31:0] fresh;
    logic [31:0] data;
    logic error;
    bit completed;
    int apb_length;
    int lengths [2];
    int iteration;
    logic [31:0] after;
    logic after_error;
    bit after_completed;
    target = template_address(3, 8'h90);
    power_on_reset();
    expect_read(IDENT, IDENT_VALUE);
    play_segment(0);
    play_probe(1, 1'b1);

    value = $urandom;
    transfer_cycles(1'b1, target, value, apb_length, lengths[0]);
    transfer_cycles(1'b0, target, '0, apb_length, lengths[1]);
    $display("a template write takes %0d core_clk cycles, a read %0d", lengths[0], lengths[1]);

    iteration = 0;
    for (int write = 1; write >= 0; write--) begin
      for (int k = 0; k <= lengths[1 - write] + 2; k++) begin
        fresh = $urandom;
        fork
          apb_access(write[0], target, fresh, data, error, completed);
          begin
            @(apb_setup);
            repeat (k) @(posedge core_clk);
            #1;
            core_reset_pulse(RESET_NS);

            // Start an access in the first cycle after the reset, or with its setup at the first served edge
            if (k % 2 == 1) begin
              repeat (served_setup_edge() - 1) @(posedge apb_clk);
            end
            await_apb_idle();
            apb_access(1'b0, target, '0, after, after_error, after_completed);
          end
        join
        if (!completed) begin
          fail($sformatf("transfer met by a core reset in cycle %0d did not end", k));
        end else if (!write && error === 1'b0 && data !== value) begin
          fail($sformatf("read met by a core reset in cycle %0d gave %08h, expected %08h", k, data, value));
        end
        if (!after_completed) begin
          fail("read after the core reset did not end");
        end else if (k % 2 == 1 && after_error !== 1'b0) begin
          fail($sformatf("read with its setup at apb_clk edge %0d after the core reset refused", served_setup_edge()));
        end else if (after_error === 1'b0 && after !== value && !(write && after === fresh)) begin
          fail($sformatf("first read after core reset gave %08h, neither %08h nor %08h", after, value, fresh));
        end

        read_when_ready(target, data);
        if (after_error === 1'b0 && data !== after) begin
          fail($sformatf("read after core reset gave %08h, the next %08h", after, data));
        end
        if (write && error === 1'b0 && completed && data !== fresh) begin
          fail($sformatf("write met by a core reset in cycle %0d ended OKAY but %04h holds %08h", k, target, data));
        end else if (data !== value && !(write && data === fresh)) begin
          fail($sformatf("core reset in cycle %0d of a %s left %08h, neither %08h nor %08h", k,
                         access_name(write), data, value, fresh));
        end
        value = data;
        expect_read(CONTROL, 32'd0);
        if (iteration % 8 == 7) begin
          play_probe(1, 1'b1);
        end
        iteration++;
      end
      $display("core reset swept over each cycle of a %s", access_name(write));
    end
    play_segment(2);
  endtask

  // Random traffic on every port

  task automatic random_beats();
    int beat;
    beat = 0;
    while (!traffic_stop) begin
      @(negedge core_clk);
      if (traffic_stop) begin
        break;
      end
      if ($urandom_range(0, 2) == 0) begin
        hit_tvalid = 1'b1;
        hit_tdata = {$urandom & $urandom & $urandom, $urandom & $urandom & $urandom,
                     $urandom & $urandom & $urandom, $urandom & $urandom & $urandom};
        hit_tlast = beat == 7 ? $urandom_range(0, 9) != 0 : $urandom_range(0, 39) == 0;
        beat = hit_tlast || beat == 7 ? 0 : beat + 1;
      end else begin
        drive_idle(1'b0);
      end
    end
    drive_idle(1'b1);
  endtask

  task automatic random_apb();
    logic [31:0] data;
    logic [31:0] value;
    logic error;
    bit completed;
    int choice;
    while (!apb_stop) begin
      choice = $urandom_range(0, 9);
      value = $urandom;
      if (choice < 4) begin
        apb_access(1'b0, 16'($urandom_range(0, 31) << 2), '0, data, error, completed);
      end else if (choice == 4) begin
        control_pending = {31'd0, value[0]};
        apb_access(1'b1, CONTROL, control_pending, data, error, completed);
        if (completed && error === 1'b0) begin
          control_written = control_pending;
        end
      end else if (choice < 8) begin
        apb_access(1'b1, template_address($urandom_range(0, 8), 8'h80 | 8'($urandom_range(0, 127))), value, data,
                   error, completed);
      end else if (choice == 8) begin
        apb_access(1'b0, template_address(8, $urandom_range(0, 127)), '0, data, error, completed);
      end else begin
        apb_access(1'b1, 16'($urandom_range(2, 63) << 2), value, data, error, completed);
      end
    end
  endtask

  // Both resets at their minimum length from a random state: 0 core, 1 apb, 2 together, 3 overlapping
  task automatic reset_from_random_state(input int kind, input bit first);
    logic [31:0] data;
    logic error;
    bit core_involved;
    core_involved = kind != 1;
    traffic_stop = 1'b0;
    apb_stop = first;
    check_candidates = 1'b0;
    ready_mode = 2;
    ready_chance = 96;
    control_pending = control_written;
    fork
      random_beats();
      random_apb();
      begin
        repeat ($urandom_range(150, 900)) @(negedge core_clk);
        apb_stop = 1'b1;
        #($urandom_range(0, 9000) / 1000.0);
        // Stop the beats as the core reset ends, so that the counters stay clear
        case (kind)
          0: begin
               core_reset_pulse(RESET_NS);
               traffic_stop = 1'b1;
             end
          1: apb_reset_pulse(RESET_NS);
          2: fork
               begin
                 core_reset_pulse(RESET_NS);
                 traffic_stop = 1'b1;
               end
               apb_reset_pulse(RESET_NS);
             join
          default: fork
               begin
                 core_reset_pulse(RESET_NS);
                 traffic_stop = 1'b1;
               end
               begin
                 #($urandom_range(1, 300));
                 apb_reset_pulse(RESET_NS);
               end
             join
        endcase
        traffic_stop = 1'b1;
        checks_on = 1'b1;

        // Start an access in the first cycle after the reset
        await_apb_idle();
        apb_read(IDENT, data, error);
        if (error === 1'b0 && data !== IDENT_VALUE) begin
          fail($sformatf("first read after the reset gave IDENT %08h", data));
        end else if (kind == 1 && error !== 1'b0) begin
          fail("first read after an apb reset refused");
        end
      end
    join
    read_when_ready(IDENT, data);
    if (core_involved) begin
      check_counters_clear();
      control_written = '0;
    end else if (!first) begin
      read_when_ready(CONTROL, data);
      if (data !== control_written && data !== control_pending) begin
        fail($sformatf("CONTROL is %08h after an apb reset, neither %08h nor %08h", data, control_written,
                       control_pending));
      end
    end
  endtask

  task automatic reset_in_transfer(input int kind, input int k, input logic [15:0] target);
    logic [31:0] value;
    logic [31:0] fresh;
    logic [31:0] data;
    logic error;
    logic first_error;
    bit completed;
    read_when_ready(target, value);
    fresh = $urandom;
    fork
      apb_access(1'b1, target, fresh, data, error, completed);
      begin
        @(apb_setup);
        repeat (k) @(posedge core_clk);
        #1;
        case (kind)
          0: core_reset_pulse(RESET_NS);
          1: apb_reset_pulse(RESET_NS);
          default: fork
              core_reset_pulse(RESET_NS);
              apb_reset_pulse(RESET_NS);
            join
        endcase
        await_apb_idle();
        apb_read(IDENT, data, first_error);
        if (first_error === 1'b0 && data !== IDENT_VALUE) begin
          fail($sformatf("first read after the reset gave IDENT %08h", data));
        end else if (kind == 1 && first_error !== 1'b0) begin
          fail("first read after an apb reset refused");
        end
      end
    join
    read_when_ready(target, data);
    if (completed && error === 1'b0 && data !== fresh) begin
      fail($sformatf("write accepted in cycle %0d of a reset left %08h, expected %08h", k, data, fresh));
    end else if (data !== value && data !== fresh) begin
      fail($sformatf("reset in cycle %0d of a write left %08h, neither %08h nor %08h", k, data, value, fresh));
    end
    expect_read(CONTROL, kind == 1 ? 32'd1 : 32'd0);
  endtask

  task automatic run_resets();
    logic [15:0] target;
    logic [31:0] data;
    int apb_length;
    int length;
    target = template_address(5, 8'hA3);
    $display("random start, then both resets together");
    reset_from_random_state(2, 1'b1);
    play_segment(0);
    play_probe(1, 1'b1);

    for (int round = 0; round < 8; round++) begin
      $display("reset %0d from random traffic: %s", round, reset_name(round % 4));
      reset_from_random_state(round % 4, 1'b0);
      play_probe(1, round % 4 != 1);
    end

    // Raise scan_mode while both resets are asserted, so that the ports reach the domains directly
    $display("reset with scan_mode raised during it");
    fork
      core_reset_pulse(RESET_NS);
      apb_reset_pulse(RESET_NS);
      begin
        #(RESET_NS / 4.0);
        scan_mode = 1'b1;
        #(RESET_NS / 2.0);
        scan_mode = 1'b0;
      end
    join
    read_when_ready(IDENT, data);
    check_counters_clear();
    play_probe(1, 1'b1);

    transfer_cycles(1'b1, target, $urandom, apb_length, length);
    $display("a template write takes %0d core_clk cycles", length);
    for (int kind = 0; kind < 3; kind++) begin
      for (int k = 0; k <= length + 2; k++) begin
        reset_in_transfer(kind, k, target);
        if (kind != 1) begin
          expect_write(CONTROL, 32'd1);
        end
        if (k % 8 == 7) begin
          play_probe(1, 1'b0);
        end
      end
      $display("%s reset swept over each cycle of a write", reset_name(kind));
    end
  endtask

  // Vectors, then an apb reset that keeps the mask and a core reset that clears it
  task automatic run_dead_sector_test();
    logic [31:0] pattern [4];
    logic [31:0] data;
    power_on_reset();
    expect_read(IDENT, IDENT_VALUE);
    play_all();

    for (int index = 0; index < 4; index++) begin
      pattern[index] = $urandom;
      expect_write(DEAD_SECTOR0 + 16'(4 * index), pattern[index]);
    end
    apb_reset_pulse(RESET_NS);
    for (int index = 0; index < 4; index++) begin
      read_when_ready(DEAD_SECTOR0 + 16'(4 * index), data);
      if (data !== pattern[index]) begin
        fail($sformatf("DEAD_SECTOR%0d is %08h after an apb reset, expected %08h", index, data, pattern[index]));
      end
    end
    $display("apb reset kept the mask");

    core_reset_pulse(RESET_NS);
    clear_dead_sectors(1'b1);
    $display("core reset cleared the mask");
  endtask


  // Vectors with the sweeps, then an apb reset that keeps mute and a core reset that clears it
  task automatic run_mute();
    logic [31:0] data;
    power_on_reset();
    expect_read(IDENT, IDENT_VALUE);
    play_all();
    check_sweeps();
    $display("optional frames: %0d sent, %0d refused", optional_sent, optional_refused);

    expect_write(CONTROL, 32'd5);
    apb_reset_pulse(RESET_NS);
    read_when_ready(CONTROL, data);
    if (data !== 32'd5) begin
      fail($sformatf("CONTROL is %08h after an apb reset, expected 00000005", data));
    end
    $display("apb reset kept mute");

    core_reset_pulse(RESET_NS);
    read_when_ready(CONTROL, data);
    if (data !== 32'd0) begin
      fail($sformatf("CONTROL is %08h after a core reset", data));
    end
    $display("core reset cleared mute");
  endtask

  // Counter run
  localparam int COUNTER_PAGE = 1;
  localparam logic [7:0] COUNTER_CLASS = 8'hC3;
  localparam int CANDIDATE_LIMIT = 8;
  localparam int FIFO_DEPTH = 16;
  localparam int EARLY_PER_WINDOW = 15;
  localparam int EVEN_RUNS = 64;
  localparam logic [127:0] EVEN_BINS = {32{4'h5}};

  // Early frames carry the odd bins in superlayer 0, so that a beat of theirs that reached an accepted frame's
  // slice would move its runs to odd positions.
  localparam logic [127:0] ODD_BINS = {32{4'hA}};

  longint count_accepted = 0;
  longint count_malformed = 0;
  longint count_early = 0;
  longint count_disabled = 0;
  longint count_runs_dropped = 0;
  longint count_fifo_dropped = 0;
  int fifo_held = 0;
  bit counter_run_enable = 1'b0;

  task automatic send_beat(input logic [127:0] data, input bit last, output longint sample_edge);
    @(negedge core_clk);
    hit_tvalid = 1'b1;
    hit_tdata = data;
    hit_tlast = last;
    sample_edge = cycle + 1;
  endtask

  task automatic idle_until(input longint edge_number);
    do begin
      @(negedge core_clk);
      drive_idle(1'b0);
    end while (cycle + 1 < edge_number);
  endtask

  function automatic logic [127:0] random_bins();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Send a well-formed frame whose superlayer 0 carries the given bins
  task automatic send_frame(input logic [127:0] layer0, output longint last_edge);
    for (int beat = 0; beat < 8; beat++) begin
      send_beat(beat == 0 ? layer0 : random_bins(), beat == 7, last_edge);
    end
  endtask

  // Queue the eight candidates of a frame whose superlayer 0 hits every even bin
  // Its 64 runs of width 1 start at the even positions, and the eighth candidate carries the overflow flag.
  task automatic expect_even_bins(input longint last_edge, input bit timed);
    logic [31:0] word;
    logic [7:0] flags;
    for (int index = 0; index < CANDIDATE_LIMIT; index++) begin
      word = {index == CANDIDATE_LIMIT - 1, 4'(count_accepted), COUNTER_CLASS, 8'd0, 4'd0, 7'(2 * index)};
      flags = '0;
      flags[FIRST] = index == 0;
      flags[TIMED_FIRST] = index == 0 && timed;
      flags[LAST] = index == CANDIDATE_LIMIT - 1;
      expected.push_back('{last_edge, flags, word});
    end
  endtask

  // Send accepted frames 128 cycles apart, with early frames in every cycle between them
  // The pause after the last frame lets its candidates leave and every counter settle before the reads.
  task automatic send_accepted_frames(input int count);
    longint last_edge;
    longint early_edge;
    for (int frame = 0; frame < count; frame++) begin
      send_frame(EVEN_BINS, last_edge);
      if (fifo_held + CANDIDATE_LIMIT <= FIFO_DEPTH) begin
        expect_even_bins(last_edge, ready_mode == 1);
        if (ready_mode == 0) begin
          fifo_held += CANDIDATE_LIMIT;
        end
      end else begin
        count_fifo_dropped++;
      end
      count_runs_dropped += EVEN_RUNS - CANDIDATE_LIMIT;
      count_accepted++;
      if (frame < count - 1) begin
        for (int early = 0; early < EARLY_PER_WINDOW; early++) begin
          send_frame(ODD_BINS, early_edge);
          count_early++;
        end
      end
    end
    idle_until(last_edge + LATENCY_LIMIT + 10);
    if (ready_mode == 1 && expected.size() > 0) begin
      fail($sformatf("%0d candidates missing after the frame ending at edge %0d", expected.size(), last_edge));
      expected.delete();
    end
  endtask

  // Send malformed frames back to back, most with hit_tlast on beat 0
  // One frame in 256 has it on a beat from 1 to 6, and one reaches beat 7 without it, after which the input ignores
  // the beats up to and including the next hit_tlast.
  task automatic send_malformed_frames(input int count);
    longint last_edge;
    int length;
    for (int frame = 0; frame < count; frame++) begin
      if (count_malformed % 256 == 255) begin
        for (int beat = 0; beat < 8; beat++) begin
          send_beat(random_bins(), 1'b0, last_edge);
        end
        send_beat(random_bins(), 1'b0, last_edge);
        send_beat(random_bins(), 1'b1, last_edge);
      end else begin
        length = count_malformed % 256 == 127 ? 2 + int'(count_malformed / 256) % 6 : 1;
        for (int beat = 0; beat < length; beat++) begin
          send_beat(random_bins(), beat == length - 1, last_edge);
        end
      end
      count_malformed++;
      if (count_malformed % 64 == 0) begin
        @(negedge core_clk);
        drive_idle(1'b0);
      end
    end
    idle_until(last_edge + 10);
  endtask

  task automatic send_disabled_frames(input int count);
    longint last_edge;
    for (int frame = 0; frame < count; frame++) begin
      send_frame(random_bins(), last_edge);
      count_disabled++;
    end
    idle_until(last_edge + 10);
  endtask

  task automatic write_counter_control(input bit run_enable);
    counter_run_enable = run_enable;
    expect_write(CONTROL, {30'd0, 1'(COUNTER_PAGE), run_enable});
  endtask

  task automatic check_counter(input logic [15:0] address, input string name, input longint count,
                               output logic [31:0] data);
    logic error;
    apb_read(address, data, error);
    if (error !== 1'b0 || data !== 32'(count % 65536)) begin
      fail($sformatf("%s read %0d error %0d, expected %0d of %0d counted", name, data, error, count % 65536,
                     count));
    end
  endtask

  // Read every counter and STATUS with no frame in flight
  task automatic check_counter_values(input string stage);
    logic [31:0] value [6];
    logic [31:0] status;
    check_counter(RUNS_DROPPED, "RUNS_DROPPED", count_runs_dropped, value[0]);
    check_counter(FRAMES_ACCEPTED, "FRAMES_ACCEPTED", count_accepted, value[1]);
    check_counter(FRAMES_EARLY, "FRAMES_EARLY", count_early, value[2]);
    check_counter(FRAMES_MALFORMED, "FRAMES_MALFORMED", count_malformed, value[3]);
    check_counter(FRAMES_DISABLED, "FRAMES_DISABLED", count_disabled, value[4]);
    check_counter(FRAMES_FIFO_DROPPED, "FRAMES_FIFO_DROPPED", count_fifo_dropped, value[5]);
    status = {20'd0, 4'(count_accepted), 5'd0, counter_run_enable, 1'b0,
              count_accepted > 0 ? 1'(COUNTER_PAGE) : 1'b0};
    expect_read(STATUS, status);
    $display("%s: RUNS_DROPPED %0d, FRAMES_ACCEPTED %0d, FRAMES_EARLY %0d, FRAMES_MALFORMED %0d,", stage, value[0],
             value[1], value[2], value[3]);
    $display("  FRAMES_DISABLED %0d, FRAMES_FIFO_DROPPED %0d", value[4], value[5]);
  endtask

  // Take each counter through its carries, with every candidate checked
  task automatic run_counters();
    int points [13] = '{1, 2, 3, 4, 5, 73, 74, 585, 586, 1170, 1171, 1172, 1176};
    longint edge_number;
    ready_mode = 1;
    power_on_reset();
    expect_read(IDENT, IDENT_VALUE);
    check_counters_clear();

    // End the input's seek with a lone last beat, which is ignored
    send_beat(random_bins(), 1'b1, edge_number);
    idle_until(edge_number + 4);

    // Load the page: template 0 matches where superlayer 0 has a hit, and every other template is invalid
    for (int word = 0; word < 128; word++) begin
      expect_write(template_address(8, COUNTER_PAGE * 128 + word),
                   word == 0 ? {16'd0, 1'b1, 3'd0, COUNTER_CLASS, 4'd0} : 32'd0);
    end
    expect_write(template_address(0, COUNTER_PAGE * 128), 32'h0000_0010);
    for (int sram = 1; sram < 4; sram++) begin
      expect_write(template_address(sram, COUNTER_PAGE * 128), '0);
    end
    write_counter_control(1'b1);
    $display("page %0d loaded, run enabled", COUNTER_PAGE);

    // Take RUNS_DROPPED, 56 a frame, past the carries out of bits 6, 7, 11, 14 and 15
    foreach (points[index]) begin
      send_accepted_frames(points[index] - int'(count_accepted));
      check_counter_values($sformatf("after accepted frame %0d", count_accepted));
    end

    // Hold cand_tready low, so that two frames fill the FIFO and FRAMES_FIFO_DROPPED counts the rest past bit 8
    ready_mode = 0;
    send_accepted_frames(520);
    check_counter_values("with cand_tready low");
    ready_mode = 1;
    idle_until(cycle + 40);
    if (expected.size() > 0) begin
      fail($sformatf("%0d held candidates missing after cand_tready rose", expected.size()));
      expected.delete();
    end
    fifo_held = 0;
    check_counter_values("after the FIFO drained");

    // Take FRAMES_MALFORMED through its wrap
    send_malformed_frames(300);
    check_counter_values("after 300 malformed frames");
    send_malformed_frames(65500 - 300);
    check_counter_values("before FRAMES_MALFORMED wraps");
    send_malformed_frames(100);
    check_counter_values("after FRAMES_MALFORMED wrapped");

    // Take FRAMES_DISABLED past bit 13
    write_counter_control(1'b0);
    send_disabled_frames(8200);
    check_counter_values("after 8200 disabled frames");

    // Send one more accepted frame, numbered on from FRAMES_ACCEPTED
    write_counter_control(1'b1);
    send_accepted_frames(1);
    check_counter_values("at the end");
  endtask

  // Run a second test in the same simulation after the first (+then=NAME)
  // The sign-off command takes at most twelve runs, so a list that is full can still carry the counter run.
  string next_test = "";

  initial begin
    real watchdog_ns;
    string vectors;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("then=%s", next_test));
    void'($value$plusargs("period_ns=%f", core_period));
    vectors = test;
    if (test == "apb_reset" || test == "resets") begin
      vectors = "reset_probe";
    end
    case (test)
      "workload": watchdog_ns = 3.0e6;
      "resets": watchdog_ns = 3.0e6;
      "counters": watchdog_ns = 8.0e6;
      default: watchdog_ns = 2.0e6;
    endcase
    if (next_test == "counters") begin
      watchdog_ns = watchdog_ns + 8.0e6;
    end
    $display("test %s, revision %0d, core_clk %0.3f ns, apb_clk %0.1f ns", test, REVISION, core_period, APB_PERIOD);
    $display("bounds: sweep setup %0.4f to %0.4f ns after a core falling edge, bridge sample %0.4f to %0.4f of a core period",
             sweep_gap_lowest(), sweep_gap_highest(), SWEEP_MARGIN, 1.0 - SWEEP_MARGIN);
    $display("bounds: wait states register %0d to %0d, template %0d to %0d, in core reset %0d to %0d, any transfer at most %0d",
             lowest_wait_states(REGISTER_EDGES), highest_wait_states(REGISTER_EDGES),
             lowest_wait_states(MEMORY_EDGES), highest_wait_states(MEMORY_EDGES), REFUSED_WAIT_STATES,
             REFUSED_WAIT_STATES, highest_transfer_wait_states());
    $display("bounds: served from a setup sampled at apb_clk edge %0d after a core reset", served_setup_edge());
    $display("bounds: added while the previous handshake closes %0d to %0d, sweep writes performed %0d edges after their record",
             lowest_closing_cycles(), highest_closing_cycles(), sweep_edges() + 3);
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test, watchdog_ns));
        finish_run();
      end
    join_none
    if (test != "counters") begin
      load_vectors(vectors);
    end
    case (test)
      "workload": run_workload();
      "frames", "spacing", "pages", "stream", "merge": run_stream_test();
      "apb_reset": run_apb_reset();
      "core_reset": run_core_reset();
      "resets": run_resets();
      "dead_sectors", "mask_timing": run_dead_sector_test();
      "counters": run_counters();
      "mute": begin
        if (REVISION >= 2) begin
          run_mute();
        end else begin
          fail($sformatf("mute is a feature of revision 2, and this bench tests revision %0d", REVISION));
        end
      end
      default: fail($sformatf("unknown test %s", test));
    endcase
    if (next_test == "counters") begin
      $display("test %s follows", next_test);
      run_counters();
    end else if (next_test != "") begin
      fail($sformatf("unknown test %s to follow", next_test));
    end
    $display("%0d candidates seen, worst checked latency %0d cycles over %0d frames", candidates_seen,
             latency_worst, latency_checked);
    $display("%0d transfers took the wait states that the handshake gives", transfers_timed);
    finish_run();
  end

endmodule
