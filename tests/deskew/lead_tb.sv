`timescale 1ns/1ps

module lead_tb;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg  [3:0]  word_valid = 4'd0;
  reg  [63:0] word_data = 64'd0;
  reg  [3:0]  lane_reset = 4'd0;
  wire        tick;
  wire [3:0]  set_valid;
  wire [55:0] set_sample;
  wire [3:0]  event_overflow;
  wire [3:0]  event_parity;
  wire [3:0]  event_lost;

  real period = 8.51;

  deskew u_deskew (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_mode      (1'b0),
      .word_valid     (word_valid),
      .word_data      (word_data),
      .word_overflow  (4'd0),
      .lane_reset     (lane_reset),
      .tick           (tick),
      .set_valid      (set_valid),
      .set_sample     (set_sample),
      .event_overflow (event_overflow),
      .event_parity   (event_parity),
      .event_lost     (event_lost)
  );

  always #(period / 2.0) clk = !clk;

  localparam integer MARKER = 128;
  localparam integer FIRST  = 40;
  localparam integer FRAME  = 64;
  localparam real    SAMPLE_NS = 25.0;

  // specification figures at the stated period
  integer refusal;
  integer timebase_period;

  // frames of 64 samples, even parity unless broken
  function automatic [15:0] lane_word(integer sample, bit broken);
    reg [15:0] word;
    word = {1'b0, (sample % FRAME) == 0, sample[13:0]};
    word[15] = ^word[14:0] ^ broken;
    return word;
  endfunction

  // lane timing of one run
  integer joining;
  integer held;
  // A lane that stops for good: gone_ahead samples ahead of the joining lane, it runs until its
  // edge of sample gone_sample and is held in reset from there on. It is off while gone_lane < 0.
  integer gone_lane = -1;
  integer gone_ahead = 0;
  integer gone_sample = 0;
  integer marker;
  integer behind [0:3];
  real    phase [0:3];
  real    lane_period;

  function automatic real edge_time(integer lane, integer sample);
    return (sample + behind[lane] + phase[lane]) * lane_period;
  endfunction

  function automatic integer due_cycle(real at);
    return $rtoi($ceil(at / period));
  endfunction

  // spread of lane phases over the runs of a step
  function automatic real spread(integer run, integer lane);
    return ((run * 37 + lane * 23 + 11) % 100) / 100.0;
  endfunction

  // one run
  string  step_name;
  integer runs = 0;
  integer failures = 0;
  integer step_runs;
  integer step_failures;
  integer step_withheld;
  integer step_added;
  integer step_near;
  bit     step_allows_one;
  string  failed_runs;

  task automatic run_case(integer lane_joining, integer lane_held, integer distance, real base, real offset1,
                          real offset2, real offset3, real sample_ns, integer marker_sample, bit bad_marker,
                          integer bad_lane, integer bad_sample, real stop_after, integer absence,
                          integer first_marker);
    integer cycle;
    integer last_cycle;
    integer next [0:3];
    integer reset_start;
    integer reset_cycles;
    integer reset_end;
    integer first_end;
    integer gone_start;
    integer stop_cycle;
    integer sample;
    integer lost_at [0:3];
    integer loss;
    integer marker_sent;
    integer joining_lost;
    integer ticks;
    integer valid_sample;
    integer valid_ticks;
    integer first_valid;
    integer early_sets;
    integer last_tick;
    integer first_gap;
    integer tick_after;
    integer burst;
    integer s0;
    integer n0;
    integer s1;
    integer n1;
    integer c1;
    integer errors;
    integer skipped;
    bit     broken;
    bit     joined;
    bit     marker_left;
    bit     made;
    bit     withheld;
    bit     added;
    real    stop_time;
    real    offsets [0:2];
    string  others;
    string  verdict;

    // lane timing
    joining = lane_joining;
    held = lane_held;
    marker = marker_sample;
    lane_period = sample_ns;
    offsets[0] = offset1;
    offsets[1] = offset2;
    offsets[2] = offset3;
    others = "";
    for (int lane = 0, other = 0; lane < 4; lane++) begin
      behind[lane] = (lane == joining) ? 0 : (lane == gone_lane) ? -gone_ahead : distance;
      phase[lane] = base;
      if (lane != joining) begin
        phase[lane] = base + offsets[other];
        other++;
      end
      next[lane] = FIRST;
      lost_at[lane] = -1;
    end
    stop_time = edge_time(joining, marker) + stop_after * lane_period;
    stop_cycle = due_cycle(stop_time);
    reset_start = due_cycle(edge_time(joining, marker - 8 - absence));
    reset_cycles = due_cycle(60.0);
    reset_end = due_cycle(edge_time(joining, marker - 8)) + reset_cycles;
    first_end = (first_marker >= 0) ? due_cycle(edge_time(joining, first_marker - 8)) + reset_cycles : -1;
    gone_start = (gone_lane >= 0) ? due_cycle(edge_time(gone_lane, gone_sample)) : -1;

    loss = -1;
    marker_sent = -1;
    joining_lost = -1;
    ticks = 0;
    valid_sample = -1;
    valid_ticks = 0;
    early_sets = 0;
    last_tick = -1;
    first_gap = -1;
    tick_after = -1;
    burst = 0;
    s0 = -1;
    n0 = 0;
    s1 = -1;
    n1 = 0;
    c1 = -1;
    errors = 0;
    skipped = 0;
    joined = 1'b0;
    marker_left = 1'b0;

    // core reset
    @(negedge clk);
    rst_n = 1'b0;
    word_valid = 4'd0;
    lane_reset = 4'd0;
    if (held >= 0) lane_reset[held] = 1'b1;
    if (first_marker >= 0) lane_reset[joining] = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    cycle = 0;
    last_cycle = due_cycle(edge_time(joining, marker + FRAME + 30));
    while (cycle < last_cycle) begin
      @(negedge clk);
      cycle++;

      // ports of the cycle before
      if (tick) begin
        ticks++;
        if (loss >= 0 && tick_after < 0) begin
          tick_after = cycle;
          first_gap = cycle - last_tick;
        end
        if (loss >= 0 && cycle <= loss + refusal && cycle == last_tick + 1) burst++;
        last_tick = cycle;
      end
      first_valid = -1;
      for (int lane = 3; lane >= 0; lane--) if (tick && set_valid[lane]) first_valid = lane;
      if (first_valid >= 0) begin
        sample = set_sample[14*first_valid +: 14];
        for (int lane = 0; lane < 4; lane++)
          if (set_valid[lane] && set_sample[14*lane +: 14] != sample) errors++;
        if (valid_sample >= 0 && sample <= valid_sample) errors++;

        // one tick per sample between valid sets, the loss checked on its own below
        if (valid_sample >= 0 && (loss < 0 || s1 >= 0) && sample - valid_sample != ticks - valid_ticks) skipped++;
        if (loss < 0) begin
          s0 = sample;
          n0 = ticks;
          if (marker_sent >= 0 && cycle > marker_sent + 2) early_sets++;
          if (marker_sent >= 0 && sample % FRAME == 0) marker_left = 1'b1;
          if (cycle > reset_start && set_valid[joining]) joined = 1'b1;
        end else if (s1 < 0) begin
          s1 = sample;
          n1 = ticks;
          c1 = cycle;
        end
        valid_sample = sample;
        valid_ticks = ticks;
      end

      // losses of the stopped lanes and of the joining lane
      for (int lane = 0; lane < 4; lane++) begin
        if (!event_lost[lane] || valid_sample < 0 || lane == held || lane == gone_lane) continue;
        if (lane == joining && marker_sent >= 0 && joining_lost < 0) joining_lost = cycle;
        if (lane != joining && lost_at[lane] < 0) lost_at[lane] = cycle;
      end
      if (loss < 0) begin
        loss = cycle;
        for (int lane = 0; lane < 4; lane++)
          if (lane != joining && lane != held && lane != gone_lane && lost_at[lane] < 0) loss = -1;
      end
      if (s1 >= 0 && cycle > c1 + 20) break;

      // The joining lane is reset from its edge of sample marker - 8 - absence until 60 ns after
      // its edge of marker - 8, and its receiver writes nothing at the first edge after the reset.
      // A first join holds it in reset from the core reset in the same way up to first_marker - 8.
      // The other lanes' clocks stop at stop_time.
      word_valid = 4'd0;
      for (int lane = 0; lane < 4; lane++) begin
        if (due_cycle(edge_time(lane, next[lane])) != cycle) continue;
        sample = next[lane];
        next[lane]++;
        if (lane == held) continue;
        if (lane == gone_lane && sample >= gone_sample) continue;
        if (lane == joining && sample >= marker - 8 - absence && sample <= marker - 5) continue;
        if (lane == joining && sample <= first_marker - 5) continue;
        if (lane != joining && edge_time(lane, sample) >= stop_time) continue;
        broken = (lane != joining) && ((bad_marker && sample == marker) || (lane == bad_lane && sample == bad_sample));
        word_valid[lane] = 1'b1;
        word_data[16*lane +: 16] = lane_word(sample, broken);
        if (lane == joining && sample == marker) marker_sent = cycle;
      end
      lane_reset[joining] = ((cycle >= reset_start) && (cycle < reset_end)) || (cycle < first_end);
      if (gone_lane >= 0) lane_reset[gone_lane] = (cycle >= gone_start);
    end
    word_valid = 4'd0;
    lane_reset = 4'd0;

    // The loss must come during the catch-up: a set left after the joining lane's marker, no
    // marker set left, the joining lane was dropped with the others, and it realigned only
    // after the refusal window.
    made = (loss >= 0) && (marker_sent >= 0) && (early_sets > 0) && !marker_left && !joined &&
           (joining_lost >= 0) && (joining_lost <= loss + 1) && (s0 >= 0) && (s1 >= 0) && (c1 > loss + refusal);
    for (int lane = 0; lane < 4; lane++)
      if (lane != joining && lane != held && lane != gone_lane && lost_at[lane] >= 0 && lost_at[lane] < stop_cycle) made = 1'b0;
    withheld = made && (first_gap * 16 > 3 * timebase_period / 2);
    added = made && (burst > 0);

    runs++;
    step_runs++;
    if (errors != 0) verdict = "sets out of order";
    else if (!made) verdict = "not made";
    else if (n1 - n0 != s1 - s0 && !(step_allows_one && (n1 - n0 - s1 + s0 == 1 || n1 - n0 - s1 + s0 == -1))) verdict = "wrong";
    else if (n1 - n0 != s1 - s0) verdict = "one tick off";
    else if (skipped != 0) verdict = "ticks off away from the loss";
    else verdict = "ok";
    if (withheld) step_withheld++;
    if (added) step_added++;
    $display("step %s, lane %0d joining %0d ahead%s, phases %0.2f %0.2f %0.2f %0.2f, stop %0.1f, bad %s%s: lost in cycle %0d, joining lane in %0d, set %0d at tick %0d, set %0d at tick %0d in cycle %0d, %0d ticks for %0d samples, first tick %0d cycles after the loss, %0d back to back, %s",
             step_name, joining, distance,
             (first_marker == marker && gone_lane >= 0) ? $sformatf(" for the first time with lane %0d stopped %0d ahead", gone_lane, gone_ahead) :
             (first_marker == marker) ? " for the first time" :
             (first_marker >= 0) ? $sformatf(" after a first join at %0d", first_marker) :
             (absence > 0 && gone_lane >= 0) ? $sformatf(" after %0d samples away with lane %0d stopped %0d ahead", absence, gone_lane, gone_ahead) :
             (absence > 0) ? $sformatf(" after %0d samples away", absence) :
             (gone_lane >= 0) ? $sformatf(" with lane %0d stopped %0d ahead", gone_lane, gone_ahead) : "",
             phase[0], phase[1], phase[2], phase[3], stop_after,
             bad_marker ? "marker" : "-", (bad_sample >= 0) ? $sformatf(" and %0d in lane %0d", bad_sample, bad_lane) : "",
             loss, joining_lost, s0, n0, s1, n1, c1, n1 - n0, s1 - s0, first_gap, burst, verdict);
    if (verdict == "one tick off") step_near++;
    if (verdict != "ok" && verdict != "one tick off") begin
      failures++;
      step_failures++;
      if (step_failures <= 6) failed_runs = {failed_runs, $sformatf(" %0d/%0d/%0.1f/%0.2f", joining, distance, stop_after, base)};
    end
  endtask

  // Trails of four ALIGNED lanes at one marker, read from deskew, against the cycles by which
  // each lane's word of the marker arrived after the earliest lane's, 16 steps a cycle less half
  // a cycle. With every marker good the trail is exact. With the earliest lane's marker bad it is
  // placed by its age, which may be a cycle off.
  task automatic trail_case(integer run, bit bad_earliest);
    integer cycle;
    integer last_cycle;
    integer next [0:3];
    integer arrival [0:3];
    integer earliest;
    integer expected;
    integer trail;
    integer sample;
    integer worst;
    string  trails;

    lane_period = SAMPLE_NS;
    marker = 2 * FRAME;
    earliest = 0;
    last_cycle = 0;
    for (int lane = 0; lane < 4; lane++) begin
      behind[lane] = (run * 7 + lane * 5) % 12;
      phase[lane] = spread(run, lane);
      next[lane] = FIRST;
      arrival[lane] = due_cycle(edge_time(lane, marker));
      if (arrival[lane] < arrival[earliest]) earliest = lane;
      if (arrival[lane] > last_cycle) last_cycle = arrival[lane];
    end
    last_cycle = last_cycle + 8;

    @(negedge clk);
    rst_n = 1'b0;
    word_valid = 4'd0;
    lane_reset = 4'd0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    cycle = 0;
    while (cycle < last_cycle) begin
      @(negedge clk);
      cycle++;
      word_valid = 4'd0;
      for (int lane = 0; lane < 4; lane++) begin
        if (due_cycle(edge_time(lane, next[lane])) != cycle) continue;
        sample = next[lane];
        next[lane]++;
        word_valid[lane] = 1'b1;
        word_data[16*lane +: 16] = lane_word(sample, bad_earliest && lane == earliest && sample == marker);
      end
    end
    word_valid = 4'd0;

    worst = 0;
    trails = "";
    for (int lane = 0; lane < 4; lane++) begin
      expected = (arrival[lane] == arrival[earliest]) ? 0 : 16 * (arrival[lane] - arrival[earliest]) - 8;
      trail = $signed(u_deskew.lane_trail[11*lane +: 11]);
      if ((trail - expected) * (trail - expected) > worst * worst) worst = trail - expected;
      trails = {trails, $sformatf(" %0d/%0d", trail, expected)};
    end
    runs++;
    step_runs++;
    $display("step %s, skews %0d %0d %0d %0d, phases %0.2f %0.2f %0.2f %0.2f, %s marker in lane %0d: trail/expected%s",
             step_name, behind[0], behind[1], behind[2], behind[3], phase[0], phase[1], phase[2], phase[3],
             bad_earliest ? "bad" : "good", earliest, trails);
    if (worst != 0) step_near++;
    if ((!bad_earliest && worst != 0) || worst > 16 || worst < -16) begin
      failures++;
      step_failures++;
      if (step_failures <= 6) failed_runs = {failed_runs, $sformatf(" %0d/%0d", run, worst)};
    end
  endtask

  task automatic begin_step(string name);
    step_name = name;
    step_runs = 0;
    step_failures = 0;
    step_withheld = 0;
    step_added = 0;
    step_near = 0;
    step_allows_one = 1'b0;
    failed_runs = "";
  endtask

  task automatic end_step(bit covered, string missing);
    if (step_failures != 0) begin
      $display("FAIL lead: step %s, %0d of %0d runs wrong, lane/distance/stop/phase%s%s", step_name, step_failures, step_runs,
               failed_runs, (step_failures > 6) ? " and more" : "");
    end else if (!covered) begin
      failures++;
      $display("FAIL lead: step %s, %s", step_name, missing);
    end else begin
      $display("PASS lead: step %s, %0d runs, one tick per sample across the loss%s, ticks withheld in %0d, issued back to back in %0d",
               step_name, step_runs, step_allows_one ? $sformatf(" within one tick, %0d one tick off", step_near) : "",
               step_withheld, step_added);
    end
  endtask

  localparam integer ABSENT_RUNS = 120;

  integer run;
  integer other_lane;
  integer lead;
  integer kind;
  integer absence;
  integer marker_at;
  integer bad_sample;
  bit     bad_marker;
  real    lane_ns;
  real    stop_at;

  initial begin
    if ($value$plusargs("period_ns=%f", period)) ;
    if ($abs(period - 8.51) < 0.001) begin
      refusal = 41;
      timebase_period = 47;
    end else if ($abs(period - 7.143) < 0.001) begin
      refusal = 49;
      timebase_period = 56;
    end else begin
      $display("LEAD FAIL: no figures for a core period of %0.3f ns", period);
      $finish;
    end
    $display("deskew: a lane lost after %0d cycles without a word, first markers refused for %0d cycles, 16 ticks every %0d cycles",
             u_deskew.SILENCE_LIMIT, u_deskew.REFUSE_CYCLES + 1, u_deskew.TIMEBASE_PERIOD);
    $display("core period %0.3f ns: the sets are the last valid one before the loss and the first after the joining lane realigns",
             period);

    // bad marker in the stopped lanes, one sample behind
    begin_step("a");
    for (run = 0; run < 8; run++)
      run_case(run % 4, -1, 1, spread(run, 0), 0.6 * spread(run, 1) - 0.3, 0.6 * spread(run, 2) - 0.3,
               0.6 * spread(run, 3) - 0.3, SAMPLE_NS, MARKER, 1'b1, -1, -1, 12.5, 0, -1);
    end_step(step_withheld == step_runs, "a loss without ticks withheld");

    // bad marker and one more bad word after it
    begin_step("b");
    run = 0;
    for (int distance = 4; distance <= 8; distance += 4)
      for (real stop = distance + 1.5; stop <= 12.5; stop += 1.0)
        for (int later = 0; later <= stop - distance - 1.5; later++) begin
          other_lane = (run % 4 == 3) ? 0 : run % 4 + 1;
          run_case(run % 4, -1, distance, spread(run, 0), 0.6 * spread(run, 1) - 0.3, 0.6 * spread(run, 2) - 0.3,
                   0.6 * spread(run, 3) - 0.3, SAMPLE_NS, MARKER, 1'b1, other_lane, (later > 0) ? MARKER + later : -1, stop, 0, -1);
          run++;
        end
    end_step(step_withheld > 0, "no loss with ticks withheld");

    // good marker, one bad word before it, stopped before the marker reaches the other lanes
    begin_step("c");
    run = 0;
    for (int distance = 4; distance <= 11; distance += (distance == 4) ? 4 : 3)
      for (real stop = 1.5; stop <= distance - 0.5; stop += 1.0)
        for (int earlier = 2; earlier <= 20; earlier++) begin
          other_lane = (run % 4 == 3) ? 0 : run % 4 + 1;
          run_case(run % 4, -1, distance, spread(run, 0), 0.6 * spread(run, 1) - 0.3, 0.6 * spread(run, 2) - 0.3,
                   0.6 * spread(run, 3) - 0.3, SAMPLE_NS, MARKER, 1'b0, other_lane, MARKER - earlier, stop, 0, -1);
          run++;
        end
    end_step(step_added > 0, "no loss with ticks issued back to back");

    // every word good
    begin_step("d");
    run = 0;
    for (int distance = 4; distance <= 11; distance += (distance == 4) ? 4 : 3)
      for (real stop = 1.5; stop <= distance - 0.5; stop += 1.0)
        for (int repeat_run = 0; repeat_run < 4; repeat_run++) begin
          run_case(run % 4, -1, distance, spread(run, 0), 0.6 * spread(run, 1) - 0.3, 0.6 * spread(run, 2) - 0.3,
                   0.6 * spread(run, 3) - 0.3, SAMPLE_NS, MARKER, 1'b0, -1, -1, stop, 0, -1);
          run++;
        end
    end_step(step_added > 0, "no loss with ticks issued back to back");

    // Lane 3 is held in reset, so the lag is never cleared and only the bleed keeps the lane
    // clocks' 300 ppm from building up over 10,000 samples.
    begin_step("e");
    for (run = 0; run < 4; run++)
      run_case(1, 3, 1, spread(run, 0), 0.6 * spread(run, 1) - 0.3, 0.0, 0.6 * spread(run, 3) - 0.3,
               (run % 2 == 0) ? SAMPLE_NS * 1.0003 : SAMPLE_NS * 0.9997, 157 * FRAME, 1'b1, -1, -1, 12.5, 0, -1);
    end_step(step_withheld == step_runs, "a loss without ticks withheld");

    // The joining lane is away for 1,600 to 2,400 samples, long enough for a bleed towards zero
    // to take two sets or more off its lead, and then its catch-up is lost in each of the kinds
    // above. Two runs in five have the lane clocks 300 ppm fast or slow.
    begin_step("f");
    for (run = 0; run < ABSENT_RUNS; run++) begin
      lead = (run % 3 == 0) ? 4 : (run % 3 == 1) ? 8 : 11;
      kind = (run / 3) % 4;
      absence = 1600 + (run * 293) % 801;
      marker_at = FRAME * ((absence + 8) / FRAME + 3);
      lane_ns = (run % 5 == 2) ? SAMPLE_NS * 1.0003 : (run % 5 == 4) ? SAMPLE_NS * 0.9997 : SAMPLE_NS;
      other_lane = (run % 4 + 1) % 4;
      bad_marker = (kind < 2);
      bad_sample = -1;
      if (kind == 0 || (kind == 1 && lead == 11)) begin
        stop_at = lead + 1.5 + run % (12 - lead);
      end else if (kind == 1) begin
        stop_at = lead + 2.5 + run % (11 - lead);
        bad_sample = marker_at + 1 + run % $rtoi(stop_at - lead - 1.5);
      end else begin
        stop_at = 1.5 + run % (lead - 1);
        if (kind == 2) bad_sample = marker_at - 2 - (run * 7) % 19;
      end
      run_case(run % 4, -1, lead, spread(run, 0), 0.6 * spread(run, 1) - 0.3, 0.6 * spread(run, 2) - 0.3,
               0.6 * spread(run, 3) - 0.3, lane_ns, marker_at, bad_marker, other_lane, bad_sample, stop_at,
               absence, -1);
    end
    end_step(step_withheld > 0 && step_added > 0, "not both ways, ticks withheld and issued back to back");

    // The joining lane is held in reset from the core reset, so the other three align without it
    // and its lead is nowhere in the lag. The loss is the one that places it, a bad marker in the
    // aligned lanes.
    begin_step("g");
    run = 0;
    for (int distance = 3; distance <= 11; distance++)
      for (real stop = distance + 1.5; stop <= 12.5; stop += 1.0)
        for (int lane = 0; lane < 4; lane++) begin
          run_case(lane, -1, distance, spread(run, 0), 0.6 * spread(run, 1) - 0.3, 0.6 * spread(run, 2) - 0.3,
                   0.6 * spread(run, 3) - 0.3, SAMPLE_NS, MARKER, 1'b1, -1, -1, stop, 0, MARKER);
          run++;
        end
    end_step(step_withheld > 0, "no loss with ticks withheld");

    // Lane 3 is held in reset throughout. The joining lane first joins ahead of the two others
    // with no loss, which leaves the lag below zero by its lead unless the join clears it, and
    // then leaves and rejoins 4 to 8 frames later with a bad marker in the others.
    begin_step("h");
    run = 0;
    for (int distance = 3; distance <= 11; distance++)
      for (real stop = distance + 1.5; stop <= 12.5; stop += 1.0) begin
        run_case(run % 3, 3, distance, spread(run, 0), 0.6 * spread(run, 1) - 0.3, 0.6 * spread(run, 2) - 0.3,
                 0.6 * spread(run, 3) - 0.3, SAMPLE_NS, MARKER + FRAME * (4 + run % 5), 1'b1, -1, -1, stop, 0, MARKER);
        run++;
      end
    end_step(step_withheld > 0, "no loss with ticks withheld");

    // A lane gone_ahead samples ahead of the joining lane aligns with the others and then stops for
    // good, so its lead stays in the lag. The joining lane then rejoins, after a short reset or in
    // every other run after 1,600 to 2,400 samples away, or, held in reset from the core reset,
    // joins for the first time, and its catch-up is lost with a bad marker in the lanes still
    // running. Two runs in five have the lane clocks 300 ppm fast or slow.
    begin_step("i");
    run = 0;
    for (int distance = 2; distance <= 10; distance++)
      for (int ahead = 1; ahead <= 11 - distance; ahead++)
        for (int first = 0; first <= 1; first++) begin
          gone_lane = (run % 4 + 2) % 4;
          gone_ahead = ahead;
          gone_sample = 3 * FRAME + (run * 13) % FRAME;
          absence = (!first && (run / 2) % 2 == 1) ? 1600 + (run * 293) % 801 : 0;
          marker_at = (absence > 0) ? FRAME * ((absence + 8 + 4 * FRAME + 100) / FRAME + 1) : 8 * FRAME;
          lane_ns = (run % 5 == 2) ? SAMPLE_NS * 1.0003 : (run % 5 == 4) ? SAMPLE_NS * 0.9997 : SAMPLE_NS;
          stop_at = distance + 1.5 + run % (12 - distance);
          run_case(run % 4, -1, distance, spread(run, 0), 0.6 * spread(run, 1) - 0.3, 0.6 * spread(run, 2) - 0.3,
                   0.6 * spread(run, 3) - 0.3, lane_ns, marker_at, 1'b1, -1, -1, stop_at, absence,
                   first ? marker_at : -1);
          run++;
        end
    gone_lane = -1;
    end_step(step_withheld > 0, "no loss with ticks withheld");

    // The joining lane leaves first, behind a lane gone_ahead samples ahead of it, which stops for
    // good while the joining lane is away for 1,600 to 2,400 samples. The joining lane's lead on
    // the lanes still running is then nowhere in the lag, and the refusal takes it from how far
    // the joining lane's last marker trailed the stopped lane's, in whole cycles, so a run may be
    // one tick off.
    begin_step("j");
    step_allows_one = 1'b1;
    run = 0;
    for (int distance = 2; distance <= 10; distance++)
      for (int ahead = 1; ahead <= 11 - distance; ahead++) begin
        absence = 1600 + (run * 293) % 801;
        marker_at = FRAME * ((absence + 8 + 3 * FRAME) / FRAME + 1);
        gone_lane = (run % 4 + 2) % 4;
        gone_ahead = ahead;
        gone_sample = marker_at - 8 - absence + 200 + (run * 37) % (absence - 400);
        lane_ns = (run % 5 == 2) ? SAMPLE_NS * 1.0003 : (run % 5 == 4) ? SAMPLE_NS * 0.9997 : SAMPLE_NS;
        stop_at = distance + 1.5 + run % (12 - distance);
        run_case(run % 4, -1, distance, spread(run, 0), 0.6 * spread(run, 1) - 0.3, 0.6 * spread(run, 2) - 0.3,
                 0.6 * spread(run, 3) - 0.3, lane_ns, marker_at, 1'b1, -1, -1, stop_at, absence, -1);
        run++;
      end
    gone_lane = -1;
    end_step(step_withheld > 0, "no loss with ticks withheld");

    // As j, but the stopped lane's marker has bad parity in the joining lane's last frame before it
    // leaves, 6 samples after its own marker, so the frame's first good marker is the joining
    // lane's or a later one. In every other run that frame is the first after the lanes aligned,
    // when no earlier trail is held. The stopped lane stops 100 to 300 samples later, and the
    // joining lane comes back once the bleed has moved the lag by the stopped lane's lead.
    begin_step("k");
    step_allows_one = 1'b1;
    run = 0;
    for (int distance = 2; distance <= 10; distance++)
      for (int ahead = 1; ahead <= 11 - distance; ahead++) begin
        bad_sample = FRAME * ((run % 2 == 0) ? 2 : 3 + run % 4);
        gone_lane = (run % 4 + 2) % 4;
        gone_ahead = ahead;
        gone_sample = bad_sample + 106 + (run * 37) % 201;
        marker_at = FRAME * ((gone_sample + 16 * timebase_period * ahead + 808) / FRAME + 1);
        absence = marker_at - 14 - bad_sample;
        lane_ns = (run % 5 == 2) ? SAMPLE_NS * 1.0003 : (run % 5 == 4) ? SAMPLE_NS * 0.9997 : SAMPLE_NS;
        stop_at = distance + 1.5 + run % (12 - distance);
        run_case(run % 4, -1, distance, spread(run, 0), 0.6 * spread(run, 1) - 0.3, 0.6 * spread(run, 2) - 0.3,
                 0.6 * spread(run, 3) - 0.3, lane_ns, marker_at, 1'b1, gone_lane, bad_sample, stop_at, absence, -1);
        run++;
      end
    gone_lane = -1;
    end_step(step_withheld > 0, "no loss with ticks withheld");

    // trails read from deskew, exact with every marker good and within a cycle with the
    // earliest lane's marker bad
    begin_step("l");
    for (run = 0; run < 48; run++) trail_case(run, run % 2 == 1);
    if (step_failures != 0) begin
      $display("FAIL lead: step l, %0d of %0d runs with a trail off, run/worst steps off%s%s", step_failures, step_runs,
               failed_runs, (step_failures > 6) ? " and more" : "");
    end else begin
      $display("PASS lead: step l, %0d runs, every trail exact with every marker good, %0d within a cycle with the earliest marker bad",
               step_runs, step_near);
    end

    if (failures == 0) $display("LEAD PASS: %0d runs", runs);
    else $display("LEAD FAIL: %0d of %0d runs or steps wrong", failures, runs);
    $finish;
  end

endmodule
