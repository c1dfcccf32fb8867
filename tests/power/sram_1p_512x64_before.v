module sram_1p_512x64 (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire [8:0]  address,
    input  wire [63:0] write_data,
    output wire [63:0] read_data
);

    // the macro takes address and data only with its enable
    stats_table_pins u_pins (
        .clk        (clk),
        .enable     (enable),
        .write      (enable && write),
        .address    (enable ? address : 9'd0),
        .write_data (enable && write ? write_data : 64'd0),
        .read_data  (read_data)
    );

endmodule
