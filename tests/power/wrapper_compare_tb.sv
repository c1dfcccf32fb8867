module wrapper_compare_tb;

    logic clk = 1'b0;
    always #5 clk = !clk;

    // single-port 256x32
    logic        small_enable;
    logic        small_write;
    logic [7:0]  small_address;
    logic [31:0] small_data;
    wire  [31:0] small_before;
    wire  [31:0] small_after;

    sram_1p_256x32_before u_small_before (.clk (clk), .enable (small_enable), .write (small_write),
        .address (small_address), .write_data (small_data), .read_data (small_before));
    sram_1p_256x32 u_small_after (.clk (clk), .test_mode (1'b0), .enable (small_enable), .write (small_write),
        .address (small_address), .write_data (small_data), .read_data (small_after));

    // single-port 512x64
    logic        table_enable;
    logic        table_write;
    logic [8:0]  table_address;
    logic [63:0] table_data;
    wire  [63:0] table_before;
    wire  [63:0] table_after;

    sram_1p_512x64_before u_table_before (.clk (clk), .enable (table_enable), .write (table_write),
        .address (table_address), .write_data (table_data), .read_data (table_before));
    sram_1p_512x64 u_table_after (.clk (clk), .test_mode (1'b0), .enable (table_enable), .write (table_write),
        .address (table_address), .write_data (table_data), .read_data (table_after));

    // two-port 512x32
    logic        bank_write;
    logic [8:0]  bank_write_address;
    logic [31:0] bank_data;
    logic        bank_read;
    logic [8:0]  bank_read_address;
    wire  [31:0] bank_before;
    wire  [31:0] bank_after;

    sram_2p_512x32_before u_bank_before (.clk (clk), .write_enable (bank_write), .write_address (bank_write_address),
        .write_data (bank_data), .read_enable (bank_read), .read_address (bank_read_address), .read_data (bank_before));
    sram_2p_512x32 u_bank_after (.clk (clk), .test_mode (1'b0), .write_enable (bank_write),
        .write_address (bank_write_address), .write_data (bank_data), .read_enable (bank_read),
        .read_address (bank_read_address), .read_data (bank_after));

    // compare from the cycle after each wrapper's first read
    logic [2:0] read_seen;
    logic [2:0] compare;
    integer     errors = 0;
    integer     compared [0:2];
    integer     cycle;

    initial begin
        read_seen = 3'b000;
        compare   = 3'b000;
        compared[0] = 0;
        compared[1] = 0;
        compared[2] = 0;
        {small_enable, small_write, table_enable, table_write, bank_write, bank_read} = 6'd0;
        for (cycle = 0; cycle < 200000; cycle = cycle + 1) begin
            @(negedge clk);
            // small address ranges make reads hit written words and writes meet reads
            small_enable       = ($urandom % 4) != 0;
            small_write        = ($urandom % 3) == 0;
            small_address      = $urandom % 8;
            small_data         = $urandom;
            table_enable       = ($urandom % 5) == 0;
            table_write        = ($urandom % 2) == 0;
            table_address      = $urandom % 8;
            table_data         = {$urandom, $urandom};
            bank_write         = ($urandom % 2) == 0;
            bank_write_address = $urandom % 8;
            bank_data          = $urandom;
            bank_read          = ($urandom % 3) == 0;
            bank_read_address  = $urandom % 8;
        end
        $display("compared %0d, %0d and %0d cycles, %0d errors", compared[0], compared[1], compared[2], errors);
        if (errors == 0 && compared[0] > 0 && compared[1] > 0 && compared[2] > 0) $display("WRAPPER PASS");
        else $display("WRAPPER FAIL");
        $finish;
    end

    always @(posedge clk) begin
        #1;
        if (compare[0]) begin
            compared[0] = compared[0] + 1;
            if (small_before !== small_after) errors = errors + 1;
        end
        if (compare[1]) begin
            compared[1] = compared[1] + 1;
            if (table_before !== table_after) errors = errors + 1;
        end
        if (compare[2]) begin
            compared[2] = compared[2] + 1;
            if (bank_before !== bank_after) errors = errors + 1;
        end
        compare = compare | read_seen;
    end

    always @(posedge clk) begin
        if (small_enable && !small_write) read_seen[0] <= 1'b1;
        if (table_enable && !table_write) read_seen[1] <= 1'b1;
        if (bank_read) read_seen[2] <= 1'b1;
    end

endmodule
