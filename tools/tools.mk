# ============================================================================
# tools.mk : synthesis, simulation and equivalence rules
# ============================================================================

BUILD   ?= build
THREADS ?= 4
PYTHON  ?= python3

# ----------------------------------------------------------------------------
# Tool commands
# ----------------------------------------------------------------------------
SYNTH ?= gatesyn
SIM   ?= poppy
EQUIV ?= eqcheck

# laypnr runs OpenROAD scripts. Each run keeps to its own THREADS cores, so
# that two levels or stages side by side give the same results as alone.
PNR_CPUS ?= 0-$(shell echo $$(( $(THREADS) - 1 )))
PNR      ?= taskset -c $(PNR_CPUS) laypnr -exit

# Scripts that use the place-and-route tool's own commands
HOOK_DIR ?= tools/hooks

# ----------------------------------------------------------------------------
# Sources, as each level's design file lists them
# ----------------------------------------------------------------------------
design_key = $(shell $(PYTHON) -c 'import json; d = json.load(open("designs/$(1).json")); v = d$(2); print(" ".join(v) if isinstance(v, list) else v)')

# Bench runs, one word each, with @ between the plusargs of a run
design_runs = $(shell $(PYTHON) -c 'import json; d = json.load(open("designs/$(1).json")); print(" ".join(r.replace(" ", "@") for r in d["bench"]["plusargs"]))')

RTL_fvt_part ?= $(call design_key,fvt_part,["files"])
RTL_fvt_top  ?= $(call design_key,fvt_top,["files"])

MACRO_LIBS_fvt_part = $(call design_key,fvt_part,["macros"])
MACRO_LIBS_fvt_top  = $(filter-out fvt_part,$(call design_key,fvt_top,["macros"])) $(PART_MODEL)

# The top reads the partition as a black box, timed by a model of its netlist
BLACKBOXES_fvt_part :=
BLACKBOXES_fvt_top  := fvt_part

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The sources are copied first, so that the netlist and the reference for the
# equivalence check are made from the same text.
SYNTH_DIR  := $(BUILD)/synth
PART_MODEL := $(SYNTH_DIR)/fvt_part/fvt_part.lib

.PHONY: synth synth-fvt_part synth-fvt_top
synth: synth-fvt_part synth-fvt_top
synth-fvt_part: $(SYNTH_DIR)/fvt_part/synth.v
synth-fvt_top: $(SYNTH_DIR)/fvt_top/synth.v

$(SYNTH_DIR)/%/synth.v: designs/%.json constraints/%.func.sdc tools/synth.tcl $(wildcard rtl/*.sv)
	@mkdir -p $(@D)
	@rm -rf $(@D)/synth.v $(@D)/ref.v $(@D)/hints $(@D)/stages $(@D)/rtl
	@mkdir -p $(@D)/rtl
	@cp $(RTL_$*) $(@D)/rtl/
	@echo "synthesis $*"
	@LEVEL=$* OUT=$(@D) SDC=constraints/$*.func.sdc THREADS=$(THREADS) \
	RTL="$(addprefix $(@D)/rtl/,$(notdir $(RTL_$*)))" MACRO_LIBS="$(MACRO_LIBS_$*)" \
	BLACKBOXES="$(BLACKBOXES_$*)" \
	  $(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(@D)/synth.log

# Partition boundary timing for the top, from the partition's netlist
$(SYNTH_DIR)/fvt_top/synth.v: $(PART_MODEL)

$(PART_MODEL): $(SYNTH_DIR)/fvt_part/synth.v tools/part_model.tcl constraints/fvt_part.func.sdc
	@echo "timing model fvt_part"
	@OUT=$(@D) SDC=constraints/fvt_part.func.sdc \
	  $(PNR) tools/part_model.tcl > $(@D)/part_model.log 2>&1 \
	  || { tail -20 $(@D)/part_model.log; exit 1; }

# ----------------------------------------------------------------------------
# Equivalence of each synthesized netlist with its RTL
# ----------------------------------------------------------------------------
# The checker refuses paths through links and inputs in its working folder, so
# it runs in the real build folder with its inputs one folder below. Where the
# reference holds values that the RTL leaves open (x, undriven nets, full or
# parallel cases), any value of the netlist may stand for them there.
EQ_DIR    := $(BUILD)/eq
EQ_BUDGET ?= 3600

EQ_CLOCKS_fvt_part := core_clk
EQ_CLOCKS_fvt_top  := core_clk, fabric_clk

# Two clocks: pulses and crossings are left to the sign-off's crossing check
EQ_EXTRA_fvt_part :=
EQ_EXTRA_fvt_top  := control_rule: off

.PHONY: eq-fvt_part eq-fvt_top
eq-fvt_part eq-fvt_top: eq-%: $(SYNTH_DIR)/%/synth.v tools/eqcheck.job
	@real=$$(realpath -m $(EQ_DIR))/$*; \
	rm -rf $$real; mkdir -p $$real/in; \
	cp $(SYNTH_DIR)/$*/synth.v $(SYNTH_DIR)/$*/ref.v $(SYNTH_DIR)/$*/ref.v.boxes $$real/in/; \
	cp -r $(SYNTH_DIR)/$*/hints $$real/in/hints; \
	libs=$$(xargs realpath < $(SYNTH_DIR)/$*/libraries.txt | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g'); \
	golden_x=free; \
	if grep -qwE '^(x|undriven|full_case|parallel_case)' $(SYNTH_DIR)/$*/ref.findings; then golden_x=dont_care; fi; \
	sed -e 's|@TOP@|$*|g' -e "s|@GOLDEN_X@|$$golden_x|" -e 's|@CLOCKS@|$(EQ_CLOCKS_$*)|' -e 's|@BUDGET@|$(EQ_BUDGET)|' \
	    -e 's|@THREADS@|$(THREADS)|' -e "s|@LIBS@|$$libs|" -e 's|@EXTRA@|$(EQ_EXTRA_$*)|' \
	    tools/eqcheck.job > $$real/job.yaml; \
	echo "equivalence $*"; \
	start=$$(date +%s); \
	status=0; \
	cd $$real && $(EQUIV) --config job.yaml > eq.log 2>&1 || status=$$?; \
	echo "equivalence $* exit $$status after $$(( $$(date +%s) - start )) s"; \
	tail -3 eq.log; \
	exit $$status

# ----------------------------------------------------------------------------
# Testbench on the RTL
# ----------------------------------------------------------------------------
# One simulation for each run that the top's design file lists, with the
# first clock's period added last, as the sign-off runs them. The partition
# checks are bound into every run here; the sign-off's runs go without them,
# since its bench may not reach inside the design.
SIM_DIR         := $(BUILD)/sim
SIM_CELLS       := $(wildcard tb/cells/*.v)
SIM_PERIOD       = $(call design_key,fvt_top,["clocks"][0]["period_ns"])
SIM_SCALE        = $(shell $(PYTHON) -c 'import json; print(json.load(open("designs/fvt_top.json"))["bench"].get("timescale", ""))')
BENCH_TOP        = $(call design_key,fvt_top,["bench"]["top"])
SIM_BENCH_FILES  = $(RTL_fvt_top) $(SIM_CELLS) $(call design_key,fvt_top,["bench"]["files"])
BENCH_CHECKS    := tb/fvt_part_checks.sv
BENCH_FAULTS    := tb/fvt_faults.sv
FAULT_CASES     := tests/cases/bench_faults/cases.txt

# A run passes when its last line is BENCH PASS and no line says BENCH FAIL.
# Lines that start with '- ' are the simulator's closing report.
define bench_runs
status=0; \
for run in $(call design_runs,fvt_top); do \
  args=$$(echo $$run | tr @ ' '); \
  name=$$(echo $$args | tr -d + | tr ' ' ,); \
  $(1) $$args +period_ns=$(SIM_PERIOD) > $(2)/$$name.log 2>&1 || true; \
  if [ "$$(grep -v '^- ' $(2)/$$name.log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(2)/$$name.log; then \
    echo "bench $$name: pass"; \
  else \
    echo "bench $$name: FAIL"; tail -5 $(2)/$$name.log; status=1; \
  fi; \
done
endef

# A fault case passes when its run fails with the case's words
define bench_fault_runs
while IFS='|' read -r name args words; do \
  name=$$(echo $$name); words=$$(echo $$words); \
  $(1) $$args +fault=$$name +period_ns=$(SIM_PERIOD) > $(2)/fault_$$name.log 2>&1 || true; \
  if [ "$$(grep -v '^- ' $(2)/fault_$$name.log | tail -1)" != "BENCH PASS" ] && grep 'BENCH FAIL' $(2)/fault_$$name.log | grep -qF "$$words"; then \
    echo "bench fault $$name: caught"; \
  else \
    echo "bench fault $$name: NOT CAUGHT"; tail -5 $(2)/fault_$$name.log; status=1; \
  fi; \
done < <(sed -e '/^#/d' -e '/^ *$$/d' $(FAULT_CASES))
endef

SIM_COMMAND = $(SIM) sim -f $(SIM_DIR)/bench.f --top $(BENCH_TOP) $(if $(SIM_SCALE),--timescale $(SIM_SCALE))

.PHONY: bench bench-faults
bench:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_BENCH_FILES) $(BENCH_CHECKS) > $(SIM_DIR)/bench.f
	@$(call bench_runs,$(SIM_COMMAND),$(SIM_DIR)); \
	exit $$status

# Each forced fault must fail its run with the message of its check
bench-faults:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_BENCH_FILES) $(BENCH_CHECKS) $(BENCH_FAULTS) > $(SIM_DIR)/bench.f
	@status=0; \
	$(call bench_fault_runs,$(SIM_COMMAND),$(SIM_DIR)); \
	exit $$status

# ----------------------------------------------------------------------------
# Testbench in Verilator
# ----------------------------------------------------------------------------
# The sign-off's simulator in two states, built once with the checks and the
# faults, which act only when a run names one: every run, then every fault
VERILATOR ?= verilator
VL_DIR    := $(BUILD)/verilator

.PHONY: bench-verilator
bench-verilator:
	@mkdir -p $(VL_DIR)
	@printf '%s\n' $(SIM_BENCH_FILES) $(BENCH_CHECKS) $(BENCH_FAULTS) > $(VL_DIR)/bench.f
	@echo "verilator build"
	@$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style $(if $(SIM_SCALE),--timescale $(SIM_SCALE)) \
	  --top-module $(BENCH_TOP) -j $(THREADS) --Mdir $(VL_DIR)/obj -o bench -f $(VL_DIR)/bench.f \
	  > $(VL_DIR)/build.log 2>&1 || { tail -20 $(VL_DIR)/build.log; exit 1; }
	@$(call bench_runs,$(VL_DIR)/obj/bench,$(VL_DIR)); \
	$(call bench_fault_runs,$(VL_DIR)/obj/bench,$(VL_DIR)); \
	exit $$status
