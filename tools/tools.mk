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
# Undriven signals
# ----------------------------------------------------------------------------
# Synthesis only warns of a signal without a driver (WIR-001) or an open input
# (WIR-004), and ties it to a constant, so both fail here. So does a netlist
# with an undriven bit, or a clock gate whose enable is open or constant.
# Folder of the run and netlist; the verdict is left in status.
SYNTH_UNDRIVEN := WIR-001|WIR-004

define undriven_check
status=0; \
found=0; \
grep -E '\[($(SYNTH_UNDRIVEN))\]' $(1)/synth.log > $(1)/undriven.log || found=$$?; \
if [ $$found != 1 ]; then \
  echo "undriven FAIL: synthesis warned of undriven signals or open inputs, or left no log:"; \
  head -5 $(1)/undriven.log; status=1; \
fi; \
$(PYTHON) scripts/check_undriven.py --netlist $(1)/$(2) --lib $$(cat $(1)/libraries.txt) \
  --report $(1)/undriven.rpt || status=1
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The sources are copied first, so that the netlist and the reference for the
# equivalence check are made from the same text. A netlist that fails the
# undriven check is renamed, so that make runs synthesis again.
SYNTH_DIR  := $(BUILD)/synth
PART_MODEL := $(SYNTH_DIR)/fvt_part/fvt_part.lib

# One run: level, folder, sources, constraints
define synthesis
mkdir -p $(2); \
rm -rf $(2)/synth.v $(2)/synth.rejected.v $(2)/ref.v $(2)/hints $(2)/stages $(2)/rtl; \
mkdir -p $(2)/rtl; \
cp $(3) $(2)/rtl/; \
echo "synthesis $(1)"; \
LEVEL=$(1) OUT=$(2) SDC=$(4) THREADS=$(THREADS) \
RTL="$(addprefix $(2)/rtl/,$(notdir $(3)))" MACRO_LIBS="$(MACRO_LIBS_$(1))" \
BLACKBOXES="$(BLACKBOXES_$(1))" \
  $(SYNTH) tools/synth.tcl > $(2)/synth.log 2>&1 \
  || { tail -20 $(2)/synth.log; exit 1; }; \
grep -h 'FLOW-040' $(2)/synth.log; \
$(call undriven_check,$(2),synth.v); \
if [ $$status != 0 ]; then mv $(2)/synth.v $(2)/synth.rejected.v; exit 1; fi
endef

.PHONY: synth synth-fvt_part synth-fvt_top
synth: synth-fvt_part synth-fvt_top
synth-fvt_part: $(SYNTH_DIR)/fvt_part/synth.v
synth-fvt_top: $(SYNTH_DIR)/fvt_top/synth.v

$(SYNTH_DIR)/%/synth.v: $(call content,designs/%.json constraints/%.func.sdc tools/synth.tcl $(wildcard rtl/*.sv))
	@$(call synthesis,$*,$(@D),$(RTL_$*),constraints/$*.func.sdc)

# Partition boundary timing for the top, from the partition's netlist
$(SYNTH_DIR)/fvt_top/synth.v: $(PART_MODEL)

$(PART_MODEL): $(call content,$(SYNTH_DIR)/fvt_part/synth.v tools/part_model.tcl constraints/fvt_part.func.sdc)
	@echo "timing model fvt_part"
	@OUT=$(@D) SDC=constraints/fvt_part.func.sdc \
	  $(PNR) tools/part_model.tcl > $(@D)/part_model.log 2>&1 \
	  || { tail -20 $(@D)/part_model.log; exit 1; }

# ----------------------------------------------------------------------------
# Undriven check on both netlists and on its bad case
# ----------------------------------------------------------------------------
# The check script is no input of a netlist, so a change to it redoes no
# synthesis. This target runs it on the netlists at hand.
UNDRIVEN_BAD_CASE := tests/cases/undriven_bad
UNDRIVEN_BAD_DIR  := $(BUILD)/checks/bad/undriven
UNDRIVEN_BAD_RTL  := rtl/fvt_clock_gate.sv $(UNDRIVEN_BAD_CASE)/fvt_undriven_bad.sv

.PHONY: check-undriven check-undriven-bad
check-undriven: check-undriven-bad synth
	@for level in $(LEVELS); do \
	  $(call undriven_check,$(SYNTH_DIR)/$$level,synth.v); \
	  [ $$status = 0 ] || exit 1; \
	done

# A register behind the clock gate wrapper, whose enable has no driver.
# Synthesis must stop on the warning and on the netlist's constant enable.
check-undriven-bad:
	@rm -rf $(UNDRIVEN_BAD_DIR)
	@mkdir -p $(UNDRIVEN_BAD_DIR)
	@if ( $(call synthesis,fvt_undriven_bad,$(UNDRIVEN_BAD_DIR),$(UNDRIVEN_BAD_RTL),$(UNDRIVEN_BAD_CASE)/fvt_undriven_bad.sdc) ) \
	    > $(UNDRIVEN_BAD_DIR)/run.log 2>&1; then \
	  echo "check-undriven-bad: FAIL, synthesis passed a clock gate whose enable has no driver"; exit 1; \
	fi; \
	if ! test -f $(UNDRIVEN_BAD_DIR)/synth.rejected.v \
	    || ! grep -q 'WIR-001.*load_enable' $(UNDRIVEN_BAD_DIR)/undriven.log \
	    || ! grep -q 'enable .*u_gate\.u_icg/ENA is constant' $(UNDRIVEN_BAD_DIR)/undriven.rpt; then \
	  echo "check-undriven-bad: FAIL, synthesis stopped for another reason:"; tail -5 $(UNDRIVEN_BAD_DIR)/run.log; exit 1; \
	fi; \
	echo "check-undriven-bad: PASS, synthesis failed the undriven enable, as it must:"; \
	cat $(UNDRIVEN_BAD_DIR)/undriven.log; \
	grep '^FAIL' $(UNDRIVEN_BAD_DIR)/undriven.rpt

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
BENCH_FAULTS    := tb/fvt_faults.sv tb/fvt_faults_look.sv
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

# A run's figure lines, indented; a run may print none
bench_figures = { grep '^FIGURE' $(1) || true; } | sed 's/^/  /'

# A run passes when its last line that is not the simulator's closing report
# ('- ' lines) is BENCH PASS and no line says BENCH FAIL
bench_passed = [ "$$(grep -v '^- ' $(1) | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1)

# Shell text of a bench run once for each seed, then once on its bad case,
# a patched copy of rtl/ that must fail with the bad case's words. $(1) is
# the prefix of the bench's variables (_DIR, _RTL, _OTHER, _COMMAND, _SEEDS,
# _BAD_PATCH, _BAD_SEED, _BAD_WORDS) and $(2) its name in messages.
define seeded_bench
rm -rf $($(1)_DIR); \
mkdir -p $($(1)_DIR)/good $($(1)_DIR)/bad/src; \
printf '%s\n' $($(1)_RTL) $($(1)_OTHER) > $($(1)_DIR)/good/bench.f; \
cp -r rtl $($(1)_DIR)/bad/src/; \
patch -d $($(1)_DIR)/bad/src -p1 --no-backup-if-mismatch --forward --quiet < $($(1)_BAD_PATCH) \
  || { echo "bench $(2) bad case: FAIL, $($(1)_BAD_PATCH) does not apply"; exit 1; }; \
printf '%s\n' $(addprefix $($(1)_DIR)/bad/src/,$($(1)_RTL)) $($(1)_OTHER) > $($(1)_DIR)/bad/bench.f; \
status=0; \
for seed in $($(1)_SEEDS); do \
  log=$($(1)_DIR)/good/seed$$seed.log; \
  start=$$(date +%s); \
  $(call $(1)_COMMAND,$($(1)_DIR)/good,+seed=$$seed,$$log); \
  seconds=$$(( $$(date +%s) - start )); \
  if $(call bench_passed,$$log); then \
    echo "bench $(2) seed $$seed: pass ($$seconds s)"; \
  else \
    echo "bench $(2) seed $$seed: FAIL ($$seconds s)"; \
    { grep -m3 'BENCH FAIL' $$log || grep -v '^- ' $$log | tail -5 || true; } | sed 's/^/  /'; status=1; \
  fi; \
  $(call bench_figures,$$log); \
done; \
log=$($(1)_DIR)/bad/seed$($(1)_BAD_SEED).log; \
start=$$(date +%s); \
$(call $(1)_COMMAND,$($(1)_DIR)/bad,+seed=$($(1)_BAD_SEED),$$log); \
seconds=$$(( $$(date +%s) - start )); \
if $(call bench_passed,$$log); then \
  echo "bench $(2) bad case: FAIL, +seed=$($(1)_BAD_SEED) passed with $($(1)_BAD_PATCH)"; status=1; \
elif grep -q '$($(1)_BAD_WORDS)' $$log; then \
  echo "bench $(2) bad case: caught with $($(1)_BAD_PATCH), +seed=$($(1)_BAD_SEED) ($$seconds s), as it must be:"; \
  grep '$($(1)_BAD_WORDS)' $$log | sed -n 1,2p | sed 's/^/  /'; \
  $(call bench_figures,$$log); \
else \
  echo "bench $(2) bad case: FAIL, the run failed for another reason:"; { grep -v '^- ' $$log | tail -5 || true; }; status=1; \
fi; \
exit $$status
endef

SIM_COMMAND = $(SIM) sim -f $(SIM_DIR)/bench.f --top $(BENCH_TOP) $(if $(SIM_SCALE),--timescale $(SIM_SCALE))

.PHONY: bench bench-faults
bench:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_BENCH_FILES) $(BENCH_CHECKS) > $(SIM_DIR)/bench.f
	@$(call bench_runs,$(SIM_COMMAND),$(SIM_DIR)); \
	$(MAKE) --no-print-directory bench-lockstep || status=1; \
	exit $$status

# Each forced fault must fail its run with the message of its check
bench-faults:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_BENCH_FILES) $(BENCH_CHECKS) $(BENCH_FAULTS) > $(SIM_DIR)/bench.f
	@status=0; \
	$(call bench_fault_runs,$(SIM_COMMAND),$(SIM_DIR)); \
	exit $$status

# ----------------------------------------------------------------------------
# Sweep expiry bound at the smallest tick prescale
# ----------------------------------------------------------------------------
# One build, kept in the simulator's cache, serves a run at each sweep
# interval and the case of three due ways in every set of one partition.
# Runs are one word each, with @ between the plusargs of a run. The bad case
# sets the bound below the worst delay of the normal run at interval 2 (87
# ticks, the smallest bound that passes), so it must fail on a late event.
SWEEP_DIR       := $(SIM_DIR)/sweep
SWEEP_TB        := tb/fvt_sweep_tb.sv
SWEEP_RUNS      := +interval=1 +interval=2 +interval=1@+case=due3
SWEEP_BAD_ARGS  := +interval=2 +bound_ticks=80
SWEEP_FILES      = $(RTL_fvt_top) $(SIM_CELLS) $(filter tb/macros/%,$(call design_key,fvt_top,["bench"]["files"])) $(SWEEP_TB)
SWEEP_COMMAND    = $(SIM) sim -f $(SWEEP_DIR)/bench.f --top fvt_sweep_tb --cache $(SWEEP_DIR)/cache \
                   $(if $(SIM_SCALE),--timescale $(SIM_SCALE))

.PHONY: bench-sweep
bench-sweep:
	@rm -rf $(SWEEP_DIR)
	@mkdir -p $(SWEEP_DIR)
	@printf '%s\n' $(SWEEP_FILES) > $(SWEEP_DIR)/bench.f
	@status=0; \
	for run in $(SWEEP_RUNS); do \
	  args=$$(echo $$run | tr @ ' '); \
	  name=$$(echo $$run | tr -d + | tr @ ,); \
	  start=$$(date +%s); \
	  $(SWEEP_COMMAND) $$args +period_ns=$(SIM_PERIOD) > $(SWEEP_DIR)/$$name.log 2>&1 || true; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ "$$(grep -v '^- ' $(SWEEP_DIR)/$$name.log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(SWEEP_DIR)/$$name.log; then \
	    echo "bench sweep $$name: pass ($$seconds s)"; $(call bench_figures,$(SWEEP_DIR)/$$name.log); \
	  else \
	    echo "bench sweep $$name: FAIL"; grep -v '^- ' $(SWEEP_DIR)/$$name.log | tail -5; status=1; \
	  fi; \
	done; \
	$(SWEEP_COMMAND) $(SWEEP_BAD_ARGS) +period_ns=$(SIM_PERIOD) > $(SWEEP_DIR)/bad.log 2>&1 || true; \
	if [ "$$(grep -v '^- ' $(SWEEP_DIR)/bad.log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(SWEEP_DIR)/bad.log; then \
	  echo "bench sweep bad case: FAIL, passed with $(SWEEP_BAD_ARGS)"; status=1; \
	elif grep -q 'BENCH FAIL .* ticks after its expiry' $(SWEEP_DIR)/bad.log; then \
	  echo "bench sweep bad case: caught with $(SWEEP_BAD_ARGS), as it must be:"; \
	  grep -m1 'BENCH FAIL' $(SWEEP_DIR)/bad.log | sed 's/^/  /'; \
	else \
	  echo "bench sweep bad case: FAIL, the run failed for another reason:"; grep -v '^- ' $(SWEEP_DIR)/bad.log | tail -5; status=1; \
	fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Sweep look on one partition
# ----------------------------------------------------------------------------
# Every case of the partition bench must pass. Each bad case forces one fault
# on one case, and its run must fail with the words given for it. The first
# takes the look's tick away from the full read, so the tick case misses its
# event. The others break the hold of a last-tick set, the wait of new sets
# behind it, the blocked flag of a late way, the lag after a set and the full
# read's judgement of results that reached the window after its P1.
LOOK_DIR      := $(SIM_DIR)/look
LOOK_TB       := tb/fvt_look_tb.sv
LOOK_CASES    := tick off again idle tombs claimed hit late ways claimlate
LOOK_BAD      := tick_held hold_to_full hold_late looks_in_hold late_unblocked hold_after_set claim_late
LOOK_FILES     = $(RTL_fvt_part) $(SIM_CELLS) tb/macros/fakeram_256x128.v $(BENCH_CHECKS) $(LOOK_TB)
LOOK_COMMAND   = $(SIM) sim -f $(LOOK_DIR)/bench.f --top fvt_look_tb --cache $(LOOK_DIR)/cache \
                 $(if $(SIM_SCALE),--timescale $(SIM_SCALE))

# Each fault's case, and the words of the BENCH FAIL line that it must print
LOOK_BAD_tick_held      := tick  | BENCH FAIL look tick: 0 events, expected 1
LOOK_BAD_hold_to_full   := tick  | BENCH FAIL look tick: partition tick 138 at cycle 320, must hold the look's tick 137 up to the set's last result at 320
LOOK_BAD_hold_late      := tick  | BENCH FAIL look tick: partition tick on the port 3 cycles after the set's last result, bound 2
LOOK_BAD_looks_in_hold  := ways  | BENCH FAIL look ways: read of new set 1 at cycle 305, while set 0 looked at 302 in the last tick
LOOK_BAD_late_unblocked := late  | BENCH FAIL look late: blocked flag 0 in 4 cycles from 318, set 0 looked at 316 with age 120
LOOK_BAD_hold_after_set := tick  | BENCH FAIL look tick: partition tick 9 cycles behind tick_now, bound 7
LOOK_BAD_claim_late     := claimlate | BENCH FAIL look claimlate: full read of set 0 done at cycle 320 with no read again, expected set 0 read again for the claimed way expired at its P3 (expiry 31, tick 31)

.PHONY: bench-look
bench-look:
	@rm -rf $(LOOK_DIR)
	@mkdir -p $(LOOK_DIR)
	@printf '%s\n' $(LOOK_FILES) > $(LOOK_DIR)/bench.f
	@status=0; \
	for name in $(LOOK_CASES); do \
	  start=$$(date +%s); \
	  $(LOOK_COMMAND) +case=$$name +period_ns=$(SIM_PERIOD) > $(LOOK_DIR)/$$name.log 2>&1 || true; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ "$$(grep -v '^- ' $(LOOK_DIR)/$$name.log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(LOOK_DIR)/$$name.log; then \
	    echo "bench look $$name: pass ($$seconds s)"; $(call bench_figures,$(LOOK_DIR)/$$name.log); \
	  else \
	    echo "bench look $$name: FAIL"; grep -v '^- ' $(LOOK_DIR)/$$name.log | tail -5; status=1; \
	  fi; \
	done; \
	while IFS='|' read -r fault name words; do \
	  fault=$$(echo $$fault); name=$$(echo $$name); words=$$(echo $$words); \
	  args="+case=$$name +fault=$$fault"; log=$(LOOK_DIR)/bad_$$fault.log; \
	  $(LOOK_COMMAND) $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1 || true; \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "bench look bad case $$fault: FAIL, passed with $$args"; status=1; \
	  elif grep -qF "$$words" $$log; then \
	    echo "bench look bad case $$fault: caught with $$args, as it must be:"; \
	    grep -m1 -F "$$words" $$log | sed 's/^/  /'; \
	  else \
	    echo "bench look bad case $$fault: FAIL, the run failed for another reason:"; grep -v '^- ' $$log | tail -5; status=1; \
	  fi; \
	done < <(printf '%s\n' $(foreach fault,$(LOOK_BAD),"$(fault) | $(LOOK_BAD_$(fault))")); \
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

# ----------------------------------------------------------------------------
# Gated partition against an ungated copy, in two states
# ----------------------------------------------------------------------------
# In four states an X clock edge acts as an edge, so a gate enable without a
# driver, or an entry gate without its reset term, still clocks its group.
# Both copies of the partition run here side by side in two states, from
# registers at zero and at random, and every output is compared in every
# cycle. The ungated copy is the partition's RTL with each module renamed and
# a clock gate cell that always passes the clock.
LOCKSTEP_DIR   := $(BUILD)/lockstep
LOCKSTEP_TB    := tb/fvt_lockstep_tb.sv
LOCKSTEP_CELL  := tb/ungated/ICGx1_ASAP7_75t_L.v
LOCKSTEP_FILES  = $(SIM_CELLS) tb/macros/fakeram_256x128.v $(LOCKSTEP_TB)
LOCKSTEP_SEED  ?= 1
LOCKSTEP_BAD   := tests/cases/lockstep_bad
LOCKSTEP_CASES := $(patsubst $(LOCKSTEP_BAD)/%.sed,%,$(wildcard $(LOCKSTEP_BAD)/*/*.sed))
LOCKSTEP_RUNS  := verilator,zero verilator,random simulator,zero simulator,random

# Start state of each run. poppy's two-state mode is a trial in this
# release; it fails both bad cases as Verilator does.
LOCKSTEP_verilator_zero   := +verilator+rand+reset+0
LOCKSTEP_verilator_random := +verilator+rand+reset+2 +verilator+seed+$(LOCKSTEP_SEED)
LOCKSTEP_simulator_zero   := --two-state=0 --two-state-module fvt_lockstep_tb
LOCKSTEP_simulator_random := --two-state=random:$(LOCKSTEP_SEED) --two-state-module fvt_lockstep_tb

# Ungated copy and Verilator build: folder, partition sources
define lockstep_build
rm -rf $(1)/ungated $(1)/obj; \
mkdir -p $(1)/ungated; \
modules=$$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $(filter-out %_pkg.sv,$(2)) $(LOCKSTEP_CELL) | paste -sd'|'); \
for file in $(filter-out %_pkg.sv,$(2)) $(LOCKSTEP_CELL); do \
  sed -E "s/\<($$modules)\>/\1_ungated/g" $$file > $(1)/ungated/$$(basename $$file); \
done; \
grep -q '^module fvt_part_ungated\>' $(1)/ungated/fvt_part.sv \
  || { echo "lockstep: FAIL, no ungated copy of fvt_part"; exit 1; }; \
printf '%s\n' $(2) $(addprefix $(1)/ungated/,$(notdir $(filter-out %_pkg.sv,$(2)) $(LOCKSTEP_CELL))) \
  $(LOCKSTEP_FILES) > $(1)/files.f; \
echo "verilator build $(1)"; \
$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
  $(if $(SIM_SCALE),--timescale $(SIM_SCALE)) --top-module fvt_lockstep_tb -j $(THREADS) \
  --Mdir $(1)/obj -o lockstep -f $(1)/files.f > $(1)/build.log 2>&1 \
  || { tail -20 $(1)/build.log; echo "lockstep: FAIL, Verilator build in $(1)"; exit 1; }
endef

# Every run of one build: folder; each run's verdict is in RUN.verdict
define lockstep_runs
for run in $(LOCKSTEP_RUNS); do \
  case $$run in \
    verilator,zero)    command="$(1)/obj/lockstep $(LOCKSTEP_verilator_zero)" ;; \
    verilator,random)  command="$(1)/obj/lockstep $(LOCKSTEP_verilator_random)" ;; \
    simulator,zero)    command="$(SIM) sim -f $(1)/files.f --top fvt_lockstep_tb $(if $(SIM_SCALE),--timescale $(SIM_SCALE)) $(LOCKSTEP_simulator_zero)" ;; \
    simulator,random)  command="$(SIM) sim -f $(1)/files.f --top fvt_lockstep_tb $(if $(SIM_SCALE),--timescale $(SIM_SCALE)) $(LOCKSTEP_simulator_random)" ;; \
  esac; \
  start=$$(date +%s); \
  $$command +seed=$(LOCKSTEP_SEED) > $(1)/$$run.log 2>&1 || true; \
  seconds=$$(( $$(date +%s) - start )); \
  if [ "$$(grep -v '^- ' $(1)/$$run.log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1)/$$run.log; then \
    echo pass > $(1)/$$run.verdict; \
  elif grep -q 'BENCH FAIL lockstep: .* outputs differ' $(1)/$$run.log; then \
    echo differ > $(1)/$$run.verdict; \
  else \
    echo fail > $(1)/$$run.verdict; \
  fi; \
  echo "$$seconds" > $(1)/$$run.seconds; \
done
endef

$(LOCKSTEP_DIR)/good/obj/lockstep: $(call content,designs/fvt_part.json $(RTL_fvt_part) $(LOCKSTEP_FILES) $(LOCKSTEP_CELL) tools/tools.mk)
	@mkdir -p $(LOCKSTEP_DIR)/good
	@$(call lockstep_build,$(LOCKSTEP_DIR)/good,$(RTL_fvt_part))

# A copy of the RTL with one edit (CASE/FILE.sed), which must change exactly
# one line of FILE.sv
$(LOCKSTEP_DIR)/bad/%/obj/lockstep: $(call content,$(LOCKSTEP_BAD)/%.sed designs/fvt_part.json $(RTL_fvt_part) \
    $(LOCKSTEP_FILES) $(LOCKSTEP_CELL) tools/tools.mk)
	@rm -rf $(LOCKSTEP_DIR)/bad/$*
	@mkdir -p $(LOCKSTEP_DIR)/bad/$*/rtl
	@cp $(RTL_fvt_part) $(LOCKSTEP_DIR)/bad/$*/rtl/
	@sed -i -f $(LOCKSTEP_BAD)/$*.sed $(LOCKSTEP_DIR)/bad/$*/rtl/$(notdir $*).sv
	@changed=$$(diff rtl/$(notdir $*).sv $(LOCKSTEP_DIR)/bad/$*/rtl/$(notdir $*).sv | grep -c '^<' || true); \
	if [ "$$changed" != 1 ]; then \
	  echo "bench-lockstep-bad $*: FAIL, the edit changed $$changed lines of $(notdir $*).sv, not one"; exit 1; \
	fi
	@$(call lockstep_build,$(LOCKSTEP_DIR)/bad/$*,$(addprefix $(LOCKSTEP_DIR)/bad/$*/rtl/,$(notdir $(RTL_fvt_part))))

.PHONY: bench-lockstep bench-lockstep-bad
bench-lockstep: $(LOCKSTEP_DIR)/good/obj/lockstep
	@status=0; \
	$(call lockstep_runs,$(LOCKSTEP_DIR)/good); \
	for run in $(LOCKSTEP_RUNS); do \
	  if [ "$$(cat $(LOCKSTEP_DIR)/good/$$run.verdict)" = pass ]; then \
	    echo "bench lockstep $$run: pass ($$(cat $(LOCKSTEP_DIR)/good/$$run.seconds) s)"; \
	  else \
	    echo "bench lockstep $$run: FAIL"; sed '/^- /d' $(LOCKSTEP_DIR)/good/$$run.log | tail -5; status=1; \
	  fi; \
	done; \
	exit $$status

# Each edit must make the copies differ in at least one run of each simulator
bench-lockstep-bad: $(addprefix $(LOCKSTEP_DIR)/bad/,$(addsuffix /obj/lockstep,$(LOCKSTEP_CASES)))
	@status=0; \
	for case in $(LOCKSTEP_CASES); do \
	  dir=$(LOCKSTEP_DIR)/bad/$$case; \
	  $(call lockstep_runs,$$dir); \
	  for simulator in verilator simulator; do \
	    caught=""; \
	    for run in $(LOCKSTEP_RUNS); do \
	      case $$run in $$simulator,*) ;; *) continue ;; esac; \
	      if [ "$$(cat $$dir/$$run.verdict)" = differ ]; then \
	        caught="$$caught $$run"; first=$$(grep -m1 'outputs differ' $$dir/$$run.log); \
	      fi; \
	    done; \
	    if [ -n "$$caught" ]; then \
	      echo "bench lockstep bad $$case, $$simulator: caught in$$caught"; echo "  $$first"; \
	    else \
	      echo "bench lockstep bad $$case, $$simulator: NOT CAUGHT"; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

# Expiry bound across a lowered sweep interval and prescale
include tools/bench_lower.mk

# Sweep expiry under late update writes
include tools/bench_pending.mk

# Descriptor streams on an expired or deleted flow
include tools/bench_stream.mk

# Partition resets at its ports
include tools/bench_ports.mk

# Way choice of installs into full sets
include tools/bench_ways.mk
