diff --git a/rtl/warp_seq.v b/rtl/warp_seq.v
index 9eb6752..b542494 100644
--- a/rtl/warp_seq.v
+++ b/rtl/warp_seq.v
@@ -264,7 +264,8 @@ module warp_seq (
     reg  [11:0] line_sync_count;
     reg  [11:0] lines_left;
 
-    assign ev_underflow = line_sync_new
+    // A sync_line in the cycle of a sync_frame is checked for the old frame.
+    assign ev_underflow = line_sync_seen
                         & cfg_enable
                         & (line_sync_count < act_panel_height)
                         & (frame_request | (lines_left <= line_sync_count));
