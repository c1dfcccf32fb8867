`timescale 1ns / 1ps

module kangtega_mpm_tb;

  import kangtega_model_pkg::*;

  localparam real LANE_PERIOD = 25.0;
  localparam real DATA_WINDOW = 3.0;
  localparam real RESET_LENGTH = 50.0;

  real   core_period = 8.51;
  string test_name = "workload";
  int    seed = 1;
  int    late_lane_skew = 12;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic [3:0]  lane_clk = 4'b0000;
  logic [3:0]  lane_rst_n = 4'b1111;
  logic [7:0]  lane_data [LANES];
  logic [63:0] traj_data = '0;
  logic        traj_valid = 1'b0;
  wire         traj_ready;
  wire  [63:0] flush_data;
  wire         flush_valid;
  wire         flush_last;
  logic        flush_ready = 1'b1;
  wire  [15:0] pwr_data;
  wire         pwr_valid;
  wire  [7:0]  scan_out;

  kangtega_mpm dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane0_clk   (lane_clk[0]),
    .lane0_rst_n (lane_rst_n[0]),
    .lane0_data  (lane_data[0]),
    .lane1_clk   (lane_clk[1]),
    .lane1_rst_n (lane_rst_n[1]),
    .lane1_data  (lane_data[1]),
    .lane2_clk   (lane_clk[2]),
    .lane2_rst_n (lane_rst_n[2]),
    .lane2_data  (lane_data[2]),
    .lane3_clk   (lane_clk[3]),
    .lane3_rst_n (lane_rst_n[3]),
    .lane3_data  (lane_data[3]),
    .traj_data   (traj_data),
    .traj_valid  (traj_valid),
    .traj_ready  (traj_ready),
    .flush_data  (flush_data),
    .flush_valid (flush_valid),
    .flush_last  (flush_last),
    .flush_ready (flush_ready),
    .pwr_data    (pwr_data),
    .pwr_valid   (pwr_valid),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  board_program board = new;

  int    errors;
  int    epoch;
  real   first_release;
  bit    checks_armed;
  int    latency_now = HISTORY_DEPTH;

  function automatic void fail(string text);
    errors++;
    if (errors <= 60) $display("ERROR %0t ns: %s", $realtime, text);
  endfunction

  function automatic real board_now();
    return $realtime / LANE_PERIOD;
  endfunction

  task automatic wait_until(real target);
    if (target > $realtime) #(target - $realtime);
  endtask

  task automatic wait_samples(real count);
    #(count * LANE_PERIOD);
  endtask

  // clocks and lanes

  task automatic run_core_clock();
    forever begin
      #(core_period / 2.0);
      core_clk = !core_clk;
    end
  endtask

  task automatic run_lane_clock(int lane);
    longint cycle;
    real    rise;
    cycle = 0;
    forever begin
      rise = (real'(cycle) + board.phase[lane]) * LANE_PERIOD;
      wait_until(rise);
      if (board.clock_running(lane, rise / LANE_PERIOD)) lane_clk[lane] = 1'b1;
      wait_until(rise + LANE_PERIOD / 2.0);
      lane_clk[lane] = 1'b0;
      cycle++;
    end
  endtask

  // each byte is driven only inside the window around its edge
  task automatic run_lane_data(int lane);
    longint    cycle;
    real       rise;
    bit [15:0] word;
    cycle = 0;
    lane_data[lane] = 'x;
    forever begin
      rise = (real'(cycle) + board.phase[lane]) * LANE_PERIOD;
      word = board.word(lane, cycle - board.skew[lane]);
      wait_until(rise - DATA_WINDOW);
      lane_data[lane] = word[7:0];
      wait_until(rise + DATA_WINDOW);
      lane_data[lane] = 'x;
      wait_until(rise + LANE_PERIOD / 2.0 - DATA_WINDOW);
      lane_data[lane] = word[15:8];
      wait_until(rise + LANE_PERIOD / 2.0 + DATA_WINDOW);
      lane_data[lane] = 'x;
      cycle++;
    end
  endtask

  // trajectory stream

  bit [63:0] pending_words[$];
  bit        pending_first[$];
  int        pending_sequence[$];
  int        next_sequence;
  int        stream_gap_percent;

  bit [63:0] accepted_data[$];
  real       accepted_time[$];
  int        accepted_epoch[$];
  int        accepted_sequence[$];

  always @(posedge core_clk) begin
    if (traj_valid && traj_ready) begin
      if (!core_rst_n) fail("a trajectory word was taken in reset");
      accepted_data.push_back(traj_data);
      accepted_time.push_back(board_now());
      accepted_epoch.push_back(epoch);
      accepted_sequence.push_back(pending_sequence[0]);
      void'(pending_words.pop_front());
      void'(pending_first.pop_front());
      void'(pending_sequence.pop_front());
    end
    if (pending_words.size() > 0 && ((traj_valid && !traj_ready) || $urandom_range(99) >= stream_gap_percent)) begin
      traj_valid <= 1'b1;
      traj_data <= pending_words[0];
    end else begin
      traj_valid <= 1'b0;
      traj_data <= 'x;
    end
  end

  // ticks of the last commands sent, which may still wait in the parser when the stream is idle
  int recent_ticks[$];

  function automatic void note_ticks(int ticks);
    recent_ticks.push_back(ticks);
    if (recent_ticks.size() > 8) void'(recent_ticks.pop_front());
  endfunction

  function automatic int queue_packet(bit [63:0] words[$]);
    int first_sequence;
    first_sequence = next_sequence;
    foreach (words[index]) begin
      pending_words.push_back(words[index]);
      pending_first.push_back(index == 0);
      pending_sequence.push_back(next_sequence);
      next_sequence++;
    end
    return first_sequence;
  endfunction

  function automatic bit [31:0] to_fixed(real units);
    return 32'(longint'($floor(units * 65536.0 + 0.5)));
  endfunction

  function automatic int send_vector(bit laser, int region, int count, real x, real y, real step_x, real step_y);
    bit [63:0] words[$];
    bit [31:0] fixed_step_x;
    bit [31:0] fixed_step_y;
    fixed_step_x = to_fixed(step_x);
    fixed_step_y = to_fixed(step_y);
    words.push_back({4'd1, laser, 3'd0, 8'(region), 16'(count), 32'd0});
    words.push_back({to_fixed(x), to_fixed(y)});
    words.push_back({16'd0, fixed_step_x[23:0], fixed_step_y[23:0]});
    note_ticks(count);
    return queue_packet(words);
  endfunction

  function automatic int send_tile(int id, int shift, int origin_x, int origin_y);
    bit [63:0] words[$];
    words.push_back({4'd2, 1'b0, 3'(shift), 8'(id), 16'd0, 16'(origin_x), 16'(origin_y)});
    note_ticks(1);
    return queue_packet(words);
  endfunction

  function automatic int send_close();
    bit [63:0] words[$];
    words.push_back({4'd2, 1'b1, 3'd0, 8'd0, 16'd0, 16'd0, 16'd0});
    note_ticks(1);
    return queue_packet(words);
  endfunction

  function automatic int send_config(int target, int address, bit [63:0] data);
    bit [63:0] words[$];
    words.push_back({4'd3, 2'd0, 2'(target), 40'd0, 16'(address)});
    words.push_back(data);
    return queue_packet(words);
  endfunction

  // a lone word, of a kind that the parser drops
  function automatic void send_word(bit [63:0] word);
    bit [63:0] words[$];
    words.push_back(word);
    void'(queue_packet(words));
  endfunction

  task automatic wait_stream_idle();
    while (pending_words.size() > 0) @(posedge core_clk);
    @(posedge core_clk);
  endtask

  function automatic void drop_partial_packet();
    if (pending_words.size() > 0 && !pending_first[0]) begin
      while (pending_words.size() > 0 && !pending_first[0]) begin
        void'(pending_words.pop_front());
        void'(pending_first.pop_front());
        void'(pending_sequence.pop_front());
      end
    end
  endfunction

  // tables

  bit [31:0] bench_grid[GRID_POINTS];
  bit        bench_grid_known[GRID_POINTS];

  task automatic load_grid(int amplitude);
    foreach (bench_grid[index]) begin
      int offset_x;
      int offset_y;
      offset_x = (amplitude == 0) ? 0 : $urandom_range(2 * amplitude) - amplitude;
      offset_y = (amplitude == 0) ? 0 : $urandom_range(2 * amplitude) - amplitude;
      bench_grid[index] = {16'(offset_y), 16'(offset_x)};
      bench_grid_known[index] = 1'b1;
      void'(send_config(0, index, {32'd0, bench_grid[index]}));
    end
  endtask

  task automatic write_grid_point(int index, int offset_x, int offset_y);
    bench_grid[index] = {16'(offset_y), 16'(offset_x)};
    void'(send_config(0, index, {32'd0, bench_grid[index]}));
  endtask

  function automatic void corrected_position(int x, int y, output int corrected_x, output int corrected_y);
    bit known;
    field_correct(bench_grid, bench_grid_known, x, y, corrected_x, corrected_y, known);
  endfunction

  // mean limits are in units of 64, mean-square limits in units of 2^20
  function automatic bit [63:0] limit_word(int low[LANES], int high[LANES]);
    bit [63:0] word;
    for (int lane = 0; lane < LANES; lane++) begin
      word[16 * lane +: 8] = 8'(low[lane]);
      word[16 * lane + 8 +: 8] = 8'(high[lane]);
    end
    return word;
  endfunction

  task automatic load_limits(int region, int mean_low[LANES], int mean_high[LANES], int square_low[LANES], int square_high[LANES]);
    void'(send_config(1, 2 * region, limit_word(mean_low, mean_high)));
    void'(send_config(1, 2 * region + 1, limit_word(square_low, square_high)));
  endtask

  // limits around the expected mean and mean square of each lane, one in sixteen set to fail
  function automatic int random_limit(int centre, int spread, bit high);
    int value;
    if ($urandom_range(15) == 0) value = high ? centre - $urandom_range(2) : centre + $urandom_range(2);
    else value = high ? centre + spread + $urandom_range(spread) : centre - spread - $urandom_range(spread);
    return (value < 0) ? 0 : (value > 255) ? 255 : value;
  endfunction

  task automatic load_random_limits(int first_region, int regions, int mean[LANES], int mean_square[LANES], int spread);
    for (int region = first_region; region < first_region + regions; region++) begin
      int mean_low[LANES];
      int mean_high[LANES];
      int square_low[LANES];
      int square_high[LANES];
      for (int lane = 0; lane < LANES; lane++) begin
        mean_low[lane] = random_limit(mean[lane], spread, 1'b0);
        mean_high[lane] = random_limit(mean[lane], spread, 1'b1);
        square_low[lane] = random_limit(mean_square[lane], spread, 1'b0);
        square_high[lane] = random_limit(mean_square[lane], spread, 1'b1);
      end
      load_limits(region, mean_low, mean_high, square_low, square_high);
    end
  endtask

  task automatic set_latency(int value);
    void'(send_config(2, 8'h00, 64'(value)));
    latency_now = (value < 1) ? 1 : (value > HISTORY_DEPTH) ? HISTORY_DEPTH : value;
  endtask

  task automatic set_step(int index, int value);
    void'(send_config(2, 8'h10 + index, {48'd0, 16'(value)}));
  endtask

  task automatic set_random_steps(int magnitude);
    for (int index = 0; index < 8; index++) set_step(index, $urandom_range(2 * magnitude) - magnitude);
  endtask

  // resets and lane clock stops, recorded in the board program for the model

  int reset_cycles;
  bit clear_check_armed;

  task automatic core_reset(real length);
    real start;
    start = $realtime;
    void'(board.add_window(WINDOW_CORE_RESET, -1, start / LANE_PERIOD, (start + length) / LANE_PERIOD));
    core_rst_n = 1'b0;
    epoch++;
    drop_partial_packet();
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic all_resets(real length);
    real start;
    start = $realtime;
    void'(board.add_window(WINDOW_CORE_RESET, -1, start / LANE_PERIOD, (start + length) / LANE_PERIOD));
    for (int lane = 0; lane < LANES; lane++) begin
      void'(board.add_window(WINDOW_LANE_RESET, lane, start / LANE_PERIOD, (start + length) / LANE_PERIOD));
    end
    core_rst_n = 1'b0;
    lane_rst_n = 4'b0000;
    epoch++;
    drop_partial_packet();
    #(length);
    core_rst_n = 1'b1;
    lane_rst_n = 4'b1111;
  endtask

  task automatic lane_reset(int lane, real length);
    real start;
    start = $realtime;
    void'(board.add_window(WINDOW_LANE_RESET, lane, start / LANE_PERIOD, (start + length) / LANE_PERIOD));
    lane_rst_n[lane] = 1'b0;
    #(length);
    lane_rst_n[lane] = 1'b1;
  endtask

  task automatic lanes_reset(bit [3:0] lanes, real length);
    real start;
    start = $realtime;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) void'(board.add_window(WINDOW_LANE_RESET, lane, start / LANE_PERIOD, (start + length) / LANE_PERIOD));
    end
    lane_rst_n = lane_rst_n & ~lanes;
    #(length);
    lane_rst_n = lane_rst_n | lanes;
  endtask

  // The clock of each listed lane is held low for the given number of samples. A stop right
  // after a frame marker is moved on, because the marker word would then be written only when
  // the clock comes back, long after its time.
  task automatic stop_lanes(bit [3:0] lanes, real samples);
    bit near_marker;
    do begin
      near_marker = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        longint sample;
        sample = longint'($floor(board_now() - board.phase[lane])) - board.skew[lane];
        for (longint offset = -2; offset <= 2; offset++) begin
          if (lanes[lane] && board.is_marker(sample + offset)) near_marker = 1'b1;
        end
      end
      if (near_marker) wait_samples(4.0);
    end while (near_marker);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) void'(board.add_window(WINDOW_STOP, lane, board_now(), board_now() + samples));
    end
  endtask

  // time of the next rising edge of a lane clock
  function automatic real next_lane_edge(int lane);
    real cycle;
    cycle = $ceil(board_now() - board.phase[lane]);
    return (cycle + board.phase[lane]) * LANE_PERIOD;
  endfunction

  task automatic wait_send_phase(real offset);
    forever begin
      real since_edge;
      @(posedge core_clk);
      since_edge = $realtime - board.phase[0] * LANE_PERIOD;
      since_edge = since_edge - $floor(since_edge / LANE_PERIOD) * LANE_PERIOD;
      if (since_edge >= offset && since_edge < offset + 0.12) break;
    end
    #1;
  endtask

  // The resets are held inactive for three lane periods before they fall together. A reset
  // synchronizer may start with its output low, and in simulation the registers behind it would
  // then never see the falling edge that clears them. Lanes in held_lanes stay in reset for
  // held_length more.
  bit [3:0] held_lanes;
  real      held_length;

  task automatic power_up();
    real start;
    real lane_finish;
    start = 3.2 * LANE_PERIOD;
    wait_until(start);
    void'(board.add_window(WINDOW_CORE_RESET, -1, start / LANE_PERIOD, (start + RESET_LENGTH) / LANE_PERIOD));
    for (int lane = 0; lane < LANES; lane++) begin
      lane_finish = start + RESET_LENGTH + (held_lanes[lane] ? held_length : 0.0);
      void'(board.add_window(WINDOW_LANE_RESET, lane, start / LANE_PERIOD, lane_finish / LANE_PERIOD));
    end
    checks_armed = 1'b1;
    core_rst_n = 1'b0;
    lane_rst_n = 4'b0000;
    wait_until(start + RESET_LENGTH);
    core_rst_n = 1'b1;
    lane_rst_n = ~held_lanes;
    first_release = board_now();
    clear_check_armed = 1'b1;
    if (held_lanes != 0) begin
      fork
        begin
          wait_until(start + RESET_LENGTH + held_length);
          lane_rst_n = 4'b1111;
        end
      join_none
    end
    wait_for_ready(700);
  endtask

  task automatic wait_for_ready(int limit);
    int waited;
    waited = 0;
    while (traj_ready !== 1'b1 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (traj_ready !== 1'b1) fail($sformatf("traj_ready still low %0d cycles after reset", limit));
  endtask

  // monitors

  class flushed_tile;
    int        epoch;
    real       shown;
    real       at_time;
    bit [63:0] beats[PIXELS];
    bit [63:0] trailer;
  endclass

  flushed_tile observed_tiles[$];
  flushed_tile partial_tile;
  bit          tile_open;
  int          beat_count;
  bit          detail;
  bit          hold_pending;
  bit [63:0]   held_data;
  bit          held_last;
  real         last_flush_activity;

  bit [15:0]   held_word;
  bit [15:0]   observed_words[$];
  real         observed_word_time[$];
  int          observed_word_epoch[$];

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_cycles = 0;
      held_word = 16'd0;
      beat_count = 0;
      hold_pending = 1'b0;
      tile_open = 1'b0;
      if (checks_armed) begin
        if (traj_ready !== 1'b0) fail("traj_ready high in core reset");
        if (flush_valid !== 1'b0) fail("flush_valid high in core reset");
        if (pwr_valid !== 1'b0) fail("pwr_valid high in core reset");
      end
    end else if (checks_armed) begin
      reset_cycles++;
      if (clear_check_armed && reset_cycles <= 512 && traj_ready !== 1'b0) begin
        fail($sformatf("traj_ready high %0d cycles after core reset, inside the bank clear", reset_cycles));
        clear_check_armed = 1'b0;
      end
      if (reset_cycles > 3) begin
        if ($isunknown(traj_ready)) fail("traj_ready unknown");
        if ($isunknown(flush_valid)) fail("flush_valid unknown");
        if ($isunknown(pwr_valid)) fail("pwr_valid unknown");
        if (flush_valid === 1'b1 && ($isunknown(flush_data) || $isunknown(flush_last))) fail("flush beat unknown");
        if (pwr_valid === 1'b1 && $isunknown(pwr_data)) fail("pwr_data unknown");
        if (hold_pending && (flush_valid !== 1'b1 || flush_data !== held_data || flush_last !== held_last)) begin
          fail("flush beat changed while flush_ready was low");
        end
      end
      hold_pending = flush_valid === 1'b1 && !flush_ready;
      held_data = flush_data;
      held_last = flush_last;
      if (flush_valid === 1'b1) last_flush_activity = $realtime;
      if (flush_valid === 1'b1 && !tile_open) begin
        partial_tile = new;
        partial_tile.epoch = epoch;
        tile_open = 1'b1;
      end
      if (flush_valid === 1'b1 && flush_last === 1'b1 && partial_tile.shown == 0.0) partial_tile.shown = board_now();
      if (flush_valid === 1'b1 && flush_ready) begin
        if (flush_last) begin
          if (beat_count != PIXELS) fail($sformatf("trailer after %0d pixel beats", beat_count));
          partial_tile.trailer = flush_data;
          partial_tile.at_time = board_now();
          observed_tiles.push_back(partial_tile);
          tile_open = 1'b0;
          beat_count = 0;
        end else begin
          if (beat_count >= PIXELS) fail("more than 512 pixel beats before a trailer");
          else partial_tile.beats[beat_count] = flush_data;
          beat_count++;
        end
      end
      if (reset_cycles > 3 && pwr_valid !== 1'b1 && pwr_data !== held_word) begin
        fail($sformatf("pwr_data moved from %04h to %04h with no strobe", held_word, pwr_data));
      end
      if (pwr_valid === 1'b1) held_word = pwr_data;
      if (pwr_valid === 1'b1) begin
        observed_words.push_back(pwr_data);
        observed_word_time.push_back(board_now());
        observed_word_epoch.push_back(epoch);
      end
    end
  end

  always @(negedge core_rst_n) begin
    #0.05;
    if (checks_armed) begin
      if (traj_ready !== 1'b0) fail("traj_ready not cleared as core reset is asserted");
      if (flush_valid !== 1'b0) fail("flush_valid not cleared as core reset is asserted");
      if (pwr_valid !== 1'b0) fail("pwr_valid not cleared as core reset is asserted");
    end
  end

  // flush_ready: 0 held low, 100 always high, otherwise the percentage of cycles it is high
  int flush_ready_percent = 100;

  always @(posedge core_clk) begin
    flush_ready <= ($urandom_range(99) < flush_ready_percent);
  end

  // model runs and comparison

  int  job_word_sequence[$];
  int  job_shift[$];
  real slip_at[$];
  int  slip_ticks[$];

  function automatic int accepted_index(int word_number);
    foreach (accepted_sequence[index]) if (accepted_sequence[index] == word_number) return index;
    return -1;
  endfunction

  function automatic real release_delay();
    real earliest;
    earliest = 1000.0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (real'(board.skew[lane]) + board.phase[lane] < earliest) earliest = real'(board.skew[lane]) + board.phase[lane];
    end
    return earliest + 16.2;
  endfunction

  function automatic mpm_model build_model();
    mpm_model model;
    model = new(board);
    model.release_delay = release_delay();
    model.command_delay = 0.7;
    foreach (accepted_data[index]) model.add_word(accepted_data[index], accepted_time[index], accepted_epoch[index]);
    foreach (observed_tiles[index]) begin
      model.add_trailer(observed_tiles[index].epoch, observed_tiles[index].shown, observed_tiles[index].at_time);
    end
    foreach (job_word_sequence[index]) begin
      int word_index;
      word_index = accepted_index(job_word_sequence[index]);
      if (word_index >= 0) model.set_shift(word_index, job_shift[index]);
    end
    foreach (slip_at[index]) model.add_slip(slip_at[index], slip_ticks[index]);
    return model;
  endfunction

  function automatic int pixel_count(bit [63:0] beat, int image);
    return image ? beat[63:56] : beat[31:24];
  endfunction

  function automatic longint pixel_sum(bit [63:0] beat, int image);
    return image ? beat[55:32] : beat[23:0];
  endfunction

  function automatic int trailer_counter(bit [63:0] trailer, int kind);
    return trailer[55 - 8 * kind -: 8];
  endfunction

  function automatic int tile_mismatches(expected_tile expected, flushed_tile observed, bit report);
    int count;
    count = 0;
    if (expected.id != observed.trailer[63:56]) begin
      count++;
      if (report) fail($sformatf("tile %0d flushed with id %0d", expected.id, observed.trailer[63:56]));
    end
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      for (int image = 0; image < 2; image++) begin
        int     got_count;
        longint got_sum;
        got_count = pixel_count(observed.beats[pixel], image);
        got_sum = pixel_sum(observed.beats[pixel], image);
        if (!expected.pixel_matches(image, pixel, got_count, got_sum)) begin
          count++;
          if (report && (count <= 6 || detail)) begin
            fail($sformatf("tile %0d image %0d pixel %0d (row %0d column %0d): count %0d sum %0d, expected count %0d..%0d sum %0d",
                           expected.id, image, pixel, pixel / 32, pixel % 32, got_count, got_sum,
                           expected.count_low[image][pixel], expected.count_high[image][pixel], expected.sum_low[image][pixel]));
          end
        end
      end
    end
    return count;
  endfunction

  string counter_names[COUNTERS] = '{"short", "dropped", "out of tile", "untagged", "lost", "parity", "overflow"};

  int tiles_checked;
  int words_checked;

  function automatic void compare_tiles(mpm_model model);
    for (int epoch_now = 0; epoch_now <= epoch; epoch_now++) begin
      expected_tile expected[$];
      flushed_tile  observed[$];
      foreach (model.tiles[index]) if (model.tiles[index].epoch == epoch_now) expected.push_back(model.tiles[index]);
      foreach (observed_tiles[index]) if (observed_tiles[index].epoch == epoch_now) observed.push_back(observed_tiles[index]);
      if (expected.size() != observed.size()) begin
        string expected_ids;
        string observed_ids;
        expected_ids = "";
        observed_ids = "";
        foreach (expected[index]) expected_ids = {expected_ids, $sformatf(" %0d", expected[index].id)};
        foreach (observed[index]) observed_ids = {observed_ids, $sformatf(" %0d", observed[index].trailer[63:56])};
        fail($sformatf("after reset %0d: %0d tiles flushed (ids%s), expected %0d (ids%s)", epoch_now,
                       observed.size(), observed_ids, expected.size(), expected_ids));
      end
      for (int index = 0; index < expected.size() && index < observed.size(); index++) begin
        void'(tile_mismatches(expected[index], observed[index], 1'b1));
        if (expected[index].counters_known) begin
          for (int kind = 0; kind < COUNTERS; kind++) begin
            int got;
            got = trailer_counter(observed[index].trailer, kind);
            if (detail) $display("tile %0d %s %0d in %0d..%0d", expected[index].id, counter_names[kind], got,
                                       expected[index].counter_low[kind], expected[index].counter_high[kind]);
            if (got < expected[index].counter_low[kind] || got > expected[index].counter_high[kind]) begin
              fail($sformatf("tile %0d trailer: %s count %0d, expected %0d..%0d", expected[index].id, counter_names[kind],
                             got, expected[index].counter_low[kind], expected[index].counter_high[kind]));
            end
          end
        end
        tiles_checked++;
      end
    end
  endfunction

  function automatic void compare_words(mpm_model model);
    for (int epoch_now = 0; epoch_now <= epoch; epoch_now++) begin
      expected_word expected[$];
      bit [15:0]    observed[$];
      int           next_observed;
      foreach (model.words[index]) if (model.words[index].epoch == epoch_now) expected.push_back(model.words[index]);
      foreach (observed_words[index]) if (observed_word_epoch[index] == epoch_now) observed.push_back(observed_words[index]);
      next_observed = 0;
      foreach (expected[index]) begin
        if (next_observed < observed.size() && expected[index].allows(observed[next_observed])) begin
          next_observed++;
          words_checked++;
        end else if (!expected[index].optional()) begin
          if (next_observed < observed.size()) begin
            fail($sformatf("correction word %0d after reset %0d is %04h, expected %04h (region %0d)", next_observed,
                           epoch_now, observed[next_observed], expected[index].value_low, expected[index].region));
            next_observed++;
          end else begin
            fail($sformatf("correction word %04h of region %0d missing after reset %0d", expected[index].value_low,
                           expected[index].region, epoch_now));
          end
        end
      end
      if (next_observed < observed.size()) begin
        fail($sformatf("%0d correction words beyond the %0d expected after reset %0d, the first %04h",
                       observed.size() - next_observed, expected.size(), epoch_now, observed[next_observed]));
      end
    end
  endfunction

  real end_time;

  function automatic mpm_model run_model();
    mpm_model model;
    model = build_model();
    model.run(first_release, end_time);
    foreach (model.problems[index]) fail({"stimulus not decisive: ", model.problems[index]});
    return model;
  endfunction

  function automatic void check_against_model();
    mpm_model model;
    model = run_model();
    compare_tiles(model);
    compare_words(model);
  endfunction

  // Ticks and vectors meet at a point that only cycle timing decides, so every check is made
  // independent of it or measures it. Lane data is held constant over a job in which a lane may
  // drop out, so that statistics and images do not depend on which samples were lost. Where the
  // data changes from sample to sample, the start of each job is found once from one of its
  // flushed tiles (a shift of a few ticks) and everything else is then checked exactly. Trailer
  // counters are checked against a range, because events within ten samples of a trailer may
  // count on either side of it and the untagged sets next to the start of a job are unsure.

  // observed tiles by reset epoch and position within it
  function automatic flushed_tile observed_tile(int epoch_wanted, int index_wanted);
    int index;
    index = 0;
    foreach (observed_tiles[position]) begin
      if (observed_tiles[position].epoch == epoch_wanted) begin
        if (index == index_wanted) return observed_tiles[position];
        index++;
      end
    end
    return null;
  endfunction

  function automatic int observed_index(int epoch_wanted, int id);
    int index;
    index = 0;
    foreach (observed_tiles[position]) begin
      if (observed_tiles[position].epoch == epoch_wanted) begin
        if (observed_tiles[position].trailer[63:56] == id) return index;
        index++;
      end
    end
    fail($sformatf("tile %0d was never flushed after reset %0d", id, epoch_wanted));
    return -1;
  endfunction

  function automatic bit explains(int epoch_wanted, int index_wanted);
    mpm_model     model;
    expected_tile expected;
    flushed_tile  observed;
    model = build_model();
    model.stop_epoch = epoch_wanted;
    model.stop_index = index_wanted;
    model.run(first_release, end_time);
    expected = model.find_tile(epoch_wanted, index_wanted);
    observed = observed_tile(epoch_wanted, index_wanted);
    if (expected == null || observed == null) return 1'b0;
    if (detail) $display("candidate: %0d mismatches", tile_mismatches(expected, observed, 1'b0));
    return tile_mismatches(expected, observed, 1'b0) == 0;
  endfunction

  function automatic int nearest(int values[$]);
    int chosen;
    chosen = values[0];
    foreach (values[index]) begin
      if ((values[index] < 0 ? -values[index] : values[index]) < (chosen < 0 ? -chosen : chosen)) chosen = values[index];
    end
    return chosen;
  endfunction

  // the start of a job is found from one of its tiles, within a few ticks
  function automatic int fit_job(int word_number, int epoch_wanted, int index_wanted, int span);
    int fitting[$];
    int chosen;
    job_word_sequence.push_back(word_number);
    job_shift.push_back(0);
    for (int shift = -span; shift <= span; shift++) begin
      job_shift[job_shift.size() - 1] = shift;
      if (explains(epoch_wanted, index_wanted)) fitting.push_back(shift);
    end
    chosen = 0;
    if (fitting.size() == 0) fail($sformatf("no job start within %0d ticks explains tile %0d after reset %0d", span, index_wanted, epoch_wanted));
    else chosen = nearest(fitting);
    job_shift[job_shift.size() - 1] = chosen;
    return chosen;
  endfunction

  // sets that the timebase gave more or fewer ticks for than board samples passed
  function automatic int fit_slip(real at_time, int epoch_wanted, int index_wanted, int span);
    int fitting[$];
    int chosen;
    slip_at.push_back(at_time);
    slip_ticks.push_back(0);
    for (int ticks = -span; ticks <= span; ticks++) begin
      slip_ticks[slip_ticks.size() - 1] = ticks;
      if (explains(epoch_wanted, index_wanted)) fitting.push_back(ticks);
    end
    if (fitting.size() == 0) begin
      fail($sformatf("no tick slip within %0d explains tile %0d after reset %0d", span, index_wanted, epoch_wanted));
      return 1000;
    end
    chosen = nearest(fitting);
    slip_ticks[slip_ticks.size() - 1] = chosen;
    return chosen;
  endfunction

  task automatic settle();
    int pending_ticks;
    wait_stream_idle();
    pending_ticks = 0;
    foreach (recent_ticks[index]) pending_ticks += recent_ticks[index];
    recent_ticks.delete();
    wait_samples(pending_ticks + latency_now + 40);
    while ($realtime - last_flush_activity < 1500.0 * core_period) @(posedge core_clk);
    end_time = board_now();
  endtask

  // scan patterns

  // one sample per pixel at pixel shift 0 over the whole tile, 16 rows of 32 samples
  function automatic int scan_every_pixel(int id, int origin_x, int origin_y, int region, bit laser);
    int first;
    first = send_tile(id, 0, origin_x, origin_y);
    for (int row = 0; row < 16; row++) begin
      void'(send_vector(laser, region, 32, real'(origin_x) + 0.5, real'(origin_y + row) + 0.5, 1.0, 0.0));
    end
    return first;
  endfunction

  int raster_variation = 25;

  // rows across the inner part of a tile, each one vector
  function automatic int scan_raster(int id, int shift, int origin_x, int origin_y, int rows, int samples, int regions, int margin);
    int  first;
    real width;
    real height;
    first = send_tile(id, shift, origin_x, origin_y);
    width = real'(32 << shift) - 2.0 * margin;
    height = real'(16 << shift) - 2.0 * margin;
    for (int row = 0; row < rows; row++) begin
      int length;
      length = samples + (samples * raster_variation / 100 == 0 ? 0 :
                          $urandom_range(samples * raster_variation / 50) - samples * raster_variation / 100);
      void'(send_vector(1'b1, $urandom_range(regions - 1), length, real'(origin_x + margin),
                        real'(origin_y + margin) + height * (real'(row) + 0.5) / real'(rows), width / real'(length), 0.0));
    end
    return first;
  endfunction

  function automatic void hashed_data(longint first, int base, int span, int data_seed, bit shared);
    int bases[LANES];
    int spans[LANES];
    foreach (bases[lane]) begin
      bases[lane] = base;
      spans[lane] = span;
    end
    board.set_data(first, FOREVER_SAMPLES, bases, spans, data_seed, shared);
  endfunction

  function automatic longint future_sample();
    return longint'($ceil(board_now())) + 2;
  endfunction

  // every pixel whose two images hold one sample each must hold the same board instant
  function automatic int pair_check(int first_tile, int last_tile);
    int compared;
    compared = 0;
    for (int index = first_tile; index <= last_tile && index < observed_tiles.size(); index++) begin
      for (int pixel = 0; pixel < PIXELS; pixel++) begin
        bit [63:0] beat;
        beat = observed_tiles[index].beats[pixel];
        if (pixel_count(beat, 0) == 1 && pixel_count(beat, 1) == 1) begin
          compared++;
          if (pixel_sum(beat, 0) != pixel_sum(beat, 1)) begin
            fail($sformatf("tile %0d pixel %0d: lanes 0 and 1 carry different board instants (%0d, %0d)",
                           observed_tiles[index].trailer[63:56], pixel, pixel_sum(beat, 0), pixel_sum(beat, 1)));
          end
        end
      end
    end
    return compared;
  endfunction

  // tests

  function automatic void set_constant_lanes(longint first, int value0, int value1, int value2, int value3);
    board.set_constant(first, value0, value1, value2, value3);
  endfunction

  function automatic void set_lane_data(longint first, int base[LANES], int span[LANES], int data_seed);
    board.set_data(first, FOREVER_SAMPLES, base, span, data_seed, 1'b0);
  endfunction

  // the figures come from samples that reached the statistics: image counts for lanes 0 and 1,
  // and the offered samples less every counted loss for lanes 2 and 3
  task automatic report_workload(mpm_model model);
    longint reached[LANES];
    longint lost_events;
    longint counted_losses;
    longint dropped;
    real    lowest;
    foreach (reached[lane]) reached[lane] = 0;
    lost_events = 0;
    counted_losses = 0;
    foreach (observed_tiles[index]) begin
      for (int pixel = 0; pixel < PIXELS; pixel++) begin
        reached[0] += pixel_count(observed_tiles[index].beats[pixel], 0);
        reached[1] += pixel_count(observed_tiles[index].beats[pixel], 1);
      end
      counted_losses += trailer_counter(observed_tiles[index].trailer, COUNT_OVERFLOW);
      counted_losses += trailer_counter(observed_tiles[index].trailer, COUNT_PARITY);
      lost_events += trailer_counter(observed_tiles[index].trailer, COUNT_LOST);
    end
    counted_losses += lost_events * board.frame_length;
    reached[2] = model.statistics_low[2] - counted_losses;
    reached[3] = model.statistics_low[3] - counted_losses;
    dropped = counted_losses;
    lowest = 1.0e9;
    for (int lane = 0; lane < LANES; lane++) begin
      real rate;
      if (lane < 2 && reached[lane] < model.statistics_low[lane]) dropped += model.statistics_low[lane] - reached[lane];
      if (reached[lane] < 0) reached[lane] = 0;
      rate = (model.statistics_low[lane] == 0) ? 0.0 :
             (1000.0 / LANE_PERIOD) * real'(reached[lane]) / real'(model.statistics_low[lane]);
      if (rate > 1000.0 / LANE_PERIOD) rate = 1000.0 / LANE_PERIOD;
      $display("lane %0d: %0d of %0d samples reached the statistics", lane, reached[lane], model.statistics_low[lane]);
      if (rate < lowest) lowest = rate;
    end
    $display("FIGURE lane_msps %0.2f", lowest);
    $display("FIGURE dropped_samples %0d", dropped);
    if (dropped != 0) fail($sformatf("%0d samples dropped under the sustained workload", dropped));
  endtask

  task automatic test_workload();
    int     base[LANES];
    int     span[LANES];
    int     mean[LANES];
    int     square[LANES];
    int     first;
    mpm_model model;
    for (int lane = 0; lane < LANES; lane++) board.skew[lane] = $urandom_range(3);
    base = '{4000, 4000, 1000, 1000};
    span = '{8000, 8000, 2000, 2000};
    set_lane_data(0, base, span, seed);
    start_lanes();
    power_up();

    load_grid(3);
    mean = '{125, 125, 31, 31};
    square = '{66, 66, 4, 4};
    load_random_limits(0, 16, mean, square, 4);
    set_random_steps(2000);
    set_latency(HISTORY_DEPTH - 4);
    wait_stream_idle();
    flush_ready_percent = 85;

    first = -1;
    for (int tile = 0; tile < 16; tile++) begin
      int word_number;
      word_number = scan_raster(tile + 1, 2, 3000 + 2500 * tile, 5000 + 3000 * (tile % 4), 12, 100, 16, 8);
      if (first < 0) first = word_number;
    end
    void'(send_close());
    wait_stream_idle();
    wait_samples(400);
    flush_ready_percent = 100;
    settle();

    $display("job start %0d ticks from the estimate", fit_job(first, 0, 0, 4));
    model = run_model();
    compare_tiles(model);
    compare_words(model);
    report_workload(model);
  endtask

  task automatic test_lanes();
    int     mean[LANES];
    int     square[LANES];
    int     first;
    longint start;
    int     lane1_samples;
    int     lane0_samples;
    board.skew = '{0, late_lane_skew, 6, 0};
    board.phase[0] = real'($urandom_range(500)) / 1000.0;
    board.phase[1] = board.phase[0] + 0.05 + real'($urandom_range(250)) / 1000.0;
    hashed_data(0, 1000, 15000, seed, 1'b1);
    start_lanes();

    // the late lane comes out of reset after its first marker, so that it is the one to join
    held_lanes = 4'b0010;
    held_length = 12.0 * LANE_PERIOD;
    power_up();

    load_grid(0);
    mean = '{133, 133, 133, 133};
    square = '{87, 87, 87, 87};
    load_random_limits(0, 16, mean, square, 6);
    set_random_steps(1500);
    set_latency(HISTORY_DEPTH - 3);
    wait_stream_idle();

    start = future_sample();
    if (late_lane_skew <= 12) begin
      for (int error = 0; error < 12; error++) begin
        longint sample;
        sample = start + 200 + $urandom_range(2800);
        if (!board.is_marker(sample)) board.add_parity_error($urandom_range(3), sample);
      end
    end
    first = -1;
    for (int tile = 0; tile < 6; tile++) begin
      int word_number;
      word_number = scan_every_pixel(tile + 1, 2000 + 100 * tile, 3000, tile, 1'b1);
      if (first < 0) first = word_number;
    end
    void'(send_close());
    settle();

    $display("pairs of lane 0 and lane %0d samples compared: %0d", 1, pair_check(0, observed_tiles.size() - 1));
    lane0_samples = 0;
    lane1_samples = 0;
    foreach (observed_tiles[index]) begin
      for (int pixel = 0; pixel < PIXELS; pixel++) begin
        lane0_samples += pixel_count(observed_tiles[index].beats[pixel], 0);
        lane1_samples += pixel_count(observed_tiles[index].beats[pixel], 1);
      end
    end
    $display("lane 1 at skew %0d: %0d samples imaged, lane 0: %0d", late_lane_skew, lane1_samples, lane0_samples);
    if (lane0_samples == 0) fail("lane 0 never reached the images");
    void'(fit_job(first, 0, 0, 6));
    check_against_model();
  endtask

  task automatic test_outage();
    int     base[LANES];
    int     span[LANES];
    int     mean[LANES];
    int     square[LANES];
    int     first;
    int     config_sequence;
    int     second;
    real    origin;
    real    restart;
    real    reset_middle;
    real    stop_middle;
    int     config_index;
    int     slip;
    base = '{2000, 5000, 3000, 2000};
    span = '{12000, 1, 1, 12000};
    set_lane_data(0, base, span, seed);
    start_lanes();
    power_up();

    load_grid(0);
    mean = '{125, 78, 47, 125};
    square = '{72, 24, 9, 72};
    load_random_limits(0, 16, mean, square, 4);
    set_random_steps(1500);
    set_latency(HISTORY_DEPTH / 2);
    wait_stream_idle();

    // one job across a stopped lane clock and a reset of all four lanes
    origin = board_now();
    first = scan_every_pixel(1, 1000, 1000, 1, 1'b1);
    void'(scan_every_pixel(2, 1100, 1000, 2, 1'b1));
    void'(send_tile(3, 0, 1200, 1000));
    void'(send_vector(1'b0, 0, 2000, 1200.5, 1000.5, 0.001, 0.0));
    void'(scan_every_pixel(4, 1300, 1000, 4, 1'b1));
    void'(send_vector(1'b0, 0, 800, 1400.5, 1000.5, 0.0, 0.0));
    config_sequence = send_config(2, 8'h10, 64'd1234);

    // A gap of one lane 1 sample in the first tile leaves four to six core cycles without a
    // word. That is just past the silence limit, and the lane must be declared lost at once.
    wait_until((origin + 250.0) * LANE_PERIOD);
    stop_lanes(4'b0010, 1.0);
    wait_until((origin + 800.0) * LANE_PERIOD);
    stop_lanes(4'b0010, 40.0);
    wait_until((origin + 1930.0) * LANE_PERIOD);
    reset_middle = board_now() + 20.0 + release_delay();
    lanes_reset(4'b1111, 40.0 * LANE_PERIOD);

    // all lanes stop while the laser-off vector ahead of the configuration runs
    wait_until((origin + 3700.0) * LANE_PERIOD);
    stop_lanes(4'b1111, 1500.0);
    restart = board_now() + 1500.0;
    wait_until((restart + 200.0) * LANE_PERIOD);
    wait_stream_idle();

    // another job across all four lane clocks stopping together
    origin = board_now();
    second = scan_every_pixel(5, 1500, 1000, 5, 1'b1);
    void'(send_tile(6, 0, 1600, 1000));
    void'(send_vector(1'b0, 0, 1500, 1600.5, 1000.5, 0.001, 0.0));
    void'(scan_every_pixel(7, 1700, 1000, 7, 1'b1));
    void'(send_close());
    wait_until((origin + 513.0 + 600.0) * LANE_PERIOD);
    stop_middle = board_now() + 300.0 + release_delay();
    stop_lanes(4'b1111, 600.0);
    settle();

    config_index = accepted_index(config_sequence + 1);
    if (config_index < 0) begin
      fail("the configuration behind the laser-off vector was never taken");
    end else begin
      $display("configuration taken at board time %0.1f, lanes restarted at %0.1f", accepted_time[config_index], restart);
      if (accepted_time[config_index] >= restart) fail("the waiting configuration applied only after the lanes restarted");
    end

    // the short gap, checked on its own without the job start
    begin
      flushed_tile gap_tile;
      int          imaged[2];
      gap_tile = observed_tile(0, 0);
      if (gap_tile == null) begin
        fail("the tile with the short lane 1 gap was never flushed");
      end else begin
        imaged = '{0, 0};
        for (int pixel = 0; pixel < PIXELS; pixel++) begin
          imaged[0] += pixel_count(gap_tile.beats[pixel], 0);
          imaged[1] += pixel_count(gap_tile.beats[pixel], 1);
        end
        $display("short lane 1 gap: %0d lost events, lane 0 imaged %0d samples, lane 1 %0d",
                 trailer_counter(gap_tile.trailer, COUNT_LOST), imaged[0], imaged[1]);
        if (trailer_counter(gap_tile.trailer, COUNT_LOST) != 1) begin
          fail($sformatf("a one-sample gap on lane 1 gave %0d lost events, expected 1",
                         trailer_counter(gap_tile.trailer, COUNT_LOST)));
        end
        if (imaged[1] > imaged[0] - 3) begin
          fail($sformatf("lane 1 imaged %0d samples across its gap, lane 0 %0d", imaged[1], imaged[0]));
        end
      end
    end

    void'(fit_job(first, 0, 0, 6));
    slip = fit_slip(reset_middle, 0, 3, 16);
    $display("tick slip across the reset of all four lanes: %0d", slip);
    if (slip > 2 || slip < -2) fail($sformatf("tags after the lanes rejoined are %0d sets off", slip));
    void'(fit_job(second, 0, 4, 6));
    slip = fit_slip(stop_middle, 0, 6, 16);
    $display("tick slip across all four lane clocks stopping: %0d", slip);
    if (slip > 2 || slip < -2) fail($sformatf("tags after the lane clocks restarted are %0d sets off", slip));
    check_against_model();
  endtask

  task automatic test_config();
    int mean[LANES];
    int square[LANES];
    int moved_points[4] = '{0, 1, 32, 33};
    int job_a;
    int job_b;
    int shift_a;
    int tile_a;
    mpm_model model;
    for (int lane = 0; lane < LANES; lane++) board.skew[lane] = $urandom_range(2);
    set_constant_lanes(0, 4000, 6000, 2000, 9000);
    start_lanes();
    power_up();

    load_grid(2);
    mean = '{62, 94, 31, 140};
    square = '{15, 34, 4, 77};
    load_random_limits(0, 8, mean, square, 3);
    set_random_steps(1000);
    set_latency(HISTORY_DEPTH * 3 / 4);
    wait_stream_idle();
    stream_gap_percent = 30;

    // Configuration queued behind four checked vectors and two short ones, then four more
    // vectors. The grid points rewritten are the ones that weigh most in the tile's cell, and
    // the short vectors keep only the history busy while the configuration waits.
    void'(send_tile(1, 0, 1000, 2000));
    for (int row = 0; row < 4; row++) void'(send_vector(1'b1, row + 1, 28, 1002.5, 2000.5 + row, 1.0, 0.0));
    for (int row = 4; row < 6; row++) void'(send_vector(1'b1, 5, 3, 1002.5, 2000.5 + row, 1.0, 0.0));
    set_latency(HISTORY_DEPTH * 5 / 8);
    set_random_steps(1000);
    load_random_limits(1, 4, mean, square, 3);
    foreach (moved_points[index]) begin
      int point;
      point = moved_points[index];
      write_grid_point(point, $signed(bench_grid[point][15:0]) + 6, $signed(bench_grid[point][31:16]) - 5);
    end
    for (int row = 6; row < 10; row++) void'(send_vector(1'b1, row - 5, 28, 1002.5, 2000.5 + row, 1.0, 0.0));

    // writes that the parser drops, then the same tables in use
    void'(send_config(3, 0, 64'h1234));
    void'(send_config(1, 512 + 2, 64'hffff_ffff_ffff_ffff));
    void'(send_config(0, 1024 + 32, 64'h7000_7000));
    void'(send_config(2, 16'h0110, 64'h7fff));
    send_word(64'h0000_0000_0000_0001);
    send_word(64'hf000_0000_0000_0000);
    send_word(64'h4800_0000_0000_0000);
    void'(send_vector(1'b1, 2, 0, 1002.5, 2010.5, 1.0, 0.0));
    for (int row = 11; row < 15; row++) void'(send_vector(1'b1, row - 10, 28, 1002.5, 2000.5 + row, 1.0, 0.0));
    wait_stream_idle();
    wait_samples(200);

    // A short vector after a pause, with grid writes right behind it. While it waits in the
    // history nothing else is in flight, so only the history keeps the writes back.
    void'(send_vector(1'b1, 6, 3, 1002.5, 2015.5, 1.0, 0.0));
    foreach (moved_points[index]) begin
      int point;
      point = moved_points[index];
      write_grid_point(point, $signed(bench_grid[point][15:0]) - 7, $signed(bench_grid[point][31:16]) + 6);
    end
    void'(send_vector(1'b1, 6, 3, 1002.5, 2015.5, 1.0, 0.0));
    void'(send_close());
    wait_stream_idle();
    wait_samples(200);

    // the largest latency and latency 1, sent at one point of the lane clock cycle, on changing data
    stream_gap_percent = 0;
    begin
      int base[LANES];
      int span[LANES];
      base = '{1000, 1000, 2000, 9000};
      span = '{15000, 15000, 1, 1};
      board.set_data(future_sample(), FOREVER_SAMPLES, base, span, seed, 1'b1);
    end
    set_latency(64);
    wait_stream_idle();
    wait_samples(60);
    wait_send_phase(10.0);
    job_a = scan_every_pixel(20, 3000, 3000, 1, 1'b1);
    void'(send_close());
    wait_stream_idle();
    wait_samples(700);
    set_latency(0);
    wait_stream_idle();
    wait_samples(60);
    wait_send_phase(10.0);
    job_b = scan_every_pixel(21, 3100, 3000, 2, 1'b1);
    void'(send_close());
    settle();

    tile_a = 1;
    shift_a = fit_job(job_a, 0, tile_a, 6);
    job_word_sequence.push_back(job_b);
    job_shift.push_back(shift_a);
    begin
      if (!explains(0, tile_a + 1)) begin
        int measured;
        void'(job_word_sequence.pop_back());
        void'(job_shift.pop_back());
        measured = fit_job(job_b, 0, tile_a + 1, 6);
        fail($sformatf("latency 1 tags sets %0d ticks off from where the largest latency puts them", shift_a - measured));
      end
    end
    check_against_model();
  endtask

  // board sample whose lane 0 and lane 1 values a pixel holds
  function automatic longint sample_in_pixel(bit [63:0] beat, longint last);
    for (longint sample = last; sample >= 0; sample--) begin
      if (board.sample_value(0, sample) == pixel_sum(beat, 0) && board.sample_value(1, sample) == pixel_sum(beat, 1)) begin
        return sample;
      end
    end
    return -1;
  endfunction

  // A configuration waits behind a single-sample vector, which at its end is held in the sample
  // path by the tile path alone. The correction word of the checked vector before it marks the
  // tick of that vector's last sample, and the tiles give the board samples of both, so the
  // release is timed to the cycle.
  task automatic test_config_wait();
    int        base[LANES];
    int        span[LANES];
    int        mean_low[LANES];
    int        mean_high[LANES];
    int        square_low[LANES];
    int        square_high[LANES];
    int        wait_sequence;
    int        taken_index;
    real       word_at;
    real       taken_at;
    real       ready_at;
    real       rises[$];
    bit        ready_before;
    longint    last_sample;
    longint    lone_sample;
    int        first;
    int        lone;
    flushed_tile first_tile;
    flushed_tile lone_tile;
    board.skew = '{0, 0, 0, 0};
    base = '{1000, 1000, 1000, 1000};
    span = '{15000, 15000, 15000, 15000};
    set_lane_data(0, base, span, seed);
    start_lanes();
    power_up();

    // every word of region 1 fails on the lane 0 mean alone, so the vector always gives a word
    load_grid(0);
    mean_low = '{255, 0, 0, 0};
    mean_high = '{255, 255, 255, 255};
    square_low = '{0, 0, 0, 0};
    square_high = '{255, 255, 255, 255};
    load_limits(1, mean_low, mean_high, square_low, square_high);
    set_step(0, 300);
    set_latency(HISTORY_DEPTH);
    wait_stream_idle();

    // rising edges of traj_ready, sampled as the stream sees them
    ready_before = 1'b0;
    fork
      forever begin
        @(posedge core_clk);
        if (traj_ready === 1'b1 && !ready_before) rises.push_back($realtime);
        ready_before = (traj_ready === 1'b1);
      end
    join_none

    // The second tile starts ten ticks ahead of the single sample, so that its edge has left the
    // pixel map by then.
    first = send_tile(1, 0, 2000, 3000);
    void'(send_vector(1'b1, 1, 4, 2000.5, 3000.5, 1.0, 0.0));
    while (observed_words.size() == 0) @(posedge core_clk);
    word_at = observed_word_time[0] * LANE_PERIOD;
    void'(send_tile(2, 0, 2100, 3000));
    wait_samples(10);
    lone = send_vector(1'b1, 2, 1, 2110.5, 3005.5, 0.0, 0.0);
    wait_sequence = send_config(3, 0, 64'd0);
    void'(send_close());
    settle();
    void'(fit_job(first, 0, 0, 6));
    void'(fit_job(lone, 0, 1, 6));
    check_against_model();

    taken_index = accepted_index(wait_sequence + 1);
    first_tile = observed_tile(0, 0);
    lone_tile = observed_tile(0, 1);
    if (taken_index < 0 || first_tile == null || lone_tile == null) begin
      fail("the configuration or a tile behind the single-sample vector never came through");
      return;
    end
    taken_at = accepted_time[taken_index] * LANE_PERIOD;
    ready_at = 0.0;
    foreach (rises[index]) if (ready_at == 0.0 && rises[index] > taken_at) ready_at = rises[index];
    last_sample = sample_in_pixel(first_tile.beats[3], longint'(board_now()));
    lone_sample = sample_in_pixel(lone_tile.beats[5 * 32 + 10], longint'(board_now()));
    if (last_sample < 0 || lone_sample < 0) begin
      fail("the last sample of either vector is not in its pixel");
      return;
    end

    // The word is registered at cycle 8 of the last sample, and the lone sample is written into
    // its bank at the end of its cycle 13, so traj_ready rises at its cycle 15. Two cycles either
    // way cover where the two ticks fall between core clock edges.
    begin
      real ticks_apart;
      real expected;
      real measured;
      ticks_apart = real'(lone_sample - last_sample) * LANE_PERIOD / core_period;
      expected = ticks_apart + 7.0;
      measured = (ready_at - word_at) / core_period;
      $display("configuration released %0.0f cycles after the correction word, sets %0d apart, expected %0.1f +- 2",
               measured, lone_sample - last_sample, expected);
      if (measured < expected - 2.0 || measured > expected + 2.0) begin
        fail($sformatf("configuration released %0.1f cycles after the single sample's tick, expected 15",
                       measured - ticks_apart + 8.0));
      end
    end
  endtask

  task automatic test_vectors();
    int mean[LANES];
    int square[LANES];
    int points_x[$];
    int points_y[$];
    int tile_id;
    for (int lane = 0; lane < LANES; lane++) board.skew[lane] = $urandom_range(2);
    set_constant_lanes(0, 3000, 7000, 5000, 11000);
    start_lanes();
    power_up();

    load_grid(3000);
    mean = '{47, 109, 78, 172};
    square = '{9, 47, 24, 115};
    load_random_limits(0, 64, mean, square, 6);
    set_random_steps(3000);
    set_latency(HISTORY_DEPTH);
    wait_stream_idle();

    // field corners, the last cell of each axis and a few points inside
    points_x = '{0, 65535, 0, 65535, 64000, 20000, 63500, 65535, 40000};
    points_y = '{0, 0, 65535, 65535, 20000, 64000, 64500, 30000, 65535};
    for (int extra = 0; extra < 3; extra++) begin
      points_x.push_back($urandom_range(65535));
      points_y.push_back($urandom_range(65535));
    end
    tile_id = 1;
    foreach (points_x[index]) begin
      int corrected_x;
      int corrected_y;
      int origin_x;
      int origin_y;
      corrected_position(points_x[index], points_y[index], corrected_x, corrected_y);
      origin_x = corrected_x - 16;
      origin_y = corrected_y - 8;
      if (origin_x < 0) origin_x = 0;
      if (origin_y < 0) origin_y = 0;
      if (origin_x > 65535 - 31) origin_x = 65535 - 31;
      if (origin_y > 65535 - 15) origin_y = 65535 - 15;
      void'(send_tile(tile_id, 0, origin_x, origin_y));
      void'(send_vector(1'b1, index, 200, real'(points_x[index]), real'(points_y[index]), 0.0, 0.0));
      tile_id++;
    end
    void'(send_close());
    settle();

    // back-to-back 4-sample vectors of different regions at the largest latency, with tiles
    // shorter than the latency while no flush can finish
    flush_ready_percent = 0;
    for (int vector = 0; vector < 40; vector++) begin
      int corrected_x;
      int corrected_y;
      int x;
      int y;
      x = 10000 + 37 * vector;
      y = 30000;
      if (vector < 12 && vector % 2 == 0) begin
        corrected_position(x, y, corrected_x, corrected_y);
        void'(send_tile(tile_id, 2, corrected_x - 40, corrected_y - 30));
        tile_id++;
      end
      void'(send_vector(1'b1, 16 + vector, 4, real'(x), real'(y), 1.0, 0.5));
    end
    void'(send_close());
    wait_stream_idle();
    wait_samples(200);
    flush_ready_percent = 100;
    settle();

    // A vector of 65,535 samples, its end imaged at pixel shift 0. The grid is reloaded with
    // small offsets, so that the path crosses the tile at its own speed and the lanes, which
    // rejoin after the long stop below, are back well before it enters.
    load_grid(3);
    wait_stream_idle();
    begin
      bit [31:0] start_x;
      bit [31:0] start_y;
      bit [31:0] end_x;
      bit [31:0] end_y;
      int        corrected_x;
      int        corrected_y;
      start_x = to_fixed(1000.3);
      start_y = to_fixed(40000.7);
      end_x = start_x + 32'd65534 * 32'd409;
      end_y = start_y - 32'd65534 * 32'd123;
      corrected_position(end_x[31:16], end_y[31:16], corrected_x, corrected_y);
      $display("65,535-sample vector ends at %0d,%0d, corrected %0d,%0d", end_x[31:16], end_y[31:16], corrected_x, corrected_y);
      void'(send_tile(tile_id, 0, corrected_x - 28, corrected_y - 8));
      void'(send_vector(1'b1, 60, 65535, 1000.3, 40000.7, 409.0 / 65536.0, -123.0 / 65536.0));
      void'(send_close());
    end

    // The lane clocks stop for most of the vector, so that the simulation runs on the core
    // clock alone, and restart early enough to image its last 4,500 samples.
    wait_stream_idle();
    wait_samples(100);
    stop_lanes(4'b1111, 59000.0);
    settle();
    check_against_model();
  endtask

  task automatic test_tiles();
    int     base[LANES];
    int     span[LANES];
    int     mean[LANES];
    int     square[LANES];
    int     first;
    int     held;
    int     packets;
    int     cut;
    int     rounds[$];
    int     flushed;
    int     after_reset;
    real    origin;
    board.skew = '{5, 5, 0, 5};
    base = '{1000, 1000, 4000, 8000};
    span = '{15000, 15000, 1, 1};
    set_lane_data(0, base, span, seed);
    start_lanes();
    power_up();

    load_grid(0);
    mean = '{133, 133, 62, 125};
    square = '{87, 87, 15, 61};
    load_random_limits(0, 16, mean, square, 4);
    set_random_steps(1200);
    set_latency(12);
    wait_stream_idle();

    // first tile from the random start, then over 255 updates into one pixel, some of them
    // back to back while lane 2 rejoins ahead of the others
    origin = board_now();
    first = scan_every_pixel(1, 500, 500, 1, 1'b1);
    void'(send_tile(2, 3, 600, 600));
    void'(send_vector(1'b1, 2, 300, 640.0, 620.0, 0.0, 0.0));
    void'(send_vector(1'b1, 3, 400, 700.0, 660.0, 0.0, 0.0));
    void'(send_close());
    wait_until((origin + 513.0 + 100.0) * LANE_PERIOD);
    stop_lanes(4'b0100, 30.0);
    settle();

    // flush_ready low across four tile boundaries
    flush_ready_percent = 0;
    origin = board_now();
    held = scan_raster(10, 1, 2000, 2000, 3, 100, 16, 4);
    for (int tile = 1; tile < 4; tile++) void'(scan_raster(10 + tile, 1, 2000 + 100 * tile, 2000, 3, 100, 16, 4));
    void'(scan_raster(14, 1, 2400, 2000, 3, 100, 16, 4));
    wait_until((origin + 1250.0) * LANE_PERIOD);
    flush_ready_percent = 100;
    void'(send_close());
    settle();

    // A tile that finds the other pair still flushing is dropped, once for each pair: the third
    // tile is short, and flush_ready falls while the second tile's flush runs.
    raster_variation = 0;
    for (int round = 0; round < 2; round++) begin
      int first_of_round;
      origin = board_now();
      first_of_round = scan_raster(50 + 4 * round, 1, 2600, 2000 + 100 * round, 3, 100, 16, 4);
      void'(scan_raster(51 + 4 * round, 1, 2700, 2000 + 100 * round, 3, 100, 16, 4));
      void'(scan_raster(52 + 4 * round, 1, 2800, 2000 + 100 * round, 1, 20, 16, 4));
      void'(scan_raster(53 + 4 * round, 1, 2900, 2000 + 100 * round, 1, 100, 16, 4));
      void'(send_close());
      wait_until((origin + 640.0) * LANE_PERIOD);
      flush_ready_percent = 0;
      wait_until((origin + 720.0) * LANE_PERIOD);
      flush_ready_percent = 100;
      settle();
      rounds.push_back(first_of_round);
    end
    raster_variation = 25;

    // back-to-back tile packets and close packets
    packets = send_tile(20, 0, 3000, 3000);
    void'(send_tile(21, 0, 3100, 3000));
    void'(send_tile(22, 0, 3200, 3000));
    void'(send_vector(1'b1, 4, 200, 3210.5, 3004.5, 0.05, 0.0));
    void'(send_close());
    void'(send_close());
    void'(send_tile(23, 1, 3300, 3000));
    void'(send_vector(1'b1, 5, 300, 3310.5, 3010.5, 0.1, 0.0));
    void'(send_close());
    settle();

    // a core reset in the middle of a flush, then the first tile after it
    flushed = observed_tiles.size();
    cut = scan_raster(30, 1, 4000, 4000, 3, 100, 16, 4);
    void'(scan_raster(31, 1, 4100, 4000, 3, 100, 16, 4));
    void'(send_close());
    while (observed_tiles.size() == flushed) @(posedge core_clk);
    while (!(flush_valid === 1'b1 && beat_count >= 150)) @(posedge core_clk);
    #1;
    core_reset(RESET_LENGTH);
    clear_check_armed = 1'b1;
    wait_for_ready(700);
    load_grid(0);
    load_random_limits(0, 16, mean, square, 4);
    wait_stream_idle();
    after_reset = scan_every_pixel(40, 5000, 5000, 6, 1'b1);
    void'(send_close());
    settle();

    void'(fit_job(first, 0, 0, 6));
    void'(fit_job(held, 0, observed_index(0, 10), 6));
    void'(fit_job(rounds[0], 0, observed_index(0, 50), 6));
    void'(fit_job(rounds[1], 0, observed_index(0, 54), 6));
    void'(fit_job(packets, 0, observed_index(0, 23), 6));
    void'(fit_job(cut, 0, observed_index(0, 30), 6));
    void'(fit_job(after_reset, 1, 0, 6));
    check_against_model();
  endtask

  task automatic test_lane_resets();
    int mean[LANES];
    int square[LANES];
    int first;
    board.skew = '{0, 12, 3, 0};
    board.phase[0] = real'($urandom_range(500)) / 1000.0;
    board.phase[1] = board.phase[0] + 0.05 + real'($urandom_range(250)) / 1000.0;
    set_constant_lanes(0, 4000, 6000, 2000, 9000);
    start_lanes();
    power_up();

    load_grid(2);
    mean = '{62, 94, 31, 140};
    square = '{15, 34, 4, 77};
    load_random_limits(0, 16, mean, square, 3);
    set_random_steps(1000);
    set_latency(HISTORY_DEPTH * 3 / 4);
    wait_stream_idle();

    first = -1;
    for (int tile = 0; tile < 4; tile++) begin
      int word_number;
      word_number = scan_raster(tile + 1, 2, 6000 + 300 * tile, 6000, 12, 100, 16, 8);
      if (first < 0) first = word_number;
    end
    void'(send_close());
    wait_samples(200);

    // Each lane alone, released at nine points across the lane-to-core transfer, so that the
    // next frame marker is the first, second or third word edge after the release.
    for (int lane = 0; lane < LANES; lane++) begin
      for (int position = 0; position < 9; position++) begin
        real    release_at;
        longint marker;
        marker = longint'($ceil(board_now())) + 80;
        marker = (marker + 63) / 64 * 64;
        release_at = board.edge_time(lane, marker) * LANE_PERIOD - 1.0 - real'(position) * core_period;
        wait_until(release_at - RESET_LENGTH);
        lane_reset(lane, RESET_LENGTH);
        wait_samples(20);
      end
    end
    settle();
    void'(fit_job(first, 0, 0, 3));
    check_against_model();
  endtask

  task automatic test_core_resets();
    int mean[LANES];
    int square[LANES];
    for (int lane = 0; lane < LANES; lane++) board.skew[lane] = $urandom_range(3);
    set_constant_lanes(0, 5000, 3000, 7000, 2000);
    start_lanes();
    power_up();

    mean = '{78, 47, 109, 31};
    square = '{24, 9, 47, 4};
    load_grid(2);
    load_random_limits(0, 16, mean, square, 3);
    set_random_steps(1000);
    set_latency(HISTORY_DEPTH - 4);
    wait_stream_idle();
    raster_variation = 0;
    stream_gap_percent = 30;

    // The core alone at six points of a lane-to-core transfer, then all resets together at three.
    // Each lands while the second tile of the round is being flushed.
    for (int round = 0; round < 9; round++) begin
      real origin;
      real edge_at;
      origin = board_now();
      void'(scan_raster(round + 1, 2, 7000 + 300 * round, 7000, 3, 100, 16, 8));
      void'(scan_raster(round + 101, 2, 7000 + 300 * round, 7300, 2, 100, 16, 8));
      void'(send_close());
      void'(send_vector(1'b0, 0, 400, 100.5, 100.5, 0.0, 0.0));
      wait_until((origin + 560.0 + 10.0 * real'(round)) * LANE_PERIOD);
      edge_at = next_lane_edge(0) + real'(round % 6) * core_period + 0.3;
      wait_until(edge_at);
      fork
        begin
          if (round < 6) core_reset(RESET_LENGTH);
          else all_resets(RESET_LENGTH);
        end
      join_none
      #1;

      // a packet waits through the reset and is offered in the first cycle after it
      void'(send_tile(round + 201, 2, 7000 + 300 * round, 7600));
      wait (core_rst_n === 1'b1);
      clear_check_armed = 1'b1;
      wait_for_ready(700);

      // tables come back unknown, registers to their reset values
      load_grid(2);
      load_random_limits(0, 16, mean, square, 3);
      if (round % 3 != 2) set_random_steps(1000);
      if (round % 3 == 1) set_latency(12);
      else latency_now = HISTORY_DEPTH;
      wait_stream_idle();
    end
    void'(scan_raster(50, 2, 9000, 9000, 6, 100, 16, 8));
    void'(send_close());
    settle();
    check_against_model();
  endtask

  // a lane rejoining 9 to 12 samples ahead of every aligned lane

  typedef struct {
    int     lane;
    bit     stopped;
    int     offset;
    longint marker;
  } rejoin_t;

  rejoin_t rejoins[$];

  function automatic string rejoin_name(rejoin_t item);
    string cause;
    cause = item.stopped ? "a stopped clock" : "a lane reset";
    return $sformatf("lane %0d rejoining %0d samples ahead after %s", item.lane, item.offset, cause);
  endfunction

  function automatic string set_name(longint sample, longint marker);
    if (sample == marker) return "the marker set";
    if (sample > marker) return $sformatf("marker set + %0d", sample - marker);
    return $sformatf("marker set - %0d", marker - sample);
  endfunction

  // The rejoining lane's pixels from 24 sets before its marker set to 63 after it are taken in
  // board sample order, and the first that differs from the model is reported.
  function automatic void check_rejoins(mpm_model model);
    string failing;
    failing = "";
    foreach (rejoins[index]) begin
      rejoin_t item;
      longint  wrong;
      int      checked;
      bit      marker_seen;
      string   detail_text;
      item = rejoins[index];
      wrong = FOREVER_SAMPLES;
      checked = 0;
      marker_seen = 1'b0;
      detail_text = "";
      foreach (model.tiles[position]) begin
        expected_tile expected;
        flushed_tile  observed;
        expected = model.tiles[position];
        observed = observed_tile(expected.epoch, expected.index);
        if (observed == null) continue;
        for (int pixel = 0; pixel < PIXELS; pixel++) begin
          longint sample;
          int     got_count;
          longint got_sum;
          sample = expected.pixel_sample[item.lane][pixel];
          if (sample < 0) sample = expected.pixel_sample[1 - item.lane][pixel];
          if (sample < item.marker - 24 || sample >= item.marker + 64) continue;
          checked++;
          if (sample == item.marker && expected.pixel_sample[item.lane][pixel] == item.marker) marker_seen = 1'b1;
          got_count = pixel_count(observed.beats[pixel], item.lane);
          got_sum = pixel_sum(observed.beats[pixel], item.lane);
          if (!expected.pixel_matches(item.lane, pixel, got_count, got_sum) && sample < wrong) begin
            wrong = sample;
            detail_text = $sformatf("board sample %0d, tile %0d pixel %0d: count %0d sum %0d, expected count %0d..%0d sum %0d",
                                    sample, expected.id, pixel, got_count, got_sum, expected.count_low[item.lane][pixel],
                                    expected.count_high[item.lane][pixel], expected.sum_low[item.lane][pixel]);
          end
        end
      end
      if (!marker_seen) begin
        fail($sformatf("%s: the lane's marker set reached no pixel, so the rejoin went unchecked", rejoin_name(item)));
      end else if (wrong != FOREVER_SAMPLES) begin
        fail($sformatf("%s: first wrong set is %s (%s)", rejoin_name(item), set_name(wrong, item.marker), detail_text));
        failing = {failing, $sformatf(" %0d", item.offset)};
      end else begin
        $display("%s: %0d sets around the marker set correct", rejoin_name(item), checked);
      end
    end
    if (failing != "") $display("rejoin offsets with a wrong set:%s", failing);
  endfunction

  task automatic test_rejoin();
    int       base[LANES];
    int       span[LANES];
    int       first;
    real      origin;
    longint   marker;
    int       rejoining[4] = '{0, 1, 0, 1};
    bit [3:0] held[4] = '{4'b0010, 4'b0001, 4'b0110, 4'b0101};
    mpm_model model;

    // Every lane has the same phase, so each offset is a whole number of samples. Whether a lane
    // 9 samples ahead takes a third word during the burst of releases depends on where its words
    // fall against the core clock, and at a phase of 0.7 it does.
    board.skew = '{0, 1, 10, 12};
    board.phase = '{0.7, 0.7, 0.7, 0.7};
    base = '{1000, 1000, 4000, 8000};
    span = '{15000, 15000, 1, 1};
    board.set_data(0, FOREVER_SAMPLES, base, span, seed, 1'b1);
    start_lanes();
    power_up();

    // Lanes 0 to 2 drop out within vectors, so whether a vector near an outage holds any of their
    // samples is not decided, and a correction word may or may not follow. Their limits are left
    // open. Lanes 0 and 1 are checked in the images, and lane 3 in the statistics.
    load_grid(0);
    for (int region = 0; region < 16; region++) begin
      int mean_low[LANES];
      int mean_high[LANES];
      int square_low[LANES];
      int square_high[LANES];
      mean_low = '{0, 0, 0, 0};
      mean_high = '{255, 255, 255, 255};
      square_low = '{0, 0, 0, 0};
      square_high = '{255, 255, 255, 255};
      mean_low[3] = random_limit(125, 4, 1'b0);
      mean_high[3] = random_limit(125, 4, 1'b1);
      square_low[3] = random_limit(61, 4, 1'b0);
      square_high[3] = random_limit(61, 4, 1'b1);
      load_limits(region, mean_low, mean_high, square_low, square_high);
    end
    set_random_steps(1500);
    set_latency(HISTORY_DEPTH - 3);
    wait_stream_idle();

    origin = board_now();
    first = -1;
    for (int tile = 0; tile < 4; tile++) begin
      int word_number;
      word_number = scan_every_pixel(tile + 1, 2000 + 100 * tile, 3000, tile, 1'b1);
      if (first < 0) first = word_number;
    end
    void'(send_close());

    // Lanes 0 and 1 rejoin, so that every sample they carry is imaged. Each rejoin takes two
    // frames. The other of the two, and lane 2 for the larger offsets, is held in reset across
    // the marker, so that the offset is the one to lane 2 or lane 3. The first tile has no rejoin
    // and fixes the job start.
    marker = (longint'(origin) + 640 + 63) / 64 * 64;
    for (int method = 0; method < 2; method++) begin
      for (int step = 0; step < 4; step++) begin
        rejoin_t item;
        item.lane = rejoining[step];
        item.stopped = (method == 1);
        item.marker = marker;
        item.offset = 1000;
        for (int other = 0; other < LANES; other++) begin
          if (other != item.lane && !held[step][other] && board.skew[other] - board.skew[item.lane] < item.offset) begin
            item.offset = board.skew[other] - board.skew[item.lane];
          end
        end
        rejoins.push_back(item);
        wait_until(board.edge_time(item.lane, marker - 40) * LANE_PERIOD);
        if (item.stopped) stop_lanes(4'b0001 << item.lane, 20.0);
        else lane_reset(item.lane, RESET_LENGTH);
        lanes_reset(held[step], 78.0 * LANE_PERIOD);
        marker += 128;
      end
    end
    settle();

    void'(fit_job(first, 0, 0, 6));
    model = run_model();
    check_rejoins(model);
    compare_tiles(model);
    compare_words(model);
  endtask

  // a lane rejoining 6 samples ahead while every aligned lane has bad parity on that frame's marker

  int joining_lane = 1;

  typedef struct {
    longint   marker;
    bit [3:0] aligned;
    real      dropped_at;
  } marker_loss_t;

  marker_loss_t marker_losses[$];

  // a pixel's board instant, from its own sample or the nearest one in its row
  function automatic longint pixel_instant(expected_tile expected, int pixel);
    int column;
    column = pixel % 32;
    for (int distance = 0; distance < 32; distance++) begin
      for (int sign = -1; sign <= 1; sign += 2) begin
        int other;
        other = column + sign * distance;
        if (other < 0 || other > 31) continue;
        for (int lane = 0; lane < 2; lane++) begin
          longint sample;
          sample = expected.pixel_sample[lane][pixel - column + other];
          if (sample >= 0) return sample - sign * distance;
        end
      end
    end
    return -1;
  endfunction

  // the board sample nearest to the expected one whose value a pixel holds
  function automatic longint carried_sample(int lane, longint expected_sample, longint value);
    for (int distance = 0; distance <= 16; distance++) begin
      if (board.sample_value(lane, expected_sample + distance) == value) return expected_sample + distance;
      if (board.sample_value(lane, expected_sample - distance) == value) return expected_sample - distance;
    end
    return -1;
  endfunction

  function automatic string loss_name(marker_loss_t item);
    string lanes;
    lanes = "";
    for (int lane = 0; lane < LANES; lane++) if (item.aligned[lane]) lanes = {lanes, $sformatf(" %0d", lane)};
    return $sformatf("lane %0d joining at marker %0d with aligned lanes%s", joining_lane, item.marker, lanes);
  endfunction

  function automatic void check_marker_losses(mpm_model model);
    longint set_of_instant[longint];
    longint repeated[$];
    int     lane0_checked;
    int     lane0_wrong;
    longint lane0_first;
    string  lane0_text;
    int     slip_count[int];

    // lane 0 tags and repeated instants, over every pixel
    lane0_checked = 0;
    lane0_wrong = 0;
    lane0_first = FOREVER_SAMPLES;
    lane0_text = "";
    foreach (model.tiles[position]) begin
      expected_tile expected;
      flushed_tile  observed;
      expected = model.tiles[position];
      observed = observed_tile(expected.epoch, expected.index);
      if (observed == null) continue;
      for (int pixel = 0; pixel < PIXELS; pixel++) begin
        longint instant;
        instant = pixel_instant(expected, pixel);
        if (instant < 0) continue;
        for (int image = 0; image < 2; image++) begin
          int     got_count;
          longint got_sum;
          longint carried;
          got_count = pixel_count(observed.beats[pixel], image);
          got_sum = pixel_sum(observed.beats[pixel], image);
          carried = (got_count == 1) ? carried_sample(image, instant, got_sum) : -1;
          if (carried >= 0) begin
            if (set_of_instant.exists(carried) && set_of_instant[carried] != position * PIXELS + pixel) begin
              repeated.push_back(carried);
            end
            set_of_instant[carried] = position * PIXELS + pixel;
          end
          if (image == 0 && expected.count_low[0][pixel] == expected.count_high[0][pixel]) begin
            lane0_checked++;
            if (!expected.pixel_matches(0, pixel, got_count, got_sum)) begin
              lane0_wrong++;
              if (carried >= 0 && carried != instant) begin
                if (!slip_count.exists(int'(carried - instant))) slip_count[int'(carried - instant)] = 0;
                slip_count[int'(carried - instant)]++;
              end
              if (instant < lane0_first) begin
                lane0_first = instant;
                lane0_text = (carried >= 0 && carried != instant) ?
                             $sformatf("holds board sample %0d, tagged %0d sets off", carried, carried - instant) :
                             $sformatf("count %0d sum %0d, expected count %0d sum %0d", got_count, got_sum,
                                       expected.count_low[0][pixel], expected.sum_low[0][pixel]);
              end
            end
          end
        end
      end
    end
    if (lane0_checked == 0) fail("no pixel of image 0 was checked");
    if (lane0_wrong != 0) begin
      string slips;
      slips = "";
      foreach (slip_count[offset]) slips = {slips, $sformatf(" %0d sets (%0d pixels)", offset, slip_count[offset])};
      fail($sformatf("image 0: %0d of %0d lane 0 samples wrong, the first board sample %0d (%s); tag offsets seen:%s",
                     lane0_wrong, lane0_checked, lane0_first, lane0_text, slips == "" ? " none" : slips));
    end else begin
      $display("image 0: %0d lane 0 samples with the right tags", lane0_checked);
    end
    if (repeated.size() != 0) begin
      fail($sformatf("%0d board instants came out in two sets, the first board sample %0d", repeated.size(), repeated[0]));
    end

    // the joining lane, where an image shows it
    foreach (marker_losses[index]) begin
      marker_loss_t item;
      int           present;
      int           missing;
      int           dropped_frame;
      int           next_frame;
      longint       first_present;
      longint       first_missing;
      item = marker_losses[index];
      if (joining_lane > 1) break;
      present = 0;
      missing = 0;
      dropped_frame = 0;
      next_frame = 0;
      first_present = -1;
      first_missing = -1;
      foreach (model.tiles[position]) begin
        expected_tile expected;
        flushed_tile  observed;
        expected = model.tiles[position];
        observed = observed_tile(expected.epoch, expected.index);
        if (observed == null) continue;
        for (int pixel = 0; pixel < PIXELS; pixel++) begin
          longint instant;
          int     got_count;
          longint got_sum;
          instant = pixel_instant(expected, pixel);
          if (instant < item.marker || instant >= item.marker + 2 * board.frame_length) continue;
          got_count = pixel_count(observed.beats[pixel], joining_lane);
          got_sum = pixel_sum(observed.beats[pixel], joining_lane);
          if (instant < item.marker + board.frame_length) begin
            dropped_frame++;
            if (got_count != 0) begin
              present++;
              if (first_present < 0 || instant < first_present) first_present = instant;
            end
          end else begin
            next_frame++;
            if (got_count != 1 || got_sum != board.sample_value(joining_lane, instant)) begin
              missing++;
              if (first_missing < 0 || instant < first_missing) first_missing = instant;
            end
          end
        end
      end
      if (dropped_frame == 0 || next_frame == 0) begin
        fail($sformatf("%s: its two frames reached no pixel, so the drop went unchecked", loss_name(item)));
      end
      if (present != 0) begin
        fail($sformatf("%s: %0d of its samples in the frame of the bad marker reached image %0d, the first set %s",
                       loss_name(item), present, joining_lane, set_name(first_present, item.marker)));
      end
      if (missing != 0) begin
        fail($sformatf("%s: %0d of its samples after its next marker are missing or wrong in image %0d, the first set %s",
                       loss_name(item), missing, joining_lane, set_name(first_missing, item.marker + board.frame_length)));
      end
      if (present == 0 && missing == 0) begin
        $display("%s: absent for %0d sets, present again for %0d from its next marker", loss_name(item), dropped_frame,
                 next_frame);
      end
    end

    // one lost lane and each bad marker word in the trailer after the drop
    foreach (observed_tiles[index]) begin
      real begin_at;
      real finish;
      int  lost_expected;
      int  parity_in_tile;
      int  lost;
      int  parity;
      begin_at = (index == 0) ? first_release : observed_tiles[index - 1].shown;
      finish = observed_tiles[index].shown;
      lost_expected = 0;
      parity_in_tile = 0;
      foreach (marker_losses[position]) begin
        marker_loss_t item;
        real          marker_at;
        item = marker_losses[position];
        marker_at = board.edge_time(0, item.marker);
        if ((item.dropped_at > begin_at - 10.0 && item.dropped_at < begin_at + 10.0) ||
            (item.dropped_at > finish - 10.0 && item.dropped_at < finish + 10.0) ||
            (marker_at > begin_at - 10.0 && marker_at < begin_at + 10.0) ||
            (marker_at > finish - 10.0 && marker_at < finish + 10.0)) begin
          fail($sformatf("%s: a trailer falls within 10 samples of the drop, so its counters are not decisive",
                         loss_name(item)));
        end
        if (item.dropped_at >= begin_at && item.dropped_at < finish) lost_expected++;
        if (marker_at >= begin_at && marker_at < finish) parity_in_tile += $countones(item.aligned);
      end
      lost = trailer_counter(observed_tiles[index].trailer, COUNT_LOST);
      parity = trailer_counter(observed_tiles[index].trailer, COUNT_PARITY);
      if (lost_expected != 0 || parity_in_tile != 0 || lost != 0 || parity != 0) begin
        if (lost != lost_expected || parity != parity_in_tile) begin
          fail($sformatf("trailer of tile %0d: %0d lost lanes and %0d parity errors, expected %0d and %0d",
                         observed_tiles[index].trailer[63:56], lost, parity, lost_expected, parity_in_tile));
        end else begin
          $display("trailer of tile %0d: %0d lost lanes and %0d parity errors", observed_tiles[index].trailer[63:56],
                   lost, parity);
        end
      end
    end
  endfunction

  task automatic test_marker_parity();
    int       base[LANES];
    int       span[LANES];
    int       low[LANES];
    int       high[LANES];
    int       first;
    real      origin;
    longint   marker;
    bit [3:0] joiner;
    bit [3:0] others;
    mpm_model model;

    // the other lanes 6 samples behind the joining one, all at one phase
    joiner = 4'b0001 << joining_lane;
    if (joining_lane < 1 || joining_lane >= LANES) fail($sformatf("joining lane %0d is not one of lanes 1 to 3", joining_lane));
    others = ~joiner & 4'b1110;
    foreach (board.skew[lane]) board.skew[lane] = (lane == joining_lane) ? 0 : 6;
    foreach (board.phase[lane]) board.phase[lane] = 0.7;
    base = '{1000, 1000, 4000, 8000};
    span = '{15000, 15000, 1, 1};
    board.set_data(0, FOREVER_SAMPLES, base, span, seed, 1'b1);
    start_lanes();
    power_up();

    // limits open, because lanes leave within vectors
    load_grid(0);
    low = '{0, 0, 0, 0};
    high = '{255, 255, 255, 255};
    for (int region = 0; region < 16; region++) load_limits(region, low, high, low, high);
    set_random_steps(1500);
    set_latency(HISTORY_DEPTH - 3);
    wait_stream_idle();

    origin = board_now();
    first = -1;
    for (int tile = 0; tile < 3; tile++) begin
      int word_number;
      word_number = scan_every_pixel(tile + 1, 2000 + 100 * tile, 3000, tile, 1'b1);
      if (first < 0) first = word_number;
    end
    void'(send_close());

    // Lane 0 is the only aligned lane at the first marker, the other two being held in reset
    // across it, and all three are aligned at the second. Each aligned lane's marker word has
    // bad parity. The joining lane is reset 40 samples before each marker.
    marker = (longint'(origin) + 640 + 63) / 64 * 64;
    for (int step = 0; step < 2; step++) begin
      marker_loss_t item;
      item.marker = marker + 256 * step;
      item.aligned = (step == 0) ? 4'b0001 : ~joiner;
      item.dropped_at = board.edge_time(joining_lane, item.marker + 13) + 2.0;
      for (int lane = 0; lane < LANES; lane++) if (item.aligned[lane]) board.add_parity_error(lane, item.marker);
      marker_losses.push_back(item);
    end
    foreach (marker_losses[step]) begin
      wait_until(board.edge_time(joining_lane, marker_losses[step].marker - 40) * LANE_PERIOD);
      lane_reset(joining_lane, RESET_LENGTH);
      if (step == 0) lanes_reset(others, 78.0 * LANE_PERIOD);
    end
    settle();

    void'(fit_job(first, 0, 0, 6));
    model = run_model();
    check_marker_losses(model);
    compare_tiles(model);
    compare_words(model);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "lanes": test_lanes();
      "outage": test_outage();
      "config": test_config();
      "config_wait": test_config_wait();
      "vectors": test_vectors();
      "tiles": test_tiles();
      "lane_resets": test_lane_resets();
      "core_resets": test_core_resets();
      "rejoin": test_rejoin();
      "marker_parity": test_marker_parity();
      default: fail({"unknown test ", test_name});
    endcase
  endtask

  initial begin
    int watchdog_us;
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("late=%d", late_lane_skew)) ;
    if ($value$plusargs("joiner=%d", joining_lane)) ;
    detail = $test$plusargs("detail");
    if ($value$plusargs("period_ns=%f", core_period)) ;
    void'($urandom(seed));
    for (int lane = 0; lane < LANES; lane++) begin
      board.phase[lane] = real'($urandom_range(999)) / 1000.0;
      board.skew[lane] = 0;
    end
    board.frame_length = 64;
    watchdog_us = 4000;
    if ($value$plusargs("watchdog_us=%d", watchdog_us)) ;
    $display("test %s seed %0d core period %0.3f ns", test_name, seed, core_period);
    fork
      run_core_clock();
      begin
        #(real'(watchdog_us) * 1000.0);
        $display("watchdog: no result after %0d us, %0d words waiting, %0d taken, %0d tiles flushed, %0d correction words",
                 watchdog_us, pending_words.size(), accepted_data.size(), observed_tiles.size(), observed_words.size());
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    run_test();
    $display("checked %0d tiles and %0d correction words, %0d errors", tiles_checked, words_checked, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  task automatic start_lanes();
    fork
      run_lane_clock(0);
      run_lane_clock(1);
      run_lane_clock(2);
      run_lane_clock(3);
      run_lane_data(0);
      run_lane_data(1);
      run_lane_data(2);
      run_lane_data(3);
    join_none
  endtask

endmodule
