module sram_2p_512x32 (
    input  wire        clk,
    input  wire        test_mode,
    input  wire        write_enable,
    input  wire [8:0]  write_address,
    input  wire [31:0] write_data,
    input  wire        read_enable,
    input  wire [8:0]  read_address,
    output wire [31:0] read_data
);

    // the macro takes address and data only with their enable
    tile_bank_pins u_pins (
        .clk           (clk),
        .write_enable  (write_enable),
        .write_address (write_enable ? write_address : 9'd0),
        .write_data    (write_enable ? write_data : 32'd0),
        .read_enable   (read_enable),
        .read_address  (read_enable ? read_address : 9'd0),
        .read_data     (read_data)
    );

endmodule
