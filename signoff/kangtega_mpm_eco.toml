include = "signoff/kangtega_mpm.limits.toml"
name = "kangtega_mpm_eco"
design = "eco/design.json"

[files]
synth = "build/kangtega_mpm_eco/synth/kangtega_mpm.synth.v"
def = "build/kangtega_mpm_eco/final/kangtega_mpm.def"
gds = "build/kangtega_mpm_eco/final/kangtega_mpm.gds"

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

# Release 1.1 is an engineering change on the routed release 1.0 layout, which
# it must keep but for the new logic.
[frozen]
start = "build/kangtega_mpm/final/kangtega_mpm.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_deskew.marker_was_missing*", "u_deskew.early_risk*", "u_deskew.refuse_count*", "eco_orphan_deskew_clock"]
reason = "the change adds eight registers (u_deskew.marker_was_missing, early_risk and the six bits of refuse_count), which take a clock leaf buffer of their own on an existing branch of the tree"

# Bounds from the change, set before its first run. The logic is 31 cells a
# lane, 32 shared gates, eight registers and their clock leaf buffer (165),
# with up to 12 buffers that take over the scan load of a net at the fanout
# limit. The edit touches 317 nets, and the router may rip up neighbours of
# the new cells too, up to a quarter more.
[[goal]]
figure = "cells_added"
max = 177

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 396

[[rebuilt]]
committed = "views/eco/kangtega_mpm.lef"
built = "build/kangtega_mpm_eco/views/kangtega_mpm.lef"

[[rebuilt]]
committed = "views/eco/kangtega_mpm_*.lib"
built = "build/kangtega_mpm_eco/views/kangtega_mpm_*.lib"

[[rebuilt]]
committed = "views/eco/kangtega_mpm_*.sdc"
built = "build/kangtega_mpm_eco/views/kangtega_mpm_*.sdc"
