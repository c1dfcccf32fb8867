# Release 1.7, the power recovery of release 1.6: release 1.6's RTL with
# clock gates of its own, laid out anew in release 1.0's outline and pins,
# with release 1.5's spare groups on the routed layout and their flops behind
# a gate of each group
POWER_NAME    = $(DESIGN_NAME)_power
POWER_BUILD   = build/$(POWER_NAME)
POWER_DESIGN  = power/design.json
POWER_CONFIG  = signoff/$(POWER_NAME).toml
POWER_FLOW    = power/config.mk
POWER_PATCH   = power/release-1.7.patch
POWER_MEND    = power/mend.patch
POWER_SCHEDULE = power/schedule.patch
POWER_REJOIN  = power/rejoin.patch
POWER_STOPPED = power/stopped.patch
POWER_TRAIL   = power/trail.patch
POWER_GATED   = $(POWER_BUILD)/gated
POWER_SOURCES = $(POWER_BUILD)/sources
POWER_RTL     = $(addprefix $(POWER_SOURCES)/,$(RTL_FILES))

# release 1.6's RTL, bench and model with the clock gates applied after
# release 1.6's change, then the mend of deskew's slip count and of the tile
# start on a pair still flushing, deskew's schedule lag, the lag's hold of a
# departed lane's lead and the lead of a first join, the refusal's own lead
# of the joining lane without the leads of lanes still away, and each lane's
# trail from the earliest lane's marker word whatever its parity
POWER_GATED_PATCHED = $(POWER_GATED)/patched
POWER_PATCHED       = $(POWER_SOURCES)/patched

$(POWER_GATED_PATCHED): $(POWER_PATCH) $(METAL_PATCHED)
	@rm -rf $(POWER_GATED)
	@mkdir -p $(POWER_GATED)
	@cp -r $(METAL_SOURCES)/rtl $(METAL_SOURCES)/tb $(METAL_SOURCES)/model $(POWER_GATED)/
	patch --no-backup-if-mismatch -p1 -d $(POWER_GATED) < $(POWER_PATCH)
	@touch $@

$(POWER_PATCHED): $(POWER_MEND) $(POWER_SCHEDULE) $(POWER_REJOIN) $(POWER_STOPPED) $(POWER_TRAIL) $(POWER_GATED_PATCHED)
	@rm -rf $(POWER_SOURCES)
	@mkdir -p $(POWER_SOURCES)
	@cp -r $(POWER_GATED)/rtl $(POWER_GATED)/tb $(POWER_GATED)/model $(POWER_SOURCES)/
	patch --no-backup-if-mismatch -p1 -d $(POWER_SOURCES) < $(POWER_MEND)
	patch --no-backup-if-mismatch -p1 -d $(POWER_SOURCES) < $(POWER_SCHEDULE)
	patch --no-backup-if-mismatch -p1 -d $(POWER_SOURCES) < $(POWER_REJOIN)
	patch --no-backup-if-mismatch -p1 -d $(POWER_SOURCES) < $(POWER_STOPPED)
	patch --no-backup-if-mismatch -p1 -d $(POWER_SOURCES) < $(POWER_TRAIL)
	@touch $@

.PHONY: power-sources
power-sources: $(POWER_PATCHED)

# the spare groups on the routed layout, and the database that the final
# stage, the views and the checks read
POWER_SPARE_DIR    = $(POWER_BUILD)/spare
POWER_SPARE_DB     = $(POWER_SPARE_DIR)/$(DESIGN_NAME).odb
POWER_SPARE_DEF    = $(POWER_SPARE_DIR)/$(DESIGN_NAME).def
POWER_SPARE_SPEF   = $(POWER_SPARE_DIR)/$(DESIGN_NAME).spef
POWER_SPARE_CHAINS = $(POWER_SPARE_DIR)/chains.rpt
POWER_HOLD_DB      = $(POWER_BUILD)/hold/$(DESIGN_NAME).odb
POWER_HOLD_SPEF    = $(POWER_BUILD)/hold/$(DESIGN_NAME).spef
POWER_PLACE_LOG    = $(POWER_BUILD)/logs/place.log

POWER_FLOW_MAKE = $(MAKE) BUILD=$(POWER_BUILD) RTL_FILES="$(POWER_RTL)" DESIGN_JSON=$(POWER_DESIGN) FLOW_SETTINGS=$(POWER_FLOW) \
                  SIGNOFF_CONFIG=$(POWER_CONFIG) COMMITTED_VIEWS_DIR=views/power MUTANT_SOURCES=$(POWER_SOURCES) \
                  TABLES_DIR=doc/generated/power \
                  MUTANT_CASES="tests/cases/power_mutant_deskew_set_sample_always.patch tests/cases/power_mutant_deskew_marker_held_reset.patch" \
                  MUTANT_BAD=tests/cases/power_mutant_deskew_set_sample_never.patch
POWER_MAKE      = $(POWER_FLOW_MAKE) HOLD_DB=$(POWER_TRIM_DB) HOLD_SPEF=$(POWER_TRIM_SPEF) \
                  SCAN_CHAIN_REPORT=$(POWER_SPARE_CHAINS) LAYOUT_SOURCES="$(LAYOUT_SOURCES) eco metal spare power" \
                  SPARE_CLOCK_GATE=$(POWER_SPARE_GATE) -o $(POWER_TRIM_DB)

# every spare group's flops behind a clock gate of the group's own
POWER_SPARE_GATE = sg13g2_slgcp_1

.PHONY: power-synth power-place power-cts power-groute power-route power-hold power-spare power power-views \
        power-views-copy power-checks power-checks-bad power-tables power-signoff power-picture power-flow \
        power-groups power-groups-bad power-test

power-synth: $(POWER_PATCHED)
	$(POWER_FLOW_MAKE) synth

power-place: $(POWER_PATCHED)
	$(POWER_FLOW_MAKE) place

power-cts: $(POWER_PATCHED)
	$(POWER_FLOW_MAKE) cts

power-groute: $(POWER_PATCHED)
	$(POWER_FLOW_MAKE) groute

power-route: $(POWER_PATCHED)
	$(POWER_FLOW_MAKE) route

power-hold: $(POWER_PATCHED)
	$(POWER_FLOW_MAKE) hold

# Sizing recovery on the routed layout, with hold repaired again where it
# cost hold, and only the changed nets routed again. Every path with slack
# may give it up for power, down to RECOVER_SETUP_MARGIN (ns) at the slow
# corner. The repair times its resized cells on the old wires, and the first
# run read 16 ps less once they were routed and extracted, so the stage takes
# RECOVER_SETUP_LOSS of that.
export RECOVER_PERCENT      = 100
export RECOVER_SETUP_MARGIN = 0.5
export RECOVER_SETUP_LOSS   = 0.05

# the buffer that the stage puts between an input port and logic
export PORT_BUFFER = sg13g2_buf_2

POWER_RECOVER_DIR      = $(POWER_BUILD)/recover
POWER_RECOVER_DB       = $(POWER_RECOVER_DIR)/$(DESIGN_NAME).odb
POWER_RECOVER_SPEF     = $(POWER_RECOVER_DIR)/$(DESIGN_NAME).spef
POWER_RECOVER_INPUTS   = $(POWER_HOLD_DB) $(POWER_HOLD_SPEF) $(SDC_FILES) flow/setup.tcl flow/report.tcl flow/extract.tcl \
                         flow/recover.tcl $(TECH_LEF)
POWER_RECOVER_SETTINGS = RECOVER_PERCENT RECOVER_SETUP_MARGIN RECOVER_SETUP_LOSS PORT_BUFFER HOLD_MARGIN HOLD_ROUNDS HOLD_REPAIR_OPTIONS \
                         ROUTE_LAYER_ADJUSTMENTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER FILL_CELLS SLOW_CAPACITANCE \
                         FAST_CAPACITANCE DONT_USE_CELLS TIMING_DERATE THREADS

$(POWER_RECOVER_DIR)/inputs.md5: power-hold FORCE
	$(call update_stamp,$(POWER_RECOVER_INPUTS),$(POWER_RECOVER_SETTINGS))

$(POWER_RECOVER_DB): $(POWER_RECOVER_DIR)/inputs.md5
	@mkdir -p $(POWER_RECOVER_DIR) $(POWER_BUILD)/logs $(POWER_BUILD)/reports
	@start=$$(date +%s); \
	RECOVER_START_DB=$(POWER_HOLD_DB) RECOVER_START_SPEF=$(POWER_HOLD_SPEF) RECOVER_DB=$(POWER_RECOVER_DB) \
	RECOVER_DEF=$(POWER_RECOVER_DIR)/$(DESIGN_NAME).def RECOVER_SPEF=$(POWER_RECOVER_SPEF) REPORTS=$(POWER_BUILD)/reports \
	    $(RUN_PNR) flow/recover.tcl > $(POWER_BUILD)/logs/recover.log 2>&1 || { tail -30 $(POWER_BUILD)/logs/recover.log; exit 1; }; \
	echo "recover: $$(( $$(date +%s) - start )) s" | tee -a $(POWER_BUILD)/logs/times.txt
	@grep "^start:\|^recovery\|^recovered:\|^PASS\|^FAIL" $(POWER_BUILD)/logs/recover.log

.PHONY: power-recover
power-recover: $(POWER_RECOVER_DB)

# the spare stage of release 1.5 on release 1.7's recovered layout
POWER_SPARE_INPUTS   = $(POWER_RECOVER_DB) $(POWER_RECOVER_SPEF) $(POWER_PLACE_LOG) $(SDC_FILES) flow/setup.tcl \
                       flow/report.tcl flow/extract.tcl spare/spare.tcl $(TECH_LEF)
POWER_SPARE_SETTINGS = $(SPARE_SETTINGS) POWER_SPARE_GATE

$(POWER_SPARE_DIR)/inputs.md5: $(POWER_RECOVER_DB) FORCE
	$(call update_stamp,$(POWER_SPARE_INPUTS),$(POWER_SPARE_SETTINGS))

$(POWER_SPARE_DB): $(POWER_SPARE_DIR)/inputs.md5
	@mkdir -p $(POWER_SPARE_DIR) $(POWER_BUILD)/logs $(POWER_BUILD)/reports
	@start=$$(date +%s); \
	SPARE_START_DB=$(POWER_RECOVER_DB) SPARE_START_SPEF=$(POWER_RECOVER_SPEF) SPARE_CHAIN_START=$(POWER_PLACE_LOG) \
	SPARE_CLOCK_GATE=$(POWER_SPARE_GATE) SPARE_DB=$(POWER_SPARE_DB) SPARE_DEF=$(POWER_SPARE_DEF) \
	SPARE_SPEF=$(POWER_SPARE_SPEF) SPARE_CHAIN_REPORT=$(POWER_SPARE_CHAINS) REPORTS=$(POWER_BUILD)/reports \
	    $(RUN_PNR) spare/spare.tcl > $(POWER_BUILD)/logs/spare.log 2>&1 || { tail -30 $(POWER_BUILD)/logs/spare.log; exit 1; }; \
	echo "spare: $$(( $$(date +%s) - start )) s" | tee -a $(POWER_BUILD)/logs/times.txt
	@grep "^SPARE: [0-9]\|^SPARE: a group\|^SPARE routed\|^SPARE repair\|^start:\|^PASS\|^FAIL" $(POWER_BUILD)/logs/spare.log

power-spare: $(POWER_SPARE_DB)

# An ECO on the spare stage's routed layout takes out the clock buffers that
# the tree put under spare groups' gates and that drive nothing once the
# stage hangs the flops on the gates (power/trim.tcl, DR-115).
POWER_TRIM_DIR      = $(POWER_BUILD)/trim
POWER_TRIM_DB       = $(POWER_TRIM_DIR)/$(DESIGN_NAME).odb
POWER_TRIM_DEF      = $(POWER_TRIM_DIR)/$(DESIGN_NAME).def
POWER_TRIM_SPEF     = $(POWER_TRIM_DIR)/$(DESIGN_NAME).spef
POWER_TRIM_INPUTS   = $(POWER_SPARE_DB) $(POWER_SPARE_SPEF) $(SDC_FILES) flow/setup.tcl flow/report.tcl flow/extract.tcl \
                      power/trim.tcl $(TECH_LEF)
POWER_TRIM_SETTINGS = HOLD_MARGIN ROUTE_LAYER_ADJUSTMENTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER FILL_CELLS SLOW_CAPACITANCE \
                      FAST_CAPACITANCE DONT_USE_CELLS TIMING_DERATE THREADS

$(POWER_TRIM_DIR)/inputs.md5: $(POWER_SPARE_DB) FORCE
	$(call update_stamp,$(POWER_TRIM_INPUTS),$(POWER_TRIM_SETTINGS))

$(POWER_TRIM_DB): $(POWER_TRIM_DIR)/inputs.md5
	@mkdir -p $(POWER_TRIM_DIR) $(POWER_BUILD)/logs $(POWER_BUILD)/reports
	@start=$$(date +%s); \
	TRIM_START_DB=$(POWER_SPARE_DB) TRIM_START_SPEF=$(POWER_SPARE_SPEF) TRIM_DB=$(POWER_TRIM_DB) TRIM_DEF=$(POWER_TRIM_DEF) \
	TRIM_SPEF=$(POWER_TRIM_SPEF) REPORTS=$(POWER_BUILD)/reports \
	    $(RUN_PNR) power/trim.tcl > $(POWER_BUILD)/logs/trim.log 2>&1 || { tail -30 $(POWER_BUILD)/logs/trim.log; exit 1; }; \
	echo "trim: $$(( $$(date +%s) - start )) s" | tee -a $(POWER_BUILD)/logs/times.txt
	@grep "^start:\|^TRIM\|^PASS\|^FAIL" $(POWER_BUILD)/logs/trim.log

.PHONY: power-trim
power-trim: $(POWER_TRIM_DB)

# database, netlist, DEF, GDS and picture of release 1.7
POWER_FINAL_DEF = $(POWER_BUILD)/final/$(DESIGN_NAME).def
POWER_FINAL_NETLIST = $(POWER_BUILD)/final/$(DESIGN_NAME).v

$(POWER_FINAL_DEF): $(POWER_TRIM_DB)
	rm -rf $(POWER_BUILD)/final $(POWER_BUILD)/images $(POWER_BUILD)/checks $(POWER_BUILD)/views $(POWER_BUILD)/views_check
	$(POWER_MAKE) final

power: $(POWER_FINAL_DEF)

power-views: $(POWER_FINAL_DEF)
	$(POWER_MAKE) views

power-views-copy: $(POWER_FINAL_DEF)
	$(POWER_MAKE) views-copy

# every own check on the release 1.7 layout, and the broken cases
POWER_CHECKS_BAD = crossings-bad check-gray-bad check-clocks-bad check-utilization-bad check-scan-bad \
                   check-xcheck-bad check-xcheck-routed-bad check-latency-bad mutant-proofs-bad views-bad

power-checks: $(POWER_FINAL_DEF)
	$(POWER_MAKE) -k checks
	$(MAKE) power-groups

power-checks-bad: $(POWER_FINAL_DEF)
	$(POWER_MAKE) -k $(POWER_CHECKS_BAD)
	$(MAKE) power-groups-bad

power-tables: $(POWER_FINAL_DEF)
	$(POWER_MAKE) tables

# the spare groups, each with its clock gate, and the same layout checked
# for gates of another cell, which the check must reject
POWER_GROUPS_DIR = $(POWER_BUILD)/groups

power-groups: $(POWER_FINAL_DEF)
	@mkdir -p $(POWER_GROUPS_DIR)
	@GROUPS_DEF=$(POWER_FINAL_DEF) GROUPS_REPORT=$(POWER_GROUPS_DIR)/groups.rpt SPARE_CLOCK_GATE=$(POWER_SPARE_GATE) \
	    $(RUN_PNR) scripts/spare_groups.tcl > $(POWER_GROUPS_DIR)/groups.log 2>&1 || status=$$?; \
	grep "^PASS\|^FAIL" $(POWER_GROUPS_DIR)/groups.log; \
	! grep -q "^FAIL" $(POWER_GROUPS_DIR)/groups.log && grep -q "^PASS gates:" $(POWER_GROUPS_DIR)/groups.log

power-groups-bad: $(POWER_FINAL_DEF)
	@mkdir -p $(POWER_GROUPS_DIR)
	@GROUPS_DEF=$(POWER_FINAL_DEF) GROUPS_REPORT=$(POWER_GROUPS_DIR)/broken.rpt SPARE_CLOCK_GATE=sg13g2_lgcp_1 \
	    $(RUN_PNR) scripts/spare_groups.tcl > $(POWER_GROUPS_DIR)/broken.log 2>&1 && status=0 || status=$$?; \
	grep "^FAIL" $(POWER_GROUPS_DIR)/broken.log || true; \
	$(call expect_failure,$(POWER_GROUPS_DIR)/broken.log,"^FAIL gates: ")

# Sign-off of release 1.7: the layout and its views, the command, then every
# own check and broken case, each run even when another fails. Release 1.6's
# layout is the start of the frozen check, which holds the pins and outline.
POWER_OWN_CHECKS = power-duty power-duty-bad power-proofs power-proofs-bad power-lef power-lef-bad power-counter \
                   power-counter-bad power-mend-base power-schedule-base power-rejoin-base power-stopped-base power-trail-base \
                   power-lead power-lead-bad

power-signoff: $(POWER_PATCHED) $(POWER_FINAL_DEF) $(METAL_FINAL_DEF)
	$(POWER_MAKE) views-files
	@status=0; \
	signoff run $(POWER_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/power || status=1; \
	$(MAKE) -k power-checks || status=1; \
	$(MAKE) -k power-checks-bad || status=1; \
	$(MAKE) -k $(POWER_OWN_CHECKS) || status=1; \
	$(MAKE) power-tables || status=1; \
	$(MAKE) power-breakdown || status=1; \
	exit $$status

# the README's picture of release 1.7
power-picture: $(POWER_FINAL_DEF)
	$(POWER_MAKE) final
	cp $(POWER_BUILD)/images/$(DESIGN_NAME).final.png doc/layout-1.7.png

# every run of the bench on release 1.7's RTL
power-test: $(POWER_PATCHED)
	$(POWER_FLOW_MAKE) test

# The extra runs of release 1.7's sign-off bench, and the mend's runs on the
# RTL before the mend, where each must fail: the catch-up runs with the tags
# late and the tile run with a tile never flushed
POWER_EXTRA_DIR = $(POWER_BUILD)/extra
POWER_BASE_DIR  = $(POWER_BUILD)/mend_base
POWER_BENCH     = $(POWER_SOURCES)/model/kangtega_model_pkg.sv $(POWER_SOURCES)/tb/kangtega_mpm_tb.sv
POWER_EXTRA_RUNS = python3 -c 'import tomllib; print("\n".join(run for extra in tomllib.load(open("power/bench.toml", "rb"))["extra_bench"] \
                   for run in extra["plusargs"]))'

define power_runs
	@mkdir -p $(2)
	@status=0; count=0; \
	while read -r args; do \
	    log=$(2)/$$(echo "$$args" | tr -c 'A-Za-z0-9=.\n' '_').log; \
	    $(RUN_SIM) --top kangtega_mpm_tb --seed 1 $(SIM_MODELS) $(1) $(POWER_BENCH) $$args > $$log 2>&1 || true; \
	    count=$$((count + 1)); \
	    $(3); \
	done < <($(POWER_EXTRA_RUNS) | grep -e "$(4)"); \
	[ $$count -gt 0 ] || { echo "FAIL $@: no run listed"; status=1; }; \
	exit $$status
endef

power_pass = if tail -1 $$log | grep -q "BENCH PASS"; then echo "pass $$args"; else echo "FAIL $$args, see $$log"; status=1; fi
power_rejected = if ! tail -1 $$log | grep -q "BENCH PASS" && grep -q $(1) $$log; then echo "rejected as expected: $$args"; \
                 else echo "FAIL $@: $$args was not rejected, see $$log"; status=1; fi

.PHONY: power-extra power-mend-base
power-extra: $(POWER_PATCHED)
	$(call power_runs,$(POWER_RTL),$(POWER_EXTRA_DIR),$(power_pass),test=)

power-mend-base: $(POWER_PATCHED)
	$(call power_runs,$(addprefix $(POWER_GATED)/,$(RTL_FILES)),$(POWER_BASE_DIR),$(call power_rejected,"tags [0-9]* sets late against the pairing"),catch_up_phases +seed=[0-9]* +phase=[a-z0-9.]*$$)
	$(call power_runs,$(addprefix $(POWER_GATED)/,$(RTL_FILES)),$(POWER_BASE_DIR),$(call power_rejected,"was never flushed"),short_tile)

# The runs of the three variations of a lost catch-up on deskew before its
# schedule lag, as the slip-count mend left it, where each must fail with the
# tags off
POWER_SCHEDULE_BASE = $(POWER_BUILD)/schedule_base

.PHONY: power-schedule-base
power-schedule-base: $(POWER_PATCHED)
	@rm -rf $(POWER_SCHEDULE_BASE)/sources
	@mkdir -p $(POWER_SCHEDULE_BASE)/sources
	@cp -r $(POWER_SOURCES)/rtl $(POWER_SOURCES)/tb $(POWER_SCHEDULE_BASE)/sources/
	@patch --quiet -R --no-backup-if-mismatch -p1 -d $(POWER_SCHEDULE_BASE)/sources < $(POWER_TRAIL)
	@patch --quiet -R --no-backup-if-mismatch -p1 -d $(POWER_SCHEDULE_BASE)/sources < $(POWER_STOPPED)
	@patch --quiet -R --no-backup-if-mismatch -p1 -d $(POWER_SCHEDULE_BASE)/sources < $(POWER_REJOIN)
	@patch --quiet -R --no-backup-if-mismatch -p1 -d $(POWER_SCHEDULE_BASE)/sources < $(POWER_SCHEDULE)
	$(call power_runs,$(filter-out %/deskew.v,$(POWER_RTL)) $(POWER_SCHEDULE_BASE)/sources/rtl/deskew.v,$(POWER_SCHEDULE_BASE),$(call power_rejected,"tags [0-9]* sets [a-z]* against the pairing"),phases +seed=.*variation=)

# The runs of a long absence and of a first join on deskew with the schedule
# lag alone, where each must fail with the tags off
POWER_REJOIN_BASE = $(POWER_BUILD)/rejoin_base

.PHONY: power-rejoin-base
power-rejoin-base: $(POWER_PATCHED)
	@rm -rf $(POWER_REJOIN_BASE)/sources
	@mkdir -p $(POWER_REJOIN_BASE)/sources
	@cp -r $(POWER_SOURCES)/rtl $(POWER_SOURCES)/tb $(POWER_REJOIN_BASE)/sources/
	@patch --quiet -R --no-backup-if-mismatch -p1 -d $(POWER_REJOIN_BASE)/sources < $(POWER_TRAIL)
	@patch --quiet -R --no-backup-if-mismatch -p1 -d $(POWER_REJOIN_BASE)/sources < $(POWER_STOPPED)
	@patch --quiet -R --no-backup-if-mismatch -p1 -d $(POWER_REJOIN_BASE)/sources < $(POWER_REJOIN)
	$(call power_runs,$(filter-out %/deskew.v,$(POWER_RTL)) $(POWER_REJOIN_BASE)/sources/rtl/deskew.v,$(POWER_REJOIN_BASE),$(call power_rejected,"tags [0-9]* sets [a-z]* against the pairing"),phases +\(away=\|first\))

# The runs of a rejoin and of a first join after another lane stopped for
# good, on deskew with the lead hold alone, where each must fail with the tags
# off
POWER_STOPPED_BASE = $(POWER_BUILD)/stopped_base

.PHONY: power-stopped-base
power-stopped-base: $(POWER_PATCHED)
	@rm -rf $(POWER_STOPPED_BASE)/sources
	@mkdir -p $(POWER_STOPPED_BASE)/sources
	@cp -r $(POWER_SOURCES)/rtl $(POWER_SOURCES)/tb $(POWER_STOPPED_BASE)/sources/
	@patch --quiet -R --no-backup-if-mismatch -p1 -d $(POWER_STOPPED_BASE)/sources < $(POWER_TRAIL)
	@patch --quiet -R --no-backup-if-mismatch -p1 -d $(POWER_STOPPED_BASE)/sources < $(POWER_STOPPED)
	$(call power_runs,$(filter-out %/deskew.v,$(POWER_RTL)) $(POWER_STOPPED_BASE)/sources/rtl/deskew.v,$(POWER_STOPPED_BASE),$(call power_rejected,"tags [0-9]* sets [a-z]* against the pairing"),phases +gone=)

# The runs of a rejoin after the joining lane left behind a lane whose marker
# had bad parity and that then stopped for good, on deskew as the
# stopped-lane mend left it, where each must fail with the tags off
POWER_TRAIL_BASE = $(POWER_BUILD)/trail_base

.PHONY: power-trail-base
power-trail-base: $(POWER_PATCHED)
	@rm -rf $(POWER_TRAIL_BASE)/sources
	@mkdir -p $(POWER_TRAIL_BASE)/sources
	@cp -r $(POWER_SOURCES)/rtl $(POWER_SOURCES)/tb $(POWER_TRAIL_BASE)/sources/
	@patch --quiet -R --no-backup-if-mismatch -p1 -d $(POWER_TRAIL_BASE)/sources < $(POWER_TRAIL)
	$(call power_runs,$(filter-out %/deskew.v,$(POWER_RTL)) $(POWER_TRAIL_BASE)/sources/rtl/deskew.v,$(POWER_TRAIL_BASE),$(call power_rejected,"^ERROR .* tags [0-9]* sets [a-z]* against the pairing"),phases +bad_marker)

# any rule of the flow in release 1.7's build folder, e.g. make power-make-image
power-make-%: $(POWER_PATCHED)
	$(POWER_MAKE) $*

# Sign-off's power of a release by kind, unit and cell role, with its
# registers that are clocked on every cycle, from the sign-off's own reports
POWER_BREAKDOWN_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

define power_breakdown
	@test -f build/signoff/$(1)/report.json || { echo "FAIL power breakdown: no sign-off of $(2) in build/signoff/$(1)"; exit 1; }
	@mkdir -p doc/generated/power
	RUN_NAME="$(RUN_NAME)" python3 scripts/power_breakdown.py build/signoff/$(1)/report.json build/signoff/$(1)/power/instances.tsv $(3) \
	    build/signoff/$(1)/activity/activity.tcl $(POWER_BREAKDOWN_LIBS) build/signoff/$(1)/power/macro*.lib > $(4)
endef

.PHONY: power-breakdown power-breakdown-base
power-breakdown:
	$(call power_breakdown,power,release 1.7,$(POWER_FINAL_NETLIST),doc/generated/power/breakdown-1.7.rst)

power-breakdown-base:
	$(call power_breakdown,metal,release 1.6,$(METAL_BUILD)/final/$(DESIGN_NAME).v,doc/generated/power/breakdown-1.6.rst)

# release 1.7's checks on every landing: its flow through global placement
# with its gates, equivalence and early sign-off, the correction latency, the
# gates' duty on the workload and the proofs of the units that hold older data
.PHONY: ci-power-flow power-flow power-latency
power-flow: $(POWER_PATCHED)
	$(POWER_FLOW_MAKE) place
	$(POWER_FLOW_MAKE) check-floorplan
	$(POWER_FLOW_MAKE) equiv
	$(POWER_FLOW_MAKE) early

power-latency: $(POWER_PATCHED)
	$(POWER_FLOW_MAKE) check-latency

ci-power-flow:
	$(MAKE) power-latency
	$(MAKE) power-mend-base
	$(MAKE) power-schedule-base
	$(MAKE) power-rejoin-base
	$(MAKE) power-stopped-base
	$(MAKE) power-trail-base
	$(MAKE) power-lead
	$(MAKE) power-lead-bad
	$(MAKE) power-counter
	$(MAKE) power-counter-bad
	$(MAKE) power-duty
	$(MAKE) power-duty-bad
	$(MAKE) power-proofs
	$(MAKE) power-flow

# Each gate's open cycles on the workload against its planned duty, by a
# probe bound into every clock gate wrapper outside sign-off. The broken case
# forces the pixel map's offset gate open.
POWER_DUTY_PLAN = power/duty.tsv
POWER_DUTY_BAD  = tests/cases/power_duty_offset_forced.patch
RUN_DUTY        = RUN_SIM="$(RUN_SIM)" SIM_MODELS="$(SIM_MODELS)" python3 scripts/duty_probe.py

.PHONY: power-duty power-duty-bad power-proofs power-proofs-bad
power-duty: $(POWER_PATCHED)
	@$(RUN_DUTY) $(POWER_DESIGN) $(POWER_DUTY_PLAN) --out $(POWER_BUILD)/duty

power-duty-bad: $(POWER_PATCHED)
	@mkdir -p $(POWER_BUILD)/duty_bad
	@$(RUN_DUTY) $(POWER_DESIGN) $(POWER_DUTY_PLAN) --out $(POWER_BUILD)/duty_bad --patch $(POWER_DUTY_BAD) \
	    > $(POWER_BUILD)/duty_bad/probe.log 2>&1 && status=0 || status=$$?; \
	grep "^FAIL" $(POWER_BUILD)/duty_bad/probe.log || true; \
	$(call expect_failure,$(POWER_BUILD)/duty_bad/probe.log,"^FAIL u_pixel_map.u_offset_gate: enabled")

# Units whose registers now hold older data are proven equal to release
# 1.6's at their valid-qualified outputs, the others at every output, and the
# memory wrappers are compared on the kit's macro models. The broken units
# must be found to differ. The proofs take the clock gates alone, before the
# mend, which changes the function of deskew and the tile accumulator.
POWER_PROOF_DIR = $(POWER_BUILD)/proofs
POWER_TILE_BAD  = tests/cases/power_tile_address_gate_without_clear.patch

power-proofs: $(POWER_GATED_PATCHED) $(METAL_PATCHED)
	@status=0; \
	THREADS=$(THREADS) $(RUN_POWER_PROOFS) $(METAL_SOURCES)/rtl $(POWER_GATED)/rtl $(POWER_PROOF_DIR)/units || status=1; \
	THREADS=$(THREADS) $(RUN_POWER_PROOF_TILE) $(METAL_SOURCES)/rtl $(POWER_GATED)/rtl $(POWER_PROOF_DIR)/tile || status=1; \
	THREADS=$(THREADS) $(RUN_POWER_WRAPPERS) $(METAL_SOURCES)/rtl $(POWER_GATED)/rtl $(POWER_PROOF_DIR)/wrappers || status=1; \
	exit $$status

power-proofs-bad: $(POWER_GATED_PATCHED) $(METAL_PATCHED)
	@status=0; \
	THREADS=$(THREADS) $(RUN_POWER_PROOFS_BAD) $(METAL_SOURCES)/rtl $(POWER_GATED)/rtl $(POWER_PROOF_DIR)/units_bad || status=1; \
	folder=$(POWER_PROOF_DIR)/tile_bad; rm -rf $$folder; mkdir -p $$folder/rtl; cp $(POWER_GATED)/rtl/*.v $$folder/rtl/; \
	patch --quiet --no-backup-if-mismatch -p1 -d $$folder < $(POWER_TILE_BAD); \
	THREADS=$(THREADS) $(RUN_POWER_PROOF_TILE) $(METAL_SOURCES)/rtl $$folder/rtl $$folder/proof > $$folder/proof.log 2>&1 || true; \
	if grep -q "^FAIL tile proof: release 1.7 differs" $$folder/proof.log; then \
	    echo "$(notdir $(POWER_TILE_BAD)): found to differ"; \
	else \
	    echo "$(notdir $(POWER_TILE_BAD)): the tile proof did not find it, see $$folder/proof.log"; status=1; \
	fi; \
	exit $$status

# The chip takes release 1.7's abstract in place of release 1.6's, which
# differs in the pins' antenna figures and, where the rows under a strap are
# cut, in that strap's shape, which power/lef_differences.diff holds. Any
# other difference fails. The broken case moves one pin shape by a track.
POWER_LEF         = $(POWER_BUILD)/views/$(DESIGN_NAME).lef
POWER_LEF_BASE    = views/metal/$(DESIGN_NAME).lef
POWER_LEF_EXPECTED = power/lef_differences.diff
POWER_LEF_DIR     = $(POWER_BUILD)/lef_check

define power_lef_compare
	grep -v "^ *ANTENNA" $(POWER_LEF_BASE) > $(POWER_LEF_DIR)/base.lef; \
	grep -v "^ *ANTENNA" $(1) > $(POWER_LEF_DIR)/built.lef; \
	diff $(POWER_LEF_DIR)/base.lef $(POWER_LEF_DIR)/built.lef > $(POWER_LEF_DIR)/$(2).diff || true; \
	if cmp -s $(POWER_LEF_DIR)/$(2).diff $(POWER_LEF_EXPECTED); then \
	    echo "PASS lef: $(notdir $(1)) is release 1.6's but for $$(diff $(POWER_LEF_BASE) $(1) | grep -c '^>') antenna lines and the $$(grep -c '^>' $(POWER_LEF_EXPECTED)) strap lines listed"; \
	else \
	    echo "FAIL lef: the abstract differs from release 1.6's beyond the antenna figures and the listed straps, see $(POWER_LEF_DIR)/$(2).diff"; \
	    false; \
	fi
endef

.PHONY: power-lef power-lef-bad
power-lef: $(POWER_FINAL_DEF)
	$(POWER_MAKE) views-files > /dev/null
	@mkdir -p $(POWER_LEF_DIR)
	@$(call power_lef_compare,$(POWER_LEF),built)

power-lef-bad: $(POWER_FINAL_DEF)
	$(POWER_MAKE) views-files > /dev/null
	@mkdir -p $(POWER_LEF_DIR)
	@awk '!done && /^ *RECT / { $$2 = sprintf("%.2f", $$2 + 0.48); $$4 = sprintf("%.2f", $$4 + 0.48); done = 1 } { print }' \
	    $(POWER_LEF) > $(POWER_LEF_DIR)/moved.lef
	@$(call power_lef_compare,$(POWER_LEF_DIR)/moved.lef,moved) > $(POWER_LEF_DIR)/moved.log 2>&1 && status=0 || status=$$?; \
	cat $(POWER_LEF_DIR)/moved.log; \
	$(call expect_failure,$(POWER_LEF_DIR)/moved.log,"^FAIL lef: ")

# The event counter's gate on its own bench, against a model of the
# saturating count, and with its events left out of the gate's enable, as
# sign-off's mutant 10 had it, where the bench must fail. The locked
# testbench does not read the counts in any run.
POWER_COUNTER_DIR  = $(POWER_BUILD)/counter
POWER_COUNTER_BAD  = tests/cases/power_mutant_event_counter_events.patch
POWER_COUNTER_BENCH = tests/power/event_counter_tb.sv

define power_counter
	@mkdir -p $(POWER_COUNTER_DIR)
	@$(RUN_SIM) --top event_counter_tb --seed 1 $(1)/clock_gate.v $(1)/event_counter.v $(POWER_COUNTER_BENCH) \
	    $(SIM_MODELS) > $(2) 2>&1 || true
endef

.PHONY: power-counter power-counter-bad
power-counter: $(POWER_PATCHED)
	$(call power_counter,$(POWER_SOURCES)/rtl,$(POWER_COUNTER_DIR)/counter.log)
	@grep "^PASS\|^FAIL" $(POWER_COUNTER_DIR)/counter.log || echo "FAIL event counter: no verdict, see $(POWER_COUNTER_DIR)/counter.log"
	@grep -q "^PASS event counter" $(POWER_COUNTER_DIR)/counter.log

power-counter-bad: $(POWER_PATCHED)
	@rm -rf $(POWER_COUNTER_DIR)/mutant; mkdir -p $(POWER_COUNTER_DIR)/mutant/rtl
	@cp $(POWER_SOURCES)/rtl/clock_gate.v $(POWER_SOURCES)/rtl/event_counter.v $(POWER_COUNTER_DIR)/mutant/rtl/
	@patch --quiet --no-backup-if-mismatch -p1 -d $(POWER_COUNTER_DIR)/mutant < $(POWER_COUNTER_BAD)
	$(call power_counter,$(POWER_COUNTER_DIR)/mutant/rtl,$(POWER_COUNTER_DIR)/mutant.log)
	@status=1; grep "^FAIL" $(POWER_COUNTER_DIR)/mutant.log || true; \
	$(call expect_failure,$(POWER_COUNTER_DIR)/mutant.log,"^FAIL event counter: ")
