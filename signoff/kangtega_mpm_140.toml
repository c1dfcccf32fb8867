include = "signoff/kangtega_mpm.limits.toml"
name = "kangtega_mpm_140"
design = "grade/design.json"

[files]
synth = "build/kangtega_mpm_140/synth/kangtega_mpm.synth.v"
def = "build/kangtega_mpm_140/final/kangtega_mpm.def"
gds = "build/kangtega_mpm_140/final/kangtega_mpm.gds"

# the functional constraints at the grade's core period
[[mode]]
name = "func"
sdc = ["constraints/kangtega_mpm.func.sdc"]
vars = { CORE_PERIOD = "7.143" }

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

# Release 1.3 is laid out anew, inside release 1.0's outline and with its
# pins, so that it drops into the same place in the chip.
[frozen]
start = "build/kangtega_mpm/final/kangtega_mpm.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 140 MHz grade replaces release 1.1 in the same chip, so its outline, ports, pin shapes, layers and order stay those of release 1.0"

[[goal]]
figure = "period_ns"
max = 7.143

[[rebuilt]]
committed = "views/grade/kangtega_mpm.lef"
built = "build/kangtega_mpm_140/views/kangtega_mpm.lef"

[[rebuilt]]
committed = "views/grade/kangtega_mpm_*.lib"
built = "build/kangtega_mpm_140/views/kangtega_mpm_*.lib"

[[rebuilt]]
committed = "views/grade/kangtega_mpm_*.sdc"
built = "build/kangtega_mpm_140/views/kangtega_mpm_*.sdc"
