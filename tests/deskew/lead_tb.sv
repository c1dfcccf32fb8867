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

  localparam integer MARKER  = 128;
  localparam integer FIRST   = 40;
  localparam integer SAMPLES = 256;
  localparam integer CYCLES  = 4096;

  // specification figures at the stated period
  integer silence_limit;
  integer refusal;
  integer timebase_period;

  // frames of 64 samples, even parity unless broken
  function automatic [15:0] lane_word(integer sample, bit broken);
    reg [15:0] word;
    word = {1'b0, (sample % 64) == 0, sample[13:0]};
    word[15] = ^word[14:0] ^ broken;
    return word;
  endfunction

  // lane timing of one run
  integer joining;
  integer lag [0:3];
  real    phase [0:3];
  real    stop_time;

  function automatic real edge_time(integer lane, integer sample);
    return (sample + lag[lane] + phase[lane]) * 25.0;
  endfunction

  function automatic integer due_cycle(real at);
    return $rtoi($ceil(at / period));
  endfunction

  // A word driven in cycle t arrives for the release rules in cycle t + 1, and a release in
  // cycle t shows at the ports in cycle t + 1. Both are kept by the cycle of the rules.
  integer arrival [0:3][0:SAMPLES-1];
  integer lost_cycle [0:3];
  integer bad_arrival [0:3];
  reg     tick_seen [0:CYCLES-1];
  integer marker_arrival;
  integer joining_lost;

  function automatic integer latest_at(integer lane, integer at);
    for (int sample = SAMPLES - 1; sample >= 0; sample--)
      if (arrival[lane][sample] >= 0 && arrival[lane][sample] <= at) return sample;
    return -1;
  endfunction

  function automatic integer last_arrival(integer lane, integer at);
    for (int sample = SAMPLES - 1; sample >= 0; sample--)
      if (arrival[lane][sample] >= 0 && arrival[lane][sample] <= at) return arrival[lane][sample];
    return -1000;
  endfunction

  // reference lead of a release
  integer set_last;
  integer release_last;
  integer marker_set_cycle;
  integer lead;
  integer level [0:3];
  integer joining_level;
  bit     rounded;
  bit     armed;
  integer most_aligned;
  integer errors;

  task automatic take_release(integer at);
    integer set;
    bit     dropped;
    integer first_valid;
    set = set_last + 1;
    first_valid = -1;
    for (int lane = 3; lane >= 0; lane--) if (set_valid[lane]) first_valid = lane;
    if (first_valid >= 0) begin
      set = set_sample[14*first_valid +: 14];
      for (int lane = 0; lane < 4; lane++)
        if (set_valid[lane] && set_sample[14*lane +: 14] != set) errors++;
      if (set_last >= 0 && set != set_last + 1) errors++;
      if (set % 64 == 0) marker_set_cycle = at;
    end

    armed = 1'b0;
    most_aligned = -1;
    for (int lane = 0; lane < 4; lane++) begin
      level[lane] = -1;
      if (lane == joining) continue;
      if (bad_arrival[lane] > marker_set_cycle && bad_arrival[lane] <= at) armed = 1'b1;
      if (lost_cycle[lane] >= 0 && lost_cycle[lane] < at) continue;
      if (at - last_arrival(lane, at - 1) > silence_limit) continue;
      level[lane] = latest_at(lane, at) - (set - 1);
      if (level[lane] > most_aligned) most_aligned = level[lane];
    end

    // A joining lane dropped at 14 entries keeps the words that it had at the drop, and a tie
    // with an aligned lane counts as holding the most.
    joining_level = -1;
    rounded = 1'b0;
    if (marker_arrival >= 0 && marker_arrival < at) begin
      dropped = (joining_lost >= 0) && (joining_lost < at);
      joining_level = latest_at(joining, dropped ? joining_lost : at) - (set - 1);
      rounded = !dropped && (joining_level >= most_aligned) && (at - last_arrival(joining, at) >= 2);
    end

    lead = 14 - ((joining_level > most_aligned) ? joining_level : most_aligned) - rounded;
    if (lead < 0 || !armed) lead = 0;
    set_last = set;
    release_last = at;
  endtask

  // one run
  string  step_name;
  integer runs = 0;
  integer failures = 0;
  integer step_runs;
  integer step_failures;
  integer odd_alone;
  integer caught_up;
  string  failed_runs;

  task automatic run_case(string step, integer lane_joining, integer ahead, real phase0, real phase1, real phase2,
                          real phase3, bit bad_marker, real stop_after);
    integer cycle;
    integer next [0:3];
    integer reset_start;
    integer reset_cycles;
    integer loss;
    integer last_cycle;
    integer accumulator;
    integer due_count;
    integer expected;
    integer withheld;
    integer wrong;
    integer sample;
    bit     running;
    bit     model_tick;
    bit     made;
    bit     alone;
    string  levels;
    string  verdict;

    joining = lane_joining;
    phase[0] = phase0;
    phase[1] = phase1;
    phase[2] = phase2;
    phase[3] = phase3;
    for (int lane = 0; lane < 4; lane++) begin
      lag[lane] = (lane == joining) ? 0 : ahead;
      next[lane] = FIRST;
      lost_cycle[lane] = -1;
      bad_arrival[lane] = -1;
      level[lane] = -1;
      for (int index = 0; index < SAMPLES; index++) arrival[lane][index] = -1;
    end
    for (int index = 0; index < CYCLES; index++) tick_seen[index] = 1'b0;
    stop_time = edge_time(joining, MARKER) + stop_after * 25.0;
    reset_start = due_cycle(edge_time(joining, MARKER - 8));
    reset_cycles = due_cycle(60.0);
    marker_arrival = -1;
    joining_lost = -1;
    joining_level = -1;
    set_last = -1;
    release_last = -1;
    marker_set_cycle = -1;
    most_aligned = -1;
    lead = 0;
    armed = 1'b0;
    rounded = 1'b0;
    errors = 0;
    running = 1'b0;
    loss = -1;

    // core reset
    @(negedge clk);
    rst_n = 1'b0;
    word_valid = 4'd0;
    lane_reset = 4'd0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    cycle = 0;
    last_cycle = due_cycle(edge_time(joining, MARKER + 40));
    while (cycle < last_cycle && cycle < CYCLES - 2) begin
      @(negedge clk);
      cycle++;

      // outputs of the cycle before
      if (tick) tick_seen[cycle - 1] = 1'b1;
      if (tick && set_valid != 4'd0) running = 1'b1;
      if (tick && running && loss < 0) take_release(cycle - 1);
      for (int lane = 0; lane < 4; lane++) begin
        if (!event_lost[lane] || !running) continue;
        if (lane == joining && marker_arrival >= 0 && joining_lost < 0) joining_lost = cycle - 1;
        if (lane != joining && lost_cycle[lane] < 0) lost_cycle[lane] = cycle - 1;
      end
      if (loss < 0) begin
        loss = cycle - 1;
        for (int lane = 0; lane < 4; lane++)
          if (lane != joining && lost_cycle[lane] < 0) loss = -1;
        if (loss >= 0) last_cycle = loss + refusal + 60;
      end

      // The joining lane is reset for 60 ns from its edge of sample MARKER - 8, and its receiver
      // writes nothing at the first edge after the reset. The other lanes' clocks stop at
      // stop_time.
      word_valid = 4'd0;
      for (int lane = 0; lane < 4; lane++) begin
        if (next[lane] >= SAMPLES || due_cycle(edge_time(lane, next[lane])) != cycle) continue;
        sample = next[lane];
        next[lane]++;
        if (lane == joining && sample >= MARKER - 8 && sample <= MARKER - 5) continue;
        if (lane != joining && edge_time(lane, sample) >= stop_time) continue;
        word_valid[lane] = 1'b1;
        word_data[16*lane +: 16] = lane_word(sample, bad_marker && lane != joining && sample == MARKER);
        arrival[lane][sample] = cycle + 1;
        if (bad_marker && lane != joining && sample == MARKER) bad_arrival[lane] = cycle + 1;
        if (lane == joining && sample == MARKER) marker_arrival = cycle + 1;
      end
      lane_reset[joining] = (cycle >= reset_start) && (cycle < reset_start + reset_cycles);
    end
    word_valid = 4'd0;

    // Timebase from the last release, in charge from the cycle after the loss. A withheld tick
    // still subtracts the period, so every tick outside the refusal must match the model.
    made = (loss >= 0) && (release_last >= 0) && (joining_lost >= 0) && (joining_lost <= loss + 1);
    accumulator = 0;
    due_count = 0;
    withheld = 0;
    wrong = 0;
    if (made && errors == 0) begin
      for (int at = release_last + 1; at < cycle; at++) begin
        model_tick = (at > loss) && (accumulator >= timebase_period);
        accumulator = (accumulator > 1007) ? 1023 : accumulator + 16;
        if (model_tick) accumulator = accumulator - timebase_period;
        if (model_tick && at >= loss + 2 && at <= loss + refusal) due_count++;
        if (at >= loss + 1 && at <= loss + refusal && model_tick && !tick_seen[at]) withheld++;
        else if (model_tick != tick_seen[at]) wrong++;
      end
    end
    expected = (lead < due_count) ? lead : due_count;

    // the cases of the level of lane 3 and of a lead kept without a parity error
    alone = (level[3] >= 0) && (level[3] % 2 == 1) && (level[3] > joining_level);
    for (int lane = 0; lane < 3; lane++) if (lane != joining && level[lane] >= level[3]) alone = 1'b0;
    if (made && alone) odd_alone++;
    if (made && joining_lost == loss + 1 && release_last > marker_arrival && most_aligned < 14) caught_up++;

    levels = "";
    for (int lane = 0; lane < 4; lane++)
      levels = {levels, (lane == joining) ? $sformatf(" %0dj%s", joining_level, rounded ? "r" : "") :
                        (level[lane] < 0) ? " -" : $sformatf(" %0d", level[lane])};
    runs++;
    step_runs++;
    if (errors != 0) verdict = "sets out of order";
    else if (!made) verdict = "not made";
    else if (withheld != expected || wrong != 0) verdict = "wrong";
    else verdict = "ok";
    $display("step %s, phases %0.2f %0.2f %0.2f %0.2f: lanes lost in cycle %0d, joining lane in %0d, last release set %0d in cycle %0d, levels%s%s, lead %0d, withheld %0d expected, %0d seen, %0d due in the refusal, %0d other ticks off, %s",
             step, phase0, phase1, phase2, phase3, loss, joining_lost, set_last, release_last, levels,
             armed ? "" : " with no parity error", lead, expected, withheld, due_count, wrong, verdict);
    if (verdict != "ok") begin
      failures++;
      step_failures++;
      failed_runs = {failed_runs, $sformatf(" %0.2f/%0.2f/%0.2f/%0.2f", phase0, phase1, phase2, phase3)};
    end
  endtask

  task automatic begin_step(string name);
    step_name = name;
    step_runs = 0;
    step_failures = 0;
    odd_alone = 0;
    caught_up = 0;
    failed_runs = "";
  endtask

  task automatic end_step(string what, bit covered, string missing);
    if (step_failures != 0) begin
      $display("FAIL lead: step %s, %0d of %0d runs wrong, phases%s", step_name, step_failures, step_runs, failed_runs);
    end else if (!covered) begin
      failures++;
      $display("FAIL lead: step %s, %s", step_name, missing);
    end else begin
      $display("PASS lead: step %s, %0d runs, %s", step_name, step_runs, what);
    end
  endtask

  initial begin
    if ($value$plusargs("period_ns=%f", period)) ;
    if ($abs(period - 8.51) < 0.001) begin
      silence_limit = 4;
      refusal = 41;
      timebase_period = 47;
    end else if ($abs(period - 7.143) < 0.001) begin
      silence_limit = 5;
      refusal = 49;
      timebase_period = 56;
    end else begin
      $display("LEAD FAIL: no figures for a core period of %0.3f ns", period);
      $finish;
    end
    $display("deskew: a lane lost after %0d cycles without a word, first markers refused for %0d cycles, 16 ticks every %0d cycles",
             u_deskew.SILENCE_LIMIT, u_deskew.REFUSE_CYCLES + 1, u_deskew.TIMEBASE_PERIOD);
    $display("core period %0.3f ns: levels are words beyond the last released set, j the joining lane's, r rounded down", period);

    // lane 1 one sample ahead, bad marker in lanes 0, 2 and 3
    begin_step("a");
    run_case("a", 1, 1, 0.10, 0.10, 0.10, 0.10, 1'b1, 12.5);
    run_case("a", 1, 1, 0.20, 0.20, 0.20, 0.20, 1'b1, 12.5);
    run_case("a", 1, 1, 0.55, 0.55, 0.55, 0.55, 1'b1, 12.5);
    run_case("a", 1, 1, 0.75, 0.75, 0.75, 0.75, 1'b1, 12.5);
    run_case("a", 1, 1, 0.30, 0.90, 0.60, 0.10, 1'b1, 12.5);
    run_case("a", 1, 1, 0.85, 0.05, 0.45, 0.25, 1'b1, 12.5);
    end_step("ticks withheld as the lead", 1'b1, "");

    // lane 0 three samples behind, lane 3 the earliest of the bad lanes
    begin_step("b");
    for (int index = 0; index < 16; index++)
      run_case("b", 0, -3, 0.50, 0.02 * index + 0.66, 0.02 * index + 0.52, 0.02 * index, 1'b1, 4.0 + 0.5 * (index % 4));
    end_step($sformatf("ticks withheld as the lead, lane 3 alone at the top at an odd level in %0d", odd_alone), odd_alone > 0,
             "lane 3 never held the most words alone at an odd level");

    // lane 2 six samples ahead, good marker, the other lanes stopped before it reaches them
    begin_step("c");
    for (int index = 0; index < 6; index++)
      run_case("c", 2, 6, 0.15 * index, 0.15 * index + 0.05, 0.10, 0.15 * index + 0.10, 1'b0, 3.0 + 0.5 * (index % 2));
    end_step("no tick withheld", caught_up == step_runs, "a loss came before the catch-up had left a set early");

    if (failures == 0) $display("LEAD PASS: %0d runs", runs);
    else $display("LEAD FAIL: %0d of %0d runs or steps wrong", failures, runs);
    $finish;
  end

endmodule
