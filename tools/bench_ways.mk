# ============================================================================
# bench_ways.mk : way choice of installs into full sets
# ============================================================================

# Included from tools/tools.mk. Each seed runs every pattern in three rounds
# and must pass. The bad case deletes the line that lets way 1 beat way 3 on
# remaining life, so an install into a set whose shortest life is in way 1
# and the next in way 3 evicts way 3. Its run must fail on that event.
WAYS_DIR       := $(SIM_DIR)/ways
WAYS_TB        := tb/fvt_ways_tb.sv
WAYS_MACROS    := tb/macros/fakeram_256x128.v tb/macros/fakeregfile_64x64.v
WAYS_SEEDS     := 1 2
WAYS_LIMIT     := 60
WAYS_BAD_PATCH := tests/cases/victim_bad/rtl.patch
WAYS_BAD_SEED  := 1
WAYS_BAD_WORDS := BENCH FAIL \[cycle [0-9]*\] ways: round [0-9]* set [0-9]* .*: expected event [0-9a-f]* of way 1 (.*), seen [0-9a-f]* of way 3 (

WAYS_FILES      = $(RTL_fvt_top) $(SIM_CELLS) $(WAYS_MACROS) $(WAYS_TB)
WAYS_COMMAND    = timeout $(WAYS_LIMIT) $(SIM) sim -f $(1)/bench.f --top fvt_ways_tb --cache $(1)/cache \
                  --threads $(THREADS) --build-threads $(THREADS) $(if $(SIM_SCALE),--timescale $(SIM_SCALE)) \
                  $(2) +period_ns=$(SIM_PERIOD) > $(3) 2>&1 || true

# A run that hangs is stopped after WAYS_LIMIT seconds and fails

.PHONY: bench-ways
bench-ways:
	@rm -rf $(WAYS_DIR)
	@mkdir -p $(WAYS_DIR)/good $(WAYS_DIR)/bad/src
	@printf '%s\n' $(WAYS_FILES) > $(WAYS_DIR)/good/bench.f
	@cp -r rtl $(WAYS_DIR)/bad/src/
	@patch -d $(WAYS_DIR)/bad/src -p1 --no-backup-if-mismatch --forward --quiet < $(WAYS_BAD_PATCH) \
	  || { echo "bench ways bad case: FAIL, $(WAYS_BAD_PATCH) does not apply"; exit 1; }
	@printf '%s\n' $(addprefix $(WAYS_DIR)/bad/src/,$(RTL_fvt_top)) $(SIM_CELLS) $(WAYS_MACROS) $(WAYS_TB) \
	  > $(WAYS_DIR)/bad/bench.f
	@status=0; \
	for seed in $(WAYS_SEEDS); do \
	  log=$(WAYS_DIR)/good/seed$$seed.log; \
	  start=$$(date +%s); \
	  $(call WAYS_COMMAND,$(WAYS_DIR)/good,+seed=$$seed,$$log); \
	  seconds=$$(( $$(date +%s) - start )); \
	  if $(call bench_passed,$$log); then \
	    echo "bench ways seed $$seed: pass ($$seconds s)"; \
	  else \
	    echo "bench ways seed $$seed: FAIL ($$seconds s)"; \
	    { grep -m3 'BENCH FAIL \[' $$log || grep -v '^- ' $$log | tail -3 || true; } | sed 's/^/  /'; status=1; \
	  fi; \
	  $(call bench_figures,$$log); \
	done; \
	log=$(WAYS_DIR)/bad/seed$(WAYS_BAD_SEED).log; \
	start=$$(date +%s); \
	$(call WAYS_COMMAND,$(WAYS_DIR)/bad,+seed=$(WAYS_BAD_SEED),$$log); \
	seconds=$$(( $$(date +%s) - start )); \
	if $(call bench_passed,$$log); then \
	  echo "bench ways bad case: FAIL, +seed=$(WAYS_BAD_SEED) passed with $(WAYS_BAD_PATCH)"; status=1; \
	elif grep -q '$(WAYS_BAD_WORDS)' $$log; then \
	  echo "bench ways bad case: caught with $(WAYS_BAD_PATCH), +seed=$(WAYS_BAD_SEED) ($$seconds s), as it must be:"; \
	  grep '$(WAYS_BAD_WORDS)' $$log | sed -n 1,2p | sed 's/^/  /'; \
	  $(call bench_figures,$$log); \
	else \
	  echo "bench ways bad case: FAIL, the run failed for another reason:"; { grep -v '^- ' $$log | tail -5 || true; }; status=1; \
	fi; \
	exit $$status
