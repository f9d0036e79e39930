# ============================================================================
# bench_hold.mk : counter 7 held between the tick's bounds
# ============================================================================

# Included after tools/tools.mk. Each case bounds counter 7 between the
# limits that TICK_NOW's progress gives. One build, kept in the simulator's
# cache, serves every case. Each bad case then patches its own copy of the
# RTL and runs one case, which must fail with the words given:
#   rtl    counter 7 counts only partition 0's blocked flag, so the hold case,
#          whose events back up in partitions 1 to 3 alone, fails on its
#          lower bound
#   aging  the sweep's cycle before promotion is taken with bit 4 of its
#          count inverted, so write-back reads stay on the sweep's bank and
#          the aging case sees held cycles in partition sw

HOLD_DIR       := $(BUILD)/sim/hold
HOLD_TB        := tb/fvt_hold_tb.sv
HOLD_MACROS    := tb/macros/fakeram_256x128.v tb/macros/fakeregfile_64x64.v
HOLD_CASES     := dr43 hold idle sweepoff clear reset aging
HOLD_PERIOD    := 0.941
HOLD_THREADS   ?= $(THREADS)
HOLD_FILES      = $(RTL_fvt_top) $(SIM_CELLS) $(HOLD_MACROS) $(HOLD_TB)
HOLD_COMMAND    = $(SIM) sim --top fvt_hold_tb --timescale 1ns/1ps \
                  --threads $(HOLD_THREADS) --build-threads $(HOLD_THREADS)

HOLD_BADS            := rtl aging
HOLD_BAD_CASE_rtl    := hold
HOLD_BAD_WORDS_rtl   := BENCH FAIL hold: counter 7 moved by [0-9]*, below its lower bound
HOLD_BAD_CASE_aging  := aging
HOLD_BAD_WORDS_aging := BENCH FAIL aging_sw: counter 7 moved by [0-9]*, but no cycle may be held

# One bad case: its name, which also names its patch in tests/cases/hold_bad
define hold_bad_run
patch=tests/cases/hold_bad/$(1).patch; \
source=$(HOLD_DIR)/bad_$(1)/src; \
log=$(HOLD_DIR)/bad_$(1).log; \
mkdir -p $$source; \
cp -r rtl $$source/; \
if ! patch -d $$source -p1 --no-backup-if-mismatch --forward --quiet < $$patch; then \
  echo "bench hold bad case $(1): FAIL, $$patch does not apply"; exit 1; \
fi; \
printf '%s\n' $(addprefix $(HOLD_DIR)/bad_$(1)/src/,$(RTL_fvt_top)) $(SIM_CELLS) $(HOLD_MACROS) $(HOLD_TB) \
  > $(HOLD_DIR)/bad_$(1)/bench.f; \
$(HOLD_COMMAND) -f $(HOLD_DIR)/bad_$(1)/bench.f --cache $(HOLD_DIR)/bad_$(1)/cache \
  +case=$(HOLD_BAD_CASE_$(1)) +period_ns=$(HOLD_PERIOD) > $$log 2>&1 || true; \
if $(call bench_passed,$$log); then \
  echo "bench hold bad case $(1): FAIL, +case=$(HOLD_BAD_CASE_$(1)) passed with $$patch"; status=1; \
elif grep -q '$(HOLD_BAD_WORDS_$(1))' $$log; then \
  echo "bench hold bad case $(1): caught with $$patch, +case=$(HOLD_BAD_CASE_$(1)), as it must be:"; \
  grep -m1 '$(HOLD_BAD_WORDS_$(1))' $$log | sed 's/^/  /'; \
else \
  echo "bench hold bad case $(1): FAIL, the run failed for another reason:"; grep -v '^- ' $$log | tail -5; status=1; \
fi;
endef

.PHONY: bench-hold
bench-hold:
	@rm -rf $(HOLD_DIR)
	@mkdir -p $(HOLD_DIR)
	@printf '%s\n' $(HOLD_FILES) > $(HOLD_DIR)/bench.f
	@status=0; \
	for name in $(HOLD_CASES); do \
	  start=$$(date +%s); \
	  $(HOLD_COMMAND) -f $(HOLD_DIR)/bench.f --cache $(HOLD_DIR)/cache \
	    +case=$$name +period_ns=$(HOLD_PERIOD) > $(HOLD_DIR)/$$name.log 2>&1 || true; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if $(call bench_passed,$(HOLD_DIR)/$$name.log); then \
	    echo "bench hold $$name: pass ($$seconds s)"; $(call bench_figures,$(HOLD_DIR)/$$name.log); \
	  else \
	    echo "bench hold $$name: FAIL ($$seconds s)"; grep -v '^- ' $(HOLD_DIR)/$$name.log | tail -5; status=1; \
	  fi; \
	done; \
	$(foreach bad,$(HOLD_BADS),$(call hold_bad_run,$(bad))) \
	exit $$status
