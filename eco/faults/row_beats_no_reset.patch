deliberate test bug: row_beats keeps its count through a reset

--- a/build/eco1/src/rtl/top/vr_collector.v
+++ b/build/eco1/src/rtl/top/vr_collector.v
@@ -212,7 +212,6 @@
       row_first    <= 1'b0;
       status_write <= 1'b0;
       status_entry <= 2'd0;
-      row_beats    <= 15'd0;
     end else begin
       row_write    <= grant_row;
       row_first    <= grant_row & ~grant_half;
