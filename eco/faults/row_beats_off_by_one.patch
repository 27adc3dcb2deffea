deliberate test bug: row_beats starts at 1 after each status beat

--- a/build/eco1/src/rtl/top/vr_collector.v
+++ b/build/eco1/src/rtl/top/vr_collector.v
@@ -224,7 +224,7 @@
       // one's tile, because no lane passes a row of a later tile before
       // then. A tile has at most 16,384 row beats, so 15 bits never wrap.
       if (status_write) begin
-        row_beats <= 15'd0;
+        row_beats <= 15'd1;
       end else if (row_write) begin
         row_beats <= row_beats + 15'd1;
       end
