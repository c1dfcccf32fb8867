s/^    assign read_data = data_half ? /    assign read_data = macro_half ? /
