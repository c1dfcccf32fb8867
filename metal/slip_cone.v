module deskew_slip_cone (
    input  wire [3:0] event_parity,
    input  wire [3:0] lane_joining,
    input  wire [3:0] in_valid,
    input  wire       any_settled,
    input  wire       released,
    input  wire       marker_set_left,
    input  wire       refuse_start,
    input  wire       refusing,
    input  wire       refuse_active,
    input  wire       timebase_tick,
    input  wire       slip_armed,
    input  wire [3:0] slip_sets,
    output wire       slip_armed_next,
    output wire [3:0] slip_sets_next,
    output wire       timebase_tick_kept
);

    wire parity_seen  = |event_parity;
    wire joining_word = lane_joining[0] ? in_valid[0] :
                        lane_joining[1] ? in_valid[1] :
                        lane_joining[2] ? in_valid[2] : lane_joining[3] && in_valid[3];
    wire withholding  = refuse_active && (slip_sets != 4'b1111);
    wire slip_clear   = any_settled ? parity_seen || (released && !(|lane_joining)) : !refusing;
    wire slip_step    = any_settled ? slip_armed && joining_word : withholding && timebase_tick;

    assign slip_armed_next    = any_settled && (parity_seen || (slip_armed && !marker_set_left));
    assign slip_sets_next     = slip_clear ? 4'd0 : refuse_start ? ~slip_sets : slip_step ? slip_sets + 4'd1 : slip_sets;
    assign timebase_tick_kept = timebase_tick && !withholding;

endmodule
