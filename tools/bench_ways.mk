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

WAYS_RTL        = $(RTL_fvt_top)
WAYS_OTHER      = $(SIM_CELLS) $(WAYS_MACROS) $(WAYS_TB)
WAYS_COMMAND    = timeout $(WAYS_LIMIT) $(SIM) sim -f $(1)/bench.f --top fvt_ways_tb --cache $(1)/cache \
                  --threads $(THREADS) --build-threads $(THREADS) $(if $(SIM_SCALE),--timescale $(SIM_SCALE)) \
                  $(2) +period_ns=$(SIM_PERIOD) > $(3) 2>&1 || true

# A run that hangs is stopped after WAYS_LIMIT seconds and fails

.PHONY: bench-ways
bench-ways:
	@$(call seeded_bench,WAYS,ways)
