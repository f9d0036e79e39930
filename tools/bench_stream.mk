# ============================================================================
# bench_stream.mk : descriptor streams on an expired or deleted flow
# ============================================================================

# Included from tools/tools.mk. Runs are one word each, with @ between the
# plusargs of a run.
#
# tombstone, idle1: descriptors of one flow every +gap cycles, over its
# tombstone or past its expiry at IDLE_TIMEOUT 1, beside updates of a pool
# in its partition. The tick and the update rate must keep at least half
# their rate, and the flow must leave within the sweep's bound. The idle1
# seeds start the stream early enough in a tick period that the flow hits
# more than once before it expires.
#
# spread: TICK_PRESCALE 64, SWEEP_INTERVAL 8. The flow is installed and hits,
# IDLE_TIMEOUT is then written 1, and for 12,000 cycles its descriptors come
# every +gap cycles while updates of 1,500 flows over all partitions are
# offered every second cycle. At least 95% of the 6,000 update slots must be
# taken, upd_ready may be low in at most 120 cycles, and TICK_NOW must move
# at least 183 of its nominal 187 ticks.
#
# reuse_tombstone, evict_expired: the sweep is off and every flow is in one
# set. The flow is streamed every cycle, then deleted or left to expire at
# IDLE_TIMEOUT 1, and four other flows are installed into its set two cycles
# apart. The fourth takes the flow's way: an expired tombstone leaves no
# event, and an expired flow leaves one event with evicted 1. Every
# installed flow must then hit.
#
# reinstall: the sweep is off, and each of 16 phases fills one set of bank 1
# of partition 0 with the flow and three others. With descriptors of other
# flows of the bank every cycle, the flow is deleted, one descriptor of it
# is taken 12 cycles later, and an update with a newer seq 4 to 19 cycles
# after the delete. No phase may send an event, and the flow must then hit
# with the update's verdict and seq, the other three with their own. Phases
# 7 and 8 bring the update into P1 two cycles behind the descriptor.
STREAM_DIR      := $(SIM_DIR)/stream
STREAM_TB       := tb/fvt_stream_tb.sv
STREAM_MACROS   := tb/macros/fakeram_256x128.v tb/macros/fakeregfile_64x64.v
STREAM_RUNS     := +case=tombstone@+gap=1@+seed=1@+removal=0 \
                   +case=tombstone@+gap=1@+seed=1 \
                   +case=tombstone@+gap=2@+seed=2 \
                   +case=tombstone@+gap=3@+seed=3@+prescale=32 \
                   +case=tombstone@+gap=4@+seed=4 \
                   +case=idle1@+gap=3@+seed=2 \
                   +case=idle1@+gap=4@+seed=4 \
                   +case=idle1@+gap=6@+seed=2@+prescale=32 \
                   +case=spread@+gap=1@+seed=1 \
                   +case=spread@+gap=2@+seed=2 \
                   +case=reuse_tombstone@+seed=1 \
                   +case=reuse_tombstone@+seed=2 \
                   +case=evict_expired@+seed=1 \
                   +case=evict_expired@+seed=2 \
                   +case=reinstall@+seed=1
STREAM_LIMIT    := 120

# Bad cases run the bench on a patched copy of rtl/ and must fail with every
# text of their list (; between texts). stream_bad is the window and lanes
# of commit 0089f55, where a descriptor that misses takes over its flow's
# window entry. claim_bad is the partition before misses stopped claiming
# their way, which holds the tick and the update lane on the spread load
# and rejects the fourth install. reinstall_bad is the partition whose
# update never takes its source from the descriptor two cycles ahead in P1:
# the update loses the delete that the missed descriptor passed on, takes the
# tombstone's way as claimed, and evicts a flow of the full set.
STREAM_BAD_CASES := stream claim_spread claim_reuse claim_evict reinstall

STREAM_BAD_stream_PATCH       := tests/cases/stream_bad/rtl.patch
STREAM_BAD_stream_RUN         := +case=idle1@+gap=3@+seed=2
STREAM_BAD_stream_TEXT        := tick: TICK_NOW moved

STREAM_BAD_claim_spread_PATCH := tests/cases/claim_bad/rtl.patch
STREAM_BAD_claim_spread_RUN   := +case=spread@+gap=1@+seed=1
STREAM_BAD_claim_spread_TEXT  := tick: TICK_NOW moved;updates:

STREAM_BAD_claim_reuse_PATCH  := tests/cases/claim_bad/rtl.patch
STREAM_BAD_claim_reuse_RUN    := +case=reuse_tombstone@+seed=1
STREAM_BAD_claim_reuse_TEXT   := install: rejected install

STREAM_BAD_claim_evict_PATCH  := tests/cases/claim_bad/rtl.patch
STREAM_BAD_claim_evict_RUN    := +case=evict_expired@+seed=1
STREAM_BAD_claim_evict_TEXT   := install: rejected install

STREAM_BAD_reinstall_PATCH    := tests/cases/reinstall_bad/rtl.patch
STREAM_BAD_reinstall_RUN      := +case=reinstall@+seed=1
STREAM_BAD_reinstall_TEXT     := reinstall: event;check: flow

STREAM_FILES      = $(RTL_fvt_top) $(SIM_CELLS) $(STREAM_MACROS) $(STREAM_TB)
STREAM_COMMAND    = $(SIM) sim -f $(STREAM_DIR)/bench.f --top fvt_stream_tb --cache $(STREAM_DIR)/cache \
                    --threads $(THREADS) --build-threads $(THREADS) $(if $(SIM_SCALE),--timescale $(SIM_SCALE))

# A run passes when its last line that is not the simulator's closing report
# ('- ' lines) is BENCH PASS and no line says BENCH FAIL. A run that hangs is
# stopped after STREAM_LIMIT seconds and fails.
.PHONY: bench-stream
bench-stream:
	@rm -rf $(STREAM_DIR)
	@mkdir -p $(STREAM_DIR)
	@printf '%s\n' $(STREAM_FILES) > $(STREAM_DIR)/bench.f
	@status=0; runs=0; failed=""; \
	for run in $(STREAM_RUNS); do \
	  args=$$(echo $$run | tr @ ' '); \
	  name=$$(echo $$run | sed 's/+case=//' | tr -d + | tr @ ,); \
	  log=$(STREAM_DIR)/$$name.log; \
	  runs=$$(( runs + 1 )); \
	  start=$$(date +%s); \
	  timeout $(STREAM_LIMIT) $(STREAM_COMMAND) $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1 || true; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "bench stream $$name: pass ($$seconds s)"; \
	  else \
	    echo "bench stream $$name: FAIL ($$seconds s)"; \
	    { grep -m2 'BENCH FAIL \[' $$log || grep -v '^- ' $$log | tail -3; } | sed 's/^/  /'; \
	    failed="$$failed $$name"; status=1; \
	  fi; \
	  $(call bench_figures,$$log); \
	done; \
	if [ $$status = 0 ]; then \
	  echo "bench stream: all $$runs runs pass"; \
	else \
	  echo "bench stream: FAIL, $$(echo $$failed | wc -w) of $$runs runs failed:$$failed"; \
	fi; \
	$(foreach bad,$(STREAM_BAD_CASES),$(call stream_bad_case,$(bad))) \
	exit $$status

# Shell text for one bad case: the patched copy is made once per patch, and
# the run's log must hold a BENCH FAIL line with each text of the case
STREAM_BAD_DIR = $(STREAM_DIR)/$(notdir $(patsubst %/,%,$(dir $(STREAM_BAD_$(1)_PATCH))))

define stream_bad_case
dir=$(call STREAM_BAD_DIR,$(1)); \
patch=$(STREAM_BAD_$(1)_PATCH); \
run='$(subst @, ,$(STREAM_BAD_$(1)_RUN))'; \
if [ ! -d $$dir/rtl ]; then \
  mkdir -p $$dir; cp -r rtl $$dir/; \
  if ! patch -d $$dir -p1 --no-backup-if-mismatch --forward --quiet < $$patch; then \
    echo "bench stream bad case $(1): FAIL, $$patch does not apply"; exit 1; \
  fi; \
  printf '%s\n' $(patsubst rtl/%,$$dir/rtl/%,$(RTL_fvt_top)) $(SIM_CELLS) $(STREAM_MACROS) $(STREAM_TB) > $$dir/bench.f; \
fi; \
log=$$dir/$(1).log; \
timeout $(STREAM_LIMIT) $(subst $(STREAM_DIR)/bench.f,$$dir/bench.f,$(subst $(STREAM_DIR)/cache,$$dir/cache,$(STREAM_COMMAND))) \
  $$run +period_ns=$(SIM_PERIOD) > $$log 2>&1 || true; \
printf '%s\n' '$(subst ;,' ',$(STREAM_BAD_$(1)_TEXT))' > $$dir/$(1).texts; \
missing=""; \
while IFS= read -r text; do \
  if ! grep 'BENCH FAIL \[' $$log | grep -F "$$text" > /dev/null; then missing="$$missing '$$text'"; fi; \
done < $$dir/$(1).texts; \
if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
  echo "bench stream bad case $(1): FAIL, passed with $$patch, $$run"; status=1; \
elif [ -z "$$missing" ]; then \
  echo "bench stream bad case $(1): caught with $$patch, $$run, as it must be:"; \
  grep 'BENCH FAIL \[' $$log | sed -n 1,3p | sed 's/^/  /'; \
  $(call bench_figures,$$log); \
else \
  echo "bench stream bad case $(1): FAIL, no failure with$$missing:"; grep -v '^- ' $$log | tail -3; status=1; \
fi;
endef
