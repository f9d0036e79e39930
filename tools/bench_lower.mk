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
	exit $$status
