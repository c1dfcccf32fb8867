# Release 1.6: release 1.1's RTL with deskew's change, made in metal and via
# alone on release 1.5's spare cells (metal/metal.tcl, metal/edit.tcl).
include = ["signoff/kangtega_mpm.limits.toml", "metal/bench.toml"]
name = "kangtega_mpm_metal"
design = "metal/design.json"

[files]
synth = "build/kangtega_mpm_metal/synth/kangtega_mpm.synth.v"
def = "build/kangtega_mpm_metal/final/kangtega_mpm.def"
gds = "build/kangtega_mpm_metal/final/kangtega_mpm.gds"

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

# a change in metal and via alone on the routed release 1.5 layout
[frozen]
start = "build/kangtega_mpm_spare/final/kangtega_mpm.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "release 1.6 may rewire only spare cells and placed tie cells, in metal and via"

# A metal-only change adds, removes and resizes no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[rebuilt]]
committed = "views/metal/kangtega_mpm.lef"
built = "build/kangtega_mpm_metal/views/kangtega_mpm.lef"

[[rebuilt]]
committed = "views/metal/kangtega_mpm_*.lib"
built = "build/kangtega_mpm_metal/views/kangtega_mpm_*.lib"

[[rebuilt]]
committed = "views/metal/kangtega_mpm_*.sdc"
built = "build/kangtega_mpm_metal/views/kangtega_mpm_*.sdc"
