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
SPLIT_SOURCES = $(SPLIT_BUILD)/sources
SPLIT_NEW_RTL = rtl/sram_1p_256x64.v rtl/sram_2p_256x32.v
SPLIT_RTL     = $(addprefix $(SPLIT_SOURCES)/,$(sort $(RTL_FILES) $(SPLIT_NEW_RTL)))

# release 1.3's RTL, bench and model with the derivative's change applied
# after release 1.1's and release 1.3's
SPLIT_PATCHED = $(SPLIT_SOURCES)/patched

$(SPLIT_PATCHED): $(SPLIT_PATCH) $(GRADE_PATCHED)
	@rm -rf $(SPLIT_SOURCES)
	@mkdir -p $(SPLIT_SOURCES)
	@cp -r $(GRADE_SOURCES)/rtl $(GRADE_SOURCES)/tb $(GRADE_SOURCES)/model $(SPLIT_SOURCES)/
	patch --no-backup-if-mismatch -p1 -d $(SPLIT_SOURCES) < $(SPLIT_PATCH)
	@touch $@

.PHONY: split-sources
split-sources: $(SPLIT_PATCHED)

SPLIT_MAKE = $(MAKE) BUILD=$(SPLIT_BUILD) RTL_FILES="$(SPLIT_RTL)" DESIGN_JSON=$(SPLIT_DESIGN) CORE_PERIOD=$(SPLIT_PERIOD) \
             FLOW_SETTINGS=$(SPLIT_FLOW) SIGNOFF_CONFIG=$(SPLIT_CONFIG) COMMITTED_VIEWS_DIR=views/split \
             MUTANT_SOURCES=$(SPLIT_SOURCES) TABLES_DIR=doc/generated/split

.PHONY: split-synth split-floorplan split-place split-cts split-groute split-route split split-test split-views \
        split-views-copy split-checks split-checks-bad split-tables split-signoff split-picture split-flow \
        split-constants split-access-times

split-synth: $(SPLIT_PATCHED)
	$(SPLIT_MAKE) synth

split-floorplan: $(SPLIT_PATCHED)
	$(SPLIT_MAKE) floorplan

split-place: $(SPLIT_PATCHED)
	$(SPLIT_MAKE) place

split-cts: $(SPLIT_PATCHED)
	$(SPLIT_MAKE) cts

split-groute: $(SPLIT_PATCHED)
	$(SPLIT_MAKE) groute

split-route: $(SPLIT_PATCHED)
	$(SPLIT_MAKE) hold

split: $(SPLIT_PATCHED)
	$(SPLIT_MAKE) final

# every run of the derivative's bench at its period
split-test: $(SPLIT_PATCHED)
	$(SPLIT_MAKE) test

# hand-off views of release 1.4, committed in views/split
split-views: $(SPLIT_PATCHED)
	$(SPLIT_MAKE) views

split-views-copy: $(SPLIT_PATCHED)
	$(SPLIT_MAKE) views-copy

split-checks: $(SPLIT_PATCHED)
	$(SPLIT_MAKE) -k checks

split-checks-bad: $(SPLIT_PATCHED)
	$(SPLIT_MAKE) -k checks-bad

split-tables: $(SPLIT_PATCHED)
	$(SPLIT_MAKE) tables

split-timing-classes: $(SPLIT_PATCHED)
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
SPLIT_OWN_CHECKS = split-constants split-access-times split-read-lead split-wrappers split-wrappers-bad

# Sign-off of release 1.4: the layout and its views, the command, then every
# own check and broken case, each run even when another fails
split-signoff: $(SPLIT_PATCHED)
	$(SPLIT_MAKE) final views-files
	@status=0; \
	signoff run $(SPLIT_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/split || status=1; \
	$(MAKE) -k split-checks || status=1; \
	$(MAKE) -k split-checks-bad || status=1; \
	$(MAKE) -k $(SPLIT_OWN_CHECKS) || status=1; \
	$(MAKE) split-tables || status=1; \
	exit $$status

split-picture: $(SPLIT_PATCHED)
	$(SPLIT_MAKE) final
	cp $(SPLIT_BUILD)/images/$(DESIGN_NAME).final.png doc/layout-1.4.png

# the derivative's flow through global placement, with its gates, equivalence
# and early sign-off, as the releases' flows run on every landing
split-flow: $(SPLIT_PATCHED)
	$(SPLIT_MAKE) place
	$(SPLIT_MAKE) check-floorplan
	$(SPLIT_MAKE) equiv
	$(SPLIT_MAKE) early

# the read registers' lead over their memories and the core_clk skew without
# them, on the derivative's routed layout at the slow corner
.PHONY: split-read-lead
split-read-lead: $(SPLIT_PATCHED)
	$(SPLIT_MAKE) read-lead

# Each split wrapper against a 512-word memory under random reads, writes
# and idle cycles, most at the halves' edges. The broken cases select the
# half one stage late and one stage early, and the check must fail on each.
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
	@for case in late early; do \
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
