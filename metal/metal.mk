# Release 1.6, a change in metal alone on release 1.5's spare cells: release
# 1.1's RTL with deskew's timebase withholding the ticks of the sets that a
# catch-up sent early, once every aligned lane is lost during it
METAL_NAME    = $(DESIGN_NAME)_metal
METAL_BUILD   = build/$(METAL_NAME)
METAL_DESIGN  = metal/design.json
METAL_PATCH   = metal/release-1.6.patch
METAL_SOURCES = $(METAL_BUILD)/sources
METAL_RTL     = $(addprefix $(METAL_SOURCES)/,$(RTL_FILES))

# release 1.1's RTL, bench and model with the change applied after release 1.1's
METAL_PATCHED = $(METAL_SOURCES)/patched

$(METAL_PATCHED): $(METAL_PATCH) $(ECO_PATCHED)
	@rm -rf $(METAL_SOURCES)
	@mkdir -p $(METAL_SOURCES)
	@cp -r $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(ECO_SOURCES)/model $(METAL_SOURCES)/
	patch --no-backup-if-mismatch -p1 -d $(METAL_SOURCES) < $(METAL_PATCH)
	@touch $@

METAL_MAKE = $(MAKE) BUILD=$(METAL_BUILD) RTL_FILES="$(METAL_RTL)" DESIGN_JSON=$(METAL_DESIGN) MUTANT_SOURCES=$(METAL_SOURCES)

.PHONY: metal-sources metal-synth metal-shift metal-shift-base metal-test metal-spare-map metal-function

metal-sources: $(METAL_PATCHED)

# the changed RTL synthesized alone, for the trial against release 1.1's netlist
metal-synth: $(METAL_PATCHED)
	$(MAKE) synth BUILD=$(METAL_BUILD) RTL_FILES="$(METAL_RTL)"

# Release 1.6's step: every aligned lane lost during a catch-up past a marker
# with bad parity, then the tags of later sets against the board samples, and
# a configuration packet and a vector behind them
METAL_SHIFT_RUN   = +test=catch_up_loss +seed=15
METAL_SHIFT_BENCH = $(METAL_SOURCES)/model/kangtega_model_pkg.sv $(METAL_SOURCES)/tb/kangtega_mpm_tb.sv
METAL_SHIFT_DIR   = $(METAL_BUILD)/shift

define metal_shift
	@mkdir -p $(METAL_SHIFT_DIR)
	@$(RUN_SIM) --top kangtega_mpm_tb --seed 1 $(SIM_MODELS) $(1) $(METAL_SHIFT_BENCH) $(METAL_SHIFT_RUN) \
	    > $(2) 2>&1 && tail -1 $(2) | grep -q "BENCH PASS" && status=0 || status=1
endef

metal-shift: $(METAL_PATCHED)
	$(call metal_shift,$(METAL_RTL),$(METAL_SHIFT_DIR)/release-1.6.log); \
	grep "tags after the loss\|configuration packet after\|^checked" $(METAL_SHIFT_DIR)/release-1.6.log || true; \
	exit $$status

# The same step on release 1.1's RTL, whose timebase counts on from the early
# sets, must fail on the tags after the loss.
metal-shift-base: $(METAL_PATCHED)
	$(call metal_shift,$(ECO_RTL),$(METAL_SHIFT_DIR)/release-1.1.log); \
	grep "tags after the loss" $(METAL_SHIFT_DIR)/release-1.1.log || true; \
	$(call expect_failure,$(METAL_SHIFT_DIR)/release-1.1.log,"tags after the loss are [1-9][0-9]* sets off")

# release 1.1's twelve runs and release 1.6's step, on release 1.6's sources
metal-test: $(METAL_PATCHED)
	$(METAL_MAKE) test
	$(MAKE) metal-shift

# The changed logic alone on the cell types of one spare group. Its registers
# are ports here, because each takes a spare flop whose D and Q are rewired.
SPARE_GROUP_CELLS = sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 \
                    sg13g2_xor2_1 sg13g2_buf_8 sg13g2_inv_8 sg13g2_tiehi sg13g2_tielo
METAL_SPARE_DIR   = $(METAL_BUILD)/spare_map

metal-spare-map:
	@mkdir -p $(METAL_SPARE_DIR)
	SPARE_CELLS="$(SPARE_GROUP_CELLS)" SPARE_TOP=deskew_slip_cone SPARE_RTL=metal/slip_cone.v \
	    SPARE_NETLIST=$(METAL_SPARE_DIR)/slip_cone.v $(RUN_SPARE_MAP) > $(METAL_SPARE_DIR)/spare_map.log 2>&1 \
	    || { tail -20 $(METAL_SPARE_DIR)/spare_map.log; exit 1; }
	@sed -n '/^=== /,/^ *Chip area/p' $(METAL_SPARE_DIR)/spare_map.log

# Sign-off's function checks of release 1.6's RTL and bench, both benches.
# Its layout is not made, so the run stays partial.
METAL_CONFIG = signoff/$(METAL_NAME).toml

metal-function: $(METAL_PATCHED)
	signoff run $(METAL_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/metal

# Release 1.6's metal edit on the routed release 1.5 database: the gates of
# metal/edit.tcl on spares within reach, only the nets that they touch routed
# again, and no cell added, removed, moved or resized
METAL_DIR     = $(METAL_BUILD)/metal
METAL_LOGS    = $(METAL_BUILD)/logs
METAL_REPORTS = $(METAL_BUILD)/reports

export METAL_DB   = $(METAL_DIR)/$(DESIGN_NAME).odb
export METAL_DEF  = $(METAL_DIR)/$(DESIGN_NAME).def
export METAL_SPEF = $(METAL_DIR)/$(DESIGN_NAME).spef

# A spare serves an entry only within this many um (Manhattan) of the entry's
# anchor, the cells that its nets join, which is about the farthest clock
# branch that the spare stage itself used (405 um). A second choice of cell,
# such as an AOI21 for a NOR2, counts as this much farther.
export METAL_REACH          = 400
export METAL_ALTERNATE_COST = 40
export METAL_EDIT           = metal/edit.tcl

METAL_INPUTS   = $(SPARE_DB) $(SPARE_SPEF) $(SDC_FILES) flow/setup.tcl flow/report.tcl flow/extract.tcl \
                 metal/metal.tcl metal/edit.tcl $(TECH_LEF)
METAL_SETTINGS = METAL_REACH METAL_ALTERNATE_COST SPARE_PREFIX ROUTE_LAYER_ADJUSTMENTS MIN_ROUTING_LAYER \
                 MAX_ROUTING_LAYER SLOW_CAPACITANCE FAST_CAPACITANCE DONT_USE_CELLS TIMING_DERATE THREADS

METAL_RUN = METAL_START_DB=$(SPARE_DB) METAL_START_SPEF=$(SPARE_SPEF)

.PHONY: metal metal-final metal-bad metal-nets

ifneq ($(HOLD_DB),$(METAL_DB))
$(METAL_DIR)/inputs.md5: $(SPARE_DB) FORCE
	$(call update_stamp,$(METAL_INPUTS),$(METAL_SETTINGS))

$(METAL_DB): $(METAL_DIR)/inputs.md5
	@mkdir -p $(METAL_DIR) $(METAL_LOGS) $(METAL_REPORTS)
	@start=$$(date +%s); \
	$(METAL_RUN) METAL_REPORT=$(METAL_REPORTS)/metal_edit.rpt REPORTS=$(METAL_REPORTS) $(RUN_PNR) metal/metal.tcl \
	    > $(METAL_LOGS)/metal.log 2>&1 || { tail -30 $(METAL_LOGS)/metal.log; exit 1; }; \
	echo "metal: $$(( $$(date +%s) - start )) s" | tee -a $(METAL_LOGS)/times.txt
	@grep "^METAL\|^start:\|^PASS\|^FAIL" $(METAL_LOGS)/metal.log
endif

metal: $(METAL_DB)

# database, netlist, DEF, GDS and pictures of release 1.6. Its scan chains
# are release 1.5's, which the edit leaves as they were.
METAL_CONFIG_FULL = signoff/$(METAL_NAME).toml
METAL_LAYOUT_MAKE = $(MAKE) BUILD=$(METAL_BUILD) RTL_FILES="$(METAL_RTL)" DESIGN_JSON=$(METAL_DESIGN) \
                    PLACE_DB=$(PLACE_DB) PLACE_DEF=$(PLACE_DEF) HOLD_DB=$(METAL_DB) HOLD_SPEF=$(METAL_SPEF) \
                    SCAN_CHAIN_REPORT=$(SPARE_CHAINS) SIGNOFF_CONFIG=$(METAL_CONFIG_FULL) COMMITTED_VIEWS_DIR=views/metal \
                    MUTANT_SOURCES=$(METAL_SOURCES) TABLES_DIR=doc/generated/metal \
                    LAYOUT_SOURCES="$(LAYOUT_SOURCES) eco spare metal" \
                    -o $(PLACE_DB) -o $(ECO_DB) -o $(SPARE_DB) -o $(METAL_DB)
METAL_FINAL_DEF = $(METAL_BUILD)/final/$(DESIGN_NAME).def

.PHONY: metal-views metal-views-copy metal-checks metal-checks-bad metal-tables metal-signoff metal-picture

ifneq ($(HOLD_DB),$(METAL_DB))
$(METAL_FINAL_DEF): $(METAL_DB)
	rm -rf $(METAL_BUILD)/final $(METAL_BUILD)/images $(METAL_BUILD)/checks $(METAL_BUILD)/views $(METAL_BUILD)/views_check
	$(METAL_LAYOUT_MAKE) final
endif

metal-final: $(METAL_FINAL_DEF)

metal-views: $(METAL_FINAL_DEF)
	$(METAL_LAYOUT_MAKE) views

metal-views-copy: $(METAL_FINAL_DEF)
	$(METAL_LAYOUT_MAKE) views-copy

# every own check on the release 1.6 layout, and the broken cases that apply
metal-checks: $(METAL_FINAL_DEF) $(METAL_PATCHED)
	$(METAL_LAYOUT_MAKE) -k checks

metal-checks-bad: $(METAL_FINAL_DEF) $(METAL_PATCHED) metal-bad
	$(METAL_LAYOUT_MAKE) -k $(SPARE_CHECKS_BAD)

metal-tables: $(METAL_FINAL_DEF)
	$(METAL_LAYOUT_MAKE) tables

# the stage must reject a layout in which a cell of the start has moved
METAL_BAD_DIR = $(METAL_BUILD)/metal_bad

metal-bad: $(METAL_DB)
	@rm -rf $(METAL_BAD_DIR); mkdir -p $(METAL_BAD_DIR)
	@METAL_CASE=$(ECO_BAD_CASE) $(METAL_RUN) METAL_REPORT=$(METAL_BAD_DIR)/metal_edit.rpt \
	    METAL_DB=$(METAL_BAD_DIR)/$(DESIGN_NAME).odb METAL_DEF=$(METAL_BAD_DIR)/$(DESIGN_NAME).def \
	    METAL_SPEF=$(METAL_BAD_DIR)/$(DESIGN_NAME).spef REPORTS=$(METAL_BAD_DIR) \
	    $(RUN_PNR) metal/metal.tcl > $(METAL_BAD_DIR)/metal.log 2>&1 && status=0 || status=$$?; \
	grep "^FAIL" $(METAL_BAD_DIR)/metal.log || true; \
	$(call expect_failure,$(METAL_BAD_DIR)/metal.log,"^FAIL cells: 1 cells added")

# Sign-off of release 1.6: the database, its views, the command, then every
# own check and broken case, and release 1.6's bench step on both releases
metal-signoff: $(METAL_PATCHED) $(METAL_FINAL_DEF)
	$(MAKE) metal-synth
	$(METAL_LAYOUT_MAKE) views-files
	@status=0; \
	signoff run $(METAL_CONFIG_FULL) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/metal || status=1; \
	$(MAKE) -k metal-checks || status=1; \
	$(MAKE) -k metal-checks-bad || status=1; \
	$(MAKE) metal-shift metal-shift-base || status=1; \
	$(MAKE) metal-tables || status=1; \
	exit $$status

# the README's picture of release 1.6, the spare groups and the edited cells marked
METAL_PICTURE = $(METAL_BUILD)/images/$(DESIGN_NAME).metal.png

$(METAL_PICTURE): $(METAL_FINAL_DEF) flow/image.tcl
	@mkdir -p $(@D)
	IMAGE_HIGHLIGHT='$(SPARE_PREFIX)*' IMAGE_EDIT_NETS='metal_*' IMAGE_DEF=$(METAL_FINAL_DEF) IMAGE_FILE=$(abspath $@) \
	    IMAGE_WIDTH=1000 $(RUN_IMAGE) flow/image.tcl > $(METAL_LOGS)/picture.log 2>&1 || { tail -20 $(METAL_LOGS)/picture.log; exit 1; }

metal-picture: $(METAL_PICTURE)
	cp $< doc/layout-1.6.png

# The nets of release 1.5's final netlist that carry the functions of
# deskew's registers which the edit reads: a finder for metal/edit.tcl's
# sources, whose choice equivalence then proves.
metal-nets: $(SPARE_FINAL_DEF)
	python3 scripts/net_functions.py $(firstword $(SLOW_LIB_FILES)) $(SPARE_BUILD)/final/$(DESIGN_NAME).v
