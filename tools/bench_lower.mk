# ============================================================================
# bench_lower.mk : expiry bound across a lowered interval and prescale
# ============================================================================

# Included from tools/tools.mk. One build, kept in the simulator's cache,
# serves a run at each lowered interval. Each run moves the two writes over
# one tick period at the old prescale in 32 phases, and prints a line for
# every phase. A run passes when its last line that is not the simulator's
# closing report ('- ' lines) is BENCH PASS and no line says BENCH FAIL.

LOWER_DIR     := $(SIM_DIR)/lower
LOWER_TB      := tb/fvt_lower_tb.sv
LOWER_MACROS  := tb/macros/fakeram_256x128.v tb/macros/fakeregfile_64x64.v
LOWER_RUNS    := +new_interval=16 +new_interval=32

# The bad case runs release 1.4's prescaler (tests/cases/lower_bad/rtl.patch),
# whose write ends a period at once, over the phases that it fails, and must
# see a lookup hit an expired flow or a flow left unreported
LOWER_BAD_PATCH := tests/cases/lower_bad/rtl.patch
LOWER_BAD_RUN   := +new_interval=16 +first_phase=3 +phases=5
LOWER_BAD_TEXT  := expected a miss\|not reported by tick
LOWER_THREADS ?= $(THREADS)
LOWER_FILES    = $(RTL_fvt_top) $(SIM_CELLS) $(LOWER_MACROS) $(LOWER_TB)
LOWER_COMMAND  = $(SIM) sim -f $(LOWER_DIR)/bench.f --top fvt_lower_tb --cache $(LOWER_DIR)/cache \
                 $(if $(SIM_SCALE),--timescale $(SIM_SCALE)) \
                 --threads $(LOWER_THREADS) --build-threads $(LOWER_THREADS)

.PHONY: bench-lower
bench-lower:
	@rm -rf $(LOWER_DIR)
	@mkdir -p $(LOWER_DIR)
	@printf '%s\n' $(LOWER_FILES) > $(LOWER_DIR)/bench.f
	@status=0; \
	for run in $(LOWER_RUNS); do \
	  args=$$(echo $$run | tr @ ' '); \
	  name=$$(echo $$run | tr -d + | tr @ ,); \
	  log=$(LOWER_DIR)/$$name.log; \
	  start=$$(date +%s); \
	  $(LOWER_COMMAND) $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1 || true; \
	  seconds=$$(( $$(date +%s) - start )); \
	  grep '^lower phase' $$log | sed 's/^/  /'; \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "bench lower $$name: pass ($$seconds s)"; $(call bench_figures,$$log); \
	  else \
	    echo "bench lower $$name: FAIL ($$seconds s)"; \
	    { grep '^lower summary' $$log || echo "no summary, the run did not finish"; } | sed 's/^/  /'; \
	    grep -m5 'BENCH FAIL' $$log | sed 's/^/  /'; \
	    status=1; \
	  fi; \
	done; \
	mkdir -p $(LOWER_DIR)/bad; cp -r rtl $(LOWER_DIR)/bad/; \
	if ! patch -d $(LOWER_DIR)/bad -p1 --no-backup-if-mismatch --forward --quiet < $(LOWER_BAD_PATCH); then \
	  echo "bench lower bad case: FAIL, $(LOWER_BAD_PATCH) does not apply"; exit 1; \
	fi; \
	printf '%s\n' $(patsubst rtl/%,$(LOWER_DIR)/bad/rtl/%,$(RTL_fvt_top)) $(SIM_CELLS) $(LOWER_MACROS) $(LOWER_TB) \
	  > $(LOWER_DIR)/bad/bench.f; \
	log=$(LOWER_DIR)/bad/run.log; \
	$(subst $(LOWER_DIR)/bench.f,$(LOWER_DIR)/bad/bench.f,$(subst $(LOWER_DIR)/cache,$(LOWER_DIR)/bad/cache,$(LOWER_COMMAND))) \
	  $(LOWER_BAD_RUN) +period_ns=$(SIM_PERIOD) > $$log 2>&1 || true; \
	if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	  echo "bench lower bad case: FAIL, passed with $(LOWER_BAD_PATCH)"; status=1; \
	elif grep 'BENCH FAIL' $$log | grep '$(LOWER_BAD_TEXT)' > /dev/null; then \
	  echo "bench lower bad case: caught with $(LOWER_BAD_PATCH), $(LOWER_BAD_RUN), as it must be:"; \
	  { grep '^lower summary' $$log; grep 'BENCH FAIL' $$log | grep '$(LOWER_BAD_TEXT)' | sed -n 1p; } | sed 's/^/  /'; \
	else \
	  echo "bench lower bad case: FAIL, the run failed for another reason:"; grep -v '^- ' $$log | tail -3; status=1; \
	fi; \
	exit $$status
