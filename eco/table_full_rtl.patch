diff -ru a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -40,7 +40,7 @@
   input  logic [31:0] stat_data
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4353_4C31;
+  localparam logic [31:0] ID_VALUE = 32'h4353_4C32;
   localparam logic [35:0] WEIGHTS_RESET = 36'h1_1111_1111;
   localparam logic [8:0] MIN_COUNT_RESET = 9'd2;
   localparam logic [15:0] DET_MIN_RESET = 16'h0010;
diff -ru a/rtl/csl.sv b/rtl/csl.sv
--- a/rtl/csl.sv
+++ b/rtl/csl.sv
@@ -149,6 +149,7 @@
   logic [7:0]             marker_window;
   logic [9:0]             marker_tracks;
   drop_reason_t           marker_drop;
+  logic                   marker_full;
 
   refit_drain #(
     .ENGINES(ENGINES)
@@ -171,7 +172,8 @@
     .marker_valid(marker_valid),
     .marker_window(marker_window),
     .marker_tracks(marker_tracks),
-    .marker_drop(marker_drop)
+    .marker_drop(marker_drop),
+    .marker_full(marker_full)
   );
 
   // Engines
@@ -208,6 +210,7 @@
     .marker_window(marker_window),
     .marker_tracks(marker_tracks),
     .marker_drop(marker_drop),
+    .marker_full(marker_full),
     .marker_ready(marker_ready),
     .trk_ready(trk_ready),
     .trk_valid(trk_valid),
diff -ru a/rtl/refit_drain.sv b/rtl/refit_drain.sv
--- a/rtl/refit_drain.sv
+++ b/rtl/refit_drain.sv
@@ -29,7 +29,8 @@
   output logic                   marker_valid,
   output logic [7:0]             marker_window,
   output logic [9:0]             marker_tracks,
-  output drop_reason_t           marker_drop
+  output drop_reason_t           marker_drop,
+  output logic                   marker_full
 );
 
   // A bound window and at most one run of dropped windows around each of the two tables
@@ -272,6 +273,9 @@
   assign marker_window = head.record.window + repeat_index[7:0];
   assign marker_tracks = head_dropped ? 10'd0 : tracks;
   assign marker_drop = head.record.drop;
+  // A table holds at most 512 candidates, and a dropped window's count is 0, so bit 9 alone
+  // tells a bound window whose table filled.
+  assign marker_full = head.record.cand_count[9];
   assign pops = marker_valid && marker_ready && !(head_dropped && repeat_index + 16'd1 != head.repeats)
                 && !(merges && queue_last == queue_head);
 
diff -ru a/rtl/trk_out.sv b/rtl/trk_out.sv
--- a/rtl/trk_out.sv
+++ b/rtl/trk_out.sv
@@ -17,6 +17,7 @@
   input  logic [7:0]            marker_window,
   input  logic [9:0]            marker_tracks,
   input  drop_reason_t          marker_drop,
+  input  logic                  marker_full,
   output logic                  marker_ready,
   input  logic                  trk_ready,
   output logic                  trk_valid,
@@ -37,6 +38,7 @@
 
   // Marker queue
   marker_t                         markers [MARKER_DEPTH];
+  logic [MARKER_DEPTH-1:0]         markers_full;
   logic [$clog2(MARKER_DEPTH):0]   marker_count;
   logic [$clog2(MARKER_DEPTH)-1:0] marker_head;
   logic [$clog2(MARKER_DEPTH)-1:0] marker_tail;
@@ -71,6 +73,7 @@
       markers[marker_tail].window <= marker_window;
       markers[marker_tail].tracks <= marker_tracks;
       markers[marker_tail].drop <= marker_drop;
+      markers_full[marker_tail] <= marker_full;
     end
   end
 
@@ -104,7 +107,7 @@
   end
 
   assign source_valid = marker_due || rotation_valid;
-  assign source_data = marker_due ? {head.window, head.tracks, head.drop, 44'd0} : rotation_track;
+  assign source_data = marker_due ? {head.window, head.tracks, head.drop, markers_full[marker_head], 43'd0} : rotation_track;
   assign takes = source_valid && pipe_ready;
   assign takes_track = takes && !marker_due;
   assign marker_pops = takes && marker_due;
