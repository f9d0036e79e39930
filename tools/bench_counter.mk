# ============================================================================
# bench_counter.mk : counters and registers bench with its bad case
# ============================================================================

# ----------------------------------------------------------------------------
# Counter bench and its bad case
# ----------------------------------------------------------------------------
# The bench holds the registers, counters and counter clock gate alone, so
# that it sets every held cycle itself and forces counter 7 near its wrap. The bad case lets an increment win over CNT_CLEAR, so the
# clear in a held run must then leave a wrong count.

COUNTER_DIR       := $(BUILD)/sim/counter
COUNTER_TB        := tb/fvt_counters_tb.sv
COUNTER_RTL       := fvt_pkg.sv fvt_clock_gate.sv fvt_root_gate.sv fvt_sync.sv fvt_counters.sv fvt_regs.sv
COUNTER_BAD_PATCH := tests/cases/counter_bad/rtl.patch
COUNTER_BAD_TEXT  := BENCH FAIL clear in a held run: CNT_7_LO read

# One run: folder with bench.f, which also keeps the cache and run.log
COUNTER_COMMAND = $(SIM) sim -f $(1)/bench.f --top fvt_counters_tb --cache $(1)/cache \
                  $(if $(SIM_SCALE),--timescale $(SIM_SCALE)) +period_ns=$(SIM_PERIOD) > $(1)/run.log 2>&1 || true

COUNTER_PASSED = [ "$$(grep -v '^- ' $(1)/run.log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1)/run.log

.PHONY: bench-counter
bench-counter:
	@rm -rf $(COUNTER_DIR)
	@mkdir -p $(COUNTER_DIR)/good $(COUNTER_DIR)/bad/src
	@printf '%s\n' $(addprefix rtl/,$(COUNTER_RTL)) $(SIM_CELLS) $(COUNTER_TB) > $(COUNTER_DIR)/good/bench.f
	@cp -r rtl $(COUNTER_DIR)/bad/src/
	@patch -d $(COUNTER_DIR)/bad/src -p1 --no-backup-if-mismatch --forward --quiet < $(COUNTER_BAD_PATCH) \
	  || { echo "bench counter bad case: FAIL, $(COUNTER_BAD_PATCH) does not apply"; exit 1; }
	@printf '%s\n' $(addprefix $(COUNTER_DIR)/bad/src/rtl/,$(COUNTER_RTL)) $(SIM_CELLS) $(COUNTER_TB) > $(COUNTER_DIR)/bad/bench.f
	@status=0; \
	start=$$(date +%s); \
	$(call COUNTER_COMMAND,$(COUNTER_DIR)/good); \
	seconds=$$(( $$(date +%s) - start )); \
	if $(call COUNTER_PASSED,$(COUNTER_DIR)/good); then \
	  echo "bench counter: pass ($$seconds s)"; \
	else \
	  echo "bench counter: FAIL"; grep -v '^- ' $(COUNTER_DIR)/good/run.log | grep -v '^\[cycle' | tail -5; status=1; \
	fi; \
	start=$$(date +%s); \
	$(call COUNTER_COMMAND,$(COUNTER_DIR)/bad); \
	seconds=$$(( $$(date +%s) - start )); \
	if $(call COUNTER_PASSED,$(COUNTER_DIR)/bad); then \
	  echo "bench counter bad case: FAIL, passed with $(COUNTER_BAD_PATCH)"; status=1; \
	elif grep -qF '$(COUNTER_BAD_TEXT)' $(COUNTER_DIR)/bad/run.log; then \
	  echo "bench counter bad case: caught ($$seconds s), as it must be:"; \
	  grep -m1 'BENCH FAIL' $(COUNTER_DIR)/bad/run.log | sed 's/^/  /'; \
	else \
	  echo "bench counter bad case: FAIL, the run failed for another reason:"; \
	  grep -v '^- ' $(COUNTER_DIR)/bad/run.log | grep -v '^\[cycle' | tail -5; status=1; \
	fi; \
	exit $$status
