diff --git a/model/kangtega_model_pkg.sv b/model/kangtega_model_pkg.sv
index 90641d3..9e37136 100644
--- a/model/kangtega_model_pkg.sv
+++ b/model/kangtega_model_pkg.sv
@@ -144,6 +144,13 @@ package kangtega_model_pkg;
     real          finish;
   endclass
 
+  // a lane's skew from one of its clock cycles on
+  class skew_change;
+    int     lane;
+    longint cycle;
+    int     skew;
+  endclass
+
   // what the sensor heads put on the lanes, sample by sample
   class board_program;
     int           frame_length = 64;
@@ -152,6 +159,7 @@ package kangtega_model_pkg;
     data_segment  segments[$];
     bit           parity_error[longint];
     outage_window windows[$];
+    skew_change   skew_changes[$];
 
     function void set_data(longint first, longint last, int base[LANES], int span[LANES], int seed, bit shared);
       data_segment segment = new;
@@ -213,9 +221,44 @@ package kangtega_model_pkg;
       return window;
     endfunction
 
+    // Skew holds each lane's skew at the start. A change is made only while its lane is held in
+    // reset, and changes are added in time order.
+    function void change_skew(int lane, longint cycle, int value);
+      skew_change change = new;
+      change.lane = lane;
+      change.cycle = cycle;
+      change.skew = value;
+      skew_changes.push_back(change);
+    endfunction
+
+    function longint sample_at(int lane, longint cycle);
+      int value;
+      value = skew[lane];
+      foreach (skew_changes[index]) begin
+        if (skew_changes[index].lane == lane && cycle >= skew_changes[index].cycle) value = skew_changes[index].skew;
+      end
+      return cycle - value;
+    endfunction
+
+    // Cycles from a sample to the lane clock cycle that carries it. A change to an earlier skew
+    // passes over some samples, which are given the cycle of the change, inside the lane reset. A
+    // change to a later skew sends some samples twice, so the reset must then cover the first copy.
+    function int skew_at(int lane, longint sample);
+      longint cycle;
+      cycle = sample + skew[lane];
+      foreach (skew_changes[index]) begin
+        skew_change change;
+        change = skew_changes[index];
+        if (change.lane != lane) continue;
+        if (sample + change.skew >= change.cycle) cycle = sample + change.skew;
+        else if (cycle >= change.cycle) cycle = change.cycle;
+      end
+      return int'(cycle - sample);
+    endfunction
+
     // board time of the rising edge that carries the low byte of a sample
     function real edge_time(int lane, longint sample);
-      return real'(sample + skew[lane]) + phase[lane];
+      return real'(sample + skew_at(lane, sample)) + phase[lane];
     endfunction
 
     function bit clock_running(int lane, real time_now);
@@ -266,6 +309,18 @@ package kangtega_model_pkg;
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
@@ -361,6 +416,7 @@ package kangtega_model_pkg;
     real       at_time;
     int        epoch;
     int        region;
+    bit        matched;
 
     function bit certain();
       return present_low == present_high && (!present_low || value_low == value_high);
@@ -427,6 +483,7 @@ package kangtega_model_pkg;
     bit        lane_quiet[LANES];
     bit        lane_quiet_unsure[LANES];
     int        lane_order[LANES];
+    real       left_aligned[LANES];
 
     // position generator
     bit        vector_active;
@@ -586,6 +643,7 @@ package kangtega_model_pkg;
         lane_state[lane] = UNALIGNED;
         lane_quiet[lane] = 1'b1;
         lane_quiet_unsure[lane] = 1'b0;
+        left_aligned[lane] = -1.0e9;
       end
       vector_active = 1'b0;
       toggle = 1'b0;
@@ -700,6 +758,21 @@ package kangtega_model_pkg;
       lane_state[lane] = UNALIGNED;
     endfunction
 
+    // lanes in order of arrival, so that the earliest joins first
+    function void order_lanes(longint sample);
+      foreach (lane_order[rank]) lane_order[rank] = rank;
+      for (int rank = 0; rank < LANES; rank++) begin
+        for (int other = rank + 1; other < LANES; other++) begin
+          if (board.skew_at(lane_order[other], sample) < board.skew_at(lane_order[rank], sample)) begin
+            int swap;
+            swap = lane_order[rank];
+            lane_order[rank] = lane_order[other];
+            lane_order[other] = swap;
+          end
+        end
+      end
+    endfunction
+
     // The first word after a reset is never taken as a marker. After a clock stop the stale
     // word held in the capture registers comes first, so the first new sample may be one.
     function void deskew(longint sample, output bit [3:0] valid, output bit [3:0] unsure, output int values[LANES]);
@@ -721,8 +794,14 @@ package kangtega_model_pkg;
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
@@ -737,33 +816,76 @@ package kangtega_model_pkg;
       marker_maybe = 1'b0;
       foreach (delivery[lane]) begin
         if (lane_state[lane] == ALIGNED) begin
-          if (board.skew[lane] < lowest) lowest = board.skew[lane];
-          if (board.skew[lane] > highest) highest = board.skew[lane];
+          if (board.skew_at(lane, sample) < lowest) lowest = board.skew_at(lane, sample);
+          if (board.skew_at(lane, sample) > highest) highest = board.skew_at(lane, sample);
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
+      order_lanes(sample);
       foreach (lane_order[rank]) begin
         int lane;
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
+              if (board.skew_at(other, sample) < new_lowest) new_lowest = board.skew_at(other, sample);
+              if (board.skew_at(other, sample) > new_highest) new_highest = board.skew_at(other, sample);
+            end else begin
+              continue;
+            end
+            if (lost_at > orphan_at) orphan_at = lost_at;
+          end
+
+          if (board.skew_at(lane, sample) < new_lowest) new_lowest = board.skew_at(lane, sample);
+          if (board.skew_at(lane, sample) > new_highest) new_highest = board.skew_at(lane, sample);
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
+              if (board.skew_at(lane, sample) < lowest) lowest = board.skew_at(lane, sample);
+              if (board.skew_at(lane, sample) > highest) highest = board.skew_at(lane, sample);
               marker_shown = 1'b1;
             end else begin
               lane_state[lane] = MAYBE_ALIGNED;
@@ -1074,19 +1196,6 @@ package kangtega_model_pkg;
         end
       end
 
-      // lanes in order of arrival, so that the earliest joins first
-      foreach (lane_order[rank]) lane_order[rank] = rank;
-      for (int rank = 0; rank < LANES; rank++) begin
-        for (int other = rank + 1; other < LANES; other++) begin
-          if (board.skew[lane_order[other]] < board.skew[lane_order[rank]]) begin
-            int swap;
-            swap = lane_order[rank];
-            lane_order[rank] = lane_order[other];
-            lane_order[other] = swap;
-          end
-        end
-      end
-
       decode();
       tiles.delete();
       words.delete();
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
index af2b42a..64620c2 100644
--- a/tb/kangtega_mpm_tb.sv
+++ b/tb/kangtega_mpm_tb.sv
@@ -116,7 +116,7 @@ module kangtega_mpm_tb;
     lane_data[lane] = 'x;
     forever begin
       rise = (real'(cycle) + board.phase[lane]) * LANE_PERIOD;
-      word = board.word(lane, cycle - board.skew[lane]);
+      word = board.word(lane, board.sample_at(lane, cycle));
       wait_until(rise - DATA_WINDOW);
       lane_data[lane] = word[7:0];
       wait_until(rise + DATA_WINDOW);
@@ -362,6 +362,22 @@ module kangtega_mpm_tb;
     lane_rst_n[lane] = 1'b1;
   endtask
 
+  // a reset of some lanes in whose middle their skew changes
+  task automatic move_lanes(bit [3:0] lanes, int skew, real length);
+    real start;
+    start = $realtime;
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (lanes[lane]) void'(board.add_window(WINDOW_LANE_RESET, lane, start / LANE_PERIOD, (start + length) / LANE_PERIOD));
+    end
+    lane_rst_n = lane_rst_n & ~lanes;
+    #(length / 2.0);
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (lanes[lane]) board.change_skew(lane, longint'($ceil(board_now() - board.phase[lane])), skew);
+    end
+    #(length / 2.0);
+    lane_rst_n = lane_rst_n | lanes;
+  endtask
+
   task automatic lanes_reset(bit [3:0] lanes, real length);
     real start;
     start = $realtime;
@@ -382,7 +398,7 @@ module kangtega_mpm_tb;
       near_marker = 1'b0;
       for (int lane = 0; lane < LANES; lane++) begin
         longint sample;
-        sample = longint'($floor(board_now() - board.phase[lane])) - board.skew[lane];
+        sample = board.sample_at(lane, longint'($floor(board_now() - board.phase[lane])));
         for (longint offset = -2; offset <= 2; offset++) begin
           if (lanes[lane] && board.is_marker(sample + offset)) near_marker = 1'b1;
         end
@@ -684,12 +700,30 @@ module kangtega_mpm_tb;
     for (int epoch_now = 0; epoch_now <= epoch; epoch_now++) begin
       expected_word expected[$];
       bit [15:0]    observed[$];
+      real          observed_time[$];
       int           next_observed;
       foreach (model.words[index]) if (model.words[index].epoch == epoch_now) expected.push_back(model.words[index]);
-      foreach (observed_words[index]) if (observed_word_epoch[index] == epoch_now) observed.push_back(observed_words[index]);
+      foreach (observed_words[index]) begin
+        if (observed_word_epoch[index] == epoch_now) begin
+          observed.push_back(observed_words[index]);
+          observed_time.push_back(observed_word_time[index]);
+        end
+      end
       next_observed = 0;
       foreach (expected[index]) begin
+        // an optional word gives way to the next one when both allow the observed word and it lies nearer the next
+        if (next_observed < observed.size() && expected[index].optional() && index + 1 < expected.size() &&
+            expected[index + 1].allows(observed[next_observed])) begin
+          real from_this;
+          real from_next;
+          from_this = observed_time[next_observed] - expected[index].at_time;
+          from_next = observed_time[next_observed] - expected[index + 1].at_time;
+          if (from_this < 0.0) from_this = -from_this;
+          if (from_next < 0.0) from_next = -from_next;
+          if (from_next < from_this) continue;
+        end
         if (next_observed < observed.size() && expected[index].allows(observed[next_observed])) begin
+          expected[index].matched = 1'b1;
           next_observed++;
           words_checked++;
         end else if (!expected[index].optional()) begin
@@ -1704,6 +1738,8 @@ module kangtega_mpm_tb;
     bit     stopped;
     int     offset;
     longint marker;
+    bit     moved;
+    int     skew_before;
   } rejoin_t;
 
   rejoin_t rejoins[$];
@@ -1711,6 +1747,8 @@ module kangtega_mpm_tb;
   function automatic string rejoin_name(rejoin_t item);
     string cause;
     cause = item.stopped ? "a stopped clock" : "a lane reset";
+    if (item.moved) cause = $sformatf("a lane reset that moves it from skew %0d to %0d", item.skew_before,
+                                      board.skew_at(item.lane, item.marker));
     return $sformatf("lane %0d rejoining %0d samples ahead after %s", item.lane, item.offset, cause);
   endfunction
 
@@ -1732,6 +1770,7 @@ module kangtega_mpm_tb;
       bit      marker_seen;
       string   detail_text;
       item = rejoins[index];
+      if (item.lane > 1) continue;
       wrong = FOREVER_SAMPLES;
       checked = 0;
       marker_seen = 1'b0;
@@ -1773,6 +1812,82 @@ module kangtega_mpm_tb;
     if (failing != "") $display("rejoin offsets with a wrong set:%s", failing);
   endfunction
 
+  // A lane that is not imaged is checked in the statistics, where the limits fail on any of its
+  // samples. Every vector of 32 samples that lies in its first frame must have its correction word,
+  // and the trailer after the join must count no more lost lanes than the model. Run it after
+  // compare_words, which marks the words that were seen.
+  function automatic void check_rejoin_statistics(mpm_model model);
+    foreach (rejoins[index]) begin
+      rejoin_t item;
+      int      vectors;
+      int      missing;
+      longint  first_missing;
+      real     join_from;
+      real     join_to;
+      item = rejoins[index];
+      if (item.lane < 2) continue;
+      vectors = 0;
+      missing = 0;
+      first_missing = -1;
+      foreach (model.words[position]) begin
+        expected_word expected;
+        longint       last;
+        expected = model.words[position];
+        last = longint'(expected.at_time - 3.0 - model.release_delay);
+        if (expected.epoch != 0 || last - 31 < item.marker || last > item.marker + 63) continue;
+        vectors++;
+        if (!expected.present_low) begin
+          fail($sformatf("%s: the vector ending at %s may lack its samples, so the check is not decisive",
+                         rejoin_name(item), set_name(last, item.marker)));
+        end else if (!expected.matched) begin
+          missing++;
+          if (first_missing < 0) first_missing = last;
+        end
+      end
+      if (vectors == 0) begin
+        fail($sformatf("%s: no correction word is expected in its first frame, so the rejoin went unchecked",
+                       rejoin_name(item)));
+      end else if (missing != 0) begin
+        fail($sformatf("%s: %0d of the %0d vectors in its first frame have no correction word, the first ending at %s",
+                       rejoin_name(item), missing, vectors, set_name(first_missing, item.marker)));
+      end else begin
+        $display("%s: %0d vectors in its first frame counted its samples", rejoin_name(item), vectors);
+      end
+
+      // from its marker until its marker set leaves, 13 samples later
+      join_from = board.edge_time(item.lane, item.marker);
+      join_to = board.edge_time(item.lane, item.marker + 13) + 2.0;
+      foreach (model.tiles[position]) begin
+        expected_tile expected;
+        flushed_tile  observed;
+        flushed_tile  previous;
+        real          begin_at;
+        int           lost;
+        expected = model.tiles[position];
+        if (expected.epoch != 0) continue;
+        observed = observed_tile(0, expected.index);
+        previous = (expected.index == 0) ? null : observed_tile(0, expected.index - 1);
+        if (observed == null || (expected.index != 0 && previous == null)) continue;
+        begin_at = (previous == null) ? first_release : previous.shown;
+        if (observed.shown > join_from - 10.0 && observed.shown < join_to + 10.0) begin
+          fail($sformatf("%s: the trailer of tile %0d falls within 10 samples of the join, so its lost lanes are not decisive",
+                         rejoin_name(item), expected.id));
+        end
+        if (join_from < begin_at || join_from >= observed.shown) continue;
+        lost = trailer_counter(observed.trailer, COUNT_LOST);
+        if (!expected.counters_known) begin
+          fail($sformatf("%s: the counters of tile %0d are not known to the model", rejoin_name(item), expected.id));
+        end else if (lost > expected.counter_high[COUNT_LOST]) begin
+          fail($sformatf("%s: the trailer of tile %0d counts %0d lost lanes, expected %0d..%0d", rejoin_name(item),
+                         expected.id, lost, expected.counter_low[COUNT_LOST], expected.counter_high[COUNT_LOST]));
+        end else begin
+          $display("%s: the trailer of tile %0d counts %0d lost lanes, expected %0d..%0d", rejoin_name(item),
+                   expected.id, lost, expected.counter_low[COUNT_LOST], expected.counter_high[COUNT_LOST]);
+        end
+      end
+    end
+  endfunction
+
   task automatic test_rejoin();
     int       base[LANES];
     int       span[LANES];
@@ -1796,7 +1911,9 @@ module kangtega_mpm_tb;
 
     // Lanes 0 to 2 drop out within vectors, so whether a vector near an outage holds any of their
     // samples is not decided, and a correction word may or may not follow. Their limits are left
-    // open. Lanes 0 and 1 are checked in the images, and lane 3 in the statistics.
+    // open. Lanes 0 and 1 are checked in the images, and lane 3 in the statistics. The region of
+    // the last tile fails on any lane 3 sample (mean 125), so each of its vectors has a correction
+    // word exactly when lane 3 reached the statistics.
     load_grid(0);
     for (int region = 0; region < 16; region++) begin
       int mean_low[LANES];
@@ -1811,6 +1928,7 @@ module kangtega_mpm_tb;
       mean_high[3] = random_limit(125, 4, 1'b1);
       square_low[3] = random_limit(61, 4, 1'b0);
       square_high[3] = random_limit(61, 4, 1'b1);
+      if (region == 3) mean_low[3] = 126;
       load_limits(region, mean_low, mean_high, square_low, square_high);
     end
     set_random_steps(1500);
@@ -1851,6 +1969,22 @@ module kangtega_mpm_tb;
         marker += 128;
       end
     end
+
+    // Lane 3 then rejoins ahead too. Its skew moves from 12 to 0 inside its reset, and lanes 0 and
+    // 1 are held in reset across its marker, so that it rejoins 10 samples ahead of lane 2.
+    begin
+      rejoin_t item;
+      item.lane = 3;
+      item.stopped = 1'b0;
+      item.marker = marker;
+      item.moved = 1'b1;
+      item.skew_before = board.skew_at(3, marker - 64);
+      wait_until((real'(marker - 40) + board.phase[3]) * LANE_PERIOD);
+      move_lanes(4'b1000, 0, RESET_LENGTH);
+      item.offset = board.skew_at(2, marker) - board.skew_at(3, marker);
+      rejoins.push_back(item);
+      lanes_reset(4'b0011, 78.0 * LANE_PERIOD);
+    end
     settle();
 
     void'(fit_job(first, 0, 0, 6));
@@ -1858,16 +1992,23 @@ module kangtega_mpm_tb;
     check_rejoins(model);
     compare_tiles(model);
     compare_words(model);
+    check_rejoin_statistics(model);
   endtask
 
-  // a lane rejoining 6 samples ahead while every aligned lane has bad parity on that frame's marker
+  // a lane rejoining ahead of aligned lanes that have bad parity on its marker or are lost
 
   int joining_lane = 1;
 
+  // lane is the lowest joining lane, which the image and slip checks follow
   typedef struct {
+    bit [3:0] joining;
+    int       lane;
     longint   marker;
     bit [3:0] aligned;
+    bit [3:0] stopped;
+    real      stopped_at;
     real      dropped_at;
+    bit       joins;
   } marker_loss_t;
 
   marker_loss_t marker_losses[$];
@@ -1901,10 +2042,16 @@ module kangtega_mpm_tb;
   endfunction
 
   function automatic string loss_name(marker_loss_t item);
+    string joining;
     string lanes;
+    joining = "";
     lanes = "";
+    for (int lane = 0; lane < LANES; lane++) if (item.joining[lane]) joining = {joining, $sformatf(" %0d", lane)};
     for (int lane = 0; lane < LANES; lane++) if (item.aligned[lane]) lanes = {lanes, $sformatf(" %0d", lane)};
-    return $sformatf("lane %0d joining at marker %0d with aligned lanes%s", joining_lane, item.marker, lanes);
+    if (item.stopped != 0) lanes = {lanes, " whose clocks stop"};
+    if (item.joins) lanes = {lanes, " after its good marker"};
+    return $sformatf("%s%s joining at marker %0d with aligned lanes%s", ($countones(item.joining) > 1) ? "lanes" : "lane",
+                     joining, item.marker, lanes);
   endfunction
 
   function automatic void check_marker_losses(mpm_model model);
@@ -1988,7 +2135,7 @@ module kangtega_mpm_tb;
       longint       first_present;
       longint       first_missing;
       item = marker_losses[index];
-      if (joining_lane > 1) break;
+      if (item.lane > 1) continue;
       present = 0;
       missing = 0;
       dropped_frame = 0;
@@ -2007,9 +2154,9 @@ module kangtega_mpm_tb;
           longint got_sum;
           instant = pixel_instant(expected, pixel);
           if (instant < item.marker || instant >= item.marker + 2 * board.frame_length) continue;
-          got_count = pixel_count(observed.beats[pixel], joining_lane);
-          got_sum = pixel_sum(observed.beats[pixel], joining_lane);
-          if (instant < item.marker + board.frame_length) begin
+          got_count = pixel_count(observed.beats[pixel], item.lane);
+          got_sum = pixel_sum(observed.beats[pixel], item.lane);
+          if (instant < item.marker + board.frame_length && !item.joins) begin
             dropped_frame++;
             if (got_count != 0) begin
               present++;
@@ -2017,31 +2164,36 @@ module kangtega_mpm_tb;
             end
           end else begin
             next_frame++;
-            if (got_count != 1 || got_sum != board.sample_value(joining_lane, instant)) begin
+            if (got_count != 1 || got_sum != board.sample_value(item.lane, instant)) begin
               missing++;
               if (first_missing < 0 || instant < first_missing) first_missing = instant;
             end
           end
         end
       end
-      if (dropped_frame == 0 || next_frame == 0) begin
+      if ((dropped_frame == 0 && !item.joins) || next_frame == 0) begin
         fail($sformatf("%s: its two frames reached no pixel, so the drop went unchecked", loss_name(item)));
       end
       if (present != 0) begin
         fail($sformatf("%s: %0d of its samples in the frame of the bad marker reached image %0d, the first set %s",
-                       loss_name(item), present, joining_lane, set_name(first_present, item.marker)));
+                       loss_name(item), present, item.lane, set_name(first_present, item.marker)));
       end
-      if (missing != 0) begin
+      if (missing != 0 && item.joins) begin
+        fail($sformatf("%s: %0d of its samples from its marker on are missing or wrong in image %0d, the first set %s",
+                       loss_name(item), missing, item.lane, set_name(first_missing, item.marker)));
+      end else if (missing != 0) begin
         fail($sformatf("%s: %0d of its samples after its next marker are missing or wrong in image %0d, the first set %s",
-                       loss_name(item), missing, joining_lane, set_name(first_missing, item.marker + board.frame_length)));
+                       loss_name(item), missing, item.lane, set_name(first_missing, item.marker + board.frame_length)));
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
@@ -2065,8 +2217,17 @@ module kangtega_mpm_tb;
           fail($sformatf("%s: a trailer falls within 10 samples of the drop, so its counters are not decisive",
                          loss_name(item)));
         end
-        if (item.dropped_at >= begin_at && item.dropped_at < finish) lost_expected++;
-        if (marker_at >= begin_at && marker_at < finish) parity_in_tile += $countones(item.aligned);
+        if (!item.joins && item.dropped_at >= begin_at && item.dropped_at < finish) lost_expected += $countones(item.joining);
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
@@ -2082,6 +2243,38 @@ module kangtega_mpm_tb;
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
+    latest = item.lane;
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (item.stopped[lane] && board.skew_at(lane, item.marker) > board.skew_at(latest, item.marker)) latest = lane;
+    end
+    lead = board.skew_at(latest, item.marker) - board.skew_at(item.lane, item.marker);
+    words = 0;
+    for (longint sample = item.marker - 16; sample < item.marker + 16; sample++) begin
+      real edge_at;
+      edge_at = board.edge_time(latest, sample);
+      if (edge_at >= board.edge_time(item.lane, item.marker) && edge_at < item.stopped_at - 1.05) words++;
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
@@ -2092,13 +2285,20 @@ module kangtega_mpm_tb;
     longint   marker;
     bit [3:0] joiner;
     bit [3:0] others;
+    bit [3:0] moved;
+    int       dropped_slip;
+    int       joined_slip;
+    int       moved_slip;
     mpm_model model;
 
-    // the other lanes 6 samples behind the joining one, all at one phase
+    // The other lanes are 1 sample behind the joining one, all at one phase. A catch-up on a bad
+    // marker runs up to 12 - d sets past the marker set, so this lead puts the most sets at stake
+    // when the aligned lanes are lost at the third marker.
     joiner = 4'b0001 << joining_lane;
     if (joining_lane < 1 || joining_lane >= LANES) fail($sformatf("joining lane %0d is not one of lanes 1 to 3", joining_lane));
     others = ~joiner & 4'b1110;
-    foreach (board.skew[lane]) board.skew[lane] = (lane == joining_lane) ? 0 : 6;
+    moved = 4'b1100 & ~joiner;
+    foreach (board.skew[lane]) board.skew[lane] = (lane == joining_lane) ? 0 : 1;
     foreach (board.phase[lane]) board.phase[lane] = 0.7;
     base = '{1000, 1000, 4000, 8000};
     span = '{15000, 15000, 1, 1};
@@ -2106,18 +2306,23 @@ module kangtega_mpm_tb;
     start_lanes();
     power_up();
 
-    // limits open, because lanes leave within vectors
+    // Limits are open, because lanes leave within vectors, except that the fifth tile's region
+    // fails on any lane 3 sample (mean 125, mean square 61). Its vectors then have a correction
+    // word exactly when lane 3 reached the statistics.
     load_grid(0);
     low = '{0, 0, 0, 0};
     high = '{255, 255, 255, 255};
-    for (int region = 0; region < 16; region++) load_limits(region, low, high, low, high);
+    for (int region = 0; region < 16; region++) begin
+      low[3] = (region == 4) ? 126 : 0;
+      load_limits(region, low, high, low, high);
+    end
     set_random_steps(1500);
     set_latency(HISTORY_DEPTH - 3);
     wait_stream_idle();
 
     origin = board_now();
     first = -1;
-    for (int tile = 0; tile < 3; tile++) begin
+    for (int tile = 0; tile < 5; tile++) begin
       int word_number;
       word_number = scan_every_pixel(tile + 1, 2000 + 100 * tile, 3000, tile, 1'b1);
       if (first < 0) first = word_number;
@@ -2125,27 +2330,71 @@ module kangtega_mpm_tb;
     void'(send_close());
 
     // Lane 0 is the only aligned lane at the first marker, the other two being held in reset
-    // across it, and all three are aligned at the second. Each aligned lane's marker word has
-    // bad parity. The joining lane is reset 40 samples before each marker.
+    // across it, and all three are aligned at the others. The aligned lanes' marker words have
+    // bad parity at the first three markers and good parity at the fourth. The joining lane is
+    // reset 40 samples before each marker. The fourth and fifth markers are placed in the fourth
+    // and fifth tiles, so that each of the last three steps has a tile of its own to fit its slip on.
+    //
+    // At the third marker the aligned lanes' clocks stop 12.5 samples after the joining lane's
+    // marker edge, in the middle of the span (12.05 to 13.0) in which the catch-up has run its
+    // full 11 sets past the marker set and every aligned lane is still lost before the joining
+    // lane holds 14 entries. At the fourth they stop 8 samples after it, while they hold the
+    // marker, and the joining lane must become ALIGNED alone and keep its frame.
+    //
+    // The fifth step repeats the third in the fifth tile with lanes 2 and 3 joining together.
+    // Their skews move from 1 to 0 inside their reset, and lane 1 is held in reset across the
+    // marker, so that lane 0 is the only aligned lane, 1 sample behind them.
     marker = (longint'(origin) + 640 + 63) / 64 * 64;
-    for (int step = 0; step < 2; step++) begin
+    for (int step = 0; step < 5; step++) begin
       marker_loss_t item;
-      item.marker = marker + 256 * step;
-      item.aligned = (step == 0) ? 4'b0001 : ~joiner;
-      item.dropped_at = board.edge_time(joining_lane, item.marker + 13) + 2.0;
-      for (int lane = 0; lane < LANES; lane++) if (item.aligned[lane]) board.add_parity_error(lane, item.marker);
+      item.joining = (step == 4) ? moved : joiner;
+      item.lane = 3;
+      for (int lane = 2; lane >= 0; lane--) if (item.joining[lane]) item.lane = lane;
+      item.marker = marker + ((step < 3) ? 256 * step : 512 * step - 512);
+      item.aligned = (step == 0) ? 4'b0001 : ~joiner & ~item.joining;
+      item.stopped = (step >= 2) ? item.aligned : 4'b0000;
+      item.joins = (step == 3);
+      for (int lane = 0; lane < LANES; lane++) begin
+        if (item.aligned[lane] && !item.joins) board.add_parity_error(lane, item.marker);
+      end
       marker_losses.push_back(item);
     end
     foreach (marker_losses[step]) begin
-      wait_until(board.edge_time(joining_lane, marker_losses[step].marker - 40) * LANE_PERIOD);
-      lane_reset(joining_lane, RESET_LENGTH);
+      int lane;
+      lane = marker_losses[step].lane;
+      wait_until(board.edge_time(lane, marker_losses[step].marker - 40) * LANE_PERIOD);
+      if (step == 4) begin
+        move_lanes(moved, 0, RESET_LENGTH);
+        fork
+          lanes_reset(joiner, 78.0 * LANE_PERIOD);
+        join_none
+      end else begin
+        lane_reset(lane, RESET_LENGTH);
+      end
       if (step == 0) lanes_reset(others, 78.0 * LANE_PERIOD);
+      marker_losses[step].stopped_at = board.edge_time(lane, marker_losses[step].marker) + ((step == 3) ? 8.0 : 12.5);
+      marker_losses[step].dropped_at = (step >= 2) ? marker_losses[step].stopped_at + 2.0 :
+                                       board.edge_time(lane, marker_losses[step].marker + 13) + 2.0;
+      if (marker_losses[step].stopped != 0) begin
+        wait_until(marker_losses[step].stopped_at * LANE_PERIOD);
+        stop_lanes(marker_losses[step].stopped, 20.0);
+        if (board_now() > marker_losses[step].stopped_at + 0.01) fail("the aligned lanes' clocks stopped late, next to their marker");
+      end
     end
     settle();
 
+    // The joining lanes are dropped at the third and fifth markers, so their slips are fitted where
+    // no lane is aligned. At the fourth the joining lane carries on alone, so the slip goes ahead of
+    // its marker set.
     void'(fit_job(first, 0, 0, 6));
+    dropped_slip = fit_slip(real'(marker_losses[2].marker + 40) + release_delay(), 0, 2, 16);
+    joined_slip = fit_slip(real'(marker_losses[3].marker) + release_delay() - 0.5, 0, 3, 16);
+    moved_slip = fit_slip(real'(marker_losses[4].marker + 40) + release_delay(), 0, 4, 16);
     model = run_model();
     check_marker_losses(model);
+    check_loss_slip(marker_losses[2], dropped_slip);
+    check_loss_slip(marker_losses[3], joined_slip);
+    check_loss_slip(marker_losses[4], moved_slip);
     compare_tiles(model);
     compare_words(model);
   endtask
