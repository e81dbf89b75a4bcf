--- a/rtl/level_measure.v
+++ b/rtl/level_measure.v
@@ -305,7 +305,7 @@
         end else begin
             sync_type_last <= sync_type;
             update4        <= update3;
-            if (!clamp_on || sync_type == 2'd0) begin
+            if (!clamp_on || !sync_on_video) begin
                 offset <= 33'd0;
             end else if (update3 && settled) begin
                 offset <= {offset_new2, offset_new1, offset_new0};
