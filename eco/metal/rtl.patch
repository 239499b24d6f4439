--- a/rtl/rda_report_mux.v
+++ b/rtl/rda_report_mux.v
@@ -133,7 +133,9 @@
     wire [8:0]  index = chosen_bucket ^ mix;
     wire [12:0] cell_y = {chosen_key[16:8], index[8:5]};
     wire [12:0] cell_x = {chosen_key[7:0], index[4:0]};
-    wire [63:0] report_word = {chosen_reason, cell_y, cell_x, chosen_dies, chosen_peak, chosen_box, 2'b00};
+    // Mark an entry held in the overflow pool, the last source
+    wire        pooled = pop[SOURCES-1];
+    wire [63:0] report_word = {chosen_reason, cell_y, cell_x, chosen_dies, chosen_peak, chosen_box, 1'b0, pooled};
     wire [63:0] summary_word = {48'b0, summary_dropped};
 
     // The bank half of the seed plays no part in the inverse
