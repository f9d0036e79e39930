# ============================================================================
# bench_hold.mk : counter 7 held between the tick's bounds
# ============================================================================

# Included after tools/tools.mk. Each case bounds counter 7 between the
# limits that TICK_NOW's progress gives. One build, kept in the simulator's
# cache, serves every case. The bad case then patches a copy of the RTL so
# that counter 7 counts only partition 0's blocked flag: the hold case, whose
# events back up in partitions 1 to 3 alone, must fail on its lower bound.

HOLD_DIR       := $(BUILD)/sim/hold
HOLD_TB        := tb/fvt_hold_tb.sv
HOLD_MACROS    := tb/macros/fakeram_256x128.v tb/macros/fakeregfile_64x64.v
HOLD_CASES     := dr43 hold idle sweepoff clear reset
HOLD_PERIOD    := 0.941
HOLD_THREADS   ?= $(THREADS)
HOLD_BAD_PATCH := tests/cases/hold_bad/rtl.patch
HOLD_BAD_CASE  := hold
HOLD_BAD_WORDS := BENCH FAIL hold: counter 7 moved by [0-9]*, below its lower bound
HOLD_BAD_SRC   := $(HOLD_DIR)/bad_src
HOLD_FILES      = $(RTL_fvt_top) $(SIM_CELLS) $(HOLD_MACROS) $(HOLD_TB)
HOLD_BAD_FILES  = $(addprefix $(HOLD_BAD_SRC)/,$(RTL_fvt_top)) $(SIM_CELLS) $(HOLD_MACROS) $(HOLD_TB)
HOLD_COMMAND    = $(SIM) sim --top fvt_hold_tb --timescale 1ns/1ps \
                  --threads $(HOLD_THREADS) --build-threads $(HOLD_THREADS)

# A run passes when its last line that is not the simulator's closing report
# ('- ' lines) is BENCH PASS and no line says BENCH FAIL
hold_passed = [ "$$(grep -v '^- ' $(1) | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1)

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
	  if $(call hold_passed,$(HOLD_DIR)/$$name.log); then \
	    echo "bench hold $$name: pass ($$seconds s)"; grep '^FIGURE' $(HOLD_DIR)/$$name.log | sed 's/^/  /'; \
	  else \
	    echo "bench hold $$name: FAIL ($$seconds s)"; grep -v '^- ' $(HOLD_DIR)/$$name.log | tail -5; status=1; \
	  fi; \
	done; \
	mkdir -p $(HOLD_BAD_SRC); \
	cp -r rtl $(HOLD_BAD_SRC)/; \
	if ! patch -d $(HOLD_BAD_SRC) -p1 --no-backup-if-mismatch --forward --quiet < $(HOLD_BAD_PATCH); then \
	  echo "bench hold bad case: FAIL, $(HOLD_BAD_PATCH) does not apply"; exit 1; \
	fi; \
	printf '%s\n' $(HOLD_BAD_FILES) > $(HOLD_DIR)/bad.f; \
	$(HOLD_COMMAND) -f $(HOLD_DIR)/bad.f --cache $(HOLD_DIR)/bad_cache \
	  +case=$(HOLD_BAD_CASE) +period_ns=$(HOLD_PERIOD) > $(HOLD_DIR)/bad.log 2>&1 || true; \
	if $(call hold_passed,$(HOLD_DIR)/bad.log); then \
	  echo "bench hold bad case: FAIL, +case=$(HOLD_BAD_CASE) passed with $(HOLD_BAD_PATCH)"; status=1; \
	elif grep -q '$(HOLD_BAD_WORDS)' $(HOLD_DIR)/bad.log; then \
	  echo "bench hold bad case: caught with $(HOLD_BAD_PATCH), +case=$(HOLD_BAD_CASE), as it must be:"; \
	  grep -m1 '$(HOLD_BAD_WORDS)' $(HOLD_DIR)/bad.log | sed 's/^/  /'; \
	else \
	  echo "bench hold bad case: FAIL, the run failed for another reason:"; grep -v '^- ' $(HOLD_DIR)/bad.log | tail -5; status=1; \
	fi; \
	exit $$status
