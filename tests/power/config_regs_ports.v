module config_regs_ports #(
    parameter HISTORY_DEPTH = 32
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         write,
    input  wire [7:0]   address,
    input  wire [31:0]  write_data,
    output wire [5:0]   latency,
    output wire [127:0] steps
);

    config_regs #(
        .HISTORY_DEPTH (HISTORY_DEPTH)
    ) u_unit (
        .clk        (clk),
        .rst_n      (rst_n),
        .write      (write),
        .address    (address),
        .write_data (write_data),
        .latency    (latency),
        .steps      (steps)
    );

endmodule
