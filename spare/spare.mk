include spare/config.mk

SPARE_CONFIG  = signoff/$(SPARE_NAME).toml
SPARE_DIR     = $(SPARE_BUILD)/spare
SPARE_LOGS    = $(SPARE_BUILD)/logs
SPARE_REPORTS = $(SPARE_BUILD)/reports

export SPARE_DB   = $(SPARE_DIR)/$(DESIGN_NAME).odb
export SPARE_DEF  = $(SPARE_DIR)/$(DESIGN_NAME).def
export SPARE_SPEF = $(SPARE_DIR)/$(DESIGN_NAME).spef
SPARE_CHAINS      = $(SPARE_DIR)/chains.rpt

.PHONY: spare spare-final spare-views spare-views-copy spare-checks spare-checks-bad spare-tables spare-signoff \
        spare-bad spare-groups spare-groups-bad spare-picture spare-clock-report

# The function is release 1.1's, so its RTL, bench and synthesized netlist
# serve, and the flow's own rules take the spare database as routed.
SPARE_MAKE = $(MAKE) BUILD=$(SPARE_BUILD) RTL_FILES="$(ECO_RTL)" DESIGN_JSON=$(ECO_DESIGN) \
             PLACE_DB=$(PLACE_DB) PLACE_DEF=$(PLACE_DEF) HOLD_DB=$(SPARE_DB) HOLD_SPEF=$(SPARE_SPEF) \
             SCAN_CHAIN_REPORT=$(SPARE_CHAINS) SIGNOFF_CONFIG=$(SPARE_CONFIG) COMMITTED_VIEWS_DIR=views/spare \
             MUTANT_SOURCES=$(ECO_SOURCES) TABLES_DIR=doc/generated/spare LAYOUT_SOURCES="$(LAYOUT_SOURCES) eco spare" \
             -o $(PLACE_DB) -o $(ECO_DB) -o $(SPARE_DB)

# the spare groups on the routed release 1.1 database
SPARE_INPUTS   = $(ECO_DB) $(ECO_SPEF) $(ECO_CHAINS) $(SDC_FILES) flow/setup.tcl flow/report.tcl flow/extract.tcl \
                 spare/spare.tcl $(TECH_LEF)
SPARE_SETTINGS = SPARE_BIN SPARE_BIN_MIN_ROWS SPARE_DENSE_REGISTERS SPARE_GROUP SPARE_TIE SPARE_TIE_FANOUT SPARE_PREFIX SPARE_CLOCK_GATE \
                 SPARE_REPAIR_ROUNDS HOLD_MARGIN ROUTE_LAYER_ADJUSTMENTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
                 FILL_CELLS SLOW_CAPACITANCE FAST_CAPACITANCE DONT_USE_CELLS TIMING_DERATE THREADS

SPARE_RUN = SPARE_START_DB=$(ECO_DB) SPARE_START_SPEF=$(ECO_SPEF) SPARE_CHAIN_START=$(ECO_CHAINS)

ifneq ($(HOLD_DB),$(SPARE_DB))
$(SPARE_DIR)/inputs.md5: $(ECO_DB) FORCE
	$(call update_stamp,$(SPARE_INPUTS),$(SPARE_SETTINGS))

$(SPARE_DB): $(SPARE_DIR)/inputs.md5
	@mkdir -p $(SPARE_DIR) $(SPARE_LOGS) $(SPARE_REPORTS)
	@start=$$(date +%s); \
	$(SPARE_RUN) SPARE_CHAIN_REPORT=$(SPARE_CHAINS) REPORTS=$(SPARE_REPORTS) $(RUN_PNR) spare/spare.tcl \
	    > $(SPARE_LOGS)/spare.log 2>&1 || { tail -30 $(SPARE_LOGS)/spare.log; exit 1; }; \
	echo "spare: $$(( $$(date +%s) - start )) s" | tee -a $(SPARE_LOGS)/times.txt
	@grep "^SPARE: [0-9]\|^SPARE: a group\|^SPARE routed\|^SPARE repair\|^start:\|^PASS\|^FAIL" $(SPARE_LOGS)/spare.log
endif

spare: $(SPARE_DB)

# database, netlist, DEF, GDS and picture of release 1.5
SPARE_FINAL_DEF = $(SPARE_BUILD)/final/$(DESIGN_NAME).def

ifneq ($(HOLD_DB),$(SPARE_DB))
$(SPARE_FINAL_DEF): $(SPARE_DB)
	rm -rf $(SPARE_BUILD)/final $(SPARE_BUILD)/images $(SPARE_BUILD)/checks $(SPARE_BUILD)/views $(SPARE_BUILD)/views_check
	$(SPARE_MAKE) final
endif

spare-final: $(SPARE_FINAL_DEF)

spare-views: $(SPARE_FINAL_DEF)
	$(SPARE_MAKE) views

spare-views-copy: $(SPARE_FINAL_DEF)
	$(SPARE_MAKE) views-copy

# every own check on the release 1.5 layout, and the broken cases that apply
SPARE_CHECKS_BAD = crossings-bad check-gray-bad check-clocks-bad check-utilization-bad check-scan-bad \
                   check-xcheck-routed-bad views-bad

spare-checks: $(SPARE_FINAL_DEF) $(ECO_PATCHED)
	$(SPARE_MAKE) -k checks
	$(MAKE) spare-groups

spare-checks-bad: $(SPARE_FINAL_DEF) $(ECO_PATCHED) spare-bad
	$(SPARE_MAKE) -k $(SPARE_CHECKS_BAD)
	$(MAKE) spare-groups-bad

spare-tables: $(SPARE_FINAL_DEF)
	$(SPARE_MAKE) tables

# the stage must reject a layout in which a cell of the start has moved
SPARE_BAD_DIR = $(SPARE_BUILD)/spare_bad

spare-bad: $(SPARE_DB)
	@rm -rf $(SPARE_BAD_DIR); mkdir -p $(SPARE_BAD_DIR)
	@SPARE_CASE=$(ECO_BAD_CASE) $(SPARE_RUN) SPARE_CHAIN_REPORT=$(SPARE_BAD_DIR)/chains.rpt \
	    SPARE_DB=$(SPARE_BAD_DIR)/$(DESIGN_NAME).odb SPARE_DEF=$(SPARE_BAD_DIR)/$(DESIGN_NAME).def \
	    SPARE_SPEF=$(SPARE_BAD_DIR)/$(DESIGN_NAME).spef REPORTS=$(SPARE_BAD_DIR) \
	    $(RUN_PNR) spare/spare.tcl > $(SPARE_BAD_DIR)/spare.log 2>&1 && status=0 || status=$$?; \
	grep "^FAIL" $(SPARE_BAD_DIR)/spare.log || true; \
	$(call expect_failure,$(SPARE_BAD_DIR)/spare.log,"^FAIL placement: 1 cells of the start moved")

# The spare groups as the final DEF has them: a whole group in every bin
# that needs one, and the count of each cell. The broken case gives one
# group's first inverter another size in a copy of the DEF.
SPARE_GROUPS_DIR = $(SPARE_BUILD)/groups

spare-groups: $(SPARE_FINAL_DEF)
	@mkdir -p $(SPARE_GROUPS_DIR)
	@GROUPS_DEF=$(SPARE_FINAL_DEF) GROUPS_REPORT=$(SPARE_GROUPS_DIR)/groups.rpt \
	    $(RUN_PNR) scripts/spare_groups.tcl > $(SPARE_GROUPS_DIR)/groups.log 2>&1 || status=$$?; \
	grep "^PASS\|^FAIL" $(SPARE_GROUPS_DIR)/groups.log; \
	! grep -q "^FAIL" $(SPARE_GROUPS_DIR)/groups.log && grep -q "^PASS groups:" $(SPARE_GROUPS_DIR)/groups.log

spare-groups-bad: $(SPARE_FINAL_DEF)
	@mkdir -p $(SPARE_GROUPS_DIR)
	@awk '!done && $$1 == "-" && $$2 ~ /^$(SPARE_PREFIX)[0-9_]*inv_1_1$$/ && $$3 == "sg13g2_inv_1" \
	    { sub(/sg13g2_inv_1/, "sg13g2_inv_2"); done = 1 } { print }' $(SPARE_FINAL_DEF) > $(SPARE_GROUPS_DIR)/broken.def
	@GROUPS_DEF=$(SPARE_GROUPS_DIR)/broken.def GROUPS_REPORT=$(SPARE_GROUPS_DIR)/broken.rpt \
	    $(RUN_PNR) scripts/spare_groups.tcl > $(SPARE_GROUPS_DIR)/broken.log 2>&1 && status=0 || status=$$?; \
	grep "^FAIL" $(SPARE_GROUPS_DIR)/broken.log || true; \
	$(call expect_failure,$(SPARE_GROUPS_DIR)/broken.log,"^FAIL groups: ")

# Sign-off of release 1.5: the database, its views, the command, then every
# own check and broken case
spare-signoff: $(ECO_PATCHED) $(SPARE_FINAL_DEF)
	$(MAKE) eco-synth
	$(SPARE_MAKE) views-files
	@status=0; \
	signoff run $(SPARE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/spare || status=1; \
	$(MAKE) -k spare-checks || status=1; \
	$(MAKE) -k spare-checks-bad || status=1; \
	$(MAKE) spare-tables || status=1; \
	exit $$status

# the README's picture of release 1.5, its spare groups marked
SPARE_PICTURE = $(SPARE_BUILD)/images/$(DESIGN_NAME).spares.png

$(SPARE_PICTURE): $(SPARE_FINAL_DEF) flow/image.tcl
	@mkdir -p $(@D)
	IMAGE_HIGHLIGHT='$(SPARE_PREFIX)*' IMAGE_DEF=$(SPARE_FINAL_DEF) IMAGE_FILE=$(abspath $@) IMAGE_WIDTH=1000 \
	    $(RUN_IMAGE) flow/image.tcl > $(SPARE_LOGS)/picture.log 2>&1 || { tail -20 $(SPARE_LOGS)/picture.log; exit 1; }

spare-picture: $(SPARE_PICTURE)
	cp $< doc/layout-1.5.png

# The spare flops' clock arrival against their bin's registers at both
# corners, a report for the design review (DR-67) that judges nothing.
spare-clock-report: $(SPARE_FINAL_DEF)
	@mkdir -p $(SPARE_BUILD)/checks $(SPARE_REPORTS)
	@for corner in slow fast; do \
	    CHECK_DB=$(SPARE_DB) CHECK_WORK=$(SPARE_BUILD)/checks CHECK_CORNER=$$corner \
	    CHECK_REPORT=$(SPARE_REPORTS)/spare_clock.$$corner.rpt $(RUN_PNR) scripts/spare_clock.tcl \
	        > $(SPARE_BUILD)/checks/spare_clock.$$corner.log 2>&1 || { tail -5 $(SPARE_BUILD)/checks/spare_clock.$$corner.log; exit 1; }; \
	    tail -1 $(SPARE_REPORTS)/spare_clock.$$corner.rpt; \
	done
