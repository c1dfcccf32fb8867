# Release 1.7: release 1.6's function with clock gates of its own
# (power/release-1.7.patch), laid out anew in release 1.0's outline with
# release 1.6's pins, and release 1.5's spare set with gated spare flops.
include = ["signoff/kangtega_mpm.limits.toml", "power/bench.toml"]
name = "kangtega_mpm_power"
design = "power/design.json"

[files]
synth = "build/kangtega_mpm_power/synth/kangtega_mpm.synth.v"
def = "build/kangtega_mpm_power/final/kangtega_mpm.def"
gds = "build/kangtega_mpm_power/final/kangtega_mpm.gds"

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

# a new layout that the chip takes in place of release 1.6's
[frozen]
start = "build/kangtega_mpm_metal/final/kangtega_mpm.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.7 replaces release 1.6 on the chip, which keeps its pins, pin order and outline"

# 10% under release 1.6's 35.3 mW on the workload (run 31), set before the
# first layout
[[goal]]
figure = "power_mw"
max = 31.7

[[rebuilt]]
committed = "views/power/kangtega_mpm.lef"
built = "build/kangtega_mpm_power/views/kangtega_mpm.lef"

[[rebuilt]]
committed = "views/power/kangtega_mpm_*.lib"
built = "build/kangtega_mpm_power/views/kangtega_mpm_*.lib"

[[rebuilt]]
committed = "views/power/kangtega_mpm_*.sdc"
built = "build/kangtega_mpm_power/views/kangtega_mpm_*.sdc"
