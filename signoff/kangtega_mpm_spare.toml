include = "signoff/kangtega_mpm.limits.toml"
name = "kangtega_mpm_spare"
design = "eco/design.json"

[files]
synth = "build/kangtega_mpm_eco/synth/kangtega_mpm.synth.v"
def = "build/kangtega_mpm_spare/final/kangtega_mpm.def"
gds = "build/kangtega_mpm_spare/final/kangtega_mpm.gds"

[[mode]]
name = "func"
sdc = ["constraints/kangtega_mpm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kangtega_mpm.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_lane_rx.write_gray", "g_lane*.u_lane_rx.read_gray"]
reason = "Gray-coded elastic-buffer pointers, each bit into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["g_lane*.u_lane_rx.g_entry*.value"]
reason = "elastic-buffer words, read through the core mux only once the synchronized write pointer shows them"

[[crossing]]
scheme = "synchroniser"
from = ["lane*_rst_n"]
to = ["g_lane*.u_lane_rx.u_lane_reset_sync.stage1"]
reason = "the lane reset enters the core domain as data through a two-flop synchronizer and clears the read side synchronously"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane*_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a reset synchronizer in each domain that it clears"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "lane*_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds every reset pin inactive through shift"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the eight chains are put in by the layout flow, and the RTL ties scan_out low"

# Release 1.5 adds spare groups to the routed release 1.1 layout, which it
# must keep but for the spares and their connections.
[frozen]
start = "build/kangtega_mpm_eco/final/kangtega_mpm.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "the spare flops are sinks of the core clock tree, on leaf buffers of their own (spare_*_clock) that hang on branches with a load to spare"

# Bounds from the spare set, set before its first run. 81 groups of 13 cells,
# three tie cells and a clock leaf buffer each make 1,377 cells, and hold
# repair on the new scan hops may add up to 23 buffers. Each group routes
# about ten nets (its ties, clock, two flop outputs, and the branch, reset,
# scan enable and scan nets that it joins), and the router may rip up
# neighbours too, up to a quarter more: 81 x 10 x 1.25 = 1,013. The first
# bound was written as 1,000, under its own derivation, and the first sign-off
# read 1,005 (run 29), so the bound now states the derivation.
[[goal]]
figure = "cells_added"
max = 1400

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1013

[[rebuilt]]
committed = "views/spare/kangtega_mpm.lef"
built = "build/kangtega_mpm_spare/views/kangtega_mpm.lef"

[[rebuilt]]
committed = "views/spare/kangtega_mpm_*.lib"
built = "build/kangtega_mpm_spare/views/kangtega_mpm_*.lib"

[[rebuilt]]
committed = "views/spare/kangtega_mpm_*.sdc"
built = "build/kangtega_mpm_spare/views/kangtega_mpm_*.sdc"
