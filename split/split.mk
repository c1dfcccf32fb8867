# Release 1.4, the 140 MHz derivative with split memories: release 1.3's RTL
# with each 512-word memory built from two 256-word halves, laid out in an
# outline of its own with release 1.0's pin sides and order
SPLIT_NAME    = kangtega_mpm_140_split
SPLIT_BUILD   = build/$(SPLIT_NAME)
SPLIT_PERIOD  = 7.143
SPLIT_DESIGN  = split/design.json
SPLIT_CONFIG  = signoff/$(SPLIT_NAME).toml
SPLIT_FLOW    = split/config.mk
SPLIT_PATCH   = split/release-1.4.patch
SPLIT_MEND    = split/mend.patch
SPLIT_SCHEDULE = split/schedule.patch
SPLIT_REJOIN  = split/rejoin.patch
SPLIT_STOPPED = split/stopped.patch
SPLIT_TRAIL   = split/trail.patch
SPLIT_SOURCES = $(SPLIT_BUILD)/sources
SPLIT_NEW_RTL = rtl/sram_1p_256x64.v rtl/sram_2p_256x32.v
SPLIT_RTL     = $(addprefix $(SPLIT_SOURCES)/,$(sort $(RTL_FILES) $(SPLIT_NEW_RTL)))

# release 1.3's RTL, bench and model with the derivative's change applied
# after release 1.1's and release 1.3's, then the mend of deskew's slip
# count after a lost catch-up, deskew's schedule lag, the lag's hold of a
# departed lane's lead and the lead of a first join, the refusal's own lead
# of the joining lane without the leads of lanes still away, and each lane's
# trail from the earliest lane's marker word whatever its parity
SPLIT_PATCHED = $(SPLIT_SOURCES)/patched

$(SPLIT_PATCHED): $(SPLIT_PATCH) $(SPLIT_MEND) $(SPLIT_SCHEDULE) $(SPLIT_REJOIN) $(SPLIT_STOPPED) $(SPLIT_TRAIL) $(GRADE_PATCHED)
	@rm -rf $(SPLIT_SOURCES)
	@mkdir -p $(SPLIT_SOURCES)
	@cp -r $(GRADE_SOURCES)/rtl $(GRADE_SOURCES)/tb $(GRADE_SOURCES)/model $(SPLIT_SOURCES)/
	patch --no-backup-if-mismatch -p1 -d $(SPLIT_SOURCES) < $(SPLIT_PATCH)
	patch --no-backup-if-mismatch -p1 -d $(SPLIT_SOURCES) < $(SPLIT_MEND)
	patch --no-backup-if-mismatch -p1 -d $(SPLIT_SOURCES) < $(SPLIT_SCHEDULE)
	patch --no-backup-if-mismatch -p1 -d $(SPLIT_SOURCES) < $(SPLIT_REJOIN)
	patch --no-backup-if-mismatch -p1 -d $(SPLIT_SOURCES) < $(SPLIT_STOPPED)
	patch --no-backup-if-mismatch -p1 -d $(SPLIT_SOURCES) < $(SPLIT_TRAIL)
	@touch $@

.PHONY: split-sources
split-sources: $(SPLIT_PATCHED)

SPLIT_FLOW_MAKE = $(MAKE) BUILD=$(SPLIT_BUILD) RTL_FILES="$(SPLIT_RTL)" DESIGN_JSON=$(SPLIT_DESIGN) CORE_PERIOD=$(SPLIT_PERIOD) \
                  FLOW_SETTINGS=$(SPLIT_FLOW) SIGNOFF_CONFIG=$(SPLIT_CONFIG) COMMITTED_VIEWS_DIR=views/split \
                  MUTANT_SOURCES=$(SPLIT_SOURCES) TABLES_DIR=doc/generated/split LAYOUT_SOURCES="$(LAYOUT_SOURCES) eco grade split"
SPLIT_MAKE      = $(SPLIT_FLOW_MAKE) HOLD_DB=$(SPLIT_PORTS_DB) HOLD_SPEF=$(SPLIT_PORTS_SPEF) -o $(SPLIT_PORTS_DB)

# The port buffer ECO on the layout after hold repair, and the database that
# the final stage, the views and the checks read. The stage runs in the
# derivative's build folder, with its period and settings.
SPLIT_PORTS_DB   = $(SPLIT_BUILD)/ports/$(DESIGN_NAME).odb
SPLIT_PORTS_SPEF = $(SPLIT_BUILD)/ports/$(DESIGN_NAME).spef
SPLIT_FINAL_DEF  = $(SPLIT_BUILD)/final/$(DESIGN_NAME).def

ifeq ($(BUILD),$(SPLIT_BUILD))
PORTS_DIR        = $(BUILD)/ports
PORTS_START_DB   = $(HOLD_DIR)/$(DESIGN_NAME).odb
PORTS_START_SPEF = $(HOLD_DIR)/$(DESIGN_NAME).spef
PORTS_INPUTS     = $(PORTS_START_DB) $(PORTS_START_SPEF) $(SDC_FILES) flow/setup.tcl flow/report.tcl flow/extract.tcl split/ports.tcl $(TECH_LEF)
PORTS_SETTINGS   = CORE_PERIOD PORT_BUFFER HOLD_MARGIN ROUTE_LAYER_ADJUSTMENTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER FILL_CELLS \
                   SLOW_CAPACITANCE FAST_CAPACITANCE DONT_USE_CELLS TIMING_DERATE THREADS

$(PORTS_DIR)/inputs.md5: $(PORTS_START_DB) FORCE
	$(call update_stamp,$(PORTS_INPUTS),$(PORTS_SETTINGS))

$(PORTS_DIR)/$(DESIGN_NAME).odb: $(PORTS_DIR)/inputs.md5
	@mkdir -p $(PORTS_DIR)
	$(call run_stage,ports,PORTS_START_DB=$(PORTS_START_DB) PORTS_START_SPEF=$(PORTS_START_SPEF) PORTS_DB=$@ \
	    PORTS_DEF=$(PORTS_DIR)/$(DESIGN_NAME).def PORTS_SPEF=$(PORTS_DIR)/$(DESIGN_NAME).spef $(RUN_PNR) split/ports.tcl)
	@grep "^start:\|^PORTS\|^PASS\|^FAIL" $(LOGS)/ports.log

.PHONY: ports
ports: $(PORTS_DIR)/$(DESIGN_NAME).odb

else
$(SPLIT_PORTS_DB): $(SPLIT_PATCHED) FORCE
	$(SPLIT_FLOW_MAKE) ports

$(SPLIT_FINAL_DEF): $(SPLIT_PORTS_DB)
	rm -rf $(SPLIT_BUILD)/final $(SPLIT_BUILD)/images $(SPLIT_BUILD)/checks $(SPLIT_BUILD)/views $(SPLIT_BUILD)/views_check
	$(SPLIT_MAKE) final
endif

.PHONY: split-synth split-floorplan split-place split-cts split-groute split-route split split-test split-views \
        split-views-copy split-checks split-checks-bad split-tables split-signoff split-picture split-flow \
        split-constants split-access-times

split-synth: $(SPLIT_PATCHED)
	$(SPLIT_FLOW_MAKE) synth

split-floorplan: $(SPLIT_PATCHED)
	$(SPLIT_FLOW_MAKE) floorplan

split-place: $(SPLIT_PATCHED)
	$(SPLIT_FLOW_MAKE) place

split-cts: $(SPLIT_PATCHED)
	$(SPLIT_FLOW_MAKE) cts

split-groute: $(SPLIT_PATCHED)
	$(SPLIT_FLOW_MAKE) groute

split-route: $(SPLIT_PATCHED)
	$(SPLIT_FLOW_MAKE) hold

split-ports: $(SPLIT_PORTS_DB)

split: $(SPLIT_FINAL_DEF)
	$(SPLIT_MAKE) final

# every run of the derivative's bench at its period, those of its design
# description and of its second bench, as sign-off runs them
split-test: $(SPLIT_PATCHED)
	$(call split_bench_runs,$(SPLIT_RTL),$(SPLIT_BUILD)/test,)
	@grep -q "^runs: [0-9]* passed, 0 failed" $(SPLIT_BUILD)/test/summary.txt

# hand-off views of release 1.4, committed in views/split
split-views: $(SPLIT_FINAL_DEF)
	$(SPLIT_MAKE) views

split-views-copy: $(SPLIT_FINAL_DEF)
	$(SPLIT_MAKE) views-copy

split-checks: $(SPLIT_FINAL_DEF)
	$(SPLIT_MAKE) -k checks

split-checks-bad: $(SPLIT_FINAL_DEF)
	$(SPLIT_MAKE) -k checks-bad

split-tables: $(SPLIT_FINAL_DEF)
	$(SPLIT_MAKE) tables

split-timing-classes: $(SPLIT_FINAL_DEF)
	$(SPLIT_MAKE) timing-classes

# any rule of the flow in the derivative's build folder, e.g. make split-make-image
split-make-%: $(SPLIT_PATCHED)
	$(SPLIT_MAKE) $*

# The derivative's core period stated alike in its clock, its macro, its
# bench runs and the flow, and its constants as elaborated, which are
# release 1.3's at 7.143 ns
SPLIT_DEFINES := $(shell python3 -c 'import json; print(" ".join(f"{k}={v}" for k, v in \
                 (json.load(open("$(SPLIT_DESIGN)")).get("defines") or {}).items()))')
SPLIT_CONSTANTS_SOURCES = $(SPLIT_SOURCES)/rtl/deskew.v $(SPLIT_SOURCES)/rtl/clock_gate.v tests/deskew/constants_tb.sv

split-constants: $(SPLIT_PATCHED)
	python3 scripts/period_check.py $(SPLIT_DESIGN) $(SPLIT_PERIOD)
	@mkdir -p $(SPLIT_BUILD)/constants
	@$(RUN_SIM) --top constants_tb --seed 1 $(addprefix -D,$(SPLIT_DEFINES)) $(SIM_MODELS) $(SPLIT_CONSTANTS_SOURCES) \
	    > $(SPLIT_BUILD)/constants/split.log 2>&1 || true
	@grep "^deskew constants" $(SPLIT_BUILD)/constants/split.log || echo "FAIL constants: nothing elaborated"
	@grep -q "^deskew constants: $(GRADE_CONSTANTS)$$" $(SPLIT_BUILD)/constants/split.log

# read access of every memory of the releases at the slow corner, at the
# condition that the specification states
ACCESS_SLEW = 0.19
ACCESS_LOAD = 0.008
ACCESS_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
                RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

split-access-times:
	@python3 scripts/access_times.py $(ACCESS_SLEW) $(ACCESS_LOAD) \
	    $(foreach m,$(ACCESS_MACROS),$(KIT_DIR)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)

# the derivative's own checks beyond the flow's
SPLIT_OWN_CHECKS = split-constants split-access-times split-read-lead split-wrappers split-wrappers-bad split-probes \
                   split-probes-bad split-rtl-same split-rtl-same-bad split-mend-base split-schedule-base split-rejoin-base split-stopped-base \
                   split-trail-base split-lead split-lead-bad

# Sign-off of release 1.4: the layout and its views, the command, then every
# own check and broken case, each run even when another fails. Release 1.0's
# layout is the start of the frozen check, which holds the ports against it.
split-signoff: $(SPLIT_PATCHED) $(SPLIT_FINAL_DEF) $(FINAL_DEF)
	$(SPLIT_MAKE) final views-files
	@status=0; \
	signoff run $(SPLIT_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/split || status=1; \
	$(MAKE) -k split-checks || status=1; \
	$(MAKE) -k split-checks-bad || status=1; \
	$(MAKE) -k $(SPLIT_OWN_CHECKS) || status=1; \
	$(MAKE) split-tables || status=1; \
	exit $$status

split-picture: $(SPLIT_FINAL_DEF)
	$(SPLIT_MAKE) final
	cp $(SPLIT_BUILD)/images/$(DESIGN_NAME).final.png doc/layout-1.4.png

# the derivative's flow through global placement, with its gates, equivalence
# and early sign-off, as the releases' flows run on every landing
split-flow: $(SPLIT_PATCHED)
	$(SPLIT_FLOW_MAKE) place
	$(SPLIT_FLOW_MAKE) check-floorplan
	$(SPLIT_FLOW_MAKE) equiv
	$(SPLIT_FLOW_MAKE) early

# the read registers' lead over their memories and the core_clk skew without
# them, on the derivative's routed layout at the slow corner
.PHONY: split-read-lead
split-read-lead: $(SPLIT_PORTS_DB)
	$(SPLIT_MAKE) read-lead

# Each split wrapper against a 512-word memory under random reads, writes
# and idle cycles, most at the halves' edges. The broken cases select the
# half one stage late, one stage early, and with the select toggling between
# reads (run 25's surviving mutant), and the check must fail on each.
WRAPPER_SOURCES = $(SPLIT_SOURCES)/rtl/sram_2p_256x32.v $(SPLIT_SOURCES)/rtl/sram_1p_256x64.v
WRAPPER_DIR     = $(SPLIT_BUILD)/wrappers
SPLIT_SIM_MODELS = $(subst 512x64,256x64,$(subst 2P_512x32,2P_256x32,$(SIM_MODELS)))

.PHONY: split-wrappers split-wrappers-bad
split-wrappers: $(SPLIT_PATCHED)
	@mkdir -p $(WRAPPER_DIR)
	@$(RUN_SIM) --top wrapper_tb --seed 1 $(SPLIT_SIM_MODELS) $(WRAPPER_SOURCES) $(SPLIT_SOURCES)/rtl/sram_2p_512x32.v \
	    $(SPLIT_SOURCES)/rtl/sram_1p_512x64.v tests/split/wrapper_tb.sv > $(WRAPPER_DIR)/wrappers.log 2>&1 || true
	@grep "^PASS wrappers\|^FAIL wrappers\|^ERROR" $(WRAPPER_DIR)/wrappers.log | head -6 || echo "FAIL wrappers: no verdict, see $(WRAPPER_DIR)/wrappers.log"
	@grep -q "^PASS wrappers" $(WRAPPER_DIR)/wrappers.log

split-wrappers-bad: $(SPLIT_PATCHED)
	@for case in late early hold; do \
	    folder=$(WRAPPER_DIR)/bad_$$case; mkdir -p $$folder; \
	    for wrapper in sram_2p_512x32 sram_1p_512x64; do \
	        sed -f tests/cases/split_$${case}_select.sed $(SPLIT_SOURCES)/rtl/$$wrapper.v > $$folder/$$wrapper.v; \
	        if cmp -s $(SPLIT_SOURCES)/rtl/$$wrapper.v $$folder/$$wrapper.v; then \
	            echo "$@: the $$case case changed nothing in $$wrapper.v"; exit 1; \
	        fi; \
	    done; \
	    log=$$folder/wrappers.log; \
	    $(RUN_SIM) --top wrapper_tb --seed 1 $(SPLIT_SIM_MODELS) $(WRAPPER_SOURCES) $$folder/sram_2p_512x32.v \
	        $$folder/sram_1p_512x64.v tests/split/wrapper_tb.sv > $$log 2>&1 || true; \
	    grep "^FAIL" $$log || true; \
	    if grep -q "^FAIL wrappers" $$log && grep -q "tile bank read" $$log && grep -q "limits table read" $$log; then \
	        echo "$@: the $$case select rejected as expected"; \
	    else \
	        echo "$@: the check did not reject the $$case select, see $$log"; exit 1; \
	    fi; \
	done

# Every run of the derivative's bench with its probes bound inside the RTL: a
# shadow memory of each tile bank and of the limits table at its wrapper, the
# update pairs of the split banks, the limits fetch at latency 1 and the
# refusal count at the core reset. Sign-off's bench may not reach inside the
# design, so these run here. A run passes only with every probe bound, and
# the broken case, the half select one stage late, must fail the shadows.
SPLIT_PROBES     = $(SPLIT_SOURCES)/tb/kangtega_mpm_probes.sv
SPLIT_PROBES_DIR = $(SPLIT_BUILD)/probes

define split_bench_runs
	@mkdir -p $(2)
	@rtl="$(1)"; bench="$$(DESIGN_JSON=$(SPLIT_DESIGN) python3 -c 'import json; d = json.load(open("$(SPLIT_DESIGN)")); \
	    print(" ".join(d["bench"]["files"]))')"; \
	passed=0; failed=0; \
	while read -r args; do \
	    log=$(2)/$$(echo "$$args" | tr -c 'A-Za-z0-9=\n' '_').log; \
	    if $(RUN_SIM) --top kangtega_mpm_tb --seed 1 $(addprefix -D,$(SPLIT_DEFINES)) $(SPLIT_SIM_MODELS) $$rtl \
	           $(3) $$bench $$args > $$log 2>&1 \
	       && tail -1 $$log | grep -q "BENCH PASS" && { [ -z "$(3)" ] || ! grep -q "^NOTE: no RTL probe is bound" $$log; }; then \
	        passed=$$((passed + 1)); echo "pass $$args"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL $$args ($$log)"; \
	    fi; \
	done < <(python3 -c 'import json, tomllib; runs = json.load(open("$(SPLIT_DESIGN)"))["bench"]["plusargs"]; \
	    runs += [run for extra in tomllib.load(open("$(SPLIT_CONFIG)", "rb")).get("extra_bench", []) for run in extra["plusargs"]]; \
	    print("\n".join(runs))'); \
	echo "runs: $$passed passed, $$failed failed" | tee $(2)/summary.txt
endef

# The runs of deskew's lead after a lost catch-up on the deskew before the
# mend, release 1.3's, where each must fail with the tags early
SPLIT_LEAD_BASE = $(SPLIT_BUILD)/lead_base

.PHONY: split-mend-base
split-mend-base: $(SPLIT_PATCHED)
	@mkdir -p $(SPLIT_LEAD_BASE)
	@bench="$$(python3 -c 'import json; print(" ".join(json.load(open("$(SPLIT_DESIGN)"))["bench"]["files"]))')"; \
	status=0; count=0; \
	while read -r args; do \
	    log=$(SPLIT_LEAD_BASE)/$$(echo "$$args" | tr -c 'A-Za-z0-9=\n' '_').log; \
	    $(RUN_SIM) --top kangtega_mpm_tb --seed 1 $(addprefix -D,$(SPLIT_DEFINES)) $(SPLIT_SIM_MODELS) \
	        $(filter-out %/deskew.v,$(SPLIT_RTL)) $(GRADE_SOURCES)/rtl/deskew.v $$bench $$args > $$log 2>&1 || true; \
	    count=$$((count + 1)); \
	    if ! tail -1 $$log | grep -q "BENCH PASS" && grep -q "tags [0-9]* sets early against the pairing" $$log; then \
	        echo "rejected as expected: $$args, $$(grep -o 'tag slips after the losses.*' $$log)"; \
	    else \
	        echo "FAIL $@: $$args was not rejected for early tags, see $$log"; status=1; \
	    fi; \
	done < <(python3 -c 'import tomllib; runs = [run for extra in tomllib.load(open("$(SPLIT_CONFIG)", "rb"))["extra_bench"] \
	    for run in extra["plusargs"] if "catch_up_phases +seed" in run and "variation=" not in run]; print("\n".join(runs))'); \
	[ $$count -gt 0 ] || { echo "FAIL $@: no catch_up_phases run listed"; status=1; }; \
	exit $$status

# The runs of the three variations of a lost catch-up on deskew before its
# schedule lag, as the slip-count mend left it, where each must fail with the
# tags off
SPLIT_SCHEDULE_BASE = $(SPLIT_BUILD)/schedule_base

.PHONY: split-schedule-base
split-schedule-base: $(SPLIT_PATCHED)
	@rm -rf $(SPLIT_SCHEDULE_BASE)/sources
	@mkdir -p $(SPLIT_SCHEDULE_BASE)/sources
	@cp -r $(SPLIT_SOURCES)/rtl $(SPLIT_SOURCES)/tb $(SPLIT_SCHEDULE_BASE)/sources/
	@patch --quiet -R --no-backup-if-mismatch -p1 -d $(SPLIT_SCHEDULE_BASE)/sources < $(SPLIT_TRAIL)
	@patch --quiet -R --no-backup-if-mismatch -p1 -d $(SPLIT_SCHEDULE_BASE)/sources < $(SPLIT_STOPPED)
	@patch --quiet -R --no-backup-if-mismatch -p1 -d $(SPLIT_SCHEDULE_BASE)/sources < $(SPLIT_REJOIN)
	@patch --quiet -R --no-backup-if-mismatch -p1 -d $(SPLIT_SCHEDULE_BASE)/sources < $(SPLIT_SCHEDULE)
	@bench="$$(python3 -c 'import json; print(" ".join(json.load(open("$(SPLIT_DESIGN)"))["bench"]["files"]))')"; \
	status=0; count=0; \
	while read -r args; do \
	    log=$(SPLIT_SCHEDULE_BASE)/$$(echo "$$args" | tr -c 'A-Za-z0-9=.\n' '_').log; \
	    $(RUN_SIM) --top kangtega_mpm_tb --seed 1 $(addprefix -D,$(SPLIT_DEFINES)) $(SPLIT_SIM_MODELS) \
	        $(filter-out %/deskew.v,$(SPLIT_RTL)) $(SPLIT_SCHEDULE_BASE)/sources/rtl/deskew.v $$bench $$args > $$log 2>&1 || true; \
	    count=$$((count + 1)); \
	    if ! tail -1 $$log | grep -q "BENCH PASS" && grep -q "tags [0-9]* sets [a-z]* against the pairing" $$log; then \
	        echo "rejected as expected: $$args, $$(grep -o 'tag slips after the losses.*' $$log)"; \
	    else \
	        echo "FAIL $@: $$args was not rejected for tags off, see $$log"; status=1; \
	    fi; \
	done < <(python3 -c 'import tomllib; runs = [run for extra in tomllib.load(open("$(SPLIT_CONFIG)", "rb"))["extra_bench"] \
	    for run in extra["plusargs"] if "catch_up_phases +seed" in run and "variation=" in run]; print("\n".join(runs))'); \
	[ $$count -gt 0 ] || { echo "FAIL $@: no run of a variation listed"; status=1; }; \
	exit $$status

# The runs of a long absence and of a first join on deskew with the schedule
# lag alone, where each must fail with the tags off
SPLIT_REJOIN_BASE = $(SPLIT_BUILD)/rejoin_base

.PHONY: split-rejoin-base
split-rejoin-base: $(SPLIT_PATCHED)
	@rm -rf $(SPLIT_REJOIN_BASE)/sources
	@mkdir -p $(SPLIT_REJOIN_BASE)/sources
	@cp -r $(SPLIT_SOURCES)/rtl $(SPLIT_SOURCES)/tb $(SPLIT_REJOIN_BASE)/sources/
	@patch --quiet -R --no-backup-if-mismatch -p1 -d $(SPLIT_REJOIN_BASE)/sources < $(SPLIT_TRAIL)
	@patch --quiet -R --no-backup-if-mismatch -p1 -d $(SPLIT_REJOIN_BASE)/sources < $(SPLIT_STOPPED)
	@patch --quiet -R --no-backup-if-mismatch -p1 -d $(SPLIT_REJOIN_BASE)/sources < $(SPLIT_REJOIN)
	@bench="$$(python3 -c 'import json; print(" ".join(json.load(open("$(SPLIT_DESIGN)"))["bench"]["files"]))')"; \
	status=0; count=0; \
	while read -r args; do \
	    log=$(SPLIT_REJOIN_BASE)/$$(echo "$$args" | tr -c 'A-Za-z0-9=.\n' '_').log; \
	    $(RUN_SIM) --top kangtega_mpm_tb --seed 1 $(addprefix -D,$(SPLIT_DEFINES)) $(SPLIT_SIM_MODELS) \
	        $(filter-out %/deskew.v,$(SPLIT_RTL)) $(SPLIT_REJOIN_BASE)/sources/rtl/deskew.v $$bench $$args > $$log 2>&1 || true; \
	    count=$$((count + 1)); \
	    if ! tail -1 $$log | grep -q "BENCH PASS" && grep -q "tags [0-9]* sets [a-z]* against the pairing" $$log; then \
	        echo "rejected as expected: $$args, $$(grep -o 'tag slips after the losses.*' $$log)"; \
	    else \
	        echo "FAIL $@: $$args was not rejected for tags off, see $$log"; status=1; \
	    fi; \
	done < <(python3 -c 'import tomllib; runs = [run for extra in tomllib.load(open("$(SPLIT_CONFIG)", "rb"))["extra_bench"] \
	    for run in extra["plusargs"] if ("+away=" in run or "+first" in run) and "+gone=" not in run]; print("\n".join(runs))'); \
	[ $$count -gt 0 ] || { echo "FAIL $@: no run of a long absence or a first join listed"; status=1; }; \
	exit $$status

# The runs of a rejoin and of a first join after another lane stopped for
# good, on deskew with the lead hold alone, where each must fail with the tags
# off
SPLIT_STOPPED_BASE = $(SPLIT_BUILD)/stopped_base

.PHONY: split-stopped-base
split-stopped-base: $(SPLIT_PATCHED)
	@rm -rf $(SPLIT_STOPPED_BASE)/sources
	@mkdir -p $(SPLIT_STOPPED_BASE)/sources
	@cp -r $(SPLIT_SOURCES)/rtl $(SPLIT_SOURCES)/tb $(SPLIT_STOPPED_BASE)/sources/
	@patch --quiet -R --no-backup-if-mismatch -p1 -d $(SPLIT_STOPPED_BASE)/sources < $(SPLIT_TRAIL)
	@patch --quiet -R --no-backup-if-mismatch -p1 -d $(SPLIT_STOPPED_BASE)/sources < $(SPLIT_STOPPED)
	@bench="$$(python3 -c 'import json; print(" ".join(json.load(open("$(SPLIT_DESIGN)"))["bench"]["files"]))')"; \
	status=0; count=0; \
	while read -r args; do \
	    log=$(SPLIT_STOPPED_BASE)/$$(echo "$$args" | tr -c 'A-Za-z0-9=.\n' '_').log; \
	    $(RUN_SIM) --top kangtega_mpm_tb --seed 1 $(addprefix -D,$(SPLIT_DEFINES)) $(SPLIT_SIM_MODELS) \
	        $(filter-out %/deskew.v,$(SPLIT_RTL)) $(SPLIT_STOPPED_BASE)/sources/rtl/deskew.v $$bench $$args > $$log 2>&1 || true; \
	    count=$$((count + 1)); \
	    if ! tail -1 $$log | grep -q "BENCH PASS" && grep -q "tags [0-9]* sets [a-z]* against the pairing" $$log; then \
	        echo "rejected as expected: $$args, $$(grep -o 'tag slips after the losses.*' $$log)"; \
	    else \
	        echo "FAIL $@: $$args was not rejected for tags off, see $$log"; status=1; \
	    fi; \
	done < <(python3 -c 'import tomllib; runs = [run for extra in tomllib.load(open("$(SPLIT_CONFIG)", "rb"))["extra_bench"] \
	    for run in extra["plusargs"] if "catch_up_phases +gone=" in run]; print("\n".join(runs))'); \
	[ $$count -gt 0 ] || { echo "FAIL $@: no run with a stopped lane listed"; status=1; }; \
	exit $$status

# The runs of a rejoin after the joining lane left behind a lane whose marker
# had bad parity and that then stopped for good, on deskew as the
# stopped-lane mend left it, where each must fail with the tags off
SPLIT_TRAIL_BASE = $(SPLIT_BUILD)/trail_base

.PHONY: split-trail-base
split-trail-base: $(SPLIT_PATCHED)
	@rm -rf $(SPLIT_TRAIL_BASE)/sources
	@mkdir -p $(SPLIT_TRAIL_BASE)/sources
	@cp -r $(SPLIT_SOURCES)/rtl $(SPLIT_SOURCES)/tb $(SPLIT_TRAIL_BASE)/sources/
	@patch --quiet -R --no-backup-if-mismatch -p1 -d $(SPLIT_TRAIL_BASE)/sources < $(SPLIT_TRAIL)
	@bench="$$(python3 -c 'import json; print(" ".join(json.load(open("$(SPLIT_DESIGN)"))["bench"]["files"]))')"; \
	status=0; count=0; \
	while read -r args; do \
	    log=$(SPLIT_TRAIL_BASE)/$$(echo "$$args" | tr -c 'A-Za-z0-9=.\n' '_').log; \
	    $(RUN_SIM) --top kangtega_mpm_tb --seed 1 $(addprefix -D,$(SPLIT_DEFINES)) $(SPLIT_SIM_MODELS) \
	        $(filter-out %/deskew.v,$(SPLIT_RTL)) $(SPLIT_TRAIL_BASE)/sources/rtl/deskew.v $$bench $$args > $$log 2>&1 || true; \
	    count=$$((count + 1)); \
	    if ! tail -1 $$log | grep -q "BENCH PASS" && grep -q "^ERROR .* tags [0-9]* sets [a-z]* against the pairing" $$log; then \
	        echo "rejected as expected: $$args, $$(grep -o 'tag slips after the losses.*' $$log)"; \
	    else \
	        echo "FAIL $@: $$args was not rejected for tags off, see $$log"; status=1; \
	    fi; \
	done < <(python3 -c 'import tomllib; runs = [run for extra in tomllib.load(open("$(SPLIT_CONFIG)", "rb"))["extra_bench"] \
	    for run in extra["plusargs"] if "catch_up_phases +bad_marker" in run]; print("\n".join(runs))'); \
	[ $$count -gt 0 ] || { echo "FAIL $@: no run with a bad marker listed"; status=1; }; \
	exit $$status

.PHONY: split-probes split-probes-bad
split-probes: $(SPLIT_PATCHED)
	$(call split_bench_runs,$(SPLIT_RTL),$(SPLIT_PROBES_DIR),$(SPLIT_PROBES))
	@grep -q "^runs: [0-9]* passed, 0 failed" $(SPLIT_PROBES_DIR)/summary.txt

split-probes-bad: $(SPLIT_PATCHED)
	@mkdir -p $(SPLIT_PROBES_DIR)/bad
	@sed -f tests/cases/split_late_select.sed $(SPLIT_SOURCES)/rtl/sram_2p_512x32.v > $(SPLIT_PROBES_DIR)/bad/sram_2p_512x32.v
	$(call split_bench_runs,$(filter-out %/sram_2p_512x32.v,$(SPLIT_RTL)) $(SPLIT_PROBES_DIR)/bad/sram_2p_512x32.v,$(SPLIT_PROBES_DIR)/bad,$(SPLIT_PROBES))
	@status=1; \
	for log in $(SPLIT_PROBES_DIR)/bad/*test=*.log; do \
	    grep -q "bank .* read at address .* gives" $$log || status=0; \
	done; \
	if [ $$status -eq 1 ]; then echo "$@: every run rejected the late select at a shadow"; \
	else echo "$@: a run missed the late select at the shadows, see $(SPLIT_PROBES_DIR)/bad"; exit 1; fi

# Outside the memory wrappers and deskew, which the mend changes, the
# derivative's RTL is release 1.3's, file for file. The broken case changes
# one line of image_accumulator.v and must fail.
SPLIT_WRAPPERS = sram_2p_512x32.v sram_1p_512x64.v sram_2p_256x32.v sram_1p_256x64.v

define split_rtl_same
	diff -r -q $(addprefix --exclude=,$(SPLIT_WRAPPERS) deskew.v) $(GRADE_SOURCES)/rtl $(1)
endef

.PHONY: split-rtl-same split-rtl-same-bad
split-rtl-same: $(SPLIT_PATCHED)
	@$(call split_rtl_same,$(SPLIT_SOURCES)/rtl) && echo "PASS RTL: release 1.3's outside the four memory wrappers and deskew"

split-rtl-same-bad: $(SPLIT_PATCHED)
	@rm -rf $(SPLIT_BUILD)/rtl_bad && cp -r $(SPLIT_SOURCES)/rtl $(SPLIT_BUILD)/rtl_bad
	@sed -i 's/{fetch_bank, fetch_pixel}/{fetch_bank, 1'"'"'b0, fetch_pixel[7:0]}/' $(SPLIT_BUILD)/rtl_bad/image_accumulator.v
	@if $(call split_rtl_same,$(SPLIT_BUILD)/rtl_bad) > $(SPLIT_BUILD)/rtl_bad.log 2>&1; then \
	    echo "$@: the check took a changed image_accumulator.v"; exit 1; \
	else \
	    cat $(SPLIT_BUILD)/rtl_bad.log; echo "$@: rejected as expected"; \
	fi
