# ============================================================================
# bench_pending.mk : sweep expiry under late update writes, over seeds
# ============================================================================

# Included from tools/tools.mk. Each run loads one partition at its own seed
# and holds every hit and expiry event to the flow's tick bracket. Runs are
# one word each, with @ between the plusargs of a run: the first seeds take
# timeouts of 1 to 6 ticks, the worst load, and the last ones 2 to 127. One
# build, kept in the simulator's cache, serves every run.

PENDING_DIR      := $(SIM_DIR)/pending
PENDING_TB       := tb/fvt_pending_tb.sv
PENDING_MACROS   := tb/macros/fakeram_256x128.v tb/macros/fakeregfile_64x64.v
PENDING_CYCLES   ?= 20000
PENDING_SHORT    ?= 1 2 3 4 5 6 7 8 9 10
PENDING_LONG     ?= 11 12
PENDING_RUNS     := $(foreach seed,$(PENDING_SHORT),+seed=$(seed)) \
                    $(foreach seed,$(PENDING_LONG),+seed=$(seed)@+timeout_min=2@+timeout_max=127)
PENDING_LIMIT    := 300

# The bad case runs release 1.4's sweep (tests/cases/pending_bad/rtl.patch),
# which leaves a way whose expired state is not yet written, at one seed that
# it fails, and must see a hit after expiry or a flow never reported
PENDING_BAD_PATCH := tests/cases/pending_bad/rtl.patch
PENDING_BAD_RUN   := +seed=9
PENDING_BAD_TEXT  := after its expiry at tick\|no event by tick
PENDING_FILES     = $(RTL_fvt_top) $(SIM_CELLS) $(PENDING_MACROS) $(PENDING_TB)
PENDING_COMMAND   = $(SIM) sim -f $(PENDING_DIR)/bench.f --top fvt_pending_tb --cache $(PENDING_DIR)/cache \
                    --threads $(THREADS) --build-threads $(THREADS) $(if $(SIM_SCALE),--timescale $(SIM_SCALE))

# A run passes when its last line that is not the simulator's closing report
# ('- ' lines) is BENCH PASS and no line says BENCH FAIL. A run that hangs is
# stopped after PENDING_LIMIT seconds and fails.
.PHONY: bench-pending
bench-pending:
	@rm -rf $(PENDING_DIR)
	@mkdir -p $(PENDING_DIR)
	@printf '%s\n' $(PENDING_FILES) > $(PENDING_DIR)/bench.f
	@status=0; runs=0; failed=""; \
	for run in $(PENDING_RUNS); do \
	  args=$$(echo $$run | tr @ ' '); \
	  name=$$(echo $$run | tr -d + | tr @ ,); \
	  log=$(PENDING_DIR)/$$name.log; \
	  runs=$$(( runs + 1 )); \
	  start=$$(date +%s); \
	  timeout $(PENDING_LIMIT) $(PENDING_COMMAND) $$args +cycles=$(PENDING_CYCLES) +period_ns=$(SIM_PERIOD) \
	    > $$log 2>&1 || true; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "bench pending $$name: pass ($$seconds s)"; \
	  else \
	    echo "bench pending $$name: FAIL ($$seconds s)"; \
	    { grep -m2 'BENCH FAIL \[' $$log || grep -v '^- ' $$log | tail -3; } | sed 's/^/  /'; \
	    failed="$$failed $$name"; status=1; \
	  fi; \
	  $(call bench_figures,$$log); \
	done; \
	if [ $$status = 0 ]; then \
	  echo "bench pending: all $$runs runs pass"; \
	else \
	  echo "bench pending: FAIL, $$(echo $$failed | wc -w) of $$runs runs failed:$$failed"; \
	fi; \
	mkdir -p $(PENDING_DIR)/bad; cp -r rtl $(PENDING_DIR)/bad/; \
	if ! patch -d $(PENDING_DIR)/bad -p1 --no-backup-if-mismatch --forward --quiet < $(PENDING_BAD_PATCH); then \
	  echo "bench pending bad case: FAIL, $(PENDING_BAD_PATCH) does not apply"; exit 1; \
	fi; \
	printf '%s\n' $(patsubst rtl/%,$(PENDING_DIR)/bad/rtl/%,$(RTL_fvt_top)) $(SIM_CELLS) $(PENDING_MACROS) $(PENDING_TB) \
	  > $(PENDING_DIR)/bad/bench.f; \
	log=$(PENDING_DIR)/bad/run.log; \
	timeout $(PENDING_LIMIT) $(subst $(PENDING_DIR)/bench.f,$(PENDING_DIR)/bad/bench.f,$(subst $(PENDING_DIR)/cache,$(PENDING_DIR)/bad/cache,$(PENDING_COMMAND))) \
	  $(PENDING_BAD_RUN) +cycles=$(PENDING_CYCLES) +period_ns=$(SIM_PERIOD) > $$log 2>&1 || true; \
	if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	  echo "bench pending bad case: FAIL, passed with $(PENDING_BAD_PATCH)"; status=1; \
	elif grep 'BENCH FAIL \[' $$log | grep '$(PENDING_BAD_TEXT)' > /dev/null; then \
	  echo "bench pending bad case: caught with $(PENDING_BAD_PATCH), $(PENDING_BAD_RUN), as it must be:"; \
	  grep 'BENCH FAIL \[' $$log | grep '$(PENDING_BAD_TEXT)' | sed -n 1p | sed 's/^/  /'; \
	else \
	  echo "bench pending bad case: FAIL, the run failed for another reason:"; grep -v '^- ' $$log | tail -3; status=1; \
	fi; \
	exit $$status
