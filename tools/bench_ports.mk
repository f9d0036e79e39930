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

PORTS_RTL        = $(RTL_fvt_part)
PORTS_OTHER      = $(SIM_CELLS) $(PORTS_MACROS) $(PORTS_TB)
PORTS_COMMAND    = timeout $(PORTS_LIMIT) $(SIM) sim -f $(1)/bench.f --top fvt_ports_tb --cache $(1)/cache \
                   $(if $(SIM_SCALE),--timescale $(SIM_SCALE)) $(2) +period_ns=$(SIM_PERIOD) > $(3) 2>&1 || true

# A run that hangs is stopped after PORTS_LIMIT seconds and fails

.PHONY: bench-ports
bench-ports:
	@$(call seeded_bench,PORTS,ports)
