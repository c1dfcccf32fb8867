`timescale 1ns/1ps

module reset_order_tb;

  reg         clk = 1'b0;
  reg         lane_clk = 1'b0;
  reg         core_rst_n = 1'b1;
  reg         lane_rst_n = 1'b1;
  reg  [7:0]  lane_data = 8'd0;
  wire        core_rst_sync_n;
  wire        word_valid;
  wire [15:0] word_data;
  wire        word_overflow;
  wire        lane_reset;

  real    period = 7.143;
  real    reset_delay = 0.0;
  integer resets = 16;
  integer words = 0;
  integer stale = 0;
  integer last_sample = -1;

  reset_sync u_core_reset_sync (
      .clk       (clk),
      .rst_in_n  (core_rst_n),
      .test_mode (1'b0),
      .rst_out_n (core_rst_sync_n)
  );

  reg reset_at_sync = 1'b1;

  lane_rx u_rx (
      .lane_clk        (lane_clk),
      .lane_rst_n      (reset_at_sync),
      .lane_data       (lane_data),
      .core_clk        (clk),
      .core_rst_n      (core_rst_n),
      .core_rst_sync_n (core_rst_sync_n),
      .test_mode       (1'b0),
      .word_valid      (word_valid),
      .word_data       (word_data),
      .word_overflow   (word_overflow),
      .lane_reset      (lane_reset)
  );

  // The lane reset reaches the core-side synchronizer later than it clears the write pointer by
  // reset_delay, as a longer pin-to-synchronizer path would make it.
  always @(lane_rst_n) reset_at_sync <= #(reset_delay) lane_rst_n;

  initial force u_rx.u_lane_domain_reset.rst_in_n = lane_rst_n & core_rst_n;

  always #(period / 2.0) clk = !clk;

  // 14-bit sample numbers that only rise, so an entry read twice shows as a step back
  integer sample = 0;

  initial begin
    #12.5;
    forever begin
      lane_data = sample[7:0];
      #6.25 lane_clk = 1'b1;
      #6.25 lane_data = {2'b00, sample[13:8]};
      #6.25 lane_clk = 1'b0;
      #6.25 sample = sample + 1;
    end
  end

  always @(posedge clk) begin
    if (word_valid) begin
      words = words + 1;
      if (words > 1 && word_data[13:0] <= last_sample) stale = stale + 1;
      last_sample = word_data[13:0];
    end
  end

  // lane resets of 50 ns at phases stepped by an eighth of a core period
  integer reset_index;

  initial begin
    if ($value$plusargs("period_ns=%f", period)) ;
    if ($value$plusargs("reset_delay_ns=%f", reset_delay)) ;
    #1 core_rst_n = 1'b0;
    lane_rst_n = 1'b0;
    #20 core_rst_n = 1'b1;
    #20 lane_rst_n = 1'b1;
    for (reset_index = 0; reset_index < resets; reset_index = reset_index + 1) begin
      #(1000.0 + reset_index * period / 8.0) lane_rst_n = 1'b0;
      #50 lane_rst_n = 1'b1;
    end
    #1000;
    $display("core period %0.3f ns, lane reset %0.2f ns late at the core synchronizer: %0d resets, %0d words, %0d read again from a cleared pointer",
             period, reset_delay, resets, words, stale);
    if (stale != 0) $display("FAIL reset order: the core side read entries after the write pointer was cleared");
    else $display("PASS reset order");
    $finish;
  end

endmodule
