# synthesis, place and route, simulation and equivalence, by stage

SYNTH_TOOL = gatesyn
PNR_TOOL   = laypnr
SIM_TOOL   = poppy
EQUIV_TOOL = eqcheck
IMAGE_TOOL = openroad

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version

# synthesis reads its settings from the environment, see flow/config.mk
RUN_SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# layout scripts are plain OpenROAD Tcl
RUN_PNR = $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS)

# pictures come from OpenROAD itself, which reads DEF only
RUN_IMAGE = QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) -exit -no_init -no_splash -threads $(THREADS)

# the tree builder's own bound on skew, which OpenROAD's lacks, the skew
# that it may spend on data paths where a speed grade sets CLOCK_USEFUL_SKEW,
# and the read registers' latency (MEMORY_READ_LEAD) built as skew
export CLOCK_TREE_OPTIONS = -max_skew $(CLOCK_MAX_SKEW)$(if $(CLOCK_USEFUL_SKEW), -useful_skew $(CLOCK_USEFUL_SKEW))$(if \
    $(MEMORY_READ_LEAD), -latency_as_skew)

# Hold repair after routing pads only the ends that miss the margin. By
# default laypnr also pads ends that just meet it, which took 1,079 buffers
# against 39 buffers and 17 resized cells without it.
export HOLD_REPAIR_OPTIONS = -hold_missed_only

# timer settings of the timing models and hand-off constraints
export VIEW_TIMING_HOOK = tools/view_timing.tcl

# equivalence of a layout netlist with the RTL, scan held off
RUN_EQUIV = tools/equiv.sh

# four-state simulation with the kit's cell and memory models
RUN_SIM = $(SIM_TOOL) sim -DFUNCTIONAL -nospecify --threads $(THREADS)

# the views are read back by the open timers, as sign-off and a chip team read them
RUN_OPENROAD = openroad -exit -no_init -no_splash -threads $(THREADS)
RUN_STA      = sta -no_init -no_splash -exit

# a mutated copy of the RTL against the RTL, in functional mode
RUN_MUTANT_PROOF = tools/mutant_proof.sh

# logic mapped onto a spare group's cell types alone
RUN_SPARE_MAP = $(SYNTH_TOOL) tools/spare_map.tcl

# release 1.7's units against release 1.6's at their valid-qualified outputs,
# the tile accumulator with its banks cut out, broken units that must differ,
# and the memory wrappers on the kit's macro models
RUN_POWER_PROOFS     = tools/power_proofs.sh
RUN_POWER_PROOFS_BAD = tools/power_proofs_bad.sh
RUN_POWER_PROOF_TILE = tools/power_proof_tile.sh
RUN_POWER_WRAPPERS   = tools/power_wrappers.sh
