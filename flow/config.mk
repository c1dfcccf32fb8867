export DESIGN_NAME = kangtega_mpm
export PLATFORM    = ihp-sg13g2

PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2

# libraries and views: the platform's, as sign-off reads them, and the kit's
# for the memories that the platform lacks. Memory timing is always the kit's,
# because the platform's 512x64 view gives A_DOUT a limit of 6.4e-14 pF.
SRAM_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist \
              RM_IHPSG13_2P_512x32_c2_bm_bist \
              RM_IHPSG13_1P_512x64_c2_bm_bist

view = $(firstword $(wildcard $(PLATFORM_DIR)/lef/$(1)) $(KIT_DIR)/sg13g2_sram/lef/$(1))

export TECH_LEF       = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF         = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export MACRO_LEFS     = $(foreach m,$(SRAM_MACROS),$(call view,$(m).lef))
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAM_MACROS),$(KIT_DIR)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAM_MACROS),$(KIT_DIR)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
export SETRC_TCL      = $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES      = $(PLATFORM_DIR)/rcx_patterns.rules

SIM_MODELS = $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v \
             $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
             $(foreach m,$(SRAM_MACROS),$(KIT_DIR)/sg13g2_sram/verilog/$(m).v) \
             $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# sources and constraints
export RTL_FILES = $(sort $(wildcard rtl/*.v))
SDC_FILES        = $(sort $(wildcard constraints/*.sdc))
export SDC_FUNC  = constraints/$(DESIGN_NAME).func.sdc
export SDC_SHIFT = constraints/$(DESIGN_NAME).shift.sdc
export SDC_DIR   = /opt/signoff

# every stage. The core period is release 1.0's, and a speed grade sets its own.
export CORE_PERIOD   = 8.51
export SYNTH_CORE_PERIOD = $(CORE_PERIOD)
export THREADS       = 8
export TIMING_DERATE = 0.05

# a design max transition (ns) on data nets, none in this release, where the
# library's own limit stands
export MAX_TRANSITION =

# a bound on the wire (um) that one driver may take, none in this release
export MAX_WIRE_LENGTH =

# cells kept out of every stage: pads, bus holders, tristates, the clock gate
# without a test enable, which would stop the clock in shift, and the drive-2
# reset flop that the platform bars
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_ebufn_* sg13g2_einvn_* \
                        sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*

# synthesis
# scan flops come from the swap after the floorplan, and delay cells only from hold repair
export SYNTH_DONT_USE = $(DONT_USE_CELLS) sg13g2_sdf* sg13g2_dlygate*

# floorplan: the outline frozen at RTL freeze (die and core, um), and the
# planned starting utilization, which the netlist may exceed by the tolerance
# (points) before the floorplan stops
export DIE_AREA              = 0 0 2303.52 1451.52
export CORE_AREA             = 10.08 11.34 2293.44 1440.18
export CORE_UTILIZATION      = 52
export UTILIZATION_TOLERANCE = 1.0
# the release's memories: tile banks in one east column, field-correction
# cluster and limits table west of it
export MACRO_PLACEMENT      = column
export MACRO_HALO           = 40
export TILE_CHANNEL         = 135
export CORRECTION_CHANNEL   = 150
export CORRECTION_GAP       = 100
export LANE_STRIP           = 320
export ROW_CUTS             =
export SITE                 = CoreSite
export TRACK_PITCH_X        = 0.48
export TRACK_PITCH_Y        = 0.42
export PIN_LAYER_HORIZONTAL = Metal3
export PIN_LAYER_VERTICAL   = Metal2
export PIN_PITCH            = 4.2

# Metal1 holds the rails and the cell pins, so signals are routed from Metal2 up
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# power grid
export PDN_RAIL_WIDTH    = 0.44
export PDN_TM1_WIDTH     = 4.0
export PDN_TM1_PITCH     = 50.4
export PDN_SRAM_M5_WIDTH = 2.0
export PDN_SRAM_M5_PITCH = 20.0

# scan
export SCAN_CHAINS        = 8
export SCAN_CELL_MAP      = sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 \
                            sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2
export SCAN_ENABLE_FANOUT = 8
export SCAN_ENABLE_BUFFER = sg13g2_buf_4
export SCAN_BAND          = 20

# placement, and the soft keep-out (um) each side of a TopMetal1 strap in
# the lane strip
export PLACE_DENSITY = 0.62
export STRAP_KEEPOUT = 1.2

# the library's fanout limit, which holds for tie cells and clock leaves too,
# and the widest cluster of pins (half perimeter, um) that one tie cell serves
export TIE_FANOUT = 8
export TIE_REACH  = 150

# clock tree: a trunk of the strongest buffer, one every CLOCK_TRUNK_STEP um,
# and a bound on the tree's own skew (ns) that leaves half the target of
# 0.6 ns to routing, derates and the gated branches
export CLOCK_TRUNK_CELL = sg13g2_buf_16
export CLOCK_TRUNK_STEP = 250
export CLOCK_BUFFERS    = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CLOCK_MAX_SKEW   = 0.3

# rounds of later clocks for memory read registers (none in this release),
# the buffer of each round and the read slack (ns) that ends them
export MEMORY_READ_ROUNDS = 0
export MEMORY_READ_BUFFER = sg13g2_buf_4
export MEMORY_READ_SLACK  = 0.1
export MEMORY_CLOCK_LEVELS = 0
# clock latency that the tree builds ahead of each memory's read registers,
# as pairs of memory cell pattern and latency in ns; none in release 1.0
export MEMORY_READ_LEAD =

# a script that adds sinks to the core clock ahead of its tree; none in release 1.0
export CLOCK_TREE_SINKS =

# hold margin from the tree on, which the memories' address and data hold
# after extraction needs
export HOLD_MARGIN = 0.1

# setup slack (ns) at the slow corner that the hold repair after routing may
# cost. Rerouting moves neighbouring wires too, which shifts their coupling by
# a few ps, and the hold cells must cost setup nothing beyond that.
export HOLD_SETUP_LOSS = 0.005

# rounds of that repair, each on the wires that the one before routed
export HOLD_ROUNDS = 3

# routing: shares of each layer's tracks that the global router leaves alone
export ROUTE_LAYER_ADJUSTMENTS = Metal2 0.6 Metal3 0.45 Metal4 0.15 Metal5 0.15

# global routes weighted by the nets' slack
export GROUTE_TIMING_DRIVEN = 1

# share of each capacitance limit (%) that repair on the global routes keeps
# in hand; none in release 1.0
export REPAIR_CAP_MARGIN = 0
export ANTENNA_CELL            = sg13g2_antennanp
export ANTENNA_MARGIN          = 10
export FILL_CELLS              = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# layout merge from the kit's own GDS of the cells and memories
export GDS_LAYER_MAP = $(PLATFORM_DIR)/sg13g2.map
export GDS_FILES     = $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                       $(foreach m,$(SRAM_MACROS),$(KIT_DIR)/sg13g2_sram/gds/$(m).gds)
