# the project's own checks, beside sign-off

CHECK_DIR = $(BUILD)/checks
SCAN_CASE = tests/cases/scan_swap.sed

# chain lengths as the layout stitched them
SCAN_CHAIN_REPORT ?= $(LOGS)/place.log

export CHECK_WORK = $(CHECK_DIR)
export SIM_COMMAND = $(RUN_SIM)
export SIM_MODELS

.PHONY: checks checks-bad check-gray check-gray-bad check-clocks check-clocks-bad check-utilization \
        check-utilization-bad check-scan check-scan-bad check-xcheck check-xcheck-bad check-xcheck-routed \
        check-xcheck-routed-bad

checks: check-gray check-clocks check-utilization check-scan check-xcheck check-xcheck-routed check-latency \
        mutant-proofs views

checks-bad: crossings-bad check-gray-bad check-clocks-bad check-utilization-bad check-scan-bad check-xcheck-bad \
            check-xcheck-routed-bad check-latency-bad hold-bad mutant-proofs-bad views-bad

# a broken case passes only when the check fails on it for the reason given
expect_failure = if [ $$status -ne 0 ] && grep -q $(2) $(1); then echo "$@: rejected as expected"; \
                 else echo "$@: the check did not reject the broken case, see $(1)"; exit 1; fi

# Gray pointer buses and lane capture margin, one corner a session. A report
# stands only when the measurement ran to a verdict, pass or fail.
GRAY_REPORTS = $(CHECK_DIR)/gray_capture.slow.rpt $(CHECK_DIR)/gray_capture.fast.rpt

$(CHECK_DIR)/gray_capture.%.rpt: $(HOLD_DB) $(SDC_FILES) scripts/gray_report.tcl scripts/load_corner.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@CHECK_DB=$(HOLD_DB) CHECK_CORNER=$* CHECK_REPORT=$@ $(RUN_PNR) scripts/gray_report.tcl \
	    > $(CHECK_DIR)/gray_capture.$*.log 2>&1 || true
	@if ! grep -q "^\(PASS\|FAIL\) gray and capture, $* corner: " $@ 2>/dev/null || grep -q "cannot run" $@; then \
	    grep "^FAIL" $@ 2>/dev/null || echo "FAIL gray and capture, $* corner: no verdict, see $(CHECK_DIR)/gray_capture.$*.log"; \
	    exit 1; \
	fi

check-gray: $(GRAY_REPORTS)
	@mkdir -p $(REPORTS)
	@cat $^ > $(REPORTS)/gray_capture.rpt
	@status=0; \
	for report in $^; do \
	    grep "^PASS\|^FAIL" $$report || echo "FAIL gray and capture: no verdict in $$report"; \
	    grep -q "^PASS" $$report || status=1; \
	done; \
	exit $$status

check-gray-bad: $(HOLD_DB)
	@mkdir -p $(CHECK_DIR)
	@CHECK_DB=$(HOLD_DB) CHECK_CORNER=slow CHECK_REPORT=$(CHECK_DIR)/gray_capture_bad.rpt \
	    CHECK_CASE=tests/cases/gray_capture_bad.tcl \
	    $(RUN_PNR) scripts/gray_report.tcl > $(CHECK_DIR)/gray_capture_bad.log 2>&1 && status=0 || status=$$?; \
	grep "^FAIL" $(CHECK_DIR)/gray_capture_bad.log || true; \
	$(call expect_failure,$(CHECK_DIR)/gray_capture_bad.log,"^FAIL .*lane 2 write_gray. lane 1 capture")

# clock skew, insertion and port groups at both corners and in both modes
CLOCK_REPORTS = $(foreach corner,slow fast,$(foreach mode,func shift,$(CHECK_DIR)/clock_tree.$(corner).$(mode).rpt))

$(CHECK_DIR)/clock_tree.%.rpt: $(HOLD_DB) $(SDC_FILES) scripts/clock_report.tcl scripts/load_corner.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@corner=$(word 1,$(subst ., ,$*)); mode=$(word 2,$(subst ., ,$*)); \
	CHECK_DB=$(HOLD_DB) CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_REPORT=$@ $(RUN_PNR) scripts/clock_report.tcl \
	    > $(CHECK_DIR)/clock_tree.$*.log 2>&1 || true; \
	if ! grep -q "^\(PASS\|FAIL\) clocks, $$corner corner, mode $$mode: " $@ 2>/dev/null || grep -q "cannot run" $@; then \
	    grep "^FAIL" $@ 2>/dev/null || echo "FAIL clocks, $$corner corner, mode $$mode: no verdict, see $(CHECK_DIR)/clock_tree.$*.log"; \
	    exit 1; \
	fi

check-clocks: $(CLOCK_REPORTS)
	@mkdir -p $(REPORTS)
	@cat $^ > $(REPORTS)/clock_tree.rpt
	@status=0; \
	for report in $^; do \
	    grep "^PASS\|^FAIL" $$report || echo "FAIL clocks: no verdict in $$report"; \
	    grep -q "^PASS" $$report || status=1; \
	done; \
	exit $$status

check-clocks-bad: $(HOLD_DB)
	@mkdir -p $(CHECK_DIR)
	@CHECK_DB=$(HOLD_DB) CHECK_CORNER=slow CHECK_MODE=func CHECK_REPORT=$(CHECK_DIR)/clock_tree_bad.rpt \
	    CHECK_CASE=tests/cases/clock_late_branch.tcl \
	    $(RUN_PNR) scripts/clock_report.tcl > $(CHECK_DIR)/clock_tree_bad.log 2>&1 && status=0 || status=$$?; \
	grep "^FAIL" $(CHECK_DIR)/clock_tree_bad.log || true; \
	$(call expect_failure,$(CHECK_DIR)/clock_tree_bad.log,"^FAIL .*: core_clk. trajectory ports")

# utilization of the placed and of the final layout
check-utilization: $(PLACE_DB) $(FINAL_DEF)
	@mkdir -p $(CHECK_DIR) $(REPORTS)
	@status=0; \
	CHECK_DB=$(PLACE_DB) CHECK_STAGE=placed $(RUN_PNR) scripts/utilization.tcl > $(CHECK_DIR)/utilization.placed.log 2>&1 \
	    || status=1; \
	CHECK_DB=$(FINAL_DB) CHECK_STAGE=final $(RUN_PNR) scripts/utilization.tcl > $(CHECK_DIR)/utilization.final.log 2>&1 \
	    || status=1; \
	{ echo "Utilization (scripts/utilization.tcl)"; \
	  grep -h "^PASS\|^FAIL\|^NOTE" $(CHECK_DIR)/utilization.placed.log $(CHECK_DIR)/utilization.final.log || true; } \
	    | tee $(REPORTS)/utilization.rpt; \
	grep -q "^PASS" $(CHECK_DIR)/utilization.placed.log || status=1; \
	exit $$status

check-utilization-bad: $(PLACE_DB)
	@mkdir -p $(CHECK_DIR)
	@CHECK_DB=$(PLACE_DB) CHECK_STAGE=placed CHECK_CASE=tests/cases/utilization_wide_core.tcl \
	    $(RUN_PNR) scripts/utilization.tcl > $(CHECK_DIR)/utilization_bad.log 2>&1 && status=0 || status=$$?; \
	grep "^FAIL" $(CHECK_DIR)/utilization_bad.log || true; \
	$(call expect_failure,$(CHECK_DIR)/utilization_bad.log,"^FAIL utilization. placed: .* points off")

# scan shift through every chain of the final netlist
check-scan: $(FINAL_DEF)
	@scripts/scan_shift.sh $(FINAL_NETLIST) $(SCAN_CHAIN_REPORT) $(CHECK_DIR)/scan

check-scan-bad: $(FINAL_DEF)
	@mkdir -p $(CHECK_DIR)/scan_bad
	@sed -f $(SCAN_CASE) $(FINAL_NETLIST) > $(CHECK_DIR)/scan_bad/$(DESIGN_NAME).v
	@if cmp -s $(FINAL_NETLIST) $(CHECK_DIR)/scan_bad/$(DESIGN_NAME).v; then \
	    echo "$@: $(SCAN_CASE) changed nothing in the netlist"; exit 1; \
	fi
	@scripts/scan_shift.sh $(CHECK_DIR)/scan_bad/$(DESIGN_NAME).v $(SCAN_CHAIN_REPORT) $(CHECK_DIR)/scan_bad \
	    > $(CHECK_DIR)/scan_bad.log 2>&1 && status=0 || status=$$?; \
	grep "^FAIL" $(CHECK_DIR)/scan_bad.log || true; \
	$(call expect_failure,$(CHECK_DIR)/scan_bad.log,"^FAIL scan shift: [0-9]* of [0-9]* bits wrong")

# four-state simulation of the RTL, no control output unknown after reset
check-xcheck:
	@scripts/xcheck.sh $(CHECK_DIR)/xcheck

check-xcheck-bad:
	@mkdir -p $(CHECK_DIR)
	@scripts/xcheck.sh $(CHECK_DIR)/xcheck_bad -DUNDRIVEN_CORE_RESET > $(CHECK_DIR)/xcheck_bad.log 2>&1 \
	    && status=0 || status=$$?; \
	grep "^FAIL" $(CHECK_DIR)/xcheck_bad.log || true; \
	$(call expect_failure,$(CHECK_DIR)/xcheck_bad.log,"^FAIL xcheck: a control output was unknown")

# the same on the routed netlist with the kit's models, scan off
XCHECK_CASE = tests/cases/xcheck_open_output.sed

check-xcheck-routed: $(FINAL_DEF)
	@XCHECK_NETLIST=$(FINAL_NETLIST) scripts/xcheck.sh $(CHECK_DIR)/xcheck_routed

check-xcheck-routed-bad: $(FINAL_DEF)
	@mkdir -p $(CHECK_DIR)/xcheck_routed_bad
	@sed -f $(XCHECK_CASE) $(FINAL_NETLIST) > $(CHECK_DIR)/xcheck_routed_bad/$(DESIGN_NAME).v
	@if cmp -s $(FINAL_NETLIST) $(CHECK_DIR)/xcheck_routed_bad/$(DESIGN_NAME).v; then \
	    echo "$@: $(XCHECK_CASE) changed nothing in the netlist"; exit 1; \
	fi
	@XCHECK_NETLIST=$(CHECK_DIR)/xcheck_routed_bad/$(DESIGN_NAME).v scripts/xcheck.sh $(CHECK_DIR)/xcheck_routed_bad \
	    > $(CHECK_DIR)/xcheck_routed_bad.log 2>&1 && status=0 || status=$$?; \
	grep "^FAIL" $(CHECK_DIR)/xcheck_routed_bad.log || true; \
	$(call expect_failure,$(CHECK_DIR)/xcheck_routed_bad.log,"^FAIL xcheck: a control output was unknown in [0-9]* of [0-9]* cycles: pwr_valid$$")

# correction latency from the deskew output to the correction port, which the
# broken case holds to 6 cycles instead of 8
.PHONY: check-latency check-latency-bad

check-latency:
	@scripts/latency.sh $(CHECK_DIR)/latency

check-latency-bad:
	@mkdir -p $(CHECK_DIR)
	@scripts/latency.sh $(CHECK_DIR)/latency_bad +latency_limit=6 > $(CHECK_DIR)/latency_bad.log 2>&1 \
	    && status=0 || status=$$?; \
	grep "^FAIL" $(CHECK_DIR)/latency_bad.log || true; \
	$(call expect_failure,$(CHECK_DIR)/latency_bad.log,"^FAIL latency: .* over 6 cycles")

# cells in the tile-bank channels of the placed design (a report, no limit)
.PHONY: report-channels
report-channels: $(PLACE_DB)
	@CHECK_DB=$(PLACE_DB) $(RUN_PNR) scripts/channel_density.tcl 2>&1 | grep "^channel"

# Mutants that no test can catch, each proved equal to the RTL in functional mode. Every
# unit at the top but deskew, the position history and the core reset synchronizer is cut
# out of both designs and compared at its pins, so a case must mutate one of those three.
.PHONY: mutant-proofs mutant-proofs-bad

MUTANT_DIR   = $(BUILD)/mutants
MUTANT_CASES = tests/cases/mutant_deskew_set_sample_always.patch
MUTANT_BAD   = tests/cases/mutant_deskew_set_sample_never.patch

export MUTANT_BOXES = lane_rx traj_parser config_regs position_gen field_correction vector_stats pixel_map \
                      tile_accumulator small_fifo

mutant-proofs:
	@mkdir -p $(MUTANT_DIR)
	@status=0; \
	for case in $(MUTANT_CASES); do \
	    log=$(MUTANT_DIR)/$$(basename $$case .patch).log; \
	    $(RUN_MUTANT_PROOF) $$case $(MUTANT_DIR)/$$(basename $$case .patch) > $$log 2>&1 || status=1; \
	    grep -A5 "^PASS\|^FAIL" $$log || echo "FAIL mutant proof: $$case gave no verdict, see $$log"; \
	    grep -q "^PASS" $$log || status=1; \
	done; \
	exit $$status

# a set_sample that never loads must be found to differ
mutant-proofs-bad:
	@mkdir -p $(MUTANT_DIR)
	@log=$(MUTANT_DIR)/bad.log; \
	$(RUN_MUTANT_PROOF) $(MUTANT_BAD) $(MUTANT_DIR)/bad > $$log 2>&1 && status=0 || status=$$?; \
	grep "^FAIL" $$log || true; \
	$(call expect_failure,$$log,"^FAIL mutant proof: .* differs from the RTL")
