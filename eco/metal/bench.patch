--- a/tb/rda_model.sv
+++ b/tb/rda_model.sv
@@ -457,8 +457,8 @@
             return popcount16(entry.dies) >= 2 && (by_count(entry) || by_peak(entry));
         endfunction
 
-        // Report a merge that confirms its entry
-        function void check_report(entry_t source, entry_t result, binned_t record);
+        // Report a merge that confirms its entry, marking one held in the pool
+        function void check_report(entry_t source, entry_t result, binned_t record, bit pooled);
             logic [63:0] word;
             if (!confirmed(result) || confirmed(source))
                 return;
@@ -470,6 +470,7 @@
             word[35:20] = result.dies;
             word[19:12] = result.peak;
             word[11:2] = {result.low_x, result.low_y, result.ext_x, result.ext_y};
+            word[0] = pooled;
             out_words.push_back(word);
             out_last.push_back(1'b0);
             reports++;
@@ -490,7 +491,7 @@
                 result = merged(head, record);
                 buckets[record.bank][record.bucket] = result;
                 merges_bucket++;
-                check_report(head, result, record);
+                check_report(head, result, record, 1'b0);
                 return;
             end
             if (head.dies == 16'd0) begin
@@ -511,7 +512,7 @@
                     result = merged(entry, record);
                     pool[link] = result;
                     merges_pool++;
-                    check_report(entry, result, record);
+                    check_report(entry, result, record, 1'b1);
                     return;
                 end
                 link_valid = entry.link_valid;
@@ -666,6 +667,7 @@
         rda_epoch epochs [$];
         string    error;
         int       received_reports;
+        int       received_pooled;
         int       received_summaries;
         int       expected_reports;
         int       expected_summaries;
@@ -748,6 +750,8 @@
                 epoch = epochs[0];
                 if (!last && epoch.take(word)) begin
                     received_reports++;
+                    if (word[0])
+                        received_pooled++;
                     return 1;
                 end
                 if (last && epoch.closed && epoch.has_summary && epoch.summary == word) begin
--- a/tb/zaffre_rda_tb.sv
+++ b/tb/zaffre_rda_tb.sv
@@ -163,6 +163,7 @@
     longint      first_transfer_edge = -1;
     longint      received_words = 0;
     bit          stream_cut = 0;
+    logic [15:0] last_dropped = '0;
 
     initial begin
         model = new();
@@ -440,9 +441,11 @@
                         first_transfer_edge = rpt_cycle;
                     if (!board.receive(rpt_tdata, rpt_tlast))
                         fail(board.error);
-                    if (rpt_tlast === 1'b1)
+                    if (rpt_tlast === 1'b1) begin
+                        last_dropped = rpt_tdata[15:0];
                         $display("[%0t] %s: summary with %0d dropped after %0d reports", $time, test_name,
                                  rpt_tdata[15:0], board.received_reports);
+                    end
                 end
                 stall_previous = rpt_tvalid === 1'b1 && rpt_tready !== 1'b1;
                 data_previous = rpt_tdata;
@@ -642,6 +645,8 @@
         $display("[%0t] %s: model %s", $time, test_name, model.statistics());
         $display("[%0t] %s: stream %0d reports and %0d summaries checked, %0d core cycles",
                  $time, test_name, board.received_reports, board.received_summaries, core_cycle);
+        $display("[%0t] %s: reports: %0d from buckets, %0d pooled", $time, test_name,
+                 board.received_reports - board.received_pooled, board.received_pooled);
         report_lanes();
     endtask
 
@@ -1415,7 +1420,14 @@
         settle();
         $display("[%0t] chain: filling the %0d free pool entries", $time, POOL_ENTRIES - model.pool_used);
         fill_pool(20, 80000);
-        pass_test();
+        finish_test();
+
+        // Check that the stream held entries from buckets and from the pool
+        if (board.received_pooled == 0 || board.received_pooled == board.received_reports)
+            fail($sformatf("%0d of %0d reports pooled, both kinds expected", board.received_pooled,
+                           board.received_reports));
+        $display("BENCH PASS");
+        $finish;
     endtask
 
     // More chained defects in one bank than the pool holds
@@ -1638,7 +1650,14 @@
             wait_lanes_empty(400000);
             $display("[%0t] pool_full: %0d drops took %0d cycles", $time, count, core_cycle - start_edge);
         end
-        pass_test();
+        finish_test();
+
+        // Check that the last summary carried an odd drop count, since bit 0 of the summary word
+        // shares its register with the pooled bit of a report word
+        if (!last_dropped[0])
+            fail($sformatf("last summary has %0d dropped, an odd count expected", last_dropped));
+        $display("BENCH PASS");
+        $finish;
     endtask
 
     // Configuration that waits for a flush, and flushes amid traffic
Only in b/tb: zaffre_rda_tb.sv.orig
