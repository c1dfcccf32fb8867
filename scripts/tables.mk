# figure tables that the documents include, made from the layout and its reports

# The layout is named by the last commit that changed what it is built from,
# with -dirty when the checkout differs from that commit. RUN_NAME is given
# when the run is recorded, for example make tables RUN_NAME=07.
LAYOUT_SOURCES = rtl constraints flow tools/synth.tcl
LAYOUT_COMMIT ?= $(shell git log -1 --format=%h -- $(LAYOUT_SOURCES) 2>/dev/null)$(if \
                 $(shell git status --porcelain -- $(LAYOUT_SOURCES) 2>/dev/null),-dirty)
RUN_NAME ?=

TABLES_DIR   = doc/generated
TABLES       = $(addprefix $(TABLES_DIR)/,crossings.rst clocks.rst pins.rst scan.rst)
TABLES_STAMP = $(BUILD)/tables.md5

.PHONY: tables crossings crossings-bad

tables: $(TABLES)

crossings: $(TABLES_DIR)/crossings.rst

$(TABLES_STAMP): FORCE
	$(call update_stamp,scripts/rst_table.tcl,RUN_NAME LAYOUT_COMMIT)

$(TABLES_DIR)/crossings.rst: $(GRAY_REPORTS) scripts/crossing_table.tcl $(TABLES_STAMP)
	@mkdir -p $(@D)
	@tclsh scripts/crossing_table.tcl $(GRAY_REPORTS) $@ "$(RUN_NAME)" "$(LAYOUT_COMMIT)"

$(TABLES_DIR)/clocks.rst: $(CLOCK_REPORTS) scripts/clock_table.tcl $(TABLES_STAMP)
	@mkdir -p $(@D)
	@tclsh scripts/clock_table.tcl $@ "$(RUN_NAME)" "$(LAYOUT_COMMIT)" $(CLOCK_REPORTS)

$(TABLES_DIR)/pins.rst: $(FINAL_DEF) scripts/pin_table.tcl $(TABLES_STAMP)
	@mkdir -p $(@D)
	$(call run_stage,pin_table,CHECK_DB=$(FINAL_DB) PIN_TABLE=$@ RUN_NAME="$(RUN_NAME)" \
	    LAYOUT_COMMIT="$(LAYOUT_COMMIT)" $(RUN_PNR) scripts/pin_table.tcl)
	@grep "^PASS\|^FAIL" $(LOGS)/pin_table.log

$(TABLES_DIR)/scan.rst: $(PLACE_DB) scripts/scan_table.tcl $(TABLES_STAMP)
	@mkdir -p $(@D)
	@tclsh scripts/scan_table.tcl $(SCAN_CHAIN_REPORT) $@ "$(RUN_NAME)" "$(LAYOUT_COMMIT)"

# The crossing table must refuse a corner report that lacks a bus, and must
# judge each figure against its limit itself, whatever the report's own column says.
CROSSINGS_BAD = $(CHECK_DIR)/crossings_bad

crossings-bad: $(GRAY_REPORTS)
	@mkdir -p $(CROSSINGS_BAD)
	@for case in missing_bus late_bus; do \
	    sed -f tests/cases/crossing_$$case.sed $(CHECK_DIR)/gray_capture.slow.rpt > $(CROSSINGS_BAD)/$$case.rpt; \
	    if cmp -s $(CHECK_DIR)/gray_capture.slow.rpt $(CROSSINGS_BAD)/$$case.rpt; then \
	        echo "$@: tests/cases/crossing_$$case.sed changed nothing in the report"; exit 1; \
	    fi; \
	done
	@tclsh scripts/crossing_table.tcl $(CROSSINGS_BAD)/missing_bus.rpt $(CHECK_DIR)/gray_capture.fast.rpt \
	    $(CROSSINGS_BAD)/missing_bus.rst "" test > $(CROSSINGS_BAD)/missing_bus.log 2>&1 && status=0 || status=$$?; \
	grep "^FAIL" $(CROSSINGS_BAD)/missing_bus.log || true; \
	$(call expect_failure,$(CROSSINGS_BAD)/missing_bus.log,"^FAIL crossing table: cannot run: .*no line for lane 3 read_gray")
	@tclsh scripts/crossing_table.tcl $(CROSSINGS_BAD)/late_bus.rpt $(CHECK_DIR)/gray_capture.fast.rpt \
	    $(CROSSINGS_BAD)/late_bus.rst "" test > $(CROSSINGS_BAD)/late_bus.log 2>&1; \
	grep "^FAIL" $(CROSSINGS_BAD)/late_bus.log || true; \
	if grep -q '^1 *``write_gray`` *slow .*FAIL$$' $(CROSSINGS_BAD)/late_bus.rst \
	   && grep -q "^FAIL crossing table: .* 1 of 24 rows over their limits" $(CROSSINGS_BAD)/late_bus.log; then \
	    echo "$@: late bus marked as expected"; \
	else \
	    echo "$@: the table did not mark the late bus, see $(CROSSINGS_BAD)/late_bus.rst"; exit 1; \
	fi
