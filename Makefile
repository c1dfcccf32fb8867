include flow/config.mk

# a speed grade's own settings, after the release's
ifneq ($(FLOW_SETTINGS),)
include $(FLOW_SETTINGS)
endif
include tools/tools.mk

SHELL = /bin/bash
.SHELLFLAGS = -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD      = build/$(DESIGN_NAME)
LOGS       = $(BUILD)/logs
SYNTH_DIR  = $(BUILD)/synth
FLOOR_DIR  = $(BUILD)/floorplan
PLACE_DIR  = $(BUILD)/place
CTS_DIR    = $(BUILD)/cts
GROUTE_DIR = $(BUILD)/groute
ROUTE_DIR  = $(BUILD)/route
HOLD_DIR   = $(BUILD)/hold
FINAL_DIR  = $(BUILD)/final

export SYNTH_OUT     = $(SYNTH_DIR)
export SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).synth.v
export SYNTH_SDC     = $(SYNTH_DIR)/$(DESIGN_NAME).synth.sdc
export FLOOR_DB      = $(FLOOR_DIR)/$(DESIGN_NAME).odb
export FLOOR_DEF     = $(FLOOR_DIR)/$(DESIGN_NAME).def
export PLACE_DB      = $(PLACE_DIR)/$(DESIGN_NAME).odb
export PLACE_DEF     = $(PLACE_DIR)/$(DESIGN_NAME).def
export PLACE_NETLIST = $(PLACE_DIR)/$(DESIGN_NAME).v
export CTS_DB        = $(CTS_DIR)/$(DESIGN_NAME).odb
export CTS_DEF       = $(CTS_DIR)/$(DESIGN_NAME).def
export GROUTE_DB     = $(GROUTE_DIR)/$(DESIGN_NAME).odb
export ROUTE_DB      = $(ROUTE_DIR)/$(DESIGN_NAME).odb
export ROUTE_DEF     = $(ROUTE_DIR)/$(DESIGN_NAME).def
export ROUTE_SPEF    = $(ROUTE_DIR)/$(DESIGN_NAME).spef
export HOLD_DB       = $(HOLD_DIR)/$(DESIGN_NAME).odb
export HOLD_DEF      = $(HOLD_DIR)/$(DESIGN_NAME).def
export HOLD_SPEF     = $(HOLD_DIR)/$(DESIGN_NAME).spef
export FINAL_DB      = $(FINAL_DIR)/$(DESIGN_NAME).odb
export FINAL_DEF     = $(FINAL_DIR)/$(DESIGN_NAME).def
export FINAL_NETLIST = $(FINAL_DIR)/$(DESIGN_NAME).v
export GDS_FILE      = $(FINAL_DIR)/$(DESIGN_NAME).gds
export REPORTS       = $(BUILD)/reports

SIGNOFF_CONFIG = signoff/$(DESIGN_NAME).toml

.PHONY: all synth floorplan place cts groute route hold final image equiv equiv-bad early check-floorplan \
        check-floorplan-bad floorplan-overfull-bad check-gates-bad hold-bad test ci signoff versions clean FORCE
all: final

# the checks and tables name the stage outputs above as prerequisites, so they
# are read after them and after the default goal
include scripts/checks.mk
include scripts/tables.mk
include eco/eco.mk
include grade/grade.mk
include split/split.mk
include spare/spare.mk
include metal/metal.mk
include power/power.mk
include scripts/lead.mk

# A stamp holds the checksums of a stage's inputs and its settings, and is
# rewritten only when they change, so that a stage reruns on content alone.
define update_stamp
	@mkdir -p $(@D)
	@{ md5sum $(1) | sed 's| .*/| |'; $(foreach v,$(2),echo '$(v)=$($(v))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run one stage with its log and its time
define run_stage
	@mkdir -p $(LOGS) $(REPORTS)
	@start=$$(date +%s); \
	$(2) > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt
endef

# synthesis
SYNTH_INPUTS   = $(RTL_FILES) $(SDC_FILES) tools/synth.tcl $(SLOW_LIB_FILES) $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)
SYNTH_SETTINGS = DESIGN_NAME SYNTH_DONT_USE RTL_FILES SYNTH_CORE_PERIOD RTL_DEFINES

$(SYNTH_DIR)/inputs.md5: FORCE
	$(call update_stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.md5
	@rm -rf $(SYNTH_DIR)/stages
	cp $(SDC_FILES) $(SYNTH_DIR)/
	cp $(SDC_FUNC) $(SYNTH_SDC)
	$(call run_stage,synth,CORE_PERIOD=$(SYNTH_CORE_PERIOD) $(RUN_SYNTH))
	@sed -n '/^=== /,/^ *Chip area/p' $(LOGS)/synth.log > $(REPORTS)/synth_cells.rpt
	@awk '$$3 == "cells" {print "synthesized cells:", $$1, " area:", $$2} \
	     $$3 ~ /^RM_IHPSG13/ {macros += $$1} END {print "macros:", macros}' $(REPORTS)/synth_cells.rpt

synth: $(SYNTH_NETLIST)

# floorplan, macros, pins, scan flops and power grid
FLOOR_INPUTS   = $(SYNTH_NETLIST) $(SDC_FILES) flow/setup.tcl flow/floorplan.tcl flow/floorplan_split.tcl flow/pdn.tcl flow/scan.tcl \
                 $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(SLOW_LIB_FILES)
FLOOR_SETTINGS = CORE_PERIOD MAX_TRANSITION DIE_AREA CORE_AREA CORE_UTILIZATION UTILIZATION_TOLERANCE MACRO_PLACEMENT MACRO_HALO TILE_CHANNEL \
                 CORRECTION_CHANNEL CORRECTION_GAP LANE_STRIP FLUSH_STRIP TILE_BANK_GAP TILE_IMAGE_GAP LIMITS_CHANNEL SOUTH_GAP ROW_CUTS SITE TRACK_PITCH_X TRACK_PITCH_Y PIN_LAYER_HORIZONTAL \
                 PIN_LAYER_VERTICAL PIN_PITCH MIN_ROUTING_LAYER MAX_ROUTING_LAYER DONT_USE_CELLS \
                 PDN_RAIL_WIDTH PDN_TM1_WIDTH PDN_TM1_PITCH \
                 PDN_SRAM_M5_WIDTH PDN_SRAM_M5_PITCH SCAN_CELL_MAP TIE_FANOUT TIMING_DERATE THREADS

$(FLOOR_DIR)/inputs.md5: $(SYNTH_NETLIST) FORCE
	$(call update_stamp,$(FLOOR_INPUTS),$(FLOOR_SETTINGS))

$(FLOOR_DB): $(FLOOR_DIR)/inputs.md5
	@mkdir -p $(FLOOR_DIR)
	$(call run_stage,floorplan,$(RUN_PNR) flow/floorplan.tcl)

floorplan: $(FLOOR_DB)

# scan stitching, global placement and repair
PLACE_INPUTS   = $(FLOOR_DB) $(SDC_FILES) flow/setup.tcl flow/place.tcl flow/scan.tcl flow/ties.tcl flow/gates.tcl \
                 flow/report.tcl
PLACE_SETTINGS = CORE_PERIOD MAX_TRANSITION MAX_WIRE_LENGTH PLACE_DENSITY STRAP_KEEPOUT LANE_STRIP SCAN_CHAINS SCAN_ENABLE_FANOUT SCAN_ENABLE_BUFFER SCAN_BAND TIE_FANOUT TIE_REACH DONT_USE_CELLS \
                 TIMING_DERATE THREADS

$(PLACE_DIR)/inputs.md5: $(FLOOR_DB) FORCE
	$(call update_stamp,$(PLACE_INPUTS),$(PLACE_SETTINGS))

$(PLACE_DB): $(PLACE_DIR)/inputs.md5
	@mkdir -p $(PLACE_DIR)
	$(call run_stage,place,$(RUN_PNR) flow/place.tcl)
	$(call run_stage,gates,$(RUN_PNR) flow/gates.tcl)
	@grep "^FAIL\|^placement gates" $(LOGS)/gates.log
	@cat $(REPORTS)/place.summary

place: $(PLACE_DB) image

# clock trees, with timing repaired at both corners against the trees
CTS_INPUTS   = $(PLACE_DB) $(SDC_FILES) flow/setup.tcl flow/scan.tcl flow/report.tcl flow/cts.tcl flow/read_clock.tcl flow/read_lead.tcl \
               $(CLOCK_TREE_SINKS)
CTS_SETTINGS = CORE_PERIOD MAX_TRANSITION MAX_WIRE_LENGTH MEMORY_READ_LEAD MEMORY_READ_ROUNDS MEMORY_READ_BUFFER MEMORY_READ_SLACK MEMORY_CLOCK_LEVELS CLOCK_TRUNK_CELL CLOCK_TRUNK_STEP CLOCK_BUFFERS CLOCK_TREE_OPTIONS CLOCK_TREE_SINKS TIE_FANOUT HOLD_MARGIN \
               DONT_USE_CELLS TIMING_DERATE THREADS

$(CTS_DIR)/inputs.md5: $(PLACE_DB) FORCE
	$(call update_stamp,$(CTS_INPUTS),$(CTS_SETTINGS))

$(CTS_DB): $(CTS_DIR)/inputs.md5
	@mkdir -p $(CTS_DIR)
	$(call run_stage,cts,$(RUN_PNR) flow/cts.tcl)
	@cat $(REPORTS)/cts.summary

cts: $(CTS_DB)

# global routing, repair on its wires, antennas and fillers. Detailed routing
# starts only from a global route without overflow.
GROUTE_INPUTS   = $(CTS_DB) $(SDC_FILES) flow/setup.tcl flow/report.tcl flow/groute.tcl
GROUTE_SETTINGS = CORE_PERIOD MAX_TRANSITION MAX_WIRE_LENGTH ROUTE_LAYER_ADJUSTMENTS GROUTE_TIMING_DRIVEN REPAIR_CAP_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER ANTENNA_CELL ANTENNA_MARGIN \
                  FILL_CELLS HOLD_MARGIN DONT_USE_CELLS TIMING_DERATE THREADS

$(GROUTE_DIR)/inputs.md5: $(CTS_DB) FORCE
	$(call update_stamp,$(GROUTE_INPUTS),$(GROUTE_SETTINGS))

$(GROUTE_DB): $(GROUTE_DIR)/inputs.md5
	@mkdir -p $(GROUTE_DIR)
	$(call run_stage,groute,$(RUN_PNR) flow/groute.tcl)
	@cat $(REPORTS)/groute.summary

groute: $(GROUTE_DB)

# detailed routing
ROUTE_INPUTS   = $(GROUTE_DB) $(SDC_FILES) flow/setup.tcl flow/report.tcl flow/extract.tcl flow/route.tcl \
                 $(TECH_LEF)
ROUTE_SETTINGS = CORE_PERIOD MAX_TRANSITION MIN_ROUTING_LAYER MAX_ROUTING_LAYER SLOW_CAPACITANCE FAST_CAPACITANCE TIMING_DERATE THREADS

$(ROUTE_DIR)/inputs.md5: $(GROUTE_DB) FORCE
	$(call update_stamp,$(ROUTE_INPUTS),$(ROUTE_SETTINGS))

$(ROUTE_DB): $(ROUTE_DIR)/inputs.md5
	@mkdir -p $(ROUTE_DIR)
	$(call run_stage,route,$(RUN_PNR) flow/route.tcl)
	@cat $(REPORTS)/route.summary

route: $(ROUTE_DB)

# hold repair on the extracted wires of the routed layout, which reroutes only
# the nets that it changes
HOLD_INPUTS   = $(ROUTE_DB) $(ROUTE_SPEF) $(SDC_FILES) flow/setup.tcl flow/report.tcl flow/extract.tcl \
                flow/hold.tcl $(TECH_LEF)
HOLD_SETTINGS = CORE_PERIOD MAX_TRANSITION HOLD_MARGIN HOLD_SETUP_LOSS HOLD_ROUNDS HOLD_REPAIR_OPTIONS ROUTE_LAYER_ADJUSTMENTS MIN_ROUTING_LAYER \
                MAX_ROUTING_LAYER FILL_CELLS SLOW_CAPACITANCE FAST_CAPACITANCE DONT_USE_CELLS TIMING_DERATE THREADS

$(HOLD_DIR)/inputs.md5: $(ROUTE_DB) FORCE
	$(call update_stamp,$(HOLD_INPUTS),$(HOLD_SETTINGS))

$(HOLD_DB): $(HOLD_DIR)/inputs.md5
	@mkdir -p $(HOLD_DIR)
	$(call run_stage,hold,$(RUN_PNR) flow/hold.tcl)
	@grep "^routed:\|^hold repair\|^repaired:\|^PASS\|^FAIL" $(LOGS)/hold.log
	@cat $(REPORTS)/hold.summary

hold: $(HOLD_DB)

# the stage must stop on a repair that costs setup: the case puts a delay
# cell at the end of the worst setup path once the repair is done
HOLD_BAD_CASE = tests/cases/hold_setup_loss.tcl
HOLD_BAD_DIR  = $(BUILD)/hold_bad

hold-bad: $(ROUTE_DB)
	@rm -rf $(HOLD_BAD_DIR); mkdir -p $(HOLD_BAD_DIR)
	@HOLD_CASE=$(HOLD_BAD_CASE) HOLD_DB=$(HOLD_BAD_DIR)/$(DESIGN_NAME).odb HOLD_DEF=$(HOLD_BAD_DIR)/$(DESIGN_NAME).def \
	    HOLD_SPEF=$(HOLD_BAD_DIR)/$(DESIGN_NAME).spef REPORTS=$(HOLD_BAD_DIR) \
	    $(RUN_PNR) flow/hold.tcl > $(HOLD_BAD_DIR)/hold.log 2>&1 && status=0 || status=$$?; \
	grep "^FAIL" $(HOLD_BAD_DIR)/hold.log || true; \
	$(call expect_failure,$(HOLD_BAD_DIR)/hold.log,"^FAIL setup: ")

# the final database, DEF and netlist, and the layout merged with the cells' own GDS
$(FINAL_DEF): $(HOLD_DB) flow/final.tcl
	@mkdir -p $(FINAL_DIR)
	$(call run_stage,final,$(RUN_PNR) flow/final.tcl)

$(GDS_FILE): $(FINAL_DEF) flow/gds.py
	$(call run_stage,gds,GDS_DEF=$(FINAL_DEF) klayout -zz -r flow/gds.py)
	@tail -1 $(LOGS)/gds.log

FINAL_IMAGE = $(BUILD)/images/$(DESIGN_NAME).final.png

$(FINAL_IMAGE): $(FINAL_DEF) flow/image.tcl
	@mkdir -p $(@D)
	$(call run_stage,image,IMAGE_DEF=$(FINAL_DEF) IMAGE_FILE=$(abspath $@) $(RUN_IMAGE) flow/image.tcl)

final: $(GDS_FILE) $(FINAL_IMAGE)

# picture of the placed layout
IMAGE = $(BUILD)/images/$(DESIGN_NAME).place.png

$(IMAGE): $(PLACE_DB) flow/image.tcl
	@mkdir -p $(@D)
	$(call run_stage,image,IMAGE_DEF=$(PLACE_DEF) IMAGE_FILE=$(abspath $@) $(RUN_IMAGE) flow/image.tcl)

image: $(IMAGE)

# the final picture is drawn small, with its routing, for the README
$(FINAL_IMAGE): private export IMAGE_WIDTH = 1000

doc/layout.png: $(FINAL_IMAGE)
	cp $< $@

# hand-off views: the layout, its abstract and netlist, parasitics at each
# corner, and a timing model and constraints for each mode at each corner
VIEWS_DIR    = $(BUILD)/views
VIEW_LEF     = $(VIEWS_DIR)/$(DESIGN_NAME).lef
VIEW_MODES   = func shift
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

VIEW_NAMES     = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(DESIGN_NAME)_$(mode)_$(corner)))
VIEW_LIBERTIES = $(addprefix $(VIEWS_DIR)/,$(addsuffix .lib,$(VIEW_NAMES)))
VIEW_SDCS      = $(addprefix $(VIEWS_DIR)/,$(addsuffix .sdc,$(VIEW_NAMES)))
VIEW_SPEFS     = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).spef)
VIEW_FILES     = $(VIEWS_DIR)/$(DESIGN_NAME).gds $(VIEW_LEF) $(VIEWS_DIR)/$(DESIGN_NAME).v $(VIEW_SPEFS) \
                 $(VIEW_LIBERTIES) $(VIEW_SDCS)

# the views that are committed, beside the build products
COMMITTED_VIEWS_DIR = views
COMMITTED_VIEWS     = $(VIEW_LEF) $(VIEW_LIBERTIES) $(VIEW_SDCS)

# libraries of each corner, and the capacitance of the extracted wiring against
# the nominal rules (slow with max RC, fast with min RC)
TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(foreach m,$(SRAM_MACROS),$(KIT_DIR)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)

LIBS_slow_1p08V_125C = $(SLOW_LIB_FILES)
LIBS_typ_1p20V_25C   = $(TYP_LIB_FILES)
LIBS_fast_1p32V_m40C = $(FAST_LIB_FILES)

CAPACITANCE_slow_1p08V_125C = 1.12
CAPACITANCE_typ_1p20V_25C   = 1
CAPACITANCE_fast_1p32V_m40C = 0.88

export SLOW_CAPACITANCE = $(CAPACITANCE_slow_1p08V_125C)
export FAST_CAPACITANCE = $(CAPACITANCE_fast_1p32V_m40C)

# The timing models are written from copies of the constraints without
# set_driving_cell, because a model would otherwise count the port driver into
# every arc and the chip counts its own.
MODEL_SDC_DIR = $(BUILD)/model_sdc
MODEL_SDCS    = $(addprefix $(MODEL_SDC_DIR)/,$(notdir $(SDC_FILES)))

$(MODEL_SDCS) &: $(SDC_FILES)
	@mkdir -p $(MODEL_SDC_DIR)
	for sdc in $(SDC_FILES); do sed '/^[[:space:]]*set_driving_cell/d' $$sdc > $(MODEL_SDC_DIR)/$$(basename $$sdc); done
	! grep -n set_driving_cell $(MODEL_SDCS)

$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(GDS_FILE)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN_NAME).v: $(FINAL_DEF)
	@mkdir -p $(@D)
	cp $(FINAL_NETLIST) $@

$(VIEW_LEF): $(FINAL_DEF) flow/views.tcl flow/extract.tcl
	@mkdir -p $(@D)
	$(call run_stage,abstract,VIEW_STEP=abstract VIEW_LEF=$@ $(RUN_PNR) flow/views.tcl)

$(VIEWS_DIR)/$(DESIGN_NAME)_%.spef: $(FINAL_DEF) flow/views.tcl flow/extract.tcl
	@mkdir -p $(@D)
	$(call run_stage,parasitics_$*,VIEW_STEP=parasitics VIEW_LIBS="$(LIBS_$*)" VIEW_CAPACITANCE=$(CAPACITANCE_$*) \
	    VIEW_SPEF=$@ $(RUN_PNR) flow/views.tcl)

# Checks of the views against the block. The constraints are read back by the
# open timer in an empty folder, as a chip team without this repository would
# read them, and compared with the project's own constraints read as sign-off
# reads them. Each model is compared with the routed netlist in a wrapper.
# The hand-off delays take the reference register's clock arrival from the
# router's timer, which put lane 3's 2.5 ps later than the open timer in run
# 36's layout of release 1.7, so the read-back allows 3 ps.
VIEW_CHECK_DIR     = $(BUILD)/views_check
READBACK_TOLERANCE = 0.003
MODEL_TOLERANCE    = 0.020
MODEL_TOLERANCE_OF = 0.02

# a hand-off constraints file read back with the kit's Liberty, the routed
# netlist and its parasitics only: mode, corner, constraints, log
define run_readback
	folder=$$(mktemp -d); \
	cp $(LIBS_$(2)) $(VIEWS_DIR)/$(DESIGN_NAME).v $(VIEWS_DIR)/$(DESIGN_NAME)_$(2).spef $$folder/; \
	cp $(3) $$folder/handoff.sdc; \
	( cd $$folder && READBACK_STEP=handoff READBACK_LIBS="$(notdir $(LIBS_$(2)))" READBACK_NETLIST=$(DESIGN_NAME).v \
	    READBACK_SPEF=$(DESIGN_NAME)_$(2).spef READBACK_SDC=handoff.sdc READBACK_TOLERANCE=$(READBACK_TOLERANCE) \
	    READBACK_TIMING=$(CURDIR)/scripts/views_timing.tcl READBACK_PROJECT=$(CURDIR)/$(VIEW_CHECK_DIR)/$(1)_$(2).project \
	    READBACK_FIGURES=$(CURDIR)/$(VIEW_CHECK_DIR)/$(1)_$(2).handoff \
	    $(RUN_STA) $(CURDIR)/scripts/views_readback.tcl ) > $(4) 2>&1 && status=0 || status=$$?; \
	rm -rf $$folder
endef

# a timing model against the block in the wrapper: mode, corner, model, log
define run_model_check
	MODEL_CHECK_STEP=model MODEL_CHECK_LIBS="$(firstword $(LIBS_$(2))) $(3)" MODEL_CHECK_SDC=$(VIEWS_DIR)/$(DESIGN_NAME)_$(1)_$(2).sdc \
	    MODEL_CHECK_NETLIST=$(VIEWS_DIR)/$(DESIGN_NAME).v MODEL_CHECK_WORK=$(VIEW_CHECK_DIR)/$(1)_$(2) \
	    MODEL_CHECK_FIGURES=$(4).figures $(RUN_STA) scripts/views_model_check.tcl > $(4) 2>&1 \
	&& MODEL_CHECK_STEP=compare MODEL_CHECK_BLOCK=$(VIEW_CHECK_DIR)/$(1)_$(2).block MODEL_CHECK_FIGURES=$(4).figures \
	    MODEL_CHECK_TOLERANCE=$(MODEL_TOLERANCE) MODEL_CHECK_TOLERANCE_OF=$(MODEL_TOLERANCE_OF) MODEL_CHECK_WORK=$(VIEW_CHECK_DIR)/$(1)_$(2) \
	    tclsh scripts/views_model_check.tcl >> $(4) 2>&1 && status=0 || status=$$?
endef

# the timing model, the hand-off constraints and their checks of one mode at one corner
define view_rules
$(VIEWS_DIR)/$(DESIGN_NAME)_$(1)_$(2).lib: $(FINAL_DEF) $(VIEWS_DIR)/$(DESIGN_NAME)_$(2).spef $(MODEL_SDCS) flow/views.tcl \
        $(VIEW_TIMING_HOOK)
	$$(call run_stage,model_$(1)_$(2),VIEW_STEP=model VIEW_LIBS="$(LIBS_$(2))" VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$(2).spef \
	    VIEW_SDC=$(MODEL_SDC_DIR)/$(DESIGN_NAME).$(1).sdc VIEW_LIBERTY=$$@ $$(RUN_PNR) flow/views.tcl)

$(VIEWS_DIR)/$(DESIGN_NAME)_$(1)_$(2).sdc: $(FINAL_DEF) $(VIEWS_DIR)/$(DESIGN_NAME)_$(2).spef $(SDC_FILES) flow/views.tcl \
        $(VIEW_TIMING_HOOK)
	$$(call run_stage,constraints_$(1)_$(2),VIEW_STEP=constraints VIEW_CORNER=$(2) VIEW_LIBS="$(LIBS_$(2))" \
	    VIEW_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$(2).spef VIEW_SDC=constraints/$(DESIGN_NAME).$(1).sdc \
	    VIEW_HANDOFF_SDC=$$@ $$(RUN_PNR) flow/views.tcl)

$(VIEW_CHECK_DIR)/$(1)_$(2).project: $(VIEWS_DIR)/$(DESIGN_NAME).v $(VIEWS_DIR)/$(DESIGN_NAME)_$(2).spef $(SDC_FILES) \
        scripts/views_readback.tcl scripts/views_timing.tcl
	@mkdir -p $$(@D)
	$$(call run_stage,project_timing_$(1)_$(2),READBACK_STEP=project READBACK_LIBS="$(LIBS_$(2))" \
	    READBACK_NETLIST=$(VIEWS_DIR)/$(DESIGN_NAME).v READBACK_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$(2).spef \
	    READBACK_SDC=constraints/$(DESIGN_NAME).$(1).sdc READBACK_TIMING=scripts/views_timing.tcl READBACK_FIGURES=$$@ \
	    $$(RUN_OPENROAD) scripts/views_readback.tcl)

$(VIEW_CHECK_DIR)/$(1)_$(2).readback: $(VIEW_CHECK_DIR)/$(1)_$(2).project $(VIEWS_DIR)/$(DESIGN_NAME)_$(1)_$(2).sdc
	@$$(call run_readback,$(1),$(2),$(VIEWS_DIR)/$(DESIGN_NAME)_$(1)_$(2).sdc,$$@.log); \
	grep "^PASS\|^FAIL" $$@.log | sed 's/^/$(1) $(2): /' || true; \
	if [ $$$$status -ne 0 ] || ! grep -q "^readback: [0-9]* passed, 0 failed" $$@.log; then \
	    echo "FAIL readback $(1) $(2): the check failed or did not run to its end, see $$@.log"; exit 1; \
	fi; \
	touch $$@

$(VIEW_CHECK_DIR)/$(1)_$(2).block: $(VIEWS_DIR)/$(DESIGN_NAME).v $(VIEWS_DIR)/$(DESIGN_NAME)_$(2).spef \
        $(VIEWS_DIR)/$(DESIGN_NAME)_$(1)_$(2).sdc scripts/views_model_check.tcl
	@mkdir -p $$(@D)
	$$(call run_stage,model_check_block_$(1)_$(2),MODEL_CHECK_STEP=block MODEL_CHECK_LIBS="$(LIBS_$(2))" \
	    MODEL_CHECK_SDC=$(VIEWS_DIR)/$(DESIGN_NAME)_$(1)_$(2).sdc MODEL_CHECK_NETLIST=$(VIEWS_DIR)/$(DESIGN_NAME).v \
	    MODEL_CHECK_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$(2).spef MODEL_CHECK_WORK=$(VIEW_CHECK_DIR)/$(1)_$(2) \
	    MODEL_CHECK_FIGURES=$$@ $$(RUN_STA) scripts/views_model_check.tcl)

$(VIEW_CHECK_DIR)/$(1)_$(2).model: $(VIEW_CHECK_DIR)/$(1)_$(2).block $(VIEWS_DIR)/$(DESIGN_NAME)_$(1)_$(2).lib
	@$$(call run_model_check,$(1),$(2),$(VIEWS_DIR)/$(DESIGN_NAME)_$(1)_$(2).lib,$$@.log); \
	sed -n '/^group/,$$$$p' $$@.log | sed 's/^/$(1) $(2): /'; \
	if [ $$$$status -ne 0 ] || ! grep -q "^model check: [0-9]* groups, 0 failed" $$@.log; then \
	    echo "FAIL model $(1) $(2): the check failed or did not run to its end, see $$@.log"; exit 1; \
	fi; \
	touch $$@
endef

$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rules,$(mode),$(corner)))))

VIEW_CHECKS = $(foreach name,$(VIEW_NAMES:$(DESIGN_NAME)_%=%),$(VIEW_CHECK_DIR)/$(name).readback $(VIEW_CHECK_DIR)/$(name).model)

# every view is there and not empty, the abstract reads back with the block's
# outline and pins, each timing model with its ports, each constraints file in
# an empty folder, and each model times as the block does
.PHONY: views views-files views-bad views-copy
views: views-files $(VIEW_CHECKS)

views-files: $(VIEW_FILES)
	@mkdir -p $(LOGS)
	@log=$(LOGS)/views_check.log; \
	VIEW_STEP=check VIEW_FILES="$(VIEW_FILES)" VIEW_LEF=$(VIEW_LEF) VIEW_LIBERTIES="$(VIEW_LIBERTIES)" \
	    $(RUN_PNR) flow/views.tcl > $$log 2>&1 && status=0 || status=$$?; \
	grep "^PASS\|^FAIL\|^views check:" $$log || true; \
	if [ $$status -ne 0 ] || ! grep -q "^views check: [0-9]* passed, 0 failed" $$log; then \
	    echo "FAIL views: the check failed or did not run to its end, see $$log"; exit 1; \
	fi

# the checks must reject a model with one arc moved and constraints with a
# port that matches nothing and a budget moved
BAD_MODEL_CASE   = tests/cases/model_arc_shift.tcl
BAD_HANDOFF_CASE = tests/cases/handoff_broken.sed
BAD_VIEW         = func_slow_1p08V_125C

views-bad: $(VIEW_CHECK_DIR)/$(BAD_VIEW).block $(VIEW_CHECK_DIR)/$(BAD_VIEW).project
	@mkdir -p $(VIEW_CHECK_DIR)/bad
	@model=$(VIEW_CHECK_DIR)/bad/$(DESIGN_NAME)_$(BAD_VIEW).lib; log=$(VIEW_CHECK_DIR)/bad/model.log; \
	tclsh $(BAD_MODEL_CASE) $(VIEWS_DIR)/$(DESIGN_NAME)_$(BAD_VIEW).lib $$model; \
	$(call run_model_check,func,slow_1p08V_125C,$$model,$$log); \
	grep "FAIL" $$log || true; \
	$(call expect_failure,$$log,"^traj_valid .* FAIL$$")
	@sdc=$(VIEW_CHECK_DIR)/bad/$(DESIGN_NAME)_$(BAD_VIEW).sdc; log=$(VIEW_CHECK_DIR)/bad/readback.log; \
	sed -f $(BAD_HANDOFF_CASE) $(VIEWS_DIR)/$(DESIGN_NAME)_$(BAD_VIEW).sdc > $$sdc; \
	$(call run_readback,func,slow_1p08V_125C,$$sdc,$$log); \
	grep "^FAIL" $$log || true; \
	$(call expect_failure,$$log,"^FAIL constraints read"); \
	$(call expect_failure,$$log,"^FAIL setup slack")

# copy the built abstract, models and constraints into the repository
views-copy: views-files
	@mkdir -p $(COMMITTED_VIEWS_DIR)
	rm -f $(COMMITTED_VIEWS_DIR)/*.lef $(COMMITTED_VIEWS_DIR)/*.lib $(COMMITTED_VIEWS_DIR)/*.sdc
	cp $(COMMITTED_VIEWS) $(COMMITTED_VIEWS_DIR)/

# floorplan and scan targets on the placed design
check-floorplan: $(PLACE_DB)
	CHECK_DB=$(PLACE_DB) $(RUN_PNR) scripts/check_floorplan.tcl 2>&1 | tee $(REPORTS)/check_floorplan.rpt | grep "^PASS\|^FAIL\|^NOTE\|check:"

# the check must reject a placement that breaks its rules
BAD_CASE = tests/cases/floorplan_bad.tcl

check-floorplan-bad: $(PLACE_DB)
	@report=$(REPORTS)/check_floorplan_bad.rpt; \
	CHECK_DB=$(PLACE_DB) CHECK_CASE=$(BAD_CASE) $(RUN_PNR) scripts/check_floorplan.tcl > $$report 2>&1 && status=0 || status=$$?; \
	grep "^FAIL" $$report || true; \
	if [ $$status -ne 0 ] && grep -q "^floorplan check: .*[1-9][0-9]* failed" $$report; then \
	    echo "check-floorplan-bad: rejected as expected"; \
	else \
	    echo "check-floorplan-bad: the check did not reject the broken placement"; exit 1; \
	fi

# the floorplan must stop a netlist that overfills the frozen core, here a core
# cut to four fifths of its width
floorplan-overfull-bad: $(SYNTH_NETLIST)
	@folder=$(BUILD)/floorplan_bad; mkdir -p $$folder; \
	FLOOR_DB=$$folder/overfull.odb FLOOR_DEF=$$folder/overfull.def CORE_AREA="10.08 11.34 1836.72 1440.18" \
	    $(RUN_PNR) flow/floorplan.tcl > $$folder/overfull.log 2>&1 && status=0 || status=$$?; \
	grep "FLOORPLAN ERROR" $$folder/overfull.log || true; \
	if [ $$status -ne 0 ] && grep -q "^FLOORPLAN ERROR: .* over the planned" $$folder/overfull.log; then \
	    echo "$@: stopped as expected"; \
	else \
	    echo "$@: the floorplan took a netlist that overfills the core ($$folder/overfull.log)"; exit 1; \
	fi

# each placement gate must stop a design that breaks it: an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro and an
# unconnected supply pin, from broken copies of the constraints or the database
GATE_CASES = gate_unconstrained.sdc:unconstrained gate_unmatched.sdc:constraints \
             gate_macro.tcl:macros gate_supply.tcl:supply-pins

check-gates-bad: $(PLACE_DB)
	@for entry in $(GATE_CASES); do \
	    case=tests/cases/$${entry%%:*}; gate=$${entry##*:}; \
	    folder=$(BUILD)/gates_bad/$$(basename $$case); \
	    rm -rf $$folder; mkdir -p $$folder; \
	    sdc=$(SDC_FUNC); script=; \
	    if [[ $$case == *.sdc ]]; then \
	        cp $(SDC_FILES) $$folder/; sdc=$$folder/$$(basename $(SDC_FUNC)); cat $$case >> $$sdc; \
	    else \
	        script=$$case; \
	    fi; \
	    SDC_FUNC=$$sdc GATE_CASE=$$script $(RUN_PNR) flow/gates.tcl > $$folder/gates.log 2>&1 && status=0 || status=$$?; \
	    if [ $$status -ne 0 ] && grep -q "^FAIL $$gate:" $$folder/gates.log; then \
	        echo "$$(basename $$case): stopped as expected"; grep "^FAIL" $$folder/gates.log; \
	    else \
	        echo "$$(basename $$case): the $$gate gate let it pass ($$folder/gates.log)"; exit 1; \
	    fi; \
	done

# the placed netlist, scan held off, against the RTL. The summary counts the
# compare points proven, failed and undecided, and passes only when all are proven.
EQUIV_REPORT = $(REPORTS)/equiv.rpt

equiv: $(PLACE_DB)
	@rm -f $(EQUIV_REPORT)
	$(call run_stage,equiv,$(RUN_EQUIV) $(PLACE_NETLIST) $(BUILD)/equiv $(EQUIV_REPORT))
	@cat $(EQUIV_REPORT)
	@grep -q "^PASS equivalence" $(EQUIV_REPORT)

# the summary must reject a netlist with traj_ready held high, and a run whose
# budget of one second leaves every point undecided
EQUIV_CASE = tests/cases/equiv_held_output.sed
EQUIV_BAD  = $(BUILD)/equiv_bad

equiv-bad: $(PLACE_DB)
	@mkdir -p $(EQUIV_BAD)
	@sed -f $(EQUIV_CASE) $(PLACE_NETLIST) > $(EQUIV_BAD)/$(DESIGN_NAME).v
	@if cmp -s $(PLACE_NETLIST) $(EQUIV_BAD)/$(DESIGN_NAME).v; then \
	    echo "$@: $(EQUIV_CASE) changed nothing in the netlist"; exit 1; \
	fi
	@$(RUN_EQUIV) $(EQUIV_BAD)/$(DESIGN_NAME).v $(EQUIV_BAD)/held $(EQUIV_BAD)/held.rpt > $(EQUIV_BAD)/held.log 2>&1 \
	    && status=0 || status=$$?; \
	grep "^FAIL" $(EQUIV_BAD)/held.log || true; \
	$(call expect_failure,$(EQUIV_BAD)/held.rpt,"^failed points   traj_ready$$")
	@EQUIV_BUDGET_S=1 $(RUN_EQUIV) $(PLACE_NETLIST) $(EQUIV_BAD)/budget $(EQUIV_BAD)/budget.rpt \
	    > $(EQUIV_BAD)/budget.log 2>&1 && status=0 || status=$$?; \
	grep "^FAIL" $(EQUIV_BAD)/budget.log || true; \
	$(call expect_failure,$(EQUIV_BAD)/budget.rpt,"^FAIL equivalence: 0 failed and [1-9][0-9]* undecided")

# constraints and taps of the placed design
early: $(PLACE_DB)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACE_DEF)

# testbench runs through the simulator, as the design description lists them
DESIGN_JSON ?= design.json

# macros that the design description defines for its RTL, as NAME=VALUE, for
# synthesis, simulation and equivalence alike
export RTL_DEFINES := $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])).get("defines") or {}; \
    print(" ".join(f"{k}={v}" for k, v in d.items()) if isinstance(d, dict) else " ".join(d))' $(DESIGN_JSON))
DESIGN_FIELD = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
    v = d[sys.argv[2]] if len(sys.argv) == 3 else d[sys.argv[2]][sys.argv[3]]; \
    print("\n".join(v) if isinstance(v, list) else v)' $(DESIGN_JSON)

test:
	@mkdir -p $(BUILD)/test
	@top=$$($(DESIGN_FIELD) bench top); \
	sources="$$($(DESIGN_FIELD) files | tr '\n' ' ') $$($(DESIGN_FIELD) bench files | tr '\n' ' ')"; \
	$(DESIGN_FIELD) bench plusargs > $(BUILD)/test/runs.txt; \
	passed=0; failed=0; \
	while read -r args; do \
	    name=$$(echo "$$args" | tr -c 'A-Za-z0-9=\n' '_'); \
	    start=$$(date +%s); \
	    if $(RUN_SIM) --top $$top --seed 1 $(addprefix -D,$(RTL_DEFINES)) $(SIM_MODELS) $$sources $$args \
	       > $(BUILD)/test/$$name.log 2>&1 \
	       && tail -1 $(BUILD)/test/$$name.log | grep -q "BENCH PASS"; then \
	        passed=$$((passed + 1)); echo "pass $$args ($$(( $$(date +%s) - start )) s)"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL $$args ($(BUILD)/test/$$name.log)"; \
	    fi; \
	done < $(BUILD)/test/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The whole sign-off of the releases. Release 1.1 is a change on release
# 1.0's routed layout and release 1.5 adds spares to release 1.1's, while
# releases 1.3 and 1.4 are laid out on their own, and release 1.6 is a metal
# edit of release 1.5's, so the layouts are built first. Each release then
# runs the command on its final layout after the views that it compares with
# the committed ones, then every own check and broken case, each run even when
# another fails. SIGNOFF_FLAGS=--record renews the figures in runs/signoff.csv.
#
# A layout runs on THREADS threads, so the layouts are built one at a time. A
# sign-off at SIGNOFF_JOBS threads took up to 13.1 GB of memory in run 32,
# where three ran side by side, and four at their peaks would take more than
# the 47 GB of the machine, so three run side by side on nine of the 15
# cores. build/signoff/usage.tsv gets each sign-off's time and peak memory.
SIGNOFF_FLAGS    ?=
SIGNOFF_JOBS      = 3
SIGNOFF_PARALLEL  = 3
SIGNOFF_LAYOUTS   = $(GDS_FILE) $(ECO_FINAL_DEF) $(SPARE_FINAL_DEF) $(METAL_FINAL_DEF) grade split $(POWER_FINAL_DEF)
SIGNOFF_RELEASES  = release-signoff eco-signoff spare-signoff grade-signoff split-signoff metal-signoff power-signoff
SIGNOFF_USAGE     = build/signoff/usage.tsv

.PHONY: release-signoff
signoff: eco-sources grade-sources split-sources metal-sources power-sources
	$(MAKE) eco-synth
	$(MAKE) --output-sync=target $(SIGNOFF_LAYOUTS)
	@mkdir -p $(dir $(SIGNOFF_USAGE))
	@python3 scripts/peak_memory.py $(SIGNOFF_USAGE) & monitor=$$!; \
	status=0; \
	$(MAKE) -j $(SIGNOFF_PARALLEL) --output-sync=target -k $(SIGNOFF_RELEASES) || status=1; \
	kill $$monitor; wait $$monitor || true; \
	cat $(SIGNOFF_USAGE); \
	exit $$status

release-signoff: $(GDS_FILE) views-files
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/full || status=1; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) -k checks-bad || status=1; \
	$(MAKE) tables || status=1; \
	exit $$status

# Checks on every landing. Sign-off's function checks of the releases run
# side by side and beside the simulations and the flows. The benches of
# releases 1.0, 1.1 and 1.3 are the locked testbench, whose runs the
# simulator builds as one routine that takes the C++ compiler 7 to 11
# minutes, and sign-off builds it once for each of bench, coverage and
# mutants. CI therefore builds it once for releases 1.1 and 1.3 (bench) and
# twice for release 1.0 (bench and coverage), and leaves their mutants and
# the coverage of releases 1.1 and 1.3 to make signoff. The derivative's bench
# builds in about a minute, and CI runs all its function checks.
CI_FUNCTION_THREADS       = 4
CI_ECO_FUNCTION_THREADS   = 2
CI_GRADE_FUNCTION_THREADS = 2
CI_SPLIT_FUNCTION_THREADS = 4
CI_POWER_FUNCTION_THREADS = 2

.PHONY: ci-function ci-eco-function ci-grade-function ci-split-function ci-power-function ci-flow ci-grade-flow \
        ci-split-flow ci-metal ci-power-flow

ci:
	$(MAKE) eco-sources grade-sources split-sources metal-sources power-sources
	$(MAKE) -j 8 --output-sync=target ci-function ci-eco-function ci-grade-function ci-split-function ci-power-function \
	    ci-flow ci-grade-flow ci-split-flow ci-metal ci-power-flow

ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_FUNCTION_THREADS) --only lock,design,bench,coverage \
	    --out build/signoff/ci-function

ci-eco-function:
	signoff run $(ECO_CONFIG) -j $(CI_ECO_FUNCTION_THREADS) --only lock,design,bench \
	    --out build/signoff/ci-eco-function

ci-grade-function:
	signoff run $(GRADE_CONFIG) -j $(CI_GRADE_FUNCTION_THREADS) --only lock,design,bench \
	    --out build/signoff/ci-grade-function

ci-split-function:
	signoff run $(SPLIT_CONFIG) -j $(CI_SPLIT_FUNCTION_THREADS) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/ci-split-function

ci-power-function:
	signoff run $(POWER_CONFIG) -j $(CI_POWER_FUNCTION_THREADS) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/ci-power-function

# release 1.6's step on its own RTL, and on release 1.1's, where it must fail
ci-metal:
	$(MAKE) metal-shift
	$(MAKE) metal-shift-base

ci-grade-flow:
	$(MAKE) grade-constants
	$(MAKE) grade-constants-bad
	$(MAKE) grade-bench-eco
	$(MAKE) grade-bench-release-bad
	$(MAKE) grade-flow

ci-split-flow:
	$(MAKE) split-constants
	$(MAKE) split-access-times
	$(MAKE) split-wrappers
	$(MAKE) split-wrappers-bad
	$(MAKE) split-probes
	$(MAKE) split-probes-bad
	$(MAKE) split-rtl-same
	$(MAKE) split-rtl-same-bad
	$(MAKE) split-mend-base
	$(MAKE) split-schedule-base
	$(MAKE) split-rejoin-base
	$(MAKE) split-stopped-base
	$(MAKE) split-trail-base
	$(MAKE) split-lead
	$(MAKE) split-lead-bad
	$(MAKE) split-flow

ci-flow:
	$(MAKE) test
	$(MAKE) eco-test
	$(MAKE) check-xcheck
	$(MAKE) check-xcheck-bad
	$(MAKE) check-latency
	$(MAKE) check-latency-bad
	$(MAKE) mutant-proofs
	$(MAKE) mutant-proofs-bad
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	$(MAKE) floorplan-overfull-bad
	$(MAKE) check-gates-bad
	$(MAKE) equiv
	$(MAKE) equiv-bad
	$(MAKE) early

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)
