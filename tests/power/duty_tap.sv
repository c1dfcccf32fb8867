module duty_tap (
    input wire clk,
    input wire enable
);

    longint cycles;
    longint enabled;

    initial begin
        cycles  = 0;
        enabled = 0;
    end

    // the enable as the gate's latch holds it at the rising edge
    always @(posedge clk) begin
        cycles <= cycles + 1;
        if (enable === 1'b1) begin
            enabled <= enabled + 1;
        end
    end

    final begin
        $display("DUTY %m %0d %0d", enabled, cycles);
    end

endmodule

bind clock_gate duty_tap u_duty_tap (
    .clk    (clk),
    .enable (enable)
);
