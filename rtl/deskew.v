module deskew (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire [3:0]  word_valid,
    input  wire [63:0] word_data,
    input  wire [3:0]  word_overflow,
    input  wire [3:0]  lane_reset,
    output reg         tick,
    output reg  [3:0]  set_valid,
    output reg  [55:0] set_sample,
    output reg  [3:0]  event_overflow,
    output reg  [3:0]  event_parity,
    output reg  [3:0]  event_lost
);

    localparam [1:0] UNALIGNED = 2'd0;
    localparam [1:0] JOINING   = 2'd1;
    localparam [1:0] ALIGNED   = 2'd2;

    localparam [4:0] FIFO_DEPTH    = 5'd16;
    localparam [4:0] RELEASE_LEVEL = 5'd14;
    localparam [3:0] SILENCE_LIMIT = 4'd4;
    localparam [3:0] STALE_SETS    = 4'd6;
    localparam [3:0] POSITION_FAR  = 4'd15;

    localparam [9:0] TIMEBASE_STEP   = 10'd16;
    localparam [9:0] TIMEBASE_PERIOD = 10'd47;
    localparam [9:0] TIMEBASE_TOP    = 10'd1007;

    // input registers and parity
    reg [3:0]  in_valid;
    reg [3:0]  in_good;
    reg [3:0]  in_marker;
    reg [3:0]  in_overflow;
    reg [55:0] in_sample;

    wire [3:0] parity_error = {^word_data[63:48], ^word_data[47:32], ^word_data[31:16], ^word_data[15:0]};
    wire [3:0] word_taken   = word_valid & ~lane_reset;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid       <= 4'd0;
            in_good        <= 4'd0;
            in_marker      <= 4'd0;
            in_overflow    <= 4'd0;
            in_sample      <= 56'd0;
            event_parity   <= 4'd0;
            event_overflow <= 4'd0;
        end else begin
            in_valid       <= word_taken;
            in_good        <= ~parity_error;
            in_marker      <= {word_data[62], word_data[46], word_data[30], word_data[14]};
            in_overflow    <= word_overflow;
            in_sample      <= {word_data[61:48], word_data[45:32], word_data[29:16], word_data[13:0]};
            event_parity   <= word_taken & parity_error;
            event_overflow <= word_taken & word_overflow;
        end
    end

    // release decision
    reg       releasing;
    reg [3:0] frame_position;
    reg [9:0] timebase;

    wire [3:0]  lane_settled;
    wire [3:0]  lane_live;
    wire [3:0]  lane_holds_marker;
    wire [3:0]  lane_trigger;
    wire [3:0]  lane_marker;
    wire [3:0]  lane_take;
    wire [3:0]  lane_lost;
    wire [3:0]  head_valid;
    wire [55:0] head_sample;
    wire [15:0] lane_distance;

    wire       any_settled      = |lane_settled;
    wire       marker_missing   = any_settled && !(|lane_holds_marker);
    wire       release_set      = |lane_live && |lane_trigger;
    wire       marker_set       = release_set && |lane_marker;
    wire [3:0] next_position    = (frame_position == POSITION_FAR) ? POSITION_FAR : frame_position + 4'd1;
    wire [3:0] release_position = marker_set ? 4'd0 : next_position;
    wire [3:0] current_position = release_set ? release_position : frame_position;

    // sets known to leave before the next marker set
    // The least over the aligned lanes is registered. One cycle old and less the release of that
    // cycle it is never too high, because arrivals and a leaving marker only raise it, and no lane
    // starts joining within 6 sets of a marker set.
    reg  [3:0] marker_distance;
    reg        released;
    wire [3:0] distance_low   = (lane_distance[3:0] < lane_distance[7:4]) ? lane_distance[3:0] : lane_distance[7:4];
    wire [3:0] distance_high  = (lane_distance[11:8] < lane_distance[15:12]) ? lane_distance[11:8] : lane_distance[15:12];
    wire [3:0] distance_least = (distance_low < distance_high) ? distance_low : distance_high;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            marker_distance <= 4'd0;
            released        <= 1'b0;
        end else begin
            marker_distance <= distance_least;
            released        <= release_set;
        end
    end

    // a marker that arrives within 5 sets after its own set left comes from a lane 13 to 18 samples
    // late, and an early lane's marker cannot arrive that soon while frames are 32 samples or longer
    wire stale_marker = any_settled && (current_position < STALE_SETS);

    // lane FIFOs and states
    genvar lane;
    genvar index;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            reg [1:0] state;
            reg [4:0] count;
            reg [3:0] write_pointer;
            reg [3:0] read_pointer;
            reg [3:0] silence;
            reg [3:0] before_marker;
            reg       marker_held;

            wire [255:0] storage;
            wire [15:0]  head = storage[16*read_pointer +: 16];

            wire in_reset     = lane_reset[lane];
            wire aligned      = (state == ALIGNED) && !in_reset;
            wire joining      = (state == JOINING) && !in_reset;
            wire unaligned    = (state == UNALIGNED) && !in_reset;
            wire fresh        = (silence != SILENCE_LIMIT);
            wire broken       = !fresh || (in_valid[lane] && in_overflow[lane]);
            wire aligned_live = aligned && !broken;
            wire joining_live = joining && !broken;
            wire has_head     = (count != 5'd0);
            wire full         = (count == FIFO_DEPTH);
            wire at_level     = (count >= RELEASE_LEVEL) || ((count == RELEASE_LEVEL - 5'd1) && in_valid[lane]);

            // A joining lane adds the sets still to leave before its marker set to its own entries, so
            // that an early lane paces the releases from its marker on and never fills its FIFO. The
            // sum is registered, less the release of its cycle, and so acts one cycle late.
            reg        catching_up;
            wire [5:0] joining_level = count + in_valid[lane] + marker_distance;
            wire       level_held    = (joining_level >= RELEASE_LEVEL + released);
            wire       level_taken   = (joining_level >= RELEASE_LEVEL + released + 5'd1);
            wire [3:0] count_ahead   = count[4] ? 4'd15 : count[3:0];
            wire [3:0] lane_ahead    = marker_held ? before_marker : count_ahead;

            // A joining lane that reaches 14 entries while no aligned lane holds a marker is dropped.
            // Its marker is then missing from the aligned lanes or its set has left, so it can never
            // join there, and its releases would run the aligned lanes dry.
            wire stray      = joining_live && at_level && marker_missing;
            wire join_ready = at_level ? !marker_missing : catching_up;

            assign lane_settled[lane]         = (state == ALIGNED);
            assign lane_live[lane]            = aligned_live;
            assign lane_trigger[lane]         = (aligned_live && at_level) || (joining_live && join_ready);
            assign lane_marker[lane]          = aligned_live && has_head && head[15] && head[14];
            assign lane_distance[4*lane +: 4] = lane_settled[lane] ? lane_ahead : 4'd15;
            assign lane_holds_marker[lane]    = lane_settled[lane] && marker_held;

            // after a stopped lane clock the capture registers hand over one stale word, so the first
            // word after a silence is never taken as a marker
            wire runs_dry     = aligned_live && release_set && !has_head;
            wire joins        = joining_live && marker_set;
            wire take         = (aligned_live && release_set && has_head) || joins;
            wire overrun      = joining_live && in_valid[lane] && full;
            wire first_marker = unaligned && fresh && in_valid[lane] && in_good[lane] && in_marker[lane] &&
                                !stale_marker;
            wire flush        = in_reset || ((aligned || joining) && broken) || runs_dry || overrun || stray;
            wire accepted     = in_valid[lane] && (aligned_live || joining_live);
            wire push         = (accepted || first_marker) && !flush;
            wire pop          = take;

            assign lane_take[lane]            = take;
            assign lane_lost[lane]            = (aligned && broken) || runs_dry || overrun || stray;
            assign head_valid[lane]           = head[15];
            assign head_sample[14*lane +: 14] = head[13:0];

            // entries ahead of the marker while the FIFO holds one
            // a flush is left to the unaligned state that follows it, to keep the release off this path
            wire marker_in = accepted && in_good[lane] && in_marker[lane];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    catching_up <= 1'b0;
                end else begin
                    catching_up <= joining_live && (release_set ? level_taken : level_held);
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    before_marker <= 4'd0;
                    marker_held   <= 1'b0;
                end else if (state == UNALIGNED) begin
                    before_marker <= 4'd0;
                    marker_held   <= first_marker;
                end else if (marker_in) begin
                    before_marker <= pop ? count[3:0] - 4'd1 : count[3:0];
                    marker_held   <= 1'b1;
                end else if (pop && head[14]) begin
                    marker_held <= 1'b0;
                end else if (pop) begin
                    before_marker <= before_marker - 4'd1;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    silence <= 4'd0;
                end else if (in_valid[lane]) begin
                    silence <= 4'd0;
                end else if (fresh) begin
                    silence <= silence + 4'd1;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    state         <= UNALIGNED;
                    count         <= 5'd0;
                    write_pointer <= 4'd0;
                    read_pointer  <= 4'd0;
                end else if (flush) begin
                    state        <= UNALIGNED;
                    count        <= 5'd0;
                    read_pointer <= write_pointer;
                end else begin
                    if (push) begin
                        write_pointer <= write_pointer + 4'd1;
                    end
                    if (pop) begin
                        read_pointer <= read_pointer + 4'd1;
                    end
                    if (push && !pop) begin
                        count <= count + 5'd1;
                    end else if (pop && !push) begin
                        count <= count - 5'd1;
                    end

                    if (first_marker) begin
                        state <= any_settled ? JOINING : ALIGNED;
                    end else if (joins || (joining_live && !any_settled)) begin
                        state <= ALIGNED;
                    end
                end
            end

            // storage, one clock gate per entry
            wire [15:0] write_select = push ? (16'd1 << write_pointer) : 16'd0;
            wire [15:0] entry_data   = {in_good[lane], in_good[lane] && in_marker[lane], in_sample[14*lane +: 14]};

            for (index = 0; index < 16; index = index + 1) begin : g_entry
                wire entry_clk;

                clock_gate u_gate (
                    .clk       (clk),
                    .enable    (write_select[index]),
                    .test_mode (test_mode),
                    .gated_clk (entry_clk)
                );

                reg [15:0] value;

                always @(posedge entry_clk) begin
                    value <= entry_data;
                end

                assign storage[16*index +: 16] = value;
            end
        end
    endgenerate

    // timebase
    // it ticks while no aligned lane has released a set since aligning, and every release restarts
    // it, so after the last lane is lost the ticks owed since the last set come out one per cycle
    wire       timebase_mode  = !(releasing && any_settled);
    wire       timebase_tick  = timebase_mode && !release_set && (timebase >= TIMEBASE_PERIOD);
    wire [9:0] timebase_added = (timebase > TIMEBASE_TOP) ? 10'd1023 : timebase + TIMEBASE_STEP;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            releasing      <= 1'b0;
            frame_position <= POSITION_FAR;
            timebase       <= 10'd0;
        end else begin
            releasing <= any_settled && (releasing || release_set);

            if (!any_settled) begin
                frame_position <= POSITION_FAR;
            end else if (release_set) begin
                frame_position <= release_position;
            end

            if (release_set) begin
                timebase <= 10'd0;
            end else if (timebase_tick) begin
                timebase <= timebase_added - TIMEBASE_PERIOD;
            end else begin
                timebase <= timebase_added;
            end
        end
    end

    // sample set
    wire [3:0]  set_taken = lane_take & head_valid;
    wire [55:0] set_mask  = {{14{set_taken[3]}}, {14{set_taken[2]}}, {14{set_taken[1]}}, {14{set_taken[0]}}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tick       <= 1'b0;
            set_valid  <= 4'd0;
            set_sample <= 56'd0;
            event_lost <= 4'd0;
        end else begin
            tick       <= release_set || timebase_tick;
            set_valid  <= set_taken;
            event_lost <= lane_lost;
            if (release_set || timebase_tick) begin
                set_sample <= head_sample & set_mask;
            end
        end
    end

endmodule
