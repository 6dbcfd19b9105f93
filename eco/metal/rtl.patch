# ==============================================================================
# rtl.patch    Start of frame flag on the output TUSER
# ==============================================================================

--- a/rtl/dre.sv
+++ b/rtl/dre.sv
@@ -83,6 +83,7 @@
   logic        stripe_start;
   logic        geometry_done;
   logic [9:0]  pending_white;
+  logic        frame_start;
   logic [13:0] schedules_done;
   logic        sequencer_idle;
   logic        output_idle;
@@ -194,6 +195,7 @@
     .stripe_start        (stripe_start),
     .geometry_done       (geometry_done),
     .pending_white       (pending_white),
+    .frame_start         (frame_start),
     .schedules_done      (schedules_done),
     .sequencer_idle      (sequencer_idle),
     .output_idle         (output_idle)
@@ -359,6 +361,7 @@
     .output_width      (output_width),
     .stripe_start      (stripe_start),
     .pending_white     (pending_white),
+    .frame_start       (frame_start),
     .pixel_valid       (pixel_valid),
     .pixel_x           (pixel_x),
     .pixel_row_end     (pixel_row_end),
--- a/rtl/dre_parser.sv
+++ b/rtl/dre_parser.sv
@@ -35,6 +35,7 @@
   output logic        stripe_start,
   output logic        geometry_done,
   output logic [9:0]  pending_white,
+  output logic        frame_start,
   input  logic [13:0] schedules_done,
   input  logic        sequencer_idle,
   input  logic        output_idle
@@ -228,8 +229,10 @@
       geometry_valid <= 1'b0;
       input_width    <= '0;
       input_rows     <= '0;
+      frame_start    <= 1'b0;
     end else begin
       geometry_valid <= pending_valid;
+      frame_start    <= pending_valid & pending_frame;
       input_width    <= 8'({pending_beats, 2'b00}) + 8'({pending_beats, 1'b0}) + 8'd8;
       input_rows     <= pending_rows;
     end
--- a/rtl/dre_residual.sv
+++ b/rtl/dre_residual.sv
@@ -24,6 +24,7 @@
   // White level of the next stripe
   input  logic        stripe_start,
   input  logic [9:0]  pending_white,
+  input  logic        frame_start,
 
   // Residual pixels
   input  logic        pixel_valid,
@@ -138,7 +139,7 @@
   always_ff @(posedge sum_clk) begin
     sum_pixel <= limited;
     sum_last  <= pixel_x == output_width - 8'd1;
-    sum_user  <= first_output_row & (pixel_x == 8'd5);
+    sum_user  <= first_output_row & (pixel_x == 8'd5) & frame_start;
   end
 
   // ==========================================================================
