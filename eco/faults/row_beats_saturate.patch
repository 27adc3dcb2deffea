deliberate test bug: row_beats saturates at 16,383

--- a/build/eco1/src/rtl/top/vr_collector.v
+++ b/build/eco1/src/rtl/top/vr_collector.v
@@ -225,7 +225,7 @@
       // then. A tile has at most 16,384 row beats, so 15 bits never wrap.
       if (status_write) begin
         row_beats <= 15'd0;
-      end else if (row_write) begin
+      end else if (row_write & ~&row_beats[13:0]) begin
         row_beats <= row_beats + 15'd1;
       end
     end
