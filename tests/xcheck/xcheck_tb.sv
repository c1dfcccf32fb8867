`timescale 1ns / 1ps

module xcheck_tb;

  localparam real    CORE_PERIOD = 8.51;
  localparam real    LANE_PERIOD = 25.0;
  localparam real    RESET_LENGTH = 50.0;
  localparam integer CYCLES = 5000;
  localparam integer READY_WAIT = 1000;
  localparam integer MAX_WORDS = 128;

  reg         core_clk = 1'b0;
  reg  [3:0]  lane_clk = 4'b0000;
  reg  [3:0]  lane_rst_n = 4'b0000;
  reg  [7:0]  lane_data [0:3];
  reg  [63:0] traj_data = 64'd0;
  reg         traj_valid = 1'b0;
  wire        traj_ready;
  wire [63:0] flush_data;
  wire        flush_valid;
  wire        flush_last;
  reg         flush_ready = 1'b1;
  wire [15:0] pwr_data;
  wire        pwr_valid;
  wire [7:0]  scan_out;

  // the broken case leaves the core reset floating
`ifdef UNDRIVEN_CORE_RESET
  wire        core_rst_n = 1'bz;
`else
  reg         core_rst_n = 1'b0;
`endif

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

  // clocks
  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      // heads share one board clock and differ in phase and latency. Each byte
      // changes a quarter period from its edge, well outside the 3.0 ns window.
      real    phase;
      integer cycle;
      reg [15:0] word;

      initial begin
        phase = 2.9 * lane + 1.3;
        cycle = 0;
        lane_data[lane] = 8'd0;
        #(phase);
        forever begin
          word = lane_word(lane, cycle - lane);
          #(LANE_PERIOD / 4.0);
          lane_data[lane] = word[7:0];
          #(LANE_PERIOD / 4.0);
          lane_clk[lane] = 1'b1;
          #(LANE_PERIOD / 4.0);
          lane_data[lane] = word[15:8];
          #(LANE_PERIOD / 4.0);
          lane_clk[lane] = 1'b0;
          cycle = cycle + 1;
        end
      end
    end
  endgenerate

  // {parity, marker, sample}, a marker every 32 samples and even parity
  function automatic [15:0] lane_word(input integer head, input integer sample);
    integer    mixed;
    reg [13:0] value;
    reg        marker;
    begin
      mixed = sample * 37 + head * 1000;
      value = mixed[13:0];
      marker = (sample >= 0) && (sample % 32 == 0);
      lane_word = {^{marker, value}, marker, value};
    end
  endfunction

  // trajectory packets
  reg [63:0] words [0:MAX_WORDS-1];
  integer    word_count = 0;

  task automatic add_word(input [63:0] word);
    begin
      words[word_count] = word;
      word_count = word_count + 1;
    end
  endtask

  task automatic add_config(input [1:0] target, input [15:0] address, input [63:0] data);
    begin
      add_word({4'd3, 2'd0, target, 40'd0, address});
      add_word(data);
    end
  endtask

  task automatic add_tile(input close, input [2:0] shift, input [7:0] id, input [15:0] x, input [15:0] y);
    add_word({4'd2, close, shift, id, 16'd0, x, y});
  endtask

  task automatic add_vector(input [7:0] region, input [15:0] count, input [31:0] x, input [31:0] y,
                            input [23:0] step_x, input [23:0] step_y);
    begin
      add_word({4'd1, 1'b1, 3'd0, region, count, 32'd0});
      add_word({x, y});
      add_word({16'd0, step_x, step_y});
    end
  endtask

  // control outputs are checked in the middle of every core cycle from the
  // end of reset on
  reg     checking = 1'b0;
  integer checked = 0;
  integer unknown = 0;
  integer accepted = 0;
  integer beats = 0;
  integer trailers = 0;
  integer corrections = 0;

  reg [3:0] unknown_outputs = 4'b0000;

  always @(negedge core_clk) begin
    if (checking) begin
      checked = checked + 1;
      if ($isunknown({traj_ready, flush_valid, flush_last, pwr_valid})) begin
        unknown = unknown + 1;
        unknown_outputs = unknown_outputs | {$isunknown(traj_ready), $isunknown(flush_valid),
                                             $isunknown(flush_last), $isunknown(pwr_valid)};
        if (unknown <= 10)
          $display("%0.2f ns: traj_ready %b, flush_valid %b, flush_last %b, pwr_valid %b",
                   $realtime, traj_ready, flush_valid, flush_last, pwr_valid);
      end
    end
  end

  always @(posedge core_clk) begin
    if (checking) begin
      if (traj_valid === 1'b1 && traj_ready === 1'b1)
        accepted = accepted + 1;
      if (flush_valid === 1'b1 && flush_ready === 1'b1) begin
        beats = beats + 1;
        if (flush_last === 1'b1)
          trailers = trailers + 1;
      end
      if (pwr_valid === 1'b1)
        corrections = corrections + 1;
    end
  end

  function automatic string output_names(input [3:0] outputs);
    string names;
    begin
      names = "";
      if (outputs[3])
        names = {names, " traj_ready"};
      if (outputs[2])
        names = {names, " flush_valid"};
      if (outputs[1])
        names = {names, " flush_last"};
      if (outputs[0])
        names = {names, " pwr_valid"};
      return names;
    end
  endfunction

  // A netlist run must start from unknown flops, or it proves nothing. The
  // list of flop outputs is written from the netlist by the check script,
  // because the layout renames every register.
`ifdef NETLIST_FLOPS
  `include "xcheck_flops.svh"

  integer flops_at_start;
  integer flops_after_reset;
  integer flops_at_end;

  function automatic integer unknown_flops();
    integer count;
    begin
      count = 0;
      for (int bit_index = 0; bit_index < FLOP_COUNT; bit_index++)
        if ($isunknown(flop_state[bit_index]))
          count = count + 1;
      return count;
    end
  endfunction
`endif

  reg [15:0] ready_pattern = 16'hB5C3;
  reg [15:0] address;
  reg [15:0] offset_x;
  reg [15:0] offset_y;
  integer    index;
  integer    cycle;
  integer    sent;

  initial begin
    // latency 8, a step for each statistic, limits that every lane misses in
    // region 5, the grid around the vectors, one tile, three vectors, close
    add_config(2'd2, 16'h0000, 64'd8);
    for (index = 0; index < 8; index = index + 1) begin
      address = 16'h0010 + index[15:0];
      add_config(2'd2, address, {48'd0, 16'h0100 + index[15:0]});
    end
    add_config(2'd1, 16'd10, {4{8'd250, 8'd200}});
    add_config(2'd1, 16'd11, {4{8'd2, 8'd1}});
    for (index = 0; index < 9; index = index + 1) begin
      address = 16'd32 * (index[15:0] / 16'd3) + index[15:0] % 16'd3;
      offset_x = 16'd2 + index[15:0];
      offset_y = 16'd3 - index[15:0];
      add_config(2'd0, address, {32'd0, offset_y, offset_x});
    end
    add_tile(1'b0, 3'd3, 8'h21, 16'd2048, 16'd2048);
    for (index = 0; index < 3; index = index + 1)
      add_vector(8'd5, 16'd40, 32'd2100 << 16, 32'd2060 << 16, 24'h018000, 24'h008000);
    add_tile(1'b1, 3'd0, 8'h00, 16'd0, 16'd0);

    // every input known from the start, all resets held for the minimum length
`ifndef UNDRIVEN_CORE_RESET
    core_rst_n = 1'b0;
`endif
    lane_rst_n = 4'b0000;
`ifdef NETLIST_FLOPS
    #1;
    flops_at_start = unknown_flops();
    #(RESET_LENGTH - 1);
    flops_after_reset = unknown_flops();
`else
    #(RESET_LENGTH);
`endif
`ifndef UNDRIVEN_CORE_RESET
    core_rst_n = 1'b1;
`endif
    lane_rst_n = 4'b1111;
    checking = 1'b1;

    // the stream waits for the bank clear after reset
    cycle = 0;
    while (traj_ready !== 1'b1 && cycle < READY_WAIT) begin
      @(posedge core_clk);
      cycle = cycle + 1;
    end

    sent = 0;
    while (cycle < CYCLES) begin
      @(posedge core_clk);
      cycle = cycle + 1;
      if (traj_valid && traj_ready === 1'b1)
        sent = sent + 1;
      #1;
      traj_valid = sent < word_count;
      traj_data = sent < word_count ? words[sent] : 64'd0;
      ready_pattern = {ready_pattern[14:0], ready_pattern[15] ^ ready_pattern[13] ^ ready_pattern[12] ^ ready_pattern[10]};
      flush_ready = ready_pattern[0] | ready_pattern[1];
    end

    $display("%0d cycles checked, %0d of %0d trajectory words taken, %0d flush beats, %0d trailers, %0d corrections",
             checked, accepted, word_count, beats, trailers, corrections);
`ifdef NETLIST_FLOPS
    flops_at_end = unknown_flops();
    $display("%0d flops, unknown: %0d at the start, %0d when reset ends, %0d at the end",
             FLOP_COUNT, flops_at_start, flops_after_reset, flops_at_end);
    if (flops_at_start == 0) begin
      $display("FAIL xcheck: no flop of the netlist was unknown at the start");
      $error("xcheck failed");
      $finish;
    end
`endif
    if (unknown == 0 && accepted == word_count) begin
      $display("PASS xcheck: no unknown control output in %0d cycles after reset, with %0d trajectory words",
               checked, accepted);
    end else begin
      if (unknown != 0)
        $display("FAIL xcheck: a control output was unknown in %0d of %0d cycles:%s",
                 unknown, checked, output_names(unknown_outputs));
      else
        $display("FAIL xcheck: only %0d of %0d trajectory words were taken", accepted, word_count);
      $error("xcheck failed");
    end
    $finish;
  end

endmodule
