// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 9;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES = 8192;
  localparam int MARGIN = 256;
  localparam time HALF_PERIOD = 20ns;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Shift mode with every reset released
`ifdef TOP_LEVEL
  lauderet dut (
    .core_clk(clock),
    .core_rst_n(1'b1),
    .apb_clk(clock),
    .apb_rst_n(1'b1),
    .hit_tvalid(1'b0),
    .hit_tlast(1'b0),
    .hit_tdata(128'b0),
    .cand_tvalid(),
    .cand_tlast(),
    .cand_tready(1'b0),
    .cand_tdata(),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(16'b0),
    .apb_pwdata(32'b0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  match_partition dut (
    .core_clk(clock),
    .core_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .win_hits(512'b0),
    .tpl_valid(1'b0),
    .tpl_first(1'b0),
    .tpl_last(1'b0),
    .tpl_address(7'b0),
    .tpl_entry_mask(128'b0),
    .tpl_return_mask(128'b0),
    .tpl_offset(8'b0),
    .tpl_class(16'b0),
    .tpl_enable(2'b0),
    .res_done(),
    .res_match(),
    .res_template(),
    .res_class()
  );
`endif

  always #(HALF_PERIOD) clock = ~clock;

  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  int expected [CHAINS];
  int cycles;
  int failures = 0;

  // Find the shortest delay at which the output repeats the input
  function automatic int measured_length(int chain, int cycles);
    for (int delay = 1; delay < cycles - MARGIN; delay++) begin
      automatic bit same = 1;
      for (int step = 0; step + delay < cycles && same; step++) begin
        same = seen[chain][step + delay] === sent[chain][step];
      end
      if (same) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    automatic int seed = 1;
    automatic int longest = 0;

    // Read the expected lengths
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain]) || expected[chain] < 1) begin
        $error("scan: no expected length for chain %0d", chain);
        $finish;
      end
      longest = expected[chain] > longest ? expected[chain] : longest;
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $error("scan: chains of %0d flip-flops are longer than the testbench holds", longest);
      $finish;
    end
    $display("scan: shifting %0d cycles through %0d chains", cycles, CHAINS);

    // Shift a random pattern through every chain at once
    // The output is read and the next input bit is set at each falling edge, so a chain of n flip-flops shows an
    // input bit n falling edges later.
    for (int step = 0; step < cycles; step++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][step] = scan_out[chain];
        sent[chain][step] = 1'($urandom);
        scan_in[chain] = sent[chain][step];
      end
      if (step % 512 == 0) begin
        $display("scan: cycle %0d of %0d", step, cycles);
      end
    end

    // Compare each chain with its expected length
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int unknown = 0;
      automatic int wrong = 0;
      automatic int length = 0;
      for (int step = expected[chain]; step < cycles; step++) begin
        unknown += $isunknown(seen[chain][step]);
        wrong += seen[chain][step] !== sent[chain][step - expected[chain]];
      end
      if (wrong == 0) begin
        $display("scan: chain %0d shifts %0d bits intact through %0d flip-flops", chain, cycles - expected[chain],
                 expected[chain]);
        continue;
      end
      failures++;
      length = measured_length(chain, cycles);
      if (length > 0) begin
        $error("scan: chain %0d has %0d flip-flops, %0d are expected from the chain reports", chain, length, expected[chain]);
      end else begin
        $error("scan: chain %0d does not pass the pattern, %0d of %0d bits wrong and %0d unknown after %0d cycles",
               chain, wrong, cycles - expected[chain], unknown, expected[chain]);
      end
    end

    if (failures == 0) begin
      $display("scan: PASS, %0d chains", CHAINS);
    end else begin
      $display("scan: FAIL, %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
