--- a/rtl/candidate_output.sv
+++ b/rtl/candidate_output.sv
@@ -4,6 +4,7 @@
   input  logic        core_clk,
   input  logic        core_rst_n,
   input  logic        scan_en,
+  input  logic        mute,
   input  logic        frame_start,
   input  logic [3:0]  frame_candidates,
   input  logic        candidate_valid,
@@ -45,8 +46,9 @@
     return (pointer == 4'(DEPTH - 1)) ? 4'd0 : pointer + 4'd1;
   endfunction
 
-  // Admit a frame only if all its candidates fit
-  // The count is taken before any transfer in the same cycle.
+  // Admit a frame only if all its candidates fit and the output is not muted
+  // The count is taken before any transfer in the same cycle. Mute as it stands at the admission edge refuses the
+  // frame as if it did not fit, so a frame is sent whole or not at all.
   always_comb begin
     held = 5'(stored) + 5'(cand_tvalid);
     fits = held + 5'(frame_candidates) <= 5'(CAPACITY);
@@ -57,9 +59,9 @@
       admitted <= 1'b0;
       fifo_dropped <= 1'b0;
     end else begin
-      fifo_dropped <= frame_start & !fits;
+      fifo_dropped <= frame_start & (!fits | mute);
       if (frame_start) begin
-        admitted <= fits;
+        admitted <= fits & !mute;
       end
     end
   end
--- a/rtl/lauderet.sv
+++ b/rtl/lauderet.sv
@@ -102,6 +102,7 @@
   logic                               runs_dropped_valid;
   logic [6:0]                         runs_dropped_count;
   logic                               fifo_dropped;
+  logic                               mute;
   logic [127:0]                       dead_sectors;
 
   // Leave the chains to the layout
@@ -157,6 +158,7 @@
     .core_alive         (core_alive),
     .run_enable         (run_enable),
     .requested_page     (requested_page),
+    .mute               (mute),
     .latched_page       (latched_page),
     .scan_busy          (scan_busy),
     .frame_accept       (frame_accept),
@@ -486,6 +488,7 @@
     .core_clk         (core_clk),
     .core_rst_n       (core_reset_n),
     .scan_en          (scan_en),
+    .mute             (mute),
     .frame_start      (frame_start),
     .frame_candidates (frame_candidates),
     .candidate_valid  (candidate_valid),
--- a/rtl/register_block.sv
+++ b/rtl/register_block.sv
@@ -15,6 +15,7 @@
   output logic        core_alive,
   output logic        run_enable,
   output logic        requested_page,
+  output logic        mute,
   input  logic        latched_page,
   input  logic        scan_busy,
   input  logic        frame_accept,
@@ -35,7 +36,7 @@
   output logic [127:0] dead_sectors
 );
 
-  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [3:0] REVISION = 4'd2;
 
   // Number the register words
   localparam logic [3:0] IDENT = 4'h0;
@@ -125,7 +126,7 @@
     register_value = 32'd0;
     case (register_word)
       IDENT: register_value = ident_value;
-      CONTROL: register_value = {30'd0, requested_page, run_enable};
+      CONTROL: register_value = {29'd0, mute, requested_page, run_enable};
       STATUS: register_value = {20'd0, frames_accepted[3:0], 5'd0, run_enable, scan_busy, latched_page};
       FRAMES_ACCEPTED: register_value = {16'd0, frames_accepted};
       FRAMES_MALFORMED: register_value = {16'd0, frames_malformed};
@@ -185,13 +186,16 @@
   end
 
   // Write the control register
+  // Mute (bit 2, revision 2) is written with the other bits and cleared by the core reset only.
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       run_enable <= 1'b0;
       requested_page <= 1'b0;
+      mute <= 1'b0;
     end else if (control_write) begin
       run_enable <= request_write_data[0];
       requested_page <= request_write_data[1];
+      mute <= request_write_data[2];
     end
   end
 
