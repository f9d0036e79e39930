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

$(SYNTH_DIR)/%/synth.v: $(call content,designs/%.json constraints/%.func.sdc tools/synth.tcl $(wildcard rtl/*.sv))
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

$(PART_MODEL): $(call content,$(SYNTH_DIR)/fvt_part/synth.v tools/part_model.tcl constraints/fvt_part.func.sdc)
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
eq-fvt_part eq-fvt_top: eq-%: $(call content,$(SYNTH_DIR)/%/synth.v tools/eqcheck.job)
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
# first clock's period added last, as the sign-off runs them
SIM_DIR    := $(BUILD)/sim
SIM_CELLS  := $(wildcard tb/cells/*.v)
SIM_PERIOD  = $(call design_key,fvt_top,["clocks"][0]["period_ns"])
SIM_SCALE   = $(shell $(PYTHON) -c 'import json; print(json.load(open("designs/fvt_top.json"))["bench"].get("timescale", ""))')

.PHONY: bench
bench:
	@mkdir -p $(SIM_DIR)
	@for file in $(RTL_fvt_top) $(SIM_CELLS) $(call design_key,fvt_top,["bench"]["files"]); do \
	  echo $$file; \
	done > $(SIM_DIR)/bench.f
	@status=0; \
	for run in $(call design_runs,fvt_top); do \
	  args=$$(echo $$run | tr @ ' '); \
	  name=$$(echo $$args | tr -d + | tr ' ' ,); \
	  $(SIM) sim -f $(SIM_DIR)/bench.f --top $(call design_key,fvt_top,["bench"]["top"]) \
	    $(if $(SIM_SCALE),--timescale $(SIM_SCALE)) \
	    $$args +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/$$name.log 2>&1 || true; \
	  if [ "$$(tail -1 $(SIM_DIR)/$$name.log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(SIM_DIR)/$$name.log; then \
	    echo "bench $$name: pass"; \
	  else \
	    echo "bench $$name: FAIL"; tail -5 $(SIM_DIR)/$$name.log; status=1; \
	  fi; \
	done; \
	exit $$status
