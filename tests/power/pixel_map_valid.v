module pixel_map_valid (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        in_valid,
    input  wire [15:0] in_x,
    input  wire [15:0] in_y,
    input  wire [32:0] in_side,
    input  wire        tile_empty,
    input  wire [43:0] tile_head,
    output wire        tile_pop,
    output wire [1:0]  update_valid,
    output wire [8:0]  update_pixel,
    output wire [13:0] update_value0,
    output wire [13:0] update_value1,
    output wire        tile_start,
    output wire        tile_start_close,
    output wire [7:0]  tile_start_id,
    output wire [1:0]  event_out_of_tile,
    output wire        busy
);

    wire [8:0]  pixel;
    wire [13:0] value0;
    wire [13:0] value1;
    wire        close;
    wire [7:0]  id;

    pixel_map u_unit (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_mode         (test_mode),
        .in_valid          (in_valid),
        .in_x              (in_x),
        .in_y              (in_y),
        .in_side           (in_side),
        .tile_empty        (tile_empty),
        .tile_head         (tile_head),
        .tile_pop          (tile_pop),
        .update_valid      (update_valid),
        .update_pixel      (pixel),
        .update_value0     (value0),
        .update_value1     (value1),
        .tile_start        (tile_start),
        .tile_start_close  (close),
        .tile_start_id     (id),
        .event_out_of_tile (event_out_of_tile),
        .busy              (busy)
    );

    // data is compared only while its valid is high
    assign update_pixel     = (|update_valid) ? pixel : 9'd0;
    assign update_value0    = update_valid[0] ? value0 : 14'd0;
    assign update_value1    = update_valid[1] ? value1 : 14'd0;
    assign tile_start_close = tile_start ? close : 1'b0;
    assign tile_start_id    = tile_start ? id : 8'd0;

endmodule
