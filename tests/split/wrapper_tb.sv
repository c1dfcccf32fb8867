`timescale 1ns/1ps

module wrapper_tb;

    reg clk = 1'b0;
    always #3.5715 clk = !clk;

    integer cycles = 20000;
    integer seed = 1;
    integer errors = 0;
    integer checked = 0;

    // tile bank: port A writes, port B reads
    reg         tile_write_enable = 1'b0;
    reg  [8:0]  tile_write_address = 9'd0;
    reg  [31:0] tile_write_data = 32'd0;
    reg         tile_read_enable = 1'b0;
    reg  [8:0]  tile_read_address = 9'd0;
    wire [31:0] tile_read_data;

    sram_2p_512x32 u_tile (
        .clk           (clk),
        .write_enable  (tile_write_enable),
        .write_address (tile_write_address),
        .write_data    (tile_write_data),
        .read_enable   (tile_read_enable),
        .read_address  (tile_read_address),
        .read_data     (tile_read_data)
    );

    // limits table: one port
    reg         table_enable = 1'b0;
    reg         table_write = 1'b0;
    reg  [8:0]  table_address = 9'd0;
    reg  [63:0] table_write_data = 64'd0;
    wire [63:0] table_read_data;

    sram_1p_512x64 u_table (
        .clk        (clk),
        .enable     (table_enable),
        .write      (table_write),
        .address    (table_address),
        .write_data (table_write_data),
        .read_data  (table_read_data)
    );

    // 512-word references: read data a cycle after the macro takes the read,
    // held until the next read
    reg [31:0] tile_memory [0:511];
    reg [31:0] tile_stage;
    reg [31:0] tile_expected;
    reg        tile_known = 1'b0;
    reg        tile_stage_known = 1'b0;
    reg [63:0] table_memory [0:511];
    reg [63:0] table_stage;
    reg [63:0] table_expected;
    reg        table_known = 1'b0;
    reg        table_stage_known = 1'b0;

    always @(posedge clk) begin
        if (tile_read_enable) begin
            tile_stage <= tile_memory[tile_read_address];
            // a read of the address being written is not defined
            tile_stage_known <= !(tile_write_enable && tile_write_address == tile_read_address);
        end
        if (tile_write_enable) begin
            tile_memory[tile_write_address] <= tile_write_data;
        end
        tile_expected <= tile_stage;
        tile_known <= tile_stage_known;

        if (table_enable && !table_write) begin
            table_stage <= table_memory[table_address];
            table_stage_known <= 1'b1;
        end
        if (table_enable && table_write) begin
            table_memory[table_address] <= table_write_data;
        end
        table_expected <= table_stage;
        table_known <= table_stage_known;
    end

    // the pixels and words at the halves' edges come up most often
    function [8:0] pick_address;
        input [31:0] draw;
        reg [8:0] edges [0:7];
        begin
            edges[0] = 9'd0;   edges[1] = 9'd254; edges[2] = 9'd255; edges[3] = 9'd256;
            edges[4] = 9'd257; edges[5] = 9'd510; edges[6] = 9'd511; edges[7] = 9'd1;
            pick_address = (draw % 3 == 0) ? edges[(draw / 3) % 8] : draw[8:0];
        end
    endfunction

    integer cycle;
    integer address;

    initial begin
        if ($value$plusargs("cycles=%d", cycles)) ;
        if ($value$plusargs("seed=%d", seed)) ;

        // every word written once, so that no read returns an unknown
        for (address = 0; address < 512; address = address + 1) begin
            @(negedge clk);
            tile_write_enable = 1'b1;
            tile_write_address = address;
            tile_write_data = $random(seed);
            table_enable = 1'b1;
            table_write = 1'b1;
            table_address = address;
            table_write_data = {$random(seed), $random(seed)};
        end

        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clk);
            tile_write_enable = ($random(seed) & 3) == 0;
            tile_write_address = pick_address($unsigned($random(seed)));
            tile_write_data = $random(seed);
            tile_read_enable = ($random(seed) & 1) == 0;
            tile_read_address = (($random(seed) & 3) == 0) ? tile_read_address ^ 9'h100 : pick_address($unsigned($random(seed)));
            table_enable = ($random(seed) & 3) != 0;
            table_write = ($random(seed) & 3) == 0;
            table_address = (($random(seed) & 3) == 0) ? table_address ^ 9'h100 : pick_address($unsigned($random(seed)));
            table_write_data = {$random(seed), $random(seed)};

            if (tile_known) begin
                checked = checked + 1;
                if (tile_read_data !== tile_expected) begin
                    errors = errors + 1;
                    if (errors <= 5)
                        $display("ERROR cycle %0d: tile bank read %h, expected %h", cycle, tile_read_data, tile_expected);
                end
            end
            if (table_known) begin
                checked = checked + 1;
                if (table_read_data !== table_expected) begin
                    errors = errors + 1;
                    if (errors <= 5)
                        $display("ERROR cycle %0d: limits table read %h, expected %h", cycle, table_read_data, table_expected);
                end
            end
        end

        if (errors == 0 && checked > cycles)
            $display("PASS wrappers: %0d reads of both wrappers matched the 512-word references in %0d cycles", checked, cycles);
        else
            $display("FAIL wrappers: %0d of %0d reads differed from the 512-word references", errors, checked);
        $finish;
    end

endmodule
