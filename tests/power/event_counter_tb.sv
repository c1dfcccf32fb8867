`timescale 1ns/1ps

module event_counter_tb;

    localparam WIDTH = 2;

    reg              clk = 1'b0;
    reg              rst_n = 1'b1;
    reg  [WIDTH-1:0] events = '0;
    reg              restart = 1'b0;
    wire [7:0]       total;

    event_counter #(.WIDTH (WIDTH)) u_dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (1'b0),
        .events      (events),
        .restart     (restart),
        .restart_due (restart),
        .total       (total)
    );

    always #4.255 clk = ~clk;

    // model: a saturating count of the events, restarted by restart, with
    // this cycle's events included in the total
    integer count = 0;
    integer expected;
    integer errors = 0;
    integer cycle;
    integer seed = 1;

    // the reset is asserted as an edge, since the counter's clock is gated off
    initial begin
        #1 rst_n = 1'b0;
        repeat (3) @(posedge clk);
        rst_n = 1'b1;
        for (cycle = 0; cycle < 20000; cycle = cycle + 1) begin
            @(negedge clk);
            events  = ($random(seed) % 5 == 0) ? $random(seed) : '0;
            restart = ($random(seed) % 300 == 0);
            #1;
            expected = count + $countones(events);
            if (expected > 255) begin
                expected = 255;
            end
            if (total !== expected[7:0]) begin
                errors = errors + 1;
                if (errors <= 5) begin
                    $display("cycle %0d: total %0d, expected %0d", cycle, total, expected);
                end
            end
            @(posedge clk);
            count = restart ? 0 : expected;
        end
        if (errors == 0) begin
            $display("PASS event counter: 20000 cycles");
        end else begin
            $display("FAIL event counter: %0d of 20000 cycles wrong", errors);
        end
        $finish;
    end

endmodule
