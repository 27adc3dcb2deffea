ECO 1: row_beats counter in the collector, in status beat bits [127:112]

diff --git a/rtl/top/vr_collector.v b/rtl/top/vr_collector.v
index 0284bd3d25309f8ef9ce0f163192843a9caaf3a9..2a20ccd69ee673470cf3e43d70262544d44ddbc4 100644
--- a/rtl/top/vr_collector.v
+++ b/rtl/top/vr_collector.v
@@ -195,6 +195,7 @@ module vr_collector (
   reg        row_write;
   reg        row_first;
   reg        status_write;
+  reg [14:0] row_beats;
 
   wire [15:0] select_next;
 
@@ -211,6 +212,7 @@ module vr_collector (
       row_first    <= 1'b0;
       status_write <= 1'b0;
       status_entry <= 2'd0;
+      row_beats    <= 15'd0;
     end else begin
       row_write    <= grant_row;
       row_first    <= grant_row & ~grant_half;
@@ -218,6 +220,14 @@ module vr_collector (
       if (status_write) begin
         status_entry <= status_entry + 2'd1;
       end
+      // The rows written since the last status beat all belong to the next
+      // one's tile, because no lane passes a row of a later tile before
+      // then. A tile has at most 16,384 row beats, so 15 bits never wrap.
+      if (status_write) begin
+        row_beats <= 15'd0;
+      end else if (row_write) begin
+        row_beats <= row_beats + 15'd1;
+      end
     end
   end
 
@@ -265,7 +275,8 @@ module vr_collector (
     end
   endgenerate
 
-  wire [127:0] status_data = {16'd0,
+  wire [127:0] status_data = {1'b0,
+                              row_beats,
                               status_tile_cycles,
                               status_broadcast_cycles,
                               status_edges,
