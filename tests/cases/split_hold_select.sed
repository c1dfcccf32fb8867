/^        if (read_enable) begin$/,/^        end$/c\        macro_half <= read_enable ? read_address[8] : !macro_half;
/^        if (enable && !write) begin$/,/^        end$/c\        macro_half <= (enable && !write) ? address[8] : !macro_half;
