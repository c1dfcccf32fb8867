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
