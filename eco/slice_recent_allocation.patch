--- a/rtl/slice/iwa_slice.sv
+++ b/rtl/slice/iwa_slice.sv
@@ -321,8 +321,28 @@
   logic [ENTRY_W-1:0]        s3_entry;
   logic                      s3_gen;
 
+  // The home agent's later stepping posts a notice a cycle later, so a miss
+  // in a set that took an allocation at the edge before goes coherent too.
+  logic                      recent_alloc;
+  logic [SET_W-1:0]          recent_set;
+  logic                      recent_match;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      recent_alloc <= 1'b0;
+    end else begin
+      recent_alloc <= ntc_in_valid && ntc_in_alloc;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    recent_set <= ntc_in_line[SET_W-1:0];
+  end
+
+  assign recent_match = recent_alloc && recent_set == s2_line[SET_W-1:0];
+
   // a notice that arrived at the last edge is not yet in the precomputed match
-  assign decide_coherent = s2_coherent || arriving_match || tracker_full;
+  assign decide_coherent = s2_coherent || arriving_match || tracker_full || recent_match;
 
   iwa_slice_conflict #(
     .ENTRIES       (CT_ENTRIES),
