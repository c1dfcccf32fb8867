diff --git a/model/kangtega_model_pkg.sv b/model/kangtega_model_pkg.sv
index 90641d3..54b931e 100644
--- a/model/kangtega_model_pkg.sv
+++ b/model/kangtega_model_pkg.sv
@@ -266,6 +266,18 @@ package kangtega_model_pkg;
       return result;
     endfunction
 
+    // start of the first stop or reset of a lane at or after a board time
+    function real next_outage(int lane, real after);
+      real result = 1.0e9;
+      foreach (windows[index]) begin
+        if ((windows[index].kind == WINDOW_CORE_RESET || windows[index].lane == lane) &&
+            windows[index].start >= after && windows[index].start < result) begin
+          result = windows[index].start;
+        end
+      end
+      return result;
+    endfunction
+
     function int earliest_skew();
       int result = skew[0];
       foreach (skew[lane]) if (skew[lane] < result) result = skew[lane];
@@ -427,6 +439,7 @@ package kangtega_model_pkg;
     bit        lane_quiet[LANES];
     bit        lane_quiet_unsure[LANES];
     int        lane_order[LANES];
+    real       left_aligned[LANES];
 
     // position generator
     bit        vector_active;
@@ -586,6 +599,7 @@ package kangtega_model_pkg;
         lane_state[lane] = UNALIGNED;
         lane_quiet[lane] = 1'b1;
         lane_quiet_unsure[lane] = 1'b0;
+        left_aligned[lane] = -1.0e9;
       end
       vector_active = 1'b0;
       toggle = 1'b0;
@@ -721,8 +735,14 @@ package kangtega_model_pkg;
         values[lane] = word[lane][13:0];
       end
 
-      // lanes that leave
+      // Lanes that leave. Deskew drops a stopped lane about 3.7 samples after the edge of its first
+      // missing word, and a lane in reset about 2.2 samples after it.
       foreach (delivery[lane]) begin
+        if (lane_state[lane] == ALIGNED && delivery[lane] == LANE_STOPPED) begin
+          left_aligned[lane] = board.edge_time(lane, sample) + 3.7;
+        end else if (lane_state[lane] == ALIGNED && delivery[lane] == LANE_IN_RESET) begin
+          left_aligned[lane] = board.edge_time(lane, sample) + 2.2;
+        end
         if (delivery[lane] == LANE_STOPPED) begin
           lane_lost(lane, board.edge_time(lane, sample) + 2.0, 1'b1);
         end else if (delivery[lane] == LANE_IN_RESET) begin
@@ -740,7 +760,14 @@ package kangtega_model_pkg;
           if (board.skew[lane] < lowest) lowest = board.skew[lane];
           if (board.skew[lane] > highest) highest = board.skew[lane];
           if (marker[lane] && delivery[lane] == LANE_DELIVERED) marker_shown = 1'b1;
-          if (marker[lane] && delivery[lane] == LANE_UNSURE) marker_maybe = 1'b1;
+          if (marker[lane] && delivery[lane] == LANE_UNSURE) begin
+            // a marker word more than 4 samples ahead of the lane's outage is held in deskew,
+            // although it may never reach a set
+            real edge_at;
+            edge_at = board.edge_time(lane, sample);
+            if (board.next_outage(lane, edge_at - 20.0) > edge_at + 4.0) marker_shown = 1'b1;
+            else marker_maybe = 1'b1;
+          end
         end
       end
       foreach (lane_order[rank]) begin
@@ -748,22 +775,57 @@ package kangtega_model_pkg;
         lane = lane_order[rank];
         if (lane_state[lane] != ALIGNED && marker[lane] &&
             (delivery[lane] == LANE_DELIVERED || delivery[lane] == LANE_UNSURE)) begin
-          int new_lowest;
-          int new_highest;
-          new_lowest = (board.skew[lane] < lowest) ? board.skew[lane] : lowest;
-          new_highest = (board.skew[lane] > highest) ? board.skew[lane] : highest;
+          int  new_lowest;
+          int  new_highest;
+          real marker_at;
+          real dropped_at;
+          real orphan_at;
+          bit  aligned_at_marker;
+          marker_at = board.edge_time(lane, sample);
+          aligned_at_marker = (lowest != 1000);
+          new_lowest = lowest;
+          new_highest = highest;
+
+          // An aligned lane lost after this marker reached deskew, about 3 samples after its edge,
+          // still made this lane JOINING, but it never shows the marker. The lane is dropped when
+          // the last such lane is lost, or at 14 entries if that comes first.
+          orphan_at = -1.0e9;
+          foreach (delivery[other]) begin
+            real lost_at;
+            if (other == lane) continue;
+            if (lane_state[other] == ALIGNED) begin
+              lost_at = board.next_outage(other, marker_at) + 3.0;
+            end else if (left_aligned[other] > marker_at + 2.3) begin
+              if (left_aligned[other] < marker_at + 3.7 && !marker_shown) begin
+                note($sformatf("lane %0d lost within a sample of lane %0d's marker %0d", other, lane, sample));
+              end
+              if (left_aligned[other] <= marker_at + 3.0) continue;
+              lost_at = left_aligned[other];
+              aligned_at_marker = 1'b1;
+              if (board.skew[other] < new_lowest) new_lowest = board.skew[other];
+              if (board.skew[other] > new_highest) new_highest = board.skew[other];
+            end else begin
+              continue;
+            end
+            if (lost_at > orphan_at) orphan_at = lost_at;
+          end
+
+          if (board.skew[lane] < new_lowest) new_lowest = board.skew[lane];
+          if (board.skew[lane] > new_highest) new_highest = board.skew[lane];
           if (new_highest - new_lowest <= 12) begin
-            if (lowest != 1000 && !marker_shown) begin
-              // With no aligned lane showing the marker the joining lane fills to 14 entries and
-              // is dropped there, so it waits for its next marker and counts one lost lane.
-              log_event(COUNT_LOST, board.edge_time(lane, sample + 13) + 2.0,
+            if (aligned_at_marker && !marker_shown) begin
+              // With no aligned lane showing the marker the joining lane is dropped, so it waits
+              // for its next marker and counts one lost lane.
+              dropped_at = board.edge_time(lane, sample + 13) + 2.0;
+              if (orphan_at < dropped_at) dropped_at = orphan_at;
+              log_event(COUNT_LOST, dropped_at,
                         lane_state[lane] == UNALIGNED && delivery[lane] == LANE_DELIVERED &&
                         !lane_quiet_unsure[lane] && !marker_maybe);
               lane_state[lane] = marker_maybe ? MAYBE_ALIGNED : UNALIGNED;
             end else if (delivery[lane] == LANE_DELIVERED && !lane_quiet_unsure[lane]) begin
               lane_state[lane] = ALIGNED;
-              lowest = new_lowest;
-              highest = new_highest;
+              if (board.skew[lane] < lowest) lowest = board.skew[lane];
+              if (board.skew[lane] > highest) highest = board.skew[lane];
               marker_shown = 1'b1;
             end else begin
               lane_state[lane] = MAYBE_ALIGNED;
diff --git a/rtl/deskew.v b/rtl/deskew.v
index e7becf1..93ffceb 100644
--- a/rtl/deskew.v
+++ b/rtl/deskew.v
@@ -23,6 +23,7 @@ module deskew (
     localparam [3:0] SILENCE_LIMIT = 4'd4;
     localparam [3:0] STALE_SETS    = 4'd6;
     localparam [3:0] POSITION_FAR  = 4'd15;
+    localparam [5:0] REFUSE_CYCLES = 6'd40;
 
     localparam [9:0] TIMEBASE_STEP   = 10'd16;
     localparam [9:0] TIMEBASE_PERIOD = 10'd47;
@@ -66,6 +67,7 @@ module deskew (
     wire [3:0]  lane_settled;
     wire [3:0]  lane_live;
     wire [3:0]  lane_holds_marker;
+    wire [3:0]  lane_joining;
     wire [3:0]  lane_trigger;
     wire [3:0]  lane_marker;
     wire [3:0]  lane_take;
@@ -88,17 +90,43 @@ module deskew (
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
+        end
+    end
+
+    // A catch-up that released sets while no aligned lane held a marker may have reached into the
+    // joining lane's marker set. If every aligned lane is then lost, a lane that aligned alone at
+    // that same marker would release those sets again, so first markers are refused for 40 cycles,
+    // 13 sample periods and a margin, and each refused marker counts as a lost lane.
+    reg        early_risk;
+    reg  [5:0] refuse_count;
+    wire       refuse_start = !any_settled && marker_was_missing && early_risk;
+    wire       refusing     = refuse_start || (refuse_count != 6'd0);
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            early_risk   <= 1'b0;
+            refuse_count <= 6'd0;
+        end else begin
+            early_risk <= |lane_joining && (early_risk || (released && marker_was_missing));
+            if (refuse_start) begin
+                refuse_count <= REFUSE_CYCLES;
+            end else if (refuse_count != 6'd0) begin
+                refuse_count <= refuse_count - 6'd1;
+            end
         end
     end
 
@@ -150,7 +178,15 @@ module deskew (
             wire stray      = joining_live && at_level && marker_missing;
             wire join_ready = at_level ? !marker_missing : catching_up;
 
+            // A joining lane whose aligned lanes were all lost while none of them held a marker is
+            // dropped. Its catch-up may then have released sets from its own marker set on, which
+            // would leave a second time if it took their place.
+            wire orphan = joining_live && !any_settled && marker_was_missing;
+
+            wire refused = unaligned && fresh && in_valid[lane] && in_good[lane] && in_marker[lane] && refusing;
+
             assign lane_settled[lane]         = (state == ALIGNED);
+            assign lane_joining[lane]         = (state == JOINING);
             assign lane_live[lane]            = aligned_live;
             assign lane_trigger[lane]         = (aligned_live && at_level) || (joining_live && join_ready);
             assign lane_marker[lane]          = aligned_live && has_head && head[15] && head[14];
@@ -171,7 +207,7 @@ module deskew (
             wire pop          = take;
 
             assign lane_take[lane]            = take;
-            assign lane_lost[lane]            = (aligned && broken) || runs_dry || overrun || stray;
+            assign lane_lost[lane]            = (aligned && broken) || runs_dry || overrun || stray || orphan || refused;
             assign head_valid[lane]           = head[15];
             assign head_sample[14*lane +: 14] = head[13:0];
 
@@ -220,7 +256,7 @@ module deskew (
                     count         <= 5'd0;
                     write_pointer <= 4'd0;
                     read_pointer  <= 4'd0;
-                end else if (flush) begin
+                end else if (flush || orphan || refused) begin
                     state        <= UNALIGNED;
                     count        <= 5'd0;
                     read_pointer <= write_pointer;
diff --git a/tb/kangtega_mpm_tb.sv b/tb/kangtega_mpm_tb.sv
index af2b42a..b582a1c 100644
--- a/tb/kangtega_mpm_tb.sv
+++ b/tb/kangtega_mpm_tb.sv
@@ -1860,14 +1860,17 @@ module kangtega_mpm_tb;
     compare_words(model);
   endtask
 
-  // a lane rejoining 6 samples ahead while every aligned lane has bad parity on that frame's marker
+  // a lane rejoining ahead of aligned lanes that have bad parity on its marker or are lost
 
   int joining_lane = 1;
 
   typedef struct {
     longint   marker;
     bit [3:0] aligned;
+    bit [3:0] stopped;
+    real      stopped_at;
     real      dropped_at;
+    bit       joins;
   } marker_loss_t;
 
   marker_loss_t marker_losses[$];
@@ -1904,6 +1907,8 @@ module kangtega_mpm_tb;
     string lanes;
     lanes = "";
     for (int lane = 0; lane < LANES; lane++) if (item.aligned[lane]) lanes = {lanes, $sformatf(" %0d", lane)};
+    if (item.stopped != 0) lanes = {lanes, " whose clocks stop"};
+    if (item.joins) lanes = {lanes, " after its good marker"};
     return $sformatf("lane %0d joining at marker %0d with aligned lanes%s", joining_lane, item.marker, lanes);
   endfunction
 
@@ -2009,7 +2014,7 @@ module kangtega_mpm_tb;
           if (instant < item.marker || instant >= item.marker + 2 * board.frame_length) continue;
           got_count = pixel_count(observed.beats[pixel], joining_lane);
           got_sum = pixel_sum(observed.beats[pixel], joining_lane);
-          if (instant < item.marker + board.frame_length) begin
+          if (instant < item.marker + board.frame_length && !item.joins) begin
             dropped_frame++;
             if (got_count != 0) begin
               present++;
@@ -2024,24 +2029,29 @@ module kangtega_mpm_tb;
           end
         end
       end
-      if (dropped_frame == 0 || next_frame == 0) begin
+      if ((dropped_frame == 0 && !item.joins) || next_frame == 0) begin
         fail($sformatf("%s: its two frames reached no pixel, so the drop went unchecked", loss_name(item)));
       end
       if (present != 0) begin
         fail($sformatf("%s: %0d of its samples in the frame of the bad marker reached image %0d, the first set %s",
                        loss_name(item), present, joining_lane, set_name(first_present, item.marker)));
       end
-      if (missing != 0) begin
+      if (missing != 0 && item.joins) begin
+        fail($sformatf("%s: %0d of its samples from its marker on are missing or wrong in image %0d, the first set %s",
+                       loss_name(item), missing, joining_lane, set_name(first_missing, item.marker)));
+      end else if (missing != 0) begin
         fail($sformatf("%s: %0d of its samples after its next marker are missing or wrong in image %0d, the first set %s",
                        loss_name(item), missing, joining_lane, set_name(first_missing, item.marker + board.frame_length)));
       end
-      if (present == 0 && missing == 0) begin
+      if (missing == 0 && item.joins) begin
+        $display("%s: present for %0d sets from its marker", loss_name(item), next_frame);
+      end else if (present == 0 && missing == 0) begin
         $display("%s: absent for %0d sets, present again for %0d from its next marker", loss_name(item), dropped_frame,
                  next_frame);
       end
     end
 
-    // one lost lane and each bad marker word in the trailer after the drop
+    // one lost lane, each stopped lane and each bad marker word in the trailer after the drop
     foreach (observed_tiles[index]) begin
       real begin_at;
       real finish;
@@ -2065,8 +2075,17 @@ module kangtega_mpm_tb;
           fail($sformatf("%s: a trailer falls within 10 samples of the drop, so its counters are not decisive",
                          loss_name(item)));
         end
-        if (item.dropped_at >= begin_at && item.dropped_at < finish) lost_expected++;
-        if (marker_at >= begin_at && marker_at < finish) parity_in_tile += $countones(item.aligned);
+        if (!item.joins && item.dropped_at >= begin_at && item.dropped_at < finish) lost_expected++;
+        if (item.stopped != 0 && item.stopped_at >= begin_at && item.stopped_at < finish) begin
+          lost_expected += $countones(item.stopped);
+        end
+        if (!item.joins && marker_at >= begin_at && marker_at < finish) begin
+          for (int lane = 0; lane < LANES; lane++) begin
+            if (item.aligned[lane] && !(item.stopped[lane] && item.stopped_at <= board.edge_time(lane, item.marker))) begin
+              parity_in_tile++;
+            end
+          end
+        end
       end
       lost = trailer_counter(observed_tiles[index].trailer, COUNT_LOST);
       parity = trailer_counter(observed_tiles[index].trailer, COUNT_PARITY);
@@ -2082,6 +2101,38 @@ module kangtega_mpm_tb;
     end
   endfunction
 
+  // From its marker on the joining lane catches up one set per word of the aligned lanes, up to
+  // its marker set, d sets for aligned lanes d samples behind. With the marker bad in every one
+  // of them it runs on past its marker set, until it would hold 14 entries after 12 such words.
+  // The timebase then issues the ticks owed since the last release, so the tags after the lanes
+  // rejoin are off by those sets less d, give or take one: early when the lanes stop before the
+  // catch-up is done, late when it has run past the marker set.
+  function automatic void check_loss_slip(marker_loss_t item, int slip);
+    int latest;
+    int lead;
+    int words;
+    int expected;
+    latest = joining_lane;
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (item.stopped[lane] && board.skew[lane] > board.skew[latest]) latest = lane;
+    end
+    lead = board.skew[latest] - board.skew[joining_lane];
+    words = 0;
+    for (longint sample = item.marker - 16; sample < item.marker + 16; sample++) begin
+      real edge_at;
+      edge_at = board.edge_time(latest, sample);
+      if (edge_at >= board.edge_time(joining_lane, item.marker) && edge_at < item.stopped_at - 1.05) words++;
+    end
+    expected = item.joins ? lead : 12;
+    if (words < expected) expected = words;
+    expected -= lead;
+    if (slip == 1000) return;
+    $display("%s: caught up %0d sets, tags after the rejoin %0d sets off", loss_name(item), expected + lead, slip);
+    if (slip < expected - 1 || slip > expected + 1) begin
+      fail($sformatf("%s: tags after the rejoin are %0d sets off, expected %0d +- 1", loss_name(item), slip, expected));
+    end
+  endfunction
+
   task automatic test_marker_parity();
     int       base[LANES];
     int       span[LANES];
@@ -2092,13 +2143,17 @@ module kangtega_mpm_tb;
     longint   marker;
     bit [3:0] joiner;
     bit [3:0] others;
+    int       dropped_slip;
+    int       joined_slip;
     mpm_model model;
 
-    // the other lanes 6 samples behind the joining one, all at one phase
+    // The other lanes are 1 sample behind the joining one, all at one phase. A catch-up on a bad
+    // marker runs up to 12 - d sets past the marker set, so this lead puts the most sets at stake
+    // when the aligned lanes are lost at the third marker.
     joiner = 4'b0001 << joining_lane;
     if (joining_lane < 1 || joining_lane >= LANES) fail($sformatf("joining lane %0d is not one of lanes 1 to 3", joining_lane));
     others = ~joiner & 4'b1110;
-    foreach (board.skew[lane]) board.skew[lane] = (lane == joining_lane) ? 0 : 6;
+    foreach (board.skew[lane]) board.skew[lane] = (lane == joining_lane) ? 0 : 1;
     foreach (board.phase[lane]) board.phase[lane] = 0.7;
     base = '{1000, 1000, 4000, 8000};
     span = '{15000, 15000, 1, 1};
@@ -2117,7 +2172,7 @@ module kangtega_mpm_tb;
 
     origin = board_now();
     first = -1;
-    for (int tile = 0; tile < 3; tile++) begin
+    for (int tile = 0; tile < 4; tile++) begin
       int word_number;
       word_number = scan_every_pixel(tile + 1, 2000 + 100 * tile, 3000, tile, 1'b1);
       if (first < 0) first = word_number;
@@ -2125,27 +2180,51 @@ module kangtega_mpm_tb;
     void'(send_close());
 
     // Lane 0 is the only aligned lane at the first marker, the other two being held in reset
-    // across it, and all three are aligned at the second. Each aligned lane's marker word has
-    // bad parity. The joining lane is reset 40 samples before each marker.
+    // across it, and all three are aligned at the others. The aligned lanes' marker words have
+    // bad parity at the first three markers and good parity at the fourth. The joining lane is
+    // reset 40 samples before each marker. The fourth marker is placed in the fourth tile, so that
+    // each of the last two steps has a tile of its own to fit its slip on.
+    //
+    // At the third marker the aligned lanes' clocks stop 12.5 samples after the joining lane's
+    // marker edge, in the middle of the span (12.05 to 13.0) in which the catch-up has run its
+    // full 11 sets past the marker set and every aligned lane is still lost before the joining
+    // lane holds 14 entries. At the fourth they stop 8 samples after it, while they hold the
+    // marker, and the joining lane must become ALIGNED alone and keep its frame.
     marker = (longint'(origin) + 640 + 63) / 64 * 64;
-    for (int step = 0; step < 2; step++) begin
+    for (int step = 0; step < 4; step++) begin
       marker_loss_t item;
-      item.marker = marker + 256 * step;
+      item.marker = marker + ((step < 3) ? 256 * step : 1024);
       item.aligned = (step == 0) ? 4'b0001 : ~joiner;
-      item.dropped_at = board.edge_time(joining_lane, item.marker + 13) + 2.0;
-      for (int lane = 0; lane < LANES; lane++) if (item.aligned[lane]) board.add_parity_error(lane, item.marker);
+      item.stopped = (step >= 2) ? ~joiner : 4'b0000;
+      item.joins = (step == 3);
+      item.stopped_at = board.edge_time(joining_lane, item.marker) + ((step == 2) ? 12.5 : 8.0);
+      item.dropped_at = (step >= 2) ? item.stopped_at + 2.0 : board.edge_time(joining_lane, item.marker + 13) + 2.0;
+      for (int lane = 0; lane < LANES; lane++) begin
+        if (item.aligned[lane] && !item.joins) board.add_parity_error(lane, item.marker);
+      end
       marker_losses.push_back(item);
     end
     foreach (marker_losses[step]) begin
       wait_until(board.edge_time(joining_lane, marker_losses[step].marker - 40) * LANE_PERIOD);
       lane_reset(joining_lane, RESET_LENGTH);
       if (step == 0) lanes_reset(others, 78.0 * LANE_PERIOD);
+      if (marker_losses[step].stopped != 0) begin
+        wait_until(marker_losses[step].stopped_at * LANE_PERIOD);
+        stop_lanes(marker_losses[step].stopped, 20.0);
+        if (board_now() > marker_losses[step].stopped_at + 0.01) fail("the aligned lanes' clocks stopped late, next to their marker");
+      end
     end
     settle();
 
+    // The joining lane is dropped at the third marker, so its slip is fitted where no lane is
+    // aligned. At the fourth it carries on alone, so the slip goes ahead of its marker set.
     void'(fit_job(first, 0, 0, 6));
+    dropped_slip = fit_slip(real'(marker_losses[2].marker + 40) + release_delay(), 0, 2, 16);
+    joined_slip = fit_slip(real'(marker_losses[3].marker) + release_delay() - 0.5, 0, 3, 16);
     model = run_model();
     check_marker_losses(model);
+    check_loss_slip(marker_losses[2], dropped_slip);
+    check_loss_slip(marker_losses[3], joined_slip);
     compare_tiles(model);
     compare_words(model);
   endtask
