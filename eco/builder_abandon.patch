diff --git a/rtl/pbc_builder.sv b/rtl/pbc_builder.sv
index adf26e3..3eda343 100644
--- a/rtl/pbc_builder.sv
+++ b/rtl/pbc_builder.sv
@@ -113,8 +113,8 @@ module pbc_builder
   logic [5:0] tile3;
   logic       kill;
 
-  // The sums run to their end, so that the histogram registers never hold a
-  // mix of two builds.
+  // SUMS and RESULTS read no memory and run to their end. An abandoned build
+  // then goes idle without taking in its results.
   assign kill = abandon & (state != SUMS) & (state != RESULTS);
 
   always_ff @(posedge build_clock or negedge rst_n) begin
@@ -328,17 +328,27 @@ module pbc_builder
   end
 
   // RESULTS
+  // Bins 16 to 1 collect in a staging register, and HISTOGRAM and HOT_BIN
+  // take them only in the cycle that the build ends, since an abandon can
+  // come in any cycle of the stream.
+  logic [14*(BINS-1)-1:0] staged_histogram;
+  logic                   results_end;
+
+  assign results_end = (state == RESULTS) & bin0 & ~abandon;
+
+  always_ff @(posedge build_clock) begin
+    if (state == RESULTS && total_valid) begin
+      staged_histogram <= {staged_histogram[14*(BINS-2)-1:0], bin_total};
+    end
+  end
+
   always_ff @(posedge build_clock or negedge rst_n) begin
     if (!rst_n) begin
       hot_bin <= 5'd0;
       histogram <= '0;
-    end else if (state == RESULTS) begin
-      if (total_valid) begin
-        histogram <= {histogram[14*(BINS-1)-1:0], bin_total};
-      end else if (bin0) begin
-        histogram <= {histogram[14*(BINS-1)-1:0], 14'd8192 - suffix};
-        hot_bin <= build_hot_bin;
-      end
+    end else if (results_end) begin
+      histogram <= {staged_histogram, 14'd8192 - suffix};
+      hot_bin <= build_hot_bin;
     end
   end
 
@@ -346,7 +356,7 @@ module pbc_builder
     if (!rst_n) begin
       build_done <= 1'b0;
     end else begin
-      build_done <= (state == RESULTS) & bin0 & ~abandon;
+      build_done <= results_end;
     end
   end
 
