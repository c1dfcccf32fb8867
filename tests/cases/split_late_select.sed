s/^    reg data_half;$/    reg data_half;\n    reg late_half;/
s/^        data_half <= macro_half;$/        late_half <= macro_half;\n        data_half <= late_half;/
