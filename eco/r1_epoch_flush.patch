--- a/rtl/fifo_read.v
+++ b/rtl/fifo_read.v
@@ -52,8 +52,9 @@
     localparam [11:0] MIN_DELAY  = 12'd4;
 
     wire flush;
+    wire epoch_stale;
 
-    assign flush = !core_ready || read_stop;
+    assign flush = !core_ready || read_stop || epoch_stale;
 
     // descriptor receive
     // Only the parity bit of the line number is checked on this side.
@@ -88,6 +89,11 @@
     // and started again, long after its line start, so it is dropped.
     assign desc_current = desc_epoch == link_epoch;
 
+    // The core keeps writing through a pixel clock stop, so once the new
+    // epoch has crossed, the queue and the line in progress are stale. They
+    // stay flushed until the first descriptor of the new epoch arrives.
+    assign epoch_stale = desc_epoch != link_epoch;
+
     // write pointer synchronizers
     wire [10:0] pointer_gray;
     wire [10:0] pointer_binary;
@@ -276,7 +282,8 @@
         if (!rst_n) begin
             descriptor_dropped <= 1'b0;
         end else begin
-            descriptor_dropped <= desc_received && !read_stop && (entry_valid[queue_tail] || !desc_current);
+            descriptor_dropped <= (desc_received && !read_stop && (entry_valid[queue_tail] || !desc_current))
+                                  || (epoch_stale && core_ready && !read_stop && entry_valid != 4'd0);
         end
     end
 
