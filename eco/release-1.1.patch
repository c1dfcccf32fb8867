diff --git a/rtl/deskew.v b/rtl/deskew.v
index e7becf1..449fee7 100644
--- a/rtl/deskew.v
+++ b/rtl/deskew.v
@@ -88,17 +88,20 @@ module deskew (
     // starts joining within 6 sets of a marker set.
     reg  [3:0] marker_distance;
     reg        released;
+    reg        marker_was_missing;
     wire [3:0] distance_low   = (lane_distance[3:0] < lane_distance[7:4]) ? lane_distance[3:0] : lane_distance[7:4];
     wire [3:0] distance_high  = (lane_distance[11:8] < lane_distance[15:12]) ? lane_distance[11:8] : lane_distance[15:12];
     wire [3:0] distance_least = (distance_low < distance_high) ? distance_low : distance_high;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            marker_distance <= 4'd0;
-            released        <= 1'b0;
+            marker_distance    <= 4'd0;
+            released           <= 1'b0;
+            marker_was_missing <= 1'b0;
         end else begin
-            marker_distance <= distance_least;
-            released        <= release_set;
+            marker_distance    <= distance_least;
+            released           <= release_set;
+            marker_was_missing <= marker_missing;
         end
     end
 
@@ -150,6 +153,11 @@ module deskew (
             wire stray      = joining_live && at_level && marker_missing;
             wire join_ready = at_level ? !marker_missing : catching_up;
 
+            // A joining lane whose aligned lanes were all lost while none of them held a marker is
+            // dropped. Its catch-up may then have released sets from its own marker set on, which
+            // would leave a second time if it took their place.
+            wire orphan = joining_live && !any_settled && marker_was_missing;
+
             assign lane_settled[lane]         = (state == ALIGNED);
             assign lane_live[lane]            = aligned_live;
             assign lane_trigger[lane]         = (aligned_live && at_level) || (joining_live && join_ready);
@@ -171,7 +179,7 @@ module deskew (
             wire pop          = take;
 
             assign lane_take[lane]            = take;
-            assign lane_lost[lane]            = (aligned && broken) || runs_dry || overrun || stray;
+            assign lane_lost[lane]            = (aligned && broken) || runs_dry || overrun || stray || orphan;
             assign head_valid[lane]           = head[15];
             assign head_sample[14*lane +: 14] = head[13:0];
 
@@ -220,7 +228,7 @@ module deskew (
                     count         <= 5'd0;
                     write_pointer <= 4'd0;
                     read_pointer  <= 4'd0;
-                end else if (flush) begin
+                end else if (flush || orphan) begin
                     state        <= UNALIGNED;
                     count        <= 5'd0;
                     read_pointer <= write_pointer;
