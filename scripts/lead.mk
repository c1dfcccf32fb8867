# Deskew's schedule lag after a lost catch-up on its own bench, at the period
# of each release: one tick per sample across every loss, exactly, for a bad
# marker, a second parity error, an earlier one, none, a lane held in reset
# with the lane clocks 300 ppm off, a lane away for 1,600 to 2,400 samples, a
# lane that joins for the first time, a first join while lane 3 is held, a
# rejoin or a first join after another lane ahead of it stopped for good, and
# a lane away while a lane ahead of it stops for good, where one tick off is
# allowed because the refusal takes how far it trailed in whole cycles, and
# the same after the stopped lane's marker had bad parity in the joining
# lane's last frame, the first after aligning in every other run. The last
# step reads each lane's trail, exact with every marker good.
# Each broken case takes out one part of the lag, and the bench must fail it
# in the step that needs that part. A single release's lag in place of the
# least of 16 fails only at 8.51 ns, where one gap in 16 is short.
LEAD_BENCH = tests/deskew/lead_tb.sv
LEAD_CASES = no_load:a no_add:c no_bleed:e no_anchor:f no_first:g no_clamp:h no_left:i no_early_left:i no_late:j no_slot:k trail_rounding:l
POWER_LEAD_CASES = $(LEAD_CASES) no_window:f
SPLIT_LEAD_CASES = $(LEAD_CASES)

# $(1) RTL folder, $(2) core period, $(3) defines, $(4) log
define lead_run
	@mkdir -p $(dir $(4))
	@$(RUN_SIM) --top lead_tb --seed 1 $(3) $(SIM_MODELS) $(1)/clock_gate.v $(1)/deskew.v $(LEAD_BENCH) \
	    +period_ns=$(2) > $(4) 2>&1 || true
endef

define lead_check
	$(call lead_run,$(1),$(2),$(3),$(4))
	@grep "^deskew\|^PASS\|^FAIL\|^LEAD" $(4) || echo "FAIL lead: no verdict, see $(4)"
	@grep -q "^LEAD PASS" $(4)
endef

# $(1) RTL folder, $(2) core period, $(3) defines, $(4) build folder, $(5) cases
define lead_bad
	@for case in $(5); do \
	    name=$${case%:*}; step=$${case#*:}; folder=$(4)/$$name; \
	    rm -rf $$folder; mkdir -p $$folder/rtl; \
	    cp $(1)/clock_gate.v $(1)/deskew.v $$folder/rtl/; \
	    patch --quiet --no-backup-if-mismatch -p1 -d $$folder < tests/cases/lead_$$name.patch || exit 1; \
	    log=$$folder/lead.log; \
	    $(RUN_SIM) --top lead_tb --seed 1 $(3) $(SIM_MODELS) $$folder/rtl/clock_gate.v $$folder/rtl/deskew.v \
	        $(LEAD_BENCH) +period_ns=$(2) > $$log 2>&1 || true; \
	    echo "$$name:"; \
	    grep "^FAIL\|^LEAD" $$log || true; \
	    status=0; grep -q "^LEAD PASS" $$log || status=1; \
	    $(call expect_failure,$$log,"^FAIL lead: step $$step"); \
	done
endef

.PHONY: power-lead power-lead-bad split-lead split-lead-bad
power-lead: $(POWER_PATCHED)
	$(call lead_check,$(POWER_SOURCES)/rtl,$(CORE_PERIOD),,$(POWER_BUILD)/lead/lead.log)

power-lead-bad: $(POWER_PATCHED)
	$(call lead_bad,$(POWER_SOURCES)/rtl,$(CORE_PERIOD),,$(POWER_BUILD)/lead,$(POWER_LEAD_CASES))

split-lead: $(SPLIT_PATCHED)
	$(call lead_check,$(SPLIT_SOURCES)/rtl,$(SPLIT_PERIOD),$(addprefix -D,$(SPLIT_DEFINES)),$(SPLIT_BUILD)/lead/lead.log)

split-lead-bad: $(SPLIT_PATCHED)
	$(call lead_bad,$(SPLIT_SOURCES)/rtl,$(SPLIT_PERIOD),$(addprefix -D,$(SPLIT_DEFINES)),$(SPLIT_BUILD)/lead,$(SPLIT_LEAD_CASES))
