// Control outputs after reset

`timescale 1ns/1ps

module reset_unknowns_tb;

  localparam realtime CORE_HALF_PERIOD = 4.545ns;
  localparam realtime APB_HALF_PERIOD = 10ns;
  localparam realtime RESET_LENGTH = 320ns;
  localparam int WATCH_CYCLES = 300;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic cand_tvalid;
  logic cand_tlast;
  logic apb_pready;
  logic apb_pslverr;
  int failures = 0;

  // Idle stream and bus with scan off
  lauderet dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .hit_tvalid(1'b0),
    .hit_tlast(1'b0),
    .hit_tdata(128'b0),
    .cand_tvalid(cand_tvalid),
    .cand_tlast(cand_tlast),
    .cand_tready(1'b1),
    .cand_tdata(),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(16'b0),
    .apb_pwdata(32'b0),
    .apb_prdata(),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(9'b0),
    .scan_out()
  );

  always #(CORE_HALF_PERIOD) core_clk = ~core_clk;
  always #(APB_HALF_PERIOD) apb_clk = ~apb_clk;

  // Name every control output that is unknown now
  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(cand_tvalid)) names = {names, " cand_tvalid"};
    if ($isunknown(cand_tlast)) names = {names, " cand_tlast"};
    if ($isunknown(apb_pready)) names = {names, " apb_pready"};
    if ($isunknown(apb_pslverr)) names = {names, " apb_pslverr"};
    if ($isunknown(dut.u_partition0.res_done)) names = {names, " u_partition0.res_done"};
    if ($isunknown(dut.u_partition0.res_match)) names = {names, " u_partition0.res_match"};
    if ($isunknown(dut.u_partition1.res_done)) names = {names, " u_partition1.res_done"};
    if ($isunknown(dut.u_partition1.res_match)) names = {names, " u_partition1.res_match"};
    if ($isunknown(dut.u_partition2.res_done)) names = {names, " u_partition2.res_done"};
    if ($isunknown(dut.u_partition2.res_match)) names = {names, " u_partition2.res_match"};
    if ($isunknown(dut.u_partition3.res_done)) names = {names, " u_partition3.res_done"};
    if ($isunknown(dut.u_partition3.res_match)) names = {names, " u_partition3.res_match"};
    return names;
  endfunction

  // Watch the outputs at every core clock edge after a reset
  task automatic watch(string phase);
    automatic int unknown_cycles = 0;
    automatic string first = "";
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      automatic string names;
      @(negedge core_clk);
      names = unknown_outputs();
      if (names != "") begin
        if (unknown_cycles == 0) begin
          first = $sformatf("cycle %0d:%s", cycle, names);
        end
        unknown_cycles++;
      end
    end
    if (unknown_cycles == 0) begin
      $display("reset: %s, no control output unknown in %0d core cycles", phase, WATCH_CYCLES);
    end else begin
      failures++;
      $error("reset: %s, control outputs unknown in %0d of %0d core cycles, first at %s", phase, unknown_cycles,
             WATCH_CYCLES, first);
    end
  endtask

  initial begin
    // Release both resets from power-up
    $display("reset: both resets held %0.0f ns from power-up", RESET_LENGTH);
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    watch("after both resets");

    // Pulse each reset alone
    core_rst_n = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    watch("after core_rst_n alone");
    apb_rst_n = 1'b0;
    #(RESET_LENGTH);
    apb_rst_n = 1'b1;
    watch("after apb_rst_n alone");

    if (failures == 0) begin
      $display("reset: PASS");
    end else begin
      $display("reset: FAIL, %0d phases", failures);
    end
    $finish;
  end

endmodule
