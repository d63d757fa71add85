--- a/tb/lauderet_tb.sv
+++ b/tb/lauderet_tb.sv
@@ -142,8 +142,8 @@
   task automatic load_vectors(input string name);
     string stream_file;
     string expect_file;
-    stream_file = $sformatf("tests/cases/%s_stream.hex", name);
-    expect_file = $sformatf("tests/cases/%s_expect.hex", name);
+    stream_file = $sformatf("%s%s_stream.hex", case_folder(), name);
+    expect_file = $sformatf("%s%s_expect.hex", case_folder(), name);
     for (int i = 0; i < STREAM_RECORDS; i++) begin
       stream_memory[i] = {32'd0, END, 24'd0, 128'd0};
     end
@@ -210,6 +210,7 @@
       fail($sformatf("unexpected candidate %08h tlast %0d", cand_tdata, cand_tlast));
       return;
     end
+    choose_expected_list();
     entry = expected.pop_front();
     want = entry.word;
     if (entry.flags[NUMBERED]) begin
@@ -742,6 +743,7 @@
       fail($sformatf("FRAMES_ACCEPTED is %0d after a core reset", accepted));
     end
     bench_frame_number = int'(accepted[3:0]);
+    clear_dead_sectors(after_core_reset);
     play_segment(index);
     control_written = 32'd1;
   endtask
@@ -1214,6 +1216,7 @@
     end
   endtask
 
+  `include "tb/dead_sector_tb.svh"
 
   initial begin
     real watchdog_ns;
@@ -1243,6 +1246,7 @@
       "apb_reset": run_apb_reset();
       "core_reset": run_core_reset();
       "resets": run_resets();
+      "dead_sectors", "mask_timing": run_dead_sector_test();
       default: fail($sformatf("unknown test %s", test));
     endcase
     $display("%0d candidates seen, worst checked latency %0d cycles over %0d frames", candidates_seen,
--- a/tb/dead_sector_tb.svh
+++ b/tb/dead_sector_tb.svh
@@ -0,0 +1,98 @@
+// Dead-sector mask checks
+
+  localparam logic [15:0] DEAD_SECTOR0 = 16'h0040;
+  localparam int CHOICE = 4;
+  localparam int SECOND = 5;
+
+  // Read the vectors of the patched sources that hold this file
+  // The bench runs from the project's root in sign-off and from the patched copy in make, so the folder is
+  // taken from this file's own path.
+  function automatic string case_folder();
+    string file;
+    file = `__FILE__;
+    for (int i = file.len() - 3; i >= 0; i--) begin
+      if (file.substr(i, i + 2) == "tb/" && (i == 0 || file[i - 1] == "/")) begin
+        return {file.substr(0, i - 1), "tests/cases/"};
+      end
+    end
+    return "tests/cases/";
+  endfunction
+
+  function automatic bit expected_fits(input int index);
+    logic [31:0] want;
+    want = expected[index].word;
+    if (expected[index].flags[NUMBERED]) begin
+      want[30:27] = bench_frame_number[3:0];
+    end
+    return {cand_tlast, cand_tdata} === {expected[index].flags[LAST], want};
+  endfunction
+
+  // Pick the list that the candidate belongs to when a frame may take either of two masks
+  // Both lists stay queued while they agree, so one that is the start of the other is still told apart by tlast.
+  task automatic choose_expected_list();
+    int second;
+    bit first_fits;
+    bit second_fits;
+    if (expected.size() == 0 || !expected[0].flags[CHOICE] || expected[0].flags[SECOND]) begin
+      return;
+    end
+    second = 0;
+    while (second < expected.size() - 1 && !expected[second].flags[LAST]) begin
+      second++;
+    end
+    second++;
+    if (second >= expected.size() || !expected[second].flags[SECOND]) begin
+      return;
+    end
+    first_fits = expected_fits(0);
+    second_fits = expected_fits(second);
+    if (first_fits && second_fits) begin
+      expected.delete(second);
+    end else if (second_fits) begin
+      repeat (second) begin
+        void'(expected.pop_front());
+      end
+    end else begin
+      while (second < expected.size() && expected[second].flags[SECOND]) begin
+        expected.delete(second);
+      end
+    end
+  endtask
+
+  // Check the mask cleared after a core reset, then clear it for the probe
+  task automatic clear_dead_sectors(input bit after_core_reset);
+    logic [31:0] data;
+    for (int index = 0; index < 4; index++) begin
+      read_when_ready(DEAD_SECTOR0 + 16'(4 * index), data);
+      if (after_core_reset && data !== 32'd0) begin
+        fail($sformatf("DEAD_SECTOR%0d is %08h after a core reset", index, data));
+      end
+      expect_write(DEAD_SECTOR0 + 16'(4 * index), 32'd0);
+    end
+  endtask
+
+  // Vectors, then an apb reset that keeps the mask and a core reset that clears it
+  task automatic run_dead_sector_test();
+    logic [31:0] pattern [4];
+    logic [31:0] data;
+    power_on_reset();
+    expect_read(IDENT, IDENT_VALUE);
+    play_all();
+
+    for (int index = 0; index < 4; index++) begin
+      pattern[index] = $urandom;
+      expect_write(DEAD_SECTOR0 + 16'(4 * index), pattern[index]);
+    end
+    apb_reset_pulse(RESET_NS);
+    for (int index = 0; index < 4; index++) begin
+      read_when_ready(DEAD_SECTOR0 + 16'(4 * index), data);
+      if (data !== pattern[index]) begin
+        fail($sformatf("DEAD_SECTOR%0d is %08h after an apb reset, expected %08h", index, data, pattern[index]));
+      end
+    end
+    $display("apb reset kept the mask");
+
+    core_reset_pulse(RESET_NS);
+    clear_dead_sectors(1'b1);
+    $display("core reset cleared the mask");
+  endtask
