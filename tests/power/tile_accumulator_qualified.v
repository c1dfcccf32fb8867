module tile_accumulator_qualified (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire [1:0]  update_valid,
    input  wire [8:0]  update_pixel,
    input  wire [13:0] update_value0,
    input  wire [13:0] update_value1,
    input  wire        tile_start,
    input  wire        tile_start_close,
    input  wire [7:0]  tile_start_id,

    input  wire [3:0]  event_overflow,
    input  wire [3:0]  event_parity,
    input  wire [3:0]  event_lost,
    input  wire        event_untagged,
    input  wire [1:0]  event_out_of_tile,
    input  wire        event_short,

    output wire [63:0] flush_data,
    output wire        flush_valid,
    output wire        flush_last,
    input  wire        flush_ready,

    output wire        clear_busy,
    output wire        busy
);

    wire [63:0] unit_flush_data;

    tile_accumulator u_unit (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_mode         (test_mode),
        .update_valid      (update_valid),
        .update_pixel      (update_pixel),
        .update_value0     (update_value0),
        .update_value1     (update_value1),
        .tile_start        (tile_start),
        .tile_start_close  (tile_start_close),
        .tile_start_id     (tile_start_id),
        .event_overflow    (event_overflow),
        .event_parity      (event_parity),
        .event_lost        (event_lost),
        .event_untagged    (event_untagged),
        .event_out_of_tile (event_out_of_tile),
        .event_short       (event_short),
        .flush_data        (unit_flush_data),
        .flush_valid       (flush_valid),
        .flush_last        (flush_last),
        .flush_ready       (flush_ready),
        .clear_busy        (clear_busy),
        .busy              (busy)
    );

    // beat data counts only under its valid
    assign flush_data = flush_valid ? unit_flush_data : 64'd0;

endmodule
