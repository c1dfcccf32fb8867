# directed runs of the release 1.2 review on release 1.1's patched RTL

.PHONY: grade-silence-jitter grade-phase-drift grade-realign-ticks grade-tile-span grade-reset-order grade-review

REVIEW_BUILD = $(GRADE_BUILD)/review

LANE_JITTER_SOURCES  = $(addprefix $(ECO_SOURCES)/rtl/,clock_gate.v sync_2ff.v reset_sync.v lane_rx.v deskew.v) \
                       tests/deskew/lane_jitter_tb.sv
OUTAGE_TICKS_SOURCES = $(addprefix $(ECO_SOURCES)/rtl/,clock_gate.v deskew.v) tests/deskew/outage_ticks_tb.sv
RESET_ORDER_SOURCES  = $(addprefix $(ECO_SOURCES)/rtl/,clock_gate.v sync_2ff.v reset_sync.v lane_rx.v) \
                       tests/deskew/reset_order_tb.sv

# One simulation per comma-separated set of arguments. Each prints its figures and a PASS or
# FAIL line with the given key, and every set runs even after one fails.
define review_runs
	@mkdir -p $(REVIEW_BUILD)/$(1)
	@status=0; \
	while read -r args; do \
	    log=$(REVIEW_BUILD)/$(1)/$$(echo "$$args" | tr -c 'A-Za-z0-9.=\n' '_').log; \
	    $(RUN_SIM) --top $(2) --seed 1 $(SIM_MODELS) $(3) $$args > $$log 2>&1 || status=1; \
	    grep -E "$(4)" $$log || status=1; \
	    grep -q "^PASS $(5)" $$log || status=1; \
	done < <(echo "$(6)" | tr ',' '\n'); \
	exit $$status
endef

# Gray bus spread of 2.0 ns on bit 0 and lane edges alternately early and late, at exactly 7:2
# with lane 0's pointer changes at the worst phase, and at 8.51 ns with the same lanes.
SILENCE_JITTER_RUNS = +jitter_ns=0.5,+jitter_ns=0.75,+period_ns=8.51 +jitter_ns=0.75

grade-silence-jitter: $(ECO_PATCHED)
	$(call review_runs,silence_jitter,lane_jitter_tb,$(LANE_JITTER_SOURCES),^core|^lane,lane jitter,$(SILENCE_JITTER_RUNS))

# lane clocks slower than 7:2 by 20 and 100 ppm, so that the phase walks through the window
PHASE_DRIFT_RUNS = +ppm=20 +arrival_ns=-0.08 +samples=1200,+ppm=100 +arrival_ns=-0.08 +samples=1200,\
                   +ppm=20 +arrival_ns=-0.08 +samples=1200 +jitter_ns=0.75,\
                   +period_ns=8.51 +ppm=20 +arrival_ns=-0.08 +samples=1200 +jitter_ns=0.75

grade-phase-drift: $(ECO_PATCHED)
	$(call review_runs,phase_drift,lane_jitter_tb,$(LANE_JITTER_SOURCES),^core|^lane 0,lane jitter,$(PHASE_DRIFT_RUNS))

# All lanes stop and restart one sample ahead of a marker. The first word after a silence is
# never taken as a marker, so restarting on the marker would wait a frame more.
REALIGN_RUNS = +period_ns=8.51 +restart=127,+period_ns=7.143 +restart=127,+period_ns=7.143 +restart=191

grade-realign-ticks: $(ECO_PATCHED)
	$(call review_runs,realign_ticks,outage_ticks_tb,$(OUTAGE_TICKS_SOURCES),slip,realign ticks,$(REALIGN_RUNS))

# the shortest tile in core cycles, with timebase ticks and the owed ticks after a loss inside it
TILE_SPAN_RUNS = +period_ns=8.51 +restart=127,+period_ns=8.51 +restart=127 +tile_ticks=179,\
                 +period_ns=7.143 +restart=255,+period_ns=7.143 +restart=255 +tile_ticks=179

grade-tile-span: $(ECO_PATCHED)
	$(call review_runs,tile_span,outage_ticks_tb,$(OUTAGE_TICKS_SOURCES),shortest,tile span,$(TILE_SPAN_RUNS))

# Lane reset reaching the core synchronizer later than it clears the write pointer, by the
# 6.0 ns that bounds the reset pins and by one core period less the window.
RESET_ORDER_RUNS = +reset_delay_ns=6.0,+reset_delay_ns=7.0,+period_ns=8.51 +reset_delay_ns=6.0

grade-reset-order: $(ECO_PATCHED)
	$(call review_runs,reset_order,reset_order_tb,$(RESET_ORDER_SOURCES),^core,reset order,$(RESET_ORDER_RUNS))

grade-review: grade-silence-jitter grade-phase-drift grade-realign-ticks grade-tile-span grade-reset-order
