# ============================================================================
# bench_ports.mk : partition resets at its ports, with its bad case
# ============================================================================

# Included from tools/tools.mk. The bad case never takes the reset branch of
# the port readies' registers. Its readies then stay up after edge 3 of a
# reset on an idle partition, so its run must fail on the reset check.
PORTS_DIR       := $(SIM_DIR)/ports
PORTS_TB        := tb/fvt_ports_tb.sv
PORTS_MACROS    := tb/macros/fakeram_256x128.v
PORTS_SEEDS     := 1 2 3
PORTS_LIMIT     := 60
PORTS_BAD_PATCH := tests/cases/ports_bad/rtl.patch
PORTS_BAD_SEED  := 1
PORTS_BAD_WORDS := BENCH FAIL reset: outputs not 0 after edge 3 of reset [0-9]* ([^)]*), req_ready 1

PORTS_FILES      = $(RTL_fvt_part) $(SIM_CELLS) $(PORTS_MACROS) $(PORTS_TB)
PORTS_COMMAND    = timeout $(PORTS_LIMIT) $(SIM) sim -f $(1)/bench.f --top fvt_ports_tb --cache $(1)/cache \
                   $(if $(SIM_SCALE),--timescale $(SIM_SCALE)) $(2) +period_ns=$(SIM_PERIOD) > $(3) 2>&1 || true

# A run that hangs is stopped after PORTS_LIMIT seconds and fails

.PHONY: bench-ports
bench-ports:
	@rm -rf $(PORTS_DIR)
	@mkdir -p $(PORTS_DIR)/good $(PORTS_DIR)/bad/src
	@printf '%s\n' $(PORTS_FILES) > $(PORTS_DIR)/good/bench.f
	@cp -r rtl $(PORTS_DIR)/bad/src/
	@patch -d $(PORTS_DIR)/bad/src -p1 --no-backup-if-mismatch --forward --quiet < $(PORTS_BAD_PATCH) \
	  || { echo "bench ports bad case: FAIL, $(PORTS_BAD_PATCH) does not apply"; exit 1; }
	@printf '%s\n' $(addprefix $(PORTS_DIR)/bad/src/,$(RTL_fvt_part)) $(SIM_CELLS) $(PORTS_MACROS) $(PORTS_TB) \
	  > $(PORTS_DIR)/bad/bench.f
	@status=0; \
	for seed in $(PORTS_SEEDS); do \
	  log=$(PORTS_DIR)/good/seed$$seed.log; \
	  start=$$(date +%s); \
	  $(call PORTS_COMMAND,$(PORTS_DIR)/good,+seed=$$seed,$$log); \
	  seconds=$$(( $$(date +%s) - start )); \
	  if $(call bench_passed,$$log); then \
	    echo "bench ports seed $$seed: pass ($$seconds s)"; $(call bench_figures,$$log); \
	  else \
	    echo "bench ports seed $$seed: FAIL ($$seconds s)"; grep -v '^- ' $$log | tail -5; status=1; \
	  fi; \
	done; \
	log=$(PORTS_DIR)/bad/seed$(PORTS_BAD_SEED).log; \
	$(call PORTS_COMMAND,$(PORTS_DIR)/bad,+seed=$(PORTS_BAD_SEED),$$log); \
	if $(call bench_passed,$$log); then \
	  echo "bench ports bad case: FAIL, +seed=$(PORTS_BAD_SEED) passed with $(PORTS_BAD_PATCH)"; status=1; \
	elif grep -q '$(PORTS_BAD_WORDS)' $$log; then \
	  echo "bench ports bad case: caught with $(PORTS_BAD_PATCH), +seed=$(PORTS_BAD_SEED), as it must be:"; \
	  grep '$(PORTS_BAD_WORDS)' $$log | sed -n 1p | sed 's/^/  /'; \
	else \
	  echo "bench ports bad case: FAIL, the run failed for another reason:"; grep -v '^- ' $$log | tail -5; status=1; \
	fi; \
	exit $$status
