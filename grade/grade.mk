# release 1.2: release 1.1's function with core_clk at 7.143 ns

GRADE_DESIGN = grade/design.json
GRADE_BUILD  = build/grade

.PHONY: grade-test grade-late-word

# every run of the bench at the grade's period
grade-test: $(ECO_PATCHED)
	$(MAKE) test BUILD=$(GRADE_BUILD) DESIGN_JSON=$(GRADE_DESIGN) RTL_FILES="$(ECO_RTL)"

# A lane word one core cycle late, as after a synchronizer that resolves late, at both core
# periods. At 7.143 ns it meets the silence limit and the lanes are lost.
LATE_WORD_SOURCES = $(ECO_SOURCES)/rtl/deskew.v $(ECO_SOURCES)/rtl/clock_gate.v tests/deskew/late_word_tb.sv

grade-late-word: $(ECO_PATCHED)
	@mkdir -p $(GRADE_BUILD)/late_word
	@status=0; \
	for period in 8.51 7.143; do \
	    for word in -1 300 302; do \
	        log=$(GRADE_BUILD)/late_word/period_$${period}_word_$$word.log; \
	        $(RUN_SIM) --top late_word_tb --seed 1 $(SIM_MODELS) $(LATE_WORD_SOURCES) +period_ns=$$period \
	            +late_word=$$word > $$log 2>&1 || status=1; \
	        grep "^core period" $$log || status=1; \
	        grep -q "^PASS late word" $$log || status=1; \
	    done; \
	done; \
	exit $$status
