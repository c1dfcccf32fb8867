# Kangtega-MPM 140 MHz derivative with split memories, block limits, from the
# block implementation specification and the derivative's plan

kind = "block"
kit = "ihp-sg13g2"

# about 31,000 placed cells are planned; this is the ceiling on synthesis
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# every Gray pointer bus reaches its first synchronizer within 6.0 ns
max_delay_ns = 6.0

# clocks, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.143
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["lane*_clk"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.5]

# clocks, scan shift at 25 MHz on all five clock pins
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["lane*_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

# west: DDR lane data, valid 3.0 ns before to 3.0 ns after each lane clock edge at the pins
[[timing.port]]
name = ["lane*_data*"]
modes = ["func"]
input_ns = [3.0, 9.5]
both_edges = true
against = "pin"

# north: trajectory and configuration stream
[[timing.port]]
name = ["traj_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

# east: tile flush, both directions held to the interface's 4.3 ns
[[timing.port]]
name = ["flush_*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

# east: power correction
[[timing.port]]
name = ["pwr_*"]
modes = ["func"]
output_ns = [0.0, 3.4]

# scan ports, 40% of the period of the clock that times them
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every other port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads at every port
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# sustained lane rate and lost samples, from the workload run of the testbench
[[goal]]
figure = "bench_lane_msps"
min = 40.0

[[goal]]
figure = "bench_dropped_samples"
max = 0

# outline set at the derivative's RTL freeze: die 2,452.32 x 1,546.02 um
# (core 2,432.16 x 1,523.34 um, 1.6:1, 52% starting utilization)
[[goal]]
figure = "die_area_um2"
max = 3791400
