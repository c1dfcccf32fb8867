verilog_design1_top: 'config_regs_ports'
verilog_design2_top: 'config_regs'
mode: reset
reset_cycles: 4
golden_x: free
coarse_cells: true
constants: {test_mode: 0}
reset: {rst_n: 0}
clock: [clk]
budget_wall_s: 1800
