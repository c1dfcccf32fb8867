include eco/config.mk

ECO_PATCH   = eco/release-1.1.patch
ECO_EDIT    = eco/deskew_orphan.tcl
ECO_DESIGN  = eco/design.json
ECO_CONFIG  = signoff/$(ECO_NAME).toml
ECO_SOURCES = $(ECO_BUILD)/sources
ECO_RTL     = $(addprefix $(ECO_SOURCES)/,$(RTL_FILES))
ECO_DIR     = $(ECO_BUILD)/eco
ECO_LOGS    = $(ECO_BUILD)/logs
ECO_REPORTS = $(ECO_BUILD)/reports

export ECO_DB     = $(ECO_DIR)/$(DESIGN_NAME).odb
export ECO_DEF    = $(ECO_DIR)/$(DESIGN_NAME).def
export ECO_SPEF   = $(ECO_DIR)/$(DESIGN_NAME).spef
ECO_CHAINS        = $(ECO_DIR)/chains.rpt

.PHONY: eco-sources eco-synth eco eco-final eco-test eco-views eco-views-copy eco-checks eco-checks-bad eco-tables \
        eco-signoff eco-bad eco-picture

# the release's RTL, bench and model with the change applied
ECO_PATCHED = $(ECO_SOURCES)/patched

$(ECO_PATCHED): $(ECO_PATCH) $(RTL_FILES) $(wildcard tb/*.sv model/*.sv)
	@rm -rf $(ECO_SOURCES)
	@mkdir -p $(ECO_SOURCES)
	@cp -r rtl tb model $(ECO_SOURCES)/
	patch --no-backup-if-mismatch -p1 -d $(ECO_SOURCES) < $(ECO_PATCH)
	@touch $@

eco-sources: $(ECO_PATCHED)

# The flow's own rules serve the change, in the change's build folder, with
# the release's placed and routed databases taken as they are.
ECO_MAKE = $(MAKE) BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)" DESIGN_JSON=$(ECO_DESIGN) \
           PLACE_DB=$(PLACE_DB) PLACE_DEF=$(PLACE_DEF) HOLD_DB=$(ECO_DB) HOLD_SPEF=$(ECO_SPEF) \
           SCAN_CHAIN_REPORT=$(ECO_CHAINS) SIGNOFF_CONFIG=$(ECO_CONFIG) COMMITTED_VIEWS_DIR=views/eco \
           MUTANT_SOURCES=$(ECO_SOURCES) TABLES_DIR=doc/generated/eco LAYOUT_SOURCES="$(LAYOUT_SOURCES) eco" \
           -o $(PLACE_DB) -o $(ECO_DB)

# the changed RTL synthesized alone, which equivalence takes as the reference
eco-synth: $(ECO_PATCHED)
	$(MAKE) synth BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)"

# the change itself, on the routed release 1.0 database
ECO_INPUTS   = $(HOLD_DB) $(HOLD_SPEF) $(SDC_FILES) $(LOGS)/place.log flow/setup.tcl flow/report.tcl flow/extract.tcl \
               eco/eco.tcl $(ECO_EDIT) $(TECH_LEF)
ECO_SETTINGS = ECO_PREFIX ECO_MAX_FANOUT ECO_TAP_BUFFER ECO_REACH ECO_FILL_REACH ECO_REPAIR_ROUNDS HOLD_MARGIN ROUTE_LAYER_ADJUSTMENTS \
               MIN_ROUTING_LAYER MAX_ROUTING_LAYER FILL_CELLS SLOW_CAPACITANCE FAST_CAPACITANCE DONT_USE_CELLS \
               TIMING_DERATE THREADS

# the flow's rules, called with the change as their routed database, skip this
ifneq ($(HOLD_DB),$(ECO_DB))
$(ECO_DIR)/inputs.md5: $(HOLD_DB) FORCE
	$(call update_stamp,$(ECO_INPUTS),$(ECO_SETTINGS))

$(ECO_DB): $(ECO_DIR)/inputs.md5
	@mkdir -p $(ECO_DIR) $(ECO_LOGS) $(ECO_REPORTS)
	@start=$$(date +%s); \
	ECO_START_DB=$(HOLD_DB) ECO_START_SPEF=$(HOLD_SPEF) ECO_EDIT=$(ECO_EDIT) ECO_CHAIN_START=$(LOGS)/place.log \
	    ECO_CHAIN_REPORT=$(ECO_CHAINS) REPORTS=$(ECO_REPORTS) $(RUN_PNR) eco/eco.tcl > $(ECO_LOGS)/eco.log 2>&1 \
	    || { tail -30 $(ECO_LOGS)/eco.log; exit 1; }; \
	echo "eco: $$(( $$(date +%s) - start )) s" | tee -a $(ECO_LOGS)/times.txt
	@grep "^ECO\|^start:\|^PASS\|^FAIL" $(ECO_LOGS)/eco.log
endif

eco: $(ECO_DB)

# Database, netlist, DEF, GDS and picture of release 1.1. The flow's rules
# take the change's database as given, so whatever they made from an older
# one is removed first.
ECO_FINAL_DEF = $(ECO_BUILD)/final/$(DESIGN_NAME).def

ifneq ($(HOLD_DB),$(ECO_DB))
$(ECO_FINAL_DEF): $(ECO_DB)
	rm -rf $(ECO_BUILD)/final $(ECO_BUILD)/images $(ECO_BUILD)/checks $(ECO_BUILD)/views $(ECO_BUILD)/views_check
	$(ECO_MAKE) final
endif

eco-final: $(ECO_FINAL_DEF)

eco-test: $(ECO_PATCHED)
	$(ECO_MAKE) test

# hand-off views of release 1.1, committed in views/eco
eco-views: $(ECO_FINAL_DEF)
	$(ECO_MAKE) views

eco-views-copy: $(ECO_FINAL_DEF)
	$(ECO_MAKE) views-copy

# every own check on the release 1.1 layout and the changed RTL, and their
# broken cases where they apply to it
ECO_CHECKS_BAD = crossings-bad check-gray-bad check-clocks-bad check-utilization-bad check-scan-bad check-xcheck-bad \
                 check-xcheck-routed-bad check-latency-bad mutant-proofs-bad views-bad

eco-checks: $(ECO_FINAL_DEF) $(ECO_PATCHED)
	$(ECO_MAKE) -k checks

eco-checks-bad: $(ECO_FINAL_DEF) $(ECO_PATCHED) eco-bad
	$(ECO_MAKE) -k $(ECO_CHECKS_BAD)

eco-tables: $(ECO_FINAL_DEF)
	$(ECO_MAKE) tables

# the stage must reject a layout in which a cell of the start has moved
ECO_BAD_CASE = tests/cases/eco_moved_cell.tcl
ECO_BAD_DIR  = $(ECO_BUILD)/eco_bad

eco-bad: $(ECO_DB)
	@rm -rf $(ECO_BAD_DIR); mkdir -p $(ECO_BAD_DIR)
	@ECO_CASE=$(ECO_BAD_CASE) ECO_START_DB=$(HOLD_DB) ECO_START_SPEF=$(HOLD_SPEF) ECO_EDIT=$(ECO_EDIT) \
	    ECO_CHAIN_START=$(LOGS)/place.log ECO_CHAIN_REPORT=$(ECO_BAD_DIR)/chains.rpt ECO_DB=$(ECO_BAD_DIR)/$(DESIGN_NAME).odb \
	    ECO_DEF=$(ECO_BAD_DIR)/$(DESIGN_NAME).def ECO_SPEF=$(ECO_BAD_DIR)/$(DESIGN_NAME).spef REPORTS=$(ECO_BAD_DIR) \
	    $(RUN_PNR) eco/eco.tcl > $(ECO_BAD_DIR)/eco.log 2>&1 && status=0 || status=$$?; \
	grep "^FAIL" $(ECO_BAD_DIR)/eco.log || true; \
	$(call expect_failure,$(ECO_BAD_DIR)/eco.log,"^FAIL placement: 1 cells of the start moved")

# Sign-off of release 1.1 after release 1.0's: the change on the routed
# database, its views, the command, then every own check and broken case
eco-signoff: $(ECO_PATCHED) $(ECO_FINAL_DEF)
	$(MAKE) eco-synth
	$(ECO_MAKE) views-files
	@status=0; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/eco || status=1; \
	$(MAKE) -k eco-checks || status=1; \
	$(MAKE) -k eco-checks-bad || status=1; \
	$(MAKE) eco-tables || status=1; \
	exit $$status

# the README's picture is the layout of release 1.1
eco-picture: $(ECO_FINAL_DEF)
	cp $(ECO_BUILD)/images/$(DESIGN_NAME).final.png doc/layout.png
