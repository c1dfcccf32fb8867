include = "signoff/kangtega_mpm_140_split.limits.toml"
name = "kangtega_mpm_140_split"
design = "split/design.json"

[files]
synth = "build/kangtega_mpm_140_split/synth/kangtega_mpm.synth.v"
def = "build/kangtega_mpm_140_split/final/kangtega_mpm.def"
gds = "build/kangtega_mpm_140_split/final/kangtega_mpm.gds"

# the functional constraints at the derivative's core period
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
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# release 1.0's memories, which the frozen check's start layout holds
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The bench takes twelve runs, all of them release 1.3's, so the derivative's
# three runs are a second bench of the same testbench: p and p + 256 in the
# split banks with a held flush, the limits fetch at latency 1 across both
# halves, and the refusal's end, a core reset inside it and the silence
# threshold of a first marker. The catch_up_phases runs lose every aligned
# lane three times during a catch-up past a bad marker, with the lanes at
# four phases equal among them and at two draws of phases of their own, and
# then twice for each variation of the loss: a second parity error, one
# earlier in the frame, and none. Then each kind of loss comes after the
# joining lane was away for 1,600 or 2,400 samples, and four first joins
# since the core reset follow, at leads of 3 to 11 samples. Then come six
# rejoins and six first joins after a lane 2 to 9 samples ahead of the
# joining lane stopped for good. The last ten are rejoins after the joining
# lane left behind a lane 2 to 5 samples ahead of it whose marker had bad
# parity and that then stopped for good, four of them with that marker in
# the joining lane's first frame after aligning.
[[extra_bench]]
top = "kangtega_mpm_tb"
files = ["build/kangtega_mpm_140_split/sources/model/kangtega_model_pkg.sv",
         "build/kangtega_mpm_140_split/sources/tb/kangtega_probe_pkg.sv",
         "build/kangtega_mpm_140_split/sources/tb/kangtega_mpm_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=split +seed=12 +period_ns=7.143", "+test=limits +seed=13 +period_ns=7.143",
            "+test=refusal +seed=14 +period_ns=7.143",
            "+test=catch_up_phases +seed=21 +phase=0.10 +period_ns=7.143",
            "+test=catch_up_phases +seed=21 +phase=0.20 +period_ns=7.143",
            "+test=catch_up_phases +seed=21 +phase=0.55 +period_ns=7.143",
            "+test=catch_up_phases +seed=21 +phase=0.75 +period_ns=7.143",
            "+test=catch_up_phases +seed=34 +phase=random +period_ns=7.143",
            "+test=catch_up_phases +seed=35 +phase=random +period_ns=7.143",
            "+test=catch_up_phases +seed=21 +phase=0.10 +variation=1 +lead=4 +error=4 +stop=9.8 +period_ns=7.143",
            "+test=catch_up_phases +seed=35 +phase=random +variation=1 +lead=8 +error=3 +stop=12.5 +period_ns=7.143",
            "+test=catch_up_phases +seed=21 +phase=0.10 +variation=2 +lead=8 +error=18 +stop=5.1 +period_ns=7.143",
            "+test=catch_up_phases +seed=34 +phase=random +variation=2 +lead=11 +error=11 +stop=3.9 +period_ns=7.143",
            "+test=catch_up_phases +seed=21 +phase=0.55 +variation=3 +lead=11 +stop=2.2 +period_ns=7.143",
            "+test=catch_up_phases +seed=34 +phase=random +variation=3 +lead=4 +stop=1.7 +period_ns=7.143",
            "+test=catch_up_phases +away=1600 +seed=21 +phase=0.10 +lead=4 +stop=12.5 +period_ns=7.143",
            "+test=catch_up_phases +away=2400 +seed=34 +phase=random +lead=11 +stop=12.5 +period_ns=7.143",
            "+test=catch_up_phases +away=2400 +seed=21 +phase=0.20 +variation=1 +lead=4 +error=4 +stop=9.8 +period_ns=7.143",
            "+test=catch_up_phases +away=1600 +seed=35 +phase=random +variation=1 +lead=8 +error=3 +stop=12.5 +joiner=0 +period_ns=7.143",
            "+test=catch_up_phases +away=1600 +seed=21 +phase=0.10 +variation=2 +lead=8 +error=18 +stop=5.1 +period_ns=7.143",
            "+test=catch_up_phases +away=2400 +seed=34 +phase=random +variation=2 +lead=11 +error=11 +stop=3.9 +period_ns=7.143",
            "+test=catch_up_phases +away=2400 +seed=21 +phase=0.55 +variation=3 +lead=11 +stop=2.2 +period_ns=7.143",
            "+test=catch_up_phases +away=1600 +seed=35 +phase=random +variation=3 +lead=4 +stop=1.7 +joiner=3 +period_ns=7.143",
            "+test=catch_up_phases +first +seed=21 +phase=0.20 +joiner=2 +lead=3 +stop=12.5 +period_ns=7.143",
            "+test=catch_up_phases +first +seed=21 +phase=0.75 +joiner=2 +lead=7 +stop=12.5 +period_ns=7.143",
            "+test=catch_up_phases +first +seed=35 +phase=random +joiner=3 +lead=10 +stop=12.5 +period_ns=7.143",
            "+test=catch_up_phases +first +seed=34 +phase=random +joiner=3 +lead=11 +stop=12.5 +period_ns=7.143",
            "+test=catch_up_phases +gone=2 +ahead=4 +seed=21 +phase=0.10 +joiner=1 +lead=4 +stop=7.1 +period_ns=7.143",
            "+test=catch_up_phases +gone=2 +ahead=3 +seed=34 +phase=random +joiner=1 +lead=8 +stop=10.6 +period_ns=7.143",
            "+test=catch_up_phases +gone=3 +ahead=2 +seed=21 +phase=0.55 +joiner=0 +lead=9 +stop=10.5 +period_ns=7.143",
            "+test=catch_up_phases +gone=3 +ahead=2 +seed=34 +phase=random +joiner=0 +lead=9 +stop=12.1 +period_ns=7.143",
            "+test=catch_up_phases +gone=3 +ahead=9 +seed=21 +phase=0.10 +joiner=1 +lead=2 +stop=12.5 +period_ns=7.143",
            "+test=catch_up_phases +gone=2 +ahead=5 +seed=35 +phase=random +joiner=0 +lead=6 +stop=8.0 +period_ns=7.143",
            "+test=catch_up_phases +gone=3 +ahead=5 +first +seed=21 +phase=0.20 +joiner=2 +lead=6 +stop=8.9 +period_ns=7.143",
            "+test=catch_up_phases +gone=3 +ahead=4 +first +seed=34 +phase=random +joiner=2 +lead=7 +stop=11.4 +period_ns=7.143",
            "+test=catch_up_phases +gone=2 +ahead=4 +first +seed=21 +phase=0.75 +joiner=3 +lead=6 +stop=10.2 +period_ns=7.143",
            "+test=catch_up_phases +gone=2 +ahead=2 +first +seed=34 +phase=random +joiner=3 +lead=9 +stop=11.5 +period_ns=7.143",
            "+test=catch_up_phases +gone=2 +ahead=8 +first +seed=35 +phase=random +joiner=3 +lead=3 +stop=12.5 +period_ns=7.143",
            "+test=catch_up_phases +gone=3 +ahead=2 +first +seed=21 +phase=0.55 +joiner=2 +lead=3 +stop=4.5 +period_ns=7.143",
            "+test=catch_up_phases +bad_marker +gone=2 +ahead=3 +seed=34 +phase=random +joiner=3 +lead=5 +stop=8.9 +period_ns=7.143",
            "+test=catch_up_phases +bad_marker +gone=2 +ahead=2 +seed=35 +phase=random +joiner=3 +lead=8 +stop=11.0 +period_ns=7.143",
            "+test=catch_up_phases +bad_marker +gone=3 +ahead=5 +seed=21 +phase=random +joiner=2 +lead=3 +stop=6.8 +period_ns=7.143",
            "+test=catch_up_phases +bad_marker +gone=3 +ahead=2 +seed=21 +phase=0.10 +joiner=2 +lead=9 +stop=12.3 +period_ns=7.143",
            "+test=catch_up_phases +bad_marker +gone=2 +ahead=3 +seed=21 +phase=0.55 +joiner=3 +lead=8 +stop=10.5 +period_ns=7.143",
            "+test=catch_up_phases +bad_marker +gone=3 +ahead=4 +seed=21 +phase=0.20 +joiner=2 +lead=6 +stop=9.5 +period_ns=7.143",
            "+test=catch_up_phases +bad_marker +just_aligned +gone=2 +ahead=3 +seed=34 +phase=random +joiner=3 +lead=5 +stop=8.9 +period_ns=7.143",
            "+test=catch_up_phases +bad_marker +just_aligned +gone=3 +ahead=4 +seed=21 +phase=0.75 +joiner=2 +lead=7 +stop=11.0 +period_ns=7.143",
            "+test=catch_up_phases +bad_marker +just_aligned +gone=2 +ahead=5 +seed=35 +phase=random +joiner=3 +lead=4 +stop=7.5 +period_ns=7.143",
            "+test=catch_up_phases +bad_marker +just_aligned +gone=3 +ahead=2 +seed=21 +phase=0.10 +joiner=2 +lead=3 +stop=6.0 +period_ns=7.143"]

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

# The derivative has an outline of its own, so only its ports and the edge and
# order of its pins are release 1.0's.
[frozen]
start = "build/kangtega_mpm/final/kangtega_mpm.def"
keep = ["ports", "pin_order"]
reason = "the derivative takes release 1.0's place in the chip's netlist with a larger outline, so its ports and the edge and order of its pins stay those of release 1.0"

[[goal]]
figure = "period_ns"
max = 7.143

# the outline set at the derivative's RTL freeze, within the plan's ceiling
[[goal]]
figure = "die_area_um2"
max = 3791336

[[rebuilt]]
committed = "views/split/kangtega_mpm.lef"
built = "build/kangtega_mpm_140_split/views/kangtega_mpm.lef"

[[rebuilt]]
committed = "views/split/kangtega_mpm_*.lib"
built = "build/kangtega_mpm_140_split/views/kangtega_mpm_*.lib"

[[rebuilt]]
committed = "views/split/kangtega_mpm_*.sdc"
built = "build/kangtega_mpm_140_split/views/kangtega_mpm_*.sdc"
