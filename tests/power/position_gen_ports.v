module position_gen_ports (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         tick,
    input  wire         command_valid,
    input  wire         command_tile,
    input  wire         command_laser,
    input  wire [7:0]   command_region,
    input  wire [15:0]  command_count,
    input  wire [31:0]  command_start_x,
    input  wire [31:0]  command_start_y,
    input  wire [23:0]  command_step_x,
    input  wire [23:0]  command_step_y,
    output wire         command_pop,
    output wire [36:0]  entry,
    output wire         region_push,
    output wire [7:0]   region_push_data,
    output wire         busy,
    output wire         event_short
);

    position_gen u_unit (
        .clk              (clk),
        .rst_n            (rst_n),
        .tick             (tick),
        .command_valid    (command_valid),
        .command_tile     (command_tile),
        .command_laser    (command_laser),
        .command_region   (command_region),
        .command_count    (command_count),
        .command_start_x  (command_start_x),
        .command_start_y  (command_start_y),
        .command_step_x   (command_step_x),
        .command_step_y   (command_step_y),
        .command_pop      (command_pop),
        .entry            (entry),
        .region_push      (region_push),
        .region_push_data (region_push_data),
        .busy             (busy),
        .event_short      (event_short)
    );

endmodule
