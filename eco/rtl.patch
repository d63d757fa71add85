--- a/rtl/dead_sector_mask.sv
+++ b/rtl/dead_sector_mask.sv
@@ -0,0 +1,84 @@
+// Dead-sector mask
+
+module dead_sector_mask (
+  input  logic        core_clk,
+  input  logic        core_rst_n,
+  input  logic        scan_en,
+  input  logic        write_enable,
+  input  logic [1:0]  write_index,
+  input  logic [31:0] write_data,
+  input  logic [1:0]  read_index,
+  output logic [31:0] read_data,
+  input  logic        beat_zero,
+  input  logic [2:0]  beat_superlayer,
+  output logic [15:0] beat_mask
+);
+
+  logic [15:0] written [8];
+  logic [15:0] active [1:7];
+
+  // Hold the written copy, one gate a byte
+  // A gate of eight flip-flops keeps their clock within the frozen tree's arrivals, with the gate on a leaf's input.
+  for (genvar superlayer = 0; superlayer < 8; superlayer++) begin : g_written
+    for (genvar half = 0; half < 2; half++) begin : g_half
+      logic       gated_clk;
+      logic [7:0] bits;
+
+      clock_gate u_written_gate (
+        .clk         (core_clk),
+        .enable      (write_enable & (write_index == 2'(superlayer / 2))),
+        .test_enable (scan_en),
+        .gated_clk   (gated_clk)
+      );
+
+      always_ff @(posedge gated_clk or negedge core_rst_n) begin
+        if (!core_rst_n) begin
+          bits <= '0;
+        end else begin
+          bits <= write_data[16 * (superlayer % 2) + 8 * half +: 8];
+        end
+      end
+
+      assign written[superlayer][8 * half +: 8] = bits;
+    end
+  end
+
+  // Load the active copy as beat 0 leaves the input register
+  // Superlayer 0 is masked only at beat 0, with the written copy, so the active copy starts at superlayer 1.
+  for (genvar superlayer = 1; superlayer < 8; superlayer++) begin : g_active
+    for (genvar half = 0; half < 2; half++) begin : g_half
+      logic       gated_clk;
+      logic [7:0] bits;
+
+      clock_gate u_active_gate (
+        .clk         (core_clk),
+        .enable      (beat_zero),
+        .test_enable (scan_en),
+        .gated_clk   (gated_clk)
+      );
+
+      always_ff @(posedge gated_clk or negedge core_rst_n) begin
+        if (!core_rst_n) begin
+          bits <= '0;
+        end else begin
+          bits <= written[superlayer][8 * half +: 8];
+        end
+      end
+
+      assign active[superlayer][8 * half +: 8] = bits;
+    end
+  end
+
+  // Select the mask of the beat in the input register
+  always_comb begin
+    if (beat_superlayer == 3'd0) begin
+      beat_mask = written[0];
+    end else begin
+      beat_mask = active[beat_superlayer];
+    end
+  end
+
+  // Read back the written copy
+  assign read_data = {written[{read_index, 1'b1}], written[{read_index, 1'b0}]};
+
+endmodule
--- a/rtl/hit_input.sv
+++ b/rtl/hit_input.sv
@@ -13,11 +13,15 @@
   output logic [127:0] beat_data,
   output logic         frame_malformed,
   output logic         frame_early,
-  output logic         frame_disabled
+  output logic         frame_disabled,
+  output logic         input_beat_zero,
+  output logic [2:0]   input_superlayer,
+  input  logic [15:0]  input_mask
 );
 
   logic         input_valid;
   logic [127:0] input_data;
+  logic [127:0] masked_data;
   logic         input_last;
   logic         seeking;
   logic [2:0]   beat_count;
@@ -53,6 +57,15 @@
     input_last <= hit_tlast;
   end
 
+  // Mask dead sectors ahead of the skid and the bus select
+  // The mask of a beat follows its own beat count, so a beat held in the skid is already masked.
+  for (genvar bin = 0; bin < 128; bin++) begin : g_mask
+    assign masked_data[bin] = input_data[bin] | input_mask[bin / 8];
+  end
+
+  assign input_beat_zero = frame_beat & (beat_count == 3'd0);
+  assign input_superlayer = beat_count;
+
   // Check the framing
   assign frame_beat = input_valid & ~seeking;
   assign last_count = beat_count == 3'd7;
@@ -139,7 +152,7 @@
     for (int entry = 0; entry < 2; entry++) begin
       if (skid_load[entry]) begin
         skid_row[entry] <= beat_count;
-        skid_data[entry] <= input_data;
+        skid_data[entry] <= masked_data;
       end
     end
   end
@@ -156,7 +169,7 @@
   always_ff @(posedge core_clk) begin
     if (to_bus) begin
       beat_row <= beat_count;
-      beat_data <= input_data;
+      beat_data <= masked_data;
     end else if (release_first) begin
       beat_row <= skid_row[0];
       beat_data <= skid_data[0];
--- a/rtl/lauderet.sv
+++ b/rtl/lauderet.sv
@@ -102,6 +102,12 @@
   logic                               runs_dropped_valid;
   logic [6:0]                         runs_dropped_count;
   logic                               fifo_dropped;
+  logic                               mask_write;
+  logic [1:0]                         mask_index;
+  logic [31:0]                        mask_read_data;
+  logic                               input_beat_zero;
+  logic [2:0]                         input_superlayer;
+  logic [15:0]                        input_mask;
 
   // Leave the chains to the layout
   assign scan_out = '0;
@@ -171,7 +177,25 @@
     .mem_address        (mem_address),
     .mem_write_data     (mem_write_data),
     .mem_done           (mem_done),
-    .mem_read_data      (mem_read_data)
+    .mem_read_data      (mem_read_data),
+    .mask_write         (mask_write),
+    .mask_index         (mask_index),
+    .mask_read_data     (mask_read_data)
+  );
+
+  // Dead-sector mask
+  dead_sector_mask u_dead_sector_mask (
+    .core_clk        (core_clk),
+    .core_rst_n      (core_reset_n),
+    .scan_en         (scan_en),
+    .write_enable    (mask_write),
+    .write_index     (mask_index),
+    .write_data      (request_write_data),
+    .read_index      (mask_index),
+    .read_data       (mask_read_data),
+    .beat_zero       (input_beat_zero),
+    .beat_superlayer (input_superlayer),
+    .beat_mask       (input_mask)
   );
 
   // Hit stream and window buffers
@@ -188,7 +212,10 @@
     .beat_data       (beat_data),
     .frame_malformed (frame_malformed),
     .frame_early     (frame_early),
-    .frame_disabled  (frame_disabled)
+    .frame_disabled  (frame_disabled),
+    .input_beat_zero  (input_beat_zero),
+    .input_superlayer (input_superlayer),
+    .input_mask       (input_mask)
   );
 
   window_buffer #(
--- a/rtl/register_block.sv
+++ b/rtl/register_block.sv
@@ -30,7 +30,10 @@
   output logic [7:0]  mem_address,
   output logic [31:0] mem_write_data,
   input  logic        mem_done,
-  input  logic [31:0] mem_read_data
+  input  logic [31:0] mem_read_data,
+  output logic        mask_write,
+  output logic [1:0]  mask_index,
+  input  logic [31:0] mask_read_data
 );
 
   localparam logic [31:0] IDENT_VALUE = 32'h4C54_0100 | 32'(LANES);
@@ -51,6 +54,7 @@
   logic        start;
   logic        register_space;
   logic        template_space;
+  logic        mask_space;
   logic [3:0]  register_word;
   logic [3:0]  sram_index;
   logic        page;
@@ -85,6 +89,7 @@
   // Decode the address
   assign register_space = request_address[15:6] == 10'd0;
   assign template_space = request_address[15:14] == 2'b01;
+  assign mask_space = request_address[15:4] == 12'h004;
   assign register_word = request_address[5:2];
   assign sram_index = request_address[13:10];
   assign page = request_address[9];
@@ -119,6 +124,10 @@
   assign register_valid = register_space & register_found & (!request_write | (register_word == CONTROL));
   assign control_write = start & register_space & (register_word == CONTROL) & request_write;
 
+  // Write the dead-sector mask with the same start as CONTROL
+  assign mask_write = start & mask_space & request_write;
+  assign mask_index = request_address[3:2];
+
   // Sequence the access
   assign immediate_reply = start & !memory_access;
   assign memory_reply = busy & mem_done;
@@ -141,8 +150,8 @@
   // A template write returns zero: the SRAM's read port is undefined during a write.
   always_ff @(posedge core_clk) begin
     if (immediate_reply) begin
-      reply_data <= register_value;
-      reply_error <= !register_valid;
+      reply_data <= mask_space ? mask_read_data : register_value;
+      reply_error <= !(register_valid | mask_space);
     end else if (memory_reply) begin
       reply_data <= mem_write ? 32'd0 : mem_read_data;
       reply_error <= 1'b0;
