package kangtega_model_pkg;

  localparam int HISTORY_DEPTH = 16;
  localparam int LANES = 4;
  localparam int PIXELS = 512;
  localparam int GRID_POINTS = 1024;
  localparam int LIMIT_WORDS = 512;
  localparam int FOREVER_SAMPLES = 1_000_000_000;

  // trailer counters in trailer order, most significant first after the tile id
  localparam int COUNT_SHORT = 0;
  localparam int COUNT_DROPPED = 1;
  localparam int COUNT_OUT_OF_TILE = 2;
  localparam int COUNT_UNTAGGED = 3;
  localparam int COUNT_LOST = 4;
  localparam int COUNT_PARITY = 5;
  localparam int COUNT_OVERFLOW = 6;
  localparam int COUNTERS = 7;

  typedef enum int {
    LANE_DELIVERED,
    LANE_UNSURE,
    LANE_STOPPED,
    LANE_IN_RESET
  } delivery_t;

  typedef enum int {
    WINDOW_STOP,
    WINDOW_LANE_RESET,
    WINDOW_CORE_RESET
  } window_kind_t;

  typedef struct packed {
    bit        tile_toggle;
    bit        checked;
    bit        last;
    bit        laser_on;
    bit        tag_valid;
    bit [15:0] y;
    bit [15:0] x;
  } entry_t;

  typedef struct {
    int  kind;
    real at_time;
    bit  certain;
    int  epoch;
  } event_t;

  function automatic int unsigned mix(int unsigned value);
    int unsigned h;
    h = value;
    h = h ^ (h >> 16);
    h = h * 32'h7feb352d;
    h = h ^ (h >> 15);
    h = h * 32'h846ca68b;
    h = h ^ (h >> 16);
    return h;
  endfunction

  function automatic longint floor_div(longint value, longint divisor);
    longint quotient;
    quotient = value / divisor;
    if ((value % divisor != 0) && (value < 0)) quotient = quotient - 1;
    return quotient;
  endfunction

  function automatic int saturate16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  // bilinear interpolation on the 32x32 offset grid, the last cell of an axis takes fraction 0
  function automatic void field_correct(bit [31:0] grid[GRID_POINTS], bit grid_known[GRID_POINTS], int x, int y,
                                        output int corrected_x, output int corrected_y, output bit known);
    int     grid_x;
    int     grid_y;
    int     fraction_x;
    int     fraction_y;
    int     next_x;
    int     next_y;
    int     address[4];
    longint weight[4];
    longint sum_x;
    longint sum_y;
    longint offset_x;
    longint offset_y;
    longint result;
    grid_x = x >> 11;
    grid_y = y >> 11;
    fraction_x = (x >> 3) & 255;
    fraction_y = (y >> 3) & 255;
    if (grid_x == 31) fraction_x = 0;
    if (grid_y == 31) fraction_y = 0;
    next_x = (grid_x + 1) & 31;
    next_y = (grid_y + 1) & 31;
    address[0] = grid_y * 32 + grid_x;
    address[1] = grid_y * 32 + next_x;
    address[2] = next_y * 32 + grid_x;
    address[3] = next_y * 32 + next_x;
    weight[0] = (256 - fraction_x) * (256 - fraction_y);
    weight[1] = fraction_x * (256 - fraction_y);
    weight[2] = (256 - fraction_x) * fraction_y;
    weight[3] = fraction_x * fraction_y;
    known = 1'b1;
    sum_x = 0;
    sum_y = 0;
    foreach (address[corner]) begin
      if (!grid_known[address[corner]]) known = 1'b0;
      sum_x += weight[corner] * longint'($signed(grid[address[corner]][15:0]));
      sum_y += weight[corner] * longint'($signed(grid[address[corner]][31:16]));
    end
    offset_x = (sum_x + 32768) >>> 16;
    offset_y = (sum_y + 32768) >>> 16;
    result = x + offset_x;
    corrected_x = (result < 0) ? 0 : (result > 65535) ? 65535 : int'(result);
    result = y + offset_y;
    corrected_y = (result < 0) ? 0 : (result > 65535) ? 65535 : int'(result);
  endfunction

  // lane data over a range of board samples: base + (hash mod span) per lane
  class data_segment;
    longint first;
    longint last;
    int     base[LANES];
    int     span[LANES];
    int     seed;
    bit     shared;

    function int value(int lane, longint sample);
      int unsigned h;
      if (span[lane] <= 1) return base[lane];
      h = mix(int'(sample[31:0]) ^ mix(seed + (shared ? 0 : lane * 7919)));
      return base[lane] + int'(h % span[lane]);
    endfunction
  endclass

  // a lane clock stop, a lane reset or a core reset, in board samples
  class outage_window;
    window_kind_t kind;
    int           lane;
    real          start;
    real          finish;
  endclass

  // what the sensor heads put on the lanes, sample by sample
  class board_program;
    int           frame_length = 64;
    int           skew[LANES];
    real          phase[LANES];
    data_segment  segments[$];
    bit           parity_error[longint];
    outage_window windows[$];

    function void set_data(longint first, longint last, int base[LANES], int span[LANES], int seed, bit shared);
      data_segment segment = new;
      segment.first = first;
      segment.last = last;
      segment.base = base;
      segment.span = span;
      segment.seed = seed;
      segment.shared = shared;
      segments.push_back(segment);
    endfunction

    function void set_constant(longint first, int value0, int value1, int value2, int value3);
      int base[LANES];
      int span[LANES];
      base[0] = value0;
      base[1] = value1;
      base[2] = value2;
      base[3] = value3;
      foreach (span[lane]) span[lane] = 1;
      set_data(first, FOREVER_SAMPLES, base, span, 0, 0);
    endfunction

    function int sample_value(int lane, longint sample);
      for (int index = segments.size() - 1; index >= 0; index--) begin
        if (sample >= segments[index].first && sample <= segments[index].last) begin
          return segments[index].value(lane, sample);
        end
      end
      return 0;
    endfunction

    function bit is_marker(longint sample);
      return (sample - floor_div(sample, frame_length) * frame_length) == 0;
    endfunction

    function bit [15:0] word(int lane, longint sample);
      bit [13:0] value;
      bit        marker;
      bit        parity;
      value = sample_value(lane, sample);
      marker = is_marker(sample);
      parity = ^{marker, value};
      if (parity_error.exists(sample * LANES + lane)) parity = !parity;
      return {parity, marker, value};
    endfunction

    function void add_parity_error(int lane, longint sample);
      parity_error[sample * LANES + lane] = 1'b1;
    endfunction

    function outage_window add_window(window_kind_t kind, int lane, real start, real finish);
      outage_window window = new;
      window.kind = kind;
      window.lane = lane;
      window.start = start;
      window.finish = finish;
      windows.push_back(window);
      return window;
    endfunction

    // board time of the rising edge that carries the low byte of a sample
    function real edge_time(int lane, longint sample);
      return real'(sample + skew[lane]) + phase[lane];
    endfunction

    function bit clock_running(int lane, real time_now);
      foreach (windows[index]) begin
        if (windows[index].kind == WINDOW_STOP && windows[index].lane == lane &&
            time_now >= windows[index].start && time_now < windows[index].finish) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // Samples pending in deskew when a lane goes quiet or into reset are flushed, so the samples
    // just before an outage may or may not reach a set. After a reset the lane domain stays
    // cleared for two lane clock edges, so the first sample that can arrive is the third.
    function delivery_t delivery(int lane, longint sample);
      delivery_t result;
      real       edge_at;
      real       absent_from;
      real       absent_to;
      real       lead;
      result = LANE_DELIVERED;
      edge_at = edge_time(lane, sample);
      foreach (windows[index]) begin
        outage_window window = windows[index];
        if (window.kind == WINDOW_CORE_RESET || window.lane == lane) begin
          if (window.kind == WINDOW_STOP) begin
            absent_from = window.start - 1.05;
            absent_to = window.finish - 0.05;
            lead = 17.0;
          end else begin
            absent_from = window.start - 1.5;
            absent_to = window.finish + 1.9;
            lead = 18.0;
          end
          if (edge_at >= absent_from && edge_at < absent_to) begin
            if (window.kind == WINDOW_STOP) begin
              if (result != LANE_IN_RESET) result = LANE_STOPPED;
            end else begin
              result = LANE_IN_RESET;
            end
          end else if ((edge_at >= window.start - lead && edge_at < absent_from) ||
                       (edge_at >= absent_to && edge_at < absent_to + 0.2)) begin
            if (result == LANE_DELIVERED) result = LANE_UNSURE;
          end
        end
      end
      return result;
    endfunction

    function int earliest_skew();
      int result = skew[0];
      foreach (skew[lane]) if (skew[lane] < result) result = skew[lane];
      return result;
    endfunction
  endclass

  class command;
    int          kind;
    int          word_index;
    int          epoch;
    real         at_time;
    longint      available;
    bit          laser;
    int          region;
    int          count;
    bit [31:0]   start_x;
    bit [31:0]   start_y;
    bit [31:0]   step_x;
    bit [31:0]   step_y;
    bit          close;
    int          shift;
    int          id;
    int          origin_x;
    int          origin_y;
    int          target;
    int          address;
    bit [63:0]   data;
  endclass

  // one flushed tile as predicted, with a count range where lane validity is unsure
  class expected_tile;
    int     id;
    int     epoch;
    int     index;
    int     count_low[2][PIXELS];
    longint sum_low[2][PIXELS];
    int     count_high[2][PIXELS];
    longint sum_high[2][PIXELS];
    int     unsure_value[2][PIXELS];
    longint pixel_sample[2][PIXELS];
    bit     counters_known;
    int     counter_low[COUNTERS];
    int     counter_high[COUNTERS];

    function new(int id, int epoch, int index);
      this.id = id;
      this.epoch = epoch;
      this.index = index;
      foreach (count_low[image, pixel]) begin
        count_low[image][pixel] = 0;
        sum_low[image][pixel] = 0;
        count_high[image][pixel] = 0;
        sum_high[image][pixel] = 0;
        unsure_value[image][pixel] = -1;
        pixel_sample[image][pixel] = -1;
      end
    endfunction

    // once the count reaches 255 the pixel is left as it is
    function void add(int image, int pixel, int value, bit certain);
      if (certain && count_low[image][pixel] < 255) begin
        count_low[image][pixel]++;
        sum_low[image][pixel] += value;
      end
      if (count_high[image][pixel] < 255) begin
        count_high[image][pixel]++;
        sum_high[image][pixel] += value;
      end
      if (!certain) begin
        if (unsure_value[image][pixel] == -1) unsure_value[image][pixel] = value;
        else if (unsure_value[image][pixel] != value) unsure_value[image][pixel] = -2;
      end
    endfunction

    function bit pixel_matches(int image, int pixel, int count, longint sum);
      if (count < count_low[image][pixel] || count > count_high[image][pixel]) return 1'b0;
      if (unsure_value[image][pixel] == -1) return sum == sum_low[image][pixel];
      if (unsure_value[image][pixel] >= 0 && count_high[image][pixel] < 255) begin
        return sum == sum_low[image][pixel] + longint'(count - count_low[image][pixel]) * unsure_value[image][pixel];
      end
      return 1'b1;
    endfunction

  endclass

  // a correction word; where lane validity is unsure two outcomes are allowed
  class expected_word;
    bit        present_low;
    bit [15:0] value_low;
    bit        present_high;
    bit [15:0] value_high;
    real       at_time;
    int        epoch;
    int        region;

    function bit certain();
      return present_low == present_high && (!present_low || value_low == value_high);
    endfunction

    function bit allows(bit [15:0] value);
      return (present_low && value == value_low) || (present_high && value == value_high);
    endfunction

    function bit optional();
      return !(present_low && present_high);
    endfunction
  endclass

  class mpm_model;

    // timing relation between board time and ticks, in samples
    real release_delay = 15.0;
    real command_delay = 0.5;
    real tag_delay = 3.0;
    real event_margin = 10.0;
    real bank_margin = 4.0;
    real clean_delay = 0.2;
    int  history_depth = HISTORY_DEPTH;
    int  stop_epoch = -1;
    int  stop_index = 0;

    board_program board;

    // stimulus and observed interface events
    bit [63:0] word_data[$];
    real       word_time[$];
    int        word_epoch[$];
    int        shift_of_word[int];
    real       trailer_shown[$];
    real       trailer_taken[$];
    int        trailer_epoch[$];
    real       slip_time[$];
    int        slip_ticks[$];
    real       reset_start[$];
    real       reset_finish[$];

    // predictions
    expected_tile tiles[$];
    expected_word words[$];
    event_t       events[$];
    string        problems[$];
    longint       statistics_low[LANES];

    // configuration
    int        latency;
    int        steps[8];
    bit [31:0] grid[GRID_POINTS];
    bit        grid_known[GRID_POINTS];
    bit [63:0] limits[LIMIT_WORDS];
    bit        limits_known[LIMIT_WORDS];

    // commands
    command    commands[$];
    int        command_head;

    // deskew
    int        lane_state[LANES];
    bit        lane_quiet[LANES];
    bit        lane_quiet_unsure[LANES];
    int        lane_order[LANES];

    // position generator
    bit        vector_active;
    command    vector;
    int        vector_sample;
    bit [31:0] position_x;
    bit [31:0] position_y;
    bit        toggle;
    command    tile_queue[$];
    longint    last_activity;
    int        idle_run;

    // position history, indexed by tick
    entry_t    ring[64];
    int        ring_region[64];
    bit        ring_unsure[64];
    int        ring_extra[64];
    longint    tick_count;
    int        entry_region;
    int        entry_extra;

    // statistics of the vector being tagged
    longint    sum_low[LANES];
    longint    square_low[LANES];
    longint    count_low[LANES];
    longint    sum_high[LANES];
    longint    square_high[LANES];
    longint    count_high[LANES];

    // pixel map and accumulator
    bit        map_toggle;
    bit        tile_current;
    command    tile_descriptor;
    int        accumulating_pair;
    int        last_taken;
    int        pair_flush_index[2];
    expected_tile image;

    int        epoch;
    int        tiles_in_epoch;
    real       epoch_start[$];

    localparam int UNALIGNED = 0;
    localparam int ALIGNED = 1;
    localparam int MAYBE_ALIGNED = 2;

    function new(board_program board);
      this.board = board;
    endfunction

    function void add_word(bit [63:0] data, real at_time, int epoch);
      word_data.push_back(data);
      word_time.push_back(at_time);
      word_epoch.push_back(epoch);
    endfunction

    // a trailer closes its counters when it first appears, and frees its pair when it is taken
    function void add_trailer(int epoch, real shown, real taken);
      trailer_epoch.push_back(epoch);
      trailer_shown.push_back(shown);
      trailer_taken.push_back(taken);
    endfunction

    function void add_slip(real at_time, int ticks);
      slip_time.push_back(at_time);
      slip_ticks.push_back(ticks);
    endfunction

    function void set_shift(int word_index, int ticks);
      shift_of_word[word_index] = ticks;
    endfunction

    function void note(string text);
      if (problems.size() < 20) problems.push_back(text);
    endfunction

    function void log_event(int kind, real at_time, bit certain);
      event_t item;
      item.kind = kind;
      item.at_time = at_time;
      item.certain = certain;
      item.epoch = epoch;
      events.push_back(item);
    endfunction

    // packets in stream order; a core reset drops a packet cut in half
    function void decode();
      int index;
      int shift;
      index = 0;
      shift = 0;
      commands.delete();

      // the first job's shift also moves the commands ahead of it
      if (shift_of_word.first(index)) shift = shift_of_word[index];
      index = 0;
      while (index < word_data.size()) begin
        bit [63:0] first;
        int        kind;
        int        words_needed;
        bit        complete;
        command    item;
        first = word_data[index];
        kind = first[63:60];
        words_needed = (kind == 1) ? 3 : (kind == 3) ? 2 : 1;
        complete = 1'b1;
        for (int offset = 1; offset < words_needed; offset++) begin
          if (index + offset >= word_data.size() || word_epoch[index + offset] != word_epoch[index]) begin
            complete = 1'b0;
          end
        end
        if (!complete) begin
          index++;
          while (index < word_data.size() && word_epoch[index] == word_epoch[index - 1]) index++;
          continue;
        end
        if (kind >= 1 && kind <= 3) begin
          item = new;
          item.kind = kind;
          item.word_index = index;
          item.epoch = word_epoch[index];
          item.at_time = word_time[index + words_needed - 1];
          // a shift moves the whole job that starts with this word
          if (shift_of_word.exists(index)) shift = shift_of_word[index];
          item.available = longint'($ceil(item.at_time + command_delay - release_delay)) + shift;
          if (kind == 1) begin
            item.laser = first[59];
            item.region = first[55:48];
            item.count = (first[47:32] == 0) ? 1 : first[47:32];
            item.start_x = word_data[index + 1][63:32];
            item.start_y = word_data[index + 1][31:0];
            item.step_x = {{8{word_data[index + 2][47]}}, word_data[index + 2][47:24]};
            item.step_y = {{8{word_data[index + 2][23]}}, word_data[index + 2][23:0]};
          end else if (kind == 2) begin
            item.close = first[59];
            item.shift = first[58:56];
            item.id = first[55:48];
            item.origin_x = first[31:16];
            item.origin_y = first[15:0];
          end else begin
            item.target = first[57:56];
            item.address = first[15:0];
            item.data = word_data[index + 1];
          end
          commands.push_back(item);
        end
        index += words_needed;
      end
    endfunction

    function void reset_core();
      latency = history_depth;
      foreach (steps[index]) steps[index] = 0;
      foreach (grid_known[index]) grid_known[index] = 1'b0;
      foreach (limits_known[index]) limits_known[index] = 1'b0;
      foreach (lane_state[lane]) begin
        lane_state[lane] = UNALIGNED;
        lane_quiet[lane] = 1'b1;
        lane_quiet_unsure[lane] = 1'b0;
      end
      vector_active = 1'b0;
      toggle = 1'b0;
      tile_queue.delete();
      last_activity = -1000;
      idle_run = 0;
      foreach (ring[index]) begin
        ring[index] = '0;
        ring_region[index] = 0;
        ring_unsure[index] = 1'b0;
        ring_extra[index] = 0;
      end
      tick_count = 0;
      clear_statistics();
      map_toggle = 1'b0;
      tile_current = 1'b0;
      tile_descriptor = null;
      accumulating_pair = -1;
      last_taken = 1;
      pair_flush_index[0] = -1;
      pair_flush_index[1] = -1;
      image = null;
      tiles_in_epoch = 0;
    endfunction

    function void clear_statistics();
      foreach (sum_low[lane]) begin
        sum_low[lane] = 0;
        square_low[lane] = 0;
        count_low[lane] = 0;
        sum_high[lane] = 0;
        square_high[lane] = 0;
        count_high[lane] = 0;
      end
    endfunction

    // tiles that had not finished their flush when the core reset came are lost
    function void drop_unflushed();
      int observed;
      observed = 0;
      foreach (trailer_epoch[index]) if (trailer_epoch[index] == epoch) observed++;
      for (int index = tiles.size() - 1; index >= 0; index--) begin
        if (tiles[index].epoch == epoch && tiles[index].index >= observed) tiles.delete(index);
      end
    endfunction

    function expected_tile find_tile(int epoch_wanted, int index_wanted);
      foreach (tiles[position]) begin
        if (tiles[position].epoch == epoch_wanted && tiles[position].index == index_wanted) return tiles[position];
      end
      return null;
    endfunction

    function real observed_trailer(int epoch_wanted, int index_wanted, output bit known, output real taken);
      int index;
      index = 0;
      known = 1'b0;
      taken = 0.0;
      foreach (trailer_epoch[position]) begin
        if (trailer_epoch[position] == epoch_wanted) begin
          if (index == index_wanted) begin
            known = 1'b1;
            taken = trailer_taken[position];
            return trailer_shown[position];
          end
          index++;
        end
      end
      return 0.0;
    endfunction

    // addresses beyond a table or the register numbers are dropped
    function void apply_config(command item);
      case (item.target)
        0: begin
          if (item.address < GRID_POINTS) begin
            grid[item.address] = item.data[31:0];
            grid_known[item.address] = 1'b1;
          end
        end
        1: begin
          if (item.address < LIMIT_WORDS) begin
            limits[item.address] = item.data;
            limits_known[item.address] = 1'b1;
          end
        end
        2: begin
          if (item.address >= 256) begin
          end else if (item.address[7:0] == 8'h00) begin
            longint value;
            value = item.data[31:0];
            if (value < 1) value = 1;
            if (value > history_depth) value = history_depth;
            latency = int'(value);
          end else if (item.address[7:0] >= 8'h10 && item.address[7:0] <= 8'h17) begin
            steps[item.address[2:0]] = int'($signed(item.data[15:0]));
          end
        end
        default: ;
      endcase
    endfunction

    function bit drained();
      return !vector_active && (tick_count - last_activity > latency + 1);
    endfunction

    // a lane reset or a core reset is never counted as lost
    function void lane_lost(int lane, real at_time, bit counted);
      if (counted && lane_state[lane] != UNALIGNED) begin
        log_event(COUNT_LOST, at_time, lane_state[lane] == ALIGNED);
      end
      lane_state[lane] = UNALIGNED;
    endfunction

    // The first word after a reset is never taken as a marker. After a clock stop the stale
    // word held in the capture registers comes first, so the first new sample may be one.
    function void deskew(longint sample, output bit [3:0] valid, output bit [3:0] unsure, output int values[LANES]);
      delivery_t delivery[LANES];
      bit [15:0] word[LANES];
      bit        good[LANES];
      bit        marker[LANES];
      int        lowest;
      int        highest;
      bit        marker_shown;
      bit        marker_maybe;
      valid = '0;
      unsure = '0;
      foreach (delivery[lane]) begin
        delivery[lane] = board.delivery(lane, sample);
        word[lane] = board.word(lane, sample);
        good[lane] = !(^word[lane]);
        marker[lane] = good[lane] && word[lane][14] && !lane_quiet[lane];
        values[lane] = word[lane][13:0];
      end

      // lanes that leave
      foreach (delivery[lane]) begin
        if (delivery[lane] == LANE_STOPPED) begin
          lane_lost(lane, board.edge_time(lane, sample) + 2.0, 1'b1);
        end else if (delivery[lane] == LANE_IN_RESET) begin
          lane_lost(lane, board.edge_time(lane, sample) + 2.0, 1'b0);
        end
      end

      // lanes that join on this marker, within 12 samples of the aligned lanes
      lowest = 1000;
      highest = -1000;
      marker_shown = 1'b0;
      marker_maybe = 1'b0;
      foreach (delivery[lane]) begin
        if (lane_state[lane] == ALIGNED) begin
          if (board.skew[lane] < lowest) lowest = board.skew[lane];
          if (board.skew[lane] > highest) highest = board.skew[lane];
          if (marker[lane] && delivery[lane] == LANE_DELIVERED) marker_shown = 1'b1;
          if (marker[lane] && delivery[lane] == LANE_UNSURE) marker_maybe = 1'b1;
        end
      end
      foreach (lane_order[rank]) begin
        int lane;
        lane = lane_order[rank];
        if (lane_state[lane] != ALIGNED && marker[lane] &&
            (delivery[lane] == LANE_DELIVERED || delivery[lane] == LANE_UNSURE)) begin
          int new_lowest;
          int new_highest;
          new_lowest = (board.skew[lane] < lowest) ? board.skew[lane] : lowest;
          new_highest = (board.skew[lane] > highest) ? board.skew[lane] : highest;
          if (new_highest - new_lowest <= 12) begin
            if (lowest != 1000 && !marker_shown) begin
              // With no aligned lane showing the marker the joining lane fills to 14 entries and
              // is dropped there, so it waits for its next marker and counts one lost lane.
              log_event(COUNT_LOST, board.edge_time(lane, sample + 13) + 2.0,
                        lane_state[lane] == UNALIGNED && delivery[lane] == LANE_DELIVERED &&
                        !lane_quiet_unsure[lane] && !marker_maybe);
              lane_state[lane] = marker_maybe ? MAYBE_ALIGNED : UNALIGNED;
            end else if (delivery[lane] == LANE_DELIVERED && !lane_quiet_unsure[lane]) begin
              lane_state[lane] = ALIGNED;
              lowest = new_lowest;
              highest = new_highest;
              marker_shown = 1'b1;
            end else begin
              lane_state[lane] = MAYBE_ALIGNED;
            end
          end
        end
      end

      // set contents and events, for every word that arrives outside reset
      foreach (delivery[lane]) begin
        if (delivery[lane] == LANE_DELIVERED || delivery[lane] == LANE_UNSURE) begin
          bit sure;
          sure = (delivery[lane] == LANE_DELIVERED);
          if (!good[lane]) log_event(COUNT_PARITY, board.edge_time(lane, sample) + 1.5, sure);
          if (lane_state[lane] == ALIGNED && good[lane]) begin
            if (sure) valid[lane] = 1'b1;
            else unsure[lane] = 1'b1;
          end else if (lane_state[lane] == MAYBE_ALIGNED && good[lane]) begin
            unsure[lane] = 1'b1;
          end
        end
        lane_quiet_unsure[lane] = lane_quiet[lane] && delivery[lane] == LANE_UNSURE;
        lane_quiet[lane] = (delivery[lane] == LANE_IN_RESET);
      end
    endfunction

    function entry_t generate_entry(longint sample, real at_time);
      entry_t entry;
      entry = '0;
      entry.tile_toggle = toggle;
      if (!vector_active) begin
        while (command_head < commands.size()) begin
          command item;
          item = commands[command_head];
          if (item.epoch < epoch) begin
            command_head++;
            continue;
          end
          if (item.epoch > epoch || item.available > sample) break;
          if (item.kind == 3) begin
            if (!drained()) break;
            apply_config(item);
            command_head++;
            continue;
          end
          command_head++;
          if (idle_run > 0) begin
            // a job that starts after idle ticks is placed only to about a tick, so the
            // untagged sets next to its start are counted as unsure
            entry_extra = 2;
            ring_unsure[(tick_count - 1) & 63] = 1'b1;
            ring_unsure[(tick_count - 2) & 63] = 1'b1;
          end
          idle_run = 0;
          last_activity = tick_count;
          if (item.kind == 2) begin
            toggle = !toggle;
            tile_queue.push_back(item);
            entry.tile_toggle = toggle;
            return entry;
          end
          vector = item;
          vector_active = 1'b1;
          vector_sample = 0;
          position_x = item.start_x;
          position_y = item.start_y;
          if (item.laser && item.count < 4) log_event(COUNT_SHORT, at_time, 1'b1);
          break;
        end
      end
      if (vector_active) begin
        entry_region = vector.region;
        entry.tag_valid = 1'b1;
        entry.laser_on = vector.laser;
        entry.checked = vector.laser && vector.count >= 4;
        entry.last = (vector_sample == vector.count - 1);
        entry.x = position_x[31:16];
        entry.y = position_y[31:16];
        position_x = position_x + vector.step_x;
        position_y = position_y + vector.step_y;
        vector_sample++;
        last_activity = tick_count;
        if (entry.last) vector_active = 1'b0;
      end else begin
        idle_run++;
      end
      return entry;
    endfunction

    function void correct(int x, int y, output int corrected_x, output int corrected_y, output bit known);
      field_correct(grid, grid_known, x, y, corrected_x, corrected_y, known);
    endfunction

    function bit pair_clean(int pair, real at_time);
      bit  known;
      real shown;
      real finished;
      if (pair_flush_index[pair] < 0) return 1'b1;
      shown = observed_trailer(epoch, pair_flush_index[pair], known, finished);
      if (!known) return 1'b0;
      finished = finished + clean_delay;
      if (finished < at_time - bank_margin) return 1'b1;
      if (finished > at_time + bank_margin) return 1'b0;
      note($sformatf("bank state unsure at a tile start near board time %0.1f", at_time));
      return finished < at_time;
    endfunction

    function void start_tile(real at_time);
      command descriptor;
      if (tile_queue.size() > 0) begin
        descriptor = tile_queue.pop_front();
      end else begin
        descriptor = new;
        descriptor.close = 1'b1;
      end
      if (accumulating_pair >= 0) begin
        tiles.push_back(image);
        pair_flush_index[accumulating_pair] = tiles_in_epoch;
        tiles_in_epoch++;
        accumulating_pair = -1;
        image = null;
      end
      tile_current = !descriptor.close;
      tile_descriptor = descriptor;
      if (tile_current) begin
        int next_pair;
        next_pair = 1 - last_taken;
        if (pair_clean(next_pair, at_time)) begin
          accumulating_pair = next_pair;
          last_taken = next_pair;
          image = new(descriptor.id, epoch, tiles_in_epoch);
        end
      end
    endfunction

    function void finish_vector(int region, real at_time);
      bit        fail[2];
      longint    total[2];
      expected_word item;
      if (!limits_known[2 * region] || !limits_known[2 * region + 1]) begin
        note($sformatf("limits of region %0d used before they were loaded", region));
      end
      for (int version = 0; version < 2; version++) begin
        fail[version] = 1'b0;
        total[version] = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          longint sum;
          longint square;
          longint count;
          longint mean_low;
          longint mean_high;
          longint square_low_limit;
          longint square_high_limit;
          sum = version ? sum_high[lane] : sum_low[lane];
          square = version ? square_high[lane] : square_low[lane];
          count = version ? count_high[lane] : count_low[lane];
          mean_low = limits[2 * region][16 * lane +: 8];
          mean_high = limits[2 * region][16 * lane + 8 +: 8];
          square_low_limit = limits[2 * region + 1][16 * lane +: 8];
          square_high_limit = limits[2 * region + 1][16 * lane + 8 +: 8];
          if (sum < mean_low * 64 * count) begin
            fail[version] = 1'b1;
            total[version] += steps[2 * lane];
          end
          if (sum > mean_high * 64 * count) begin
            fail[version] = 1'b1;
            total[version] -= steps[2 * lane];
          end
          if (square < (square_low_limit << 20) * count) begin
            fail[version] = 1'b1;
            total[version] += steps[2 * lane + 1];
          end
          if (square > (square_high_limit << 20) * count) begin
            fail[version] = 1'b1;
            total[version] -= steps[2 * lane + 1];
          end
        end
      end
      if (fail[0] || fail[1]) begin
        item = new;
        item.present_low = fail[0];
        item.value_low = 16'(saturate16(total[0]));
        item.present_high = fail[1];
        item.value_high = 16'(saturate16(total[1]));
        item.at_time = at_time;
        item.epoch = epoch;
        item.region = region;
        words.push_back(item);
      end
      clear_statistics();
    endfunction

    function void process_set(longint sample, real at_time, entry_t tagged_entry, int region, bit tag_unsure, int extra,
                              bit [3:0] valid, bit [3:0] unsure, int values[LANES]);
      bit [3:0] present;
      present = valid | unsure;

      if (!tagged_entry.tag_valid && present != 0) log_event(COUNT_UNTAGGED, at_time, valid != 0 && !tag_unsure);
      if (present != 0) begin
        for (int index = 0; index < extra; index++) log_event(COUNT_UNTAGGED, at_time, 1'b0);
      end

      // statistics
      if (tagged_entry.tag_valid && tagged_entry.checked) begin
        for (int lane = 0; lane < LANES; lane++) begin
          longint value;
          value = values[lane];
          if (valid[lane]) begin
            sum_low[lane] += value;
            square_low[lane] += value * value;
            count_low[lane]++;
            statistics_low[lane]++;
          end
          if (present[lane]) begin
            sum_high[lane] += value;
            square_high[lane] += value * value;
            count_high[lane]++;
          end
        end
        if (tagged_entry.last) finish_vector(region, at_time + 3.0);
      end

      // pixel map and accumulation
      if (tagged_entry.tile_toggle != map_toggle) begin
        map_toggle = tagged_entry.tile_toggle;
        start_tile(at_time + tag_delay);
      end else if (tagged_entry.tag_valid && tagged_entry.laser_on && present[1:0] != 0) begin
        int corrected_x;
        int corrected_y;
        bit known;
        bit in_tile;
        int pixel;
        correct(tagged_entry.x, tagged_entry.y, corrected_x, corrected_y, known);
        if (!known) note($sformatf("grid point used before it was loaded near %0d,%0d", tagged_entry.x, tagged_entry.y));
        in_tile = 1'b0;
        pixel = 0;
        if (tile_current) begin
          int column;
          int row;
          column = ((corrected_x - tile_descriptor.origin_x) & 16'hffff) >> tile_descriptor.shift;
          row = ((corrected_y - tile_descriptor.origin_y) & 16'hffff) >> tile_descriptor.shift;
          in_tile = corrected_x >= tile_descriptor.origin_x && corrected_y >= tile_descriptor.origin_y &&
                   column < 32 && row < 16;
          pixel = row * 32 + column;
        end
        for (int lane = 0; lane < 2; lane++) begin
          if (present[lane]) begin
            if (!in_tile) log_event(COUNT_OUT_OF_TILE, at_time + tag_delay, valid[lane]);
            else if (accumulating_pair < 0) log_event(COUNT_DROPPED, at_time + tag_delay, valid[lane]);
            else begin
              image.add(lane, pixel, values[lane], valid[lane]);
              image.pixel_sample[lane][pixel] = sample;
            end
          end
        end
      end
    endfunction

    function void tick(longint sample, bit [3:0] valid, bit [3:0] unsure, int values[LANES]);
      real    at_time;
      entry_t entry;
      entry_t tagged_entry;
      int     slot;
      at_time = real'(sample) + release_delay;
      entry_region = 0;
      entry_extra = 0;
      entry = generate_entry(sample, at_time);
      if (!entry.tag_valid) entry_region = 0;

      // the slot of tick t - L is read before tick t writes, so L = HISTORY_DEPTH is usable
      slot = int'((tick_count - latency) & 63);
      tagged_entry = ring[slot];
      begin
        int     region;
        bit     tag_unsure;
        int     extra;
        region = ring_region[slot];
        tag_unsure = ring_unsure[slot];
        extra = ring_extra[slot];
        ring[tick_count & 63] = entry;
        ring_region[tick_count & 63] = entry_region;
        ring_unsure[tick_count & 63] = 1'b0;
        ring_extra[tick_count & 63] = entry_extra;
        tick_count++;
        process_set(sample, at_time, tagged_entry, region, tag_unsure, extra, valid, unsure, values);
      end
    endfunction

    function void run(real begin_time, real end_time);
      longint sample;
      longint last_sample;
      int     next_reset;
      int     next_slip;
      bit [3:0] valid;
      bit [3:0] unsure;
      int     values[LANES];

      // core resets come from the board's windows, in time order
      reset_start.delete();
      reset_finish.delete();
      foreach (board.windows[index]) begin
        if (board.windows[index].kind == WINDOW_CORE_RESET) begin
          int position;
          position = reset_start.size();
          while (position > 0 && reset_start[position - 1] > board.windows[index].start) position--;
          reset_start.insert(position, board.windows[index].start);
          reset_finish.insert(position, board.windows[index].finish);
        end
      end

      // lanes in order of arrival, so that the earliest joins first
      foreach (lane_order[rank]) lane_order[rank] = rank;
      for (int rank = 0; rank < LANES; rank++) begin
        for (int other = rank + 1; other < LANES; other++) begin
          if (board.skew[lane_order[other]] < board.skew[lane_order[rank]]) begin
            int swap;
            swap = lane_order[rank];
            lane_order[rank] = lane_order[other];
            lane_order[other] = swap;
          end
        end
      end

      decode();
      tiles.delete();
      words.delete();
      events.delete();
      epoch_start.delete();
      foreach (statistics_low[lane]) begin
        statistics_low[lane] = 0;
      end
      command_head = 0;
      epoch = 0;
      reset_core();
      epoch_start.push_back(begin_time);

      next_reset = 0;
      while (next_reset < reset_start.size() && reset_finish[next_reset] <= begin_time) next_reset++;
      next_slip = 0;
      sample = longint'($ceil(begin_time - release_delay));
      last_sample = longint'($floor(end_time - release_delay));

      while (sample <= last_sample) begin
        real at_time;
        at_time = real'(sample) + release_delay;

        if (next_reset < reset_start.size() && at_time >= reset_start[next_reset]) begin
          // a word due right at the reset may or may not leave
          foreach (words[index]) begin
            if (words[index].epoch == epoch && words[index].at_time >= reset_start[next_reset] - 2.0) begin
              words[index].present_low = 1'b0;
            end
          end
          drop_unflushed();
          epoch++;
          reset_core();
          epoch_start.push_back(reset_finish[next_reset]);
          sample = longint'($ceil(reset_finish[next_reset] - release_delay));
          next_reset++;
          continue;
        end

        deskew(sample, valid, unsure, values);

        if (next_slip < slip_time.size() && at_time >= slip_time[next_slip]) begin
          int ticks;
          ticks = slip_ticks[next_slip];
          next_slip++;
          if (ticks < 0) begin
            // ticks that the timebase did not give: these sets pass with no tick
            for (int skipped = 0; skipped < -ticks; skipped++) begin
              sample++;
              deskew(sample, valid, unsure, values);
            end
          end else begin
            int no_values[LANES];
            foreach (no_values[lane]) no_values[lane] = 0;
            for (int extra = 0; extra < ticks; extra++) tick(sample, 4'b0000, 4'b0000, no_values);
          end
        end

        tick(sample, valid, unsure, values);
        sample++;
        if (stop_epoch >= 0 && find_tile(stop_epoch, stop_index) != null) break;
      end
      count_trailers();
    endfunction

    // events that fall within a margin of a trailer may land on either side of it
    function void count_trailers();
      foreach (tiles[position]) begin
        expected_tile tile;
        bit  known;
        real finish;
        real begin_at;
        real taken;
        tile = tiles[position];
        finish = observed_trailer(tile.epoch, tile.index, known, taken);
        tile.counters_known = known;
        if (!known) continue;
        if (tile.index == 0) begin
          begin_at = epoch_start[tile.epoch];
        end else begin
          begin_at = observed_trailer(tile.epoch, tile.index - 1, known, taken);
        end
        foreach (tile.counter_low[kind]) begin
          tile.counter_low[kind] = 0;
          tile.counter_high[kind] = 0;
        end
        foreach (events[index]) begin
          event_t item;
          item = events[index];
          if (item.epoch != tile.epoch) continue;
          if (item.certain && item.at_time >= begin_at + event_margin && item.at_time < finish - event_margin) begin
            tile.counter_low[item.kind]++;
          end
          if (item.at_time >= begin_at - event_margin && item.at_time < finish + event_margin) begin
            tile.counter_high[item.kind]++;
          end
        end
        foreach (tile.counter_low[kind]) begin
          if (tile.counter_low[kind] > 255) tile.counter_low[kind] = 255;
          if (tile.counter_high[kind] > 255) tile.counter_high[kind] = 255;
        end
      end
    endfunction

  endclass

endpackage
