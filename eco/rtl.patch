# ==============================================================================
# rtl.patch    White level clamp in the RTL and its file lists
# ==============================================================================

--- a/rtl/dre_parser.sv
+++ b/rtl/dre_parser.sv
@@ -34,6 +34,7 @@
   output logic [13:0] rows_written,
   output logic        stripe_start,
   output logic        geometry_done,
+  output logic [9:0]  pending_white,
   input  logic [13:0] schedules_done,
   input  logic        sequencer_idle,
   input  logic        output_idle
@@ -205,11 +206,13 @@
       pending_frame <= 1'b0;
       pending_beats <= '0;
       pending_rows  <= '0;
+      pending_white <= '0;
     end else begin
       pending_valid <= (beat_data[4:0] != 5'd0) & (beat_data[4:0] <= 5'd20) & (beat_data[29:16] >= 14'd9);
       pending_frame <= beat_data[32];
       pending_beats <= beat_data[4:0];
       pending_rows  <= beat_data[29:16];
+      pending_white <= beat_data[49:40];
     end
   end
 
--- /dev/null
+++ b/rtl/dre_white_clamp.sv
@@ -0,0 +1,20 @@
+// ============================================================================
+// dre_white_clamp.sv    Restored pixel limit at the white level
+// ============================================================================
+
+module dre_white_clamp (
+  input  logic [9:0] pixel,
+  input  logic [9:0] white_level,
+  output logic [9:0] limited
+);
+
+  // A white level of 0 stands for 1023
+  always_comb begin
+    if ((white_level != 10'd0) && (pixel > white_level)) begin
+      limited = white_level;
+    end else begin
+      limited = pixel;
+    end
+  end
+
+endmodule
--- a/rtl/dre_residual.sv
+++ b/rtl/dre_residual.sv
@@ -21,6 +21,10 @@
   input  logic        first_output_row,
   input  logic [7:0]  output_width,
 
+  // White level of the next stripe
+  input  logic        stripe_start,
+  input  logic [9:0]  pending_white,
+
   // Residual pixels
   input  logic        pixel_valid,
   input  logic [7:0]  pixel_x,
@@ -52,12 +56,37 @@
   assign skip_read_column  = lookahead_x + 7'd4;
 
   // ==========================================================================
+  // White level
+  // ==========================================================================
+
+  // The level loads when the next geometry is applied. That waits for
+  // output_idle, so every pixel of the ending stripe is already past sum_pixel.
+  logic [9:0] white_level;
+  logic       white_clk;
+
+  dre_clock_gate u_white_gate (
+    .clk       (clk),
+    .enable    (reset | stripe_start),
+    .scan_en   (scan_en),
+    .gated_clk (white_clk)
+  );
+
+  always_ff @(posedge white_clk) begin
+    if (reset) begin
+      white_level <= '0;
+    end else begin
+      white_level <= pending_white;
+    end
+  end
+
+  // ==========================================================================
   // Add and clamp
   // ==========================================================================
 
   logic [9:0]         skip_pixel;
   logic signed [11:0] restored;
   logic [9:0]         clamped;
+  logic [9:0]         limited;
   logic               sum_valid;
   logic               sum_last;
   logic               sum_user;
@@ -83,6 +112,12 @@
     end
   end
 
+  dre_white_clamp u_white_clamp (
+    .pixel       (clamped),
+    .white_level (white_level),
+    .limited     (limited)
+  );
+
   always_ff @(posedge clk) begin
     if (reset) begin
       sum_valid <= 1'b0;
@@ -101,7 +136,7 @@
   );
 
   always_ff @(posedge sum_clk) begin
-    sum_pixel <= clamped;
+    sum_pixel <= limited;
     sum_last  <= pixel_x == output_width - 8'd1;
     sum_user  <= first_output_row & (pixel_x == 8'd5);
   end
--- a/rtl/dre.sv
+++ b/rtl/dre.sv
@@ -82,6 +82,7 @@
   logic [13:0] rows_written;
   logic        stripe_start;
   logic        geometry_done;
+  logic [9:0]  pending_white;
   logic [13:0] schedules_done;
   logic        sequencer_idle;
   logic        output_idle;
@@ -192,6 +193,7 @@
     .rows_written        (rows_written),
     .stripe_start        (stripe_start),
     .geometry_done       (geometry_done),
+    .pending_white       (pending_white),
     .schedules_done      (schedules_done),
     .sequencer_idle      (sequencer_idle),
     .output_idle         (output_idle)
@@ -355,6 +357,8 @@
     .skip_slot         (skip_slot),
     .first_output_row  (first_output_row),
     .output_width      (output_width),
+    .stripe_start      (stripe_start),
+    .pending_white     (pending_white),
     .pixel_valid       (pixel_valid),
     .pixel_x           (pixel_x),
     .pixel_row_end     (pixel_row_end),
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -10,6 +10,7 @@
 rtl/dre_mac.sv
 rtl/dre_mac_array.sv
 rtl/dre_requant.sv
+rtl/dre_white_clamp.sv
 rtl/dre_residual.sv
 rtl/dre_stream_out.sv
 rtl/dre.sv
--- a/design.json
+++ b/design.json
@@ -13,6 +13,7 @@
     "rtl/dre_mac.sv",
     "rtl/dre_mac_array.sv",
     "rtl/dre_requant.sv",
+    "rtl/dre_white_clamp.sv",
     "rtl/dre_residual.sv",
     "rtl/dre_stream_out.sv",
     "rtl/dre.sv"
