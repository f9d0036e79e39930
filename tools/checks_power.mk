# ============================================================================
# checks_power.mk : gate-level activity and power ratios
# ============================================================================

POWER_DIR     := $(BUILD)/power
POWER_TOP     := fvt_top
POWER_CPUS    ?= $(PNR_CPUS)
POWER_THREADS ?= $(THREADS)
POWER_SHARE   ?= 0.98

# Memories are priced apart, from their enable duty: the table SRAMs' chip
# enables and the queue regfiles' clock gates
POWER_REGFILE_GATES := u_upd_queue.u_queue.u_memory_gate.u_icg u_exp_queue.u_queue.u_memory_gate.u_icg

# Bench runs: idle and quarter load are judged against the sustained run
POWER_RUNS  := idle quarter workload quarter_updates
POWER_FULL  := workload

# Routed netlists and their extracted parasitics, as checks_timing.mk names
# them, and the cell models that checks_sim.mk makes
POWER_NETLISTS  ?= $(FINAL_PART_NETLIST) $(FINAL_TOP_NETLIST)
POWER_SPEF_TOP  ?= $(FINAL_TOP_SPEF)
POWER_SPEF_PART ?= $(FINAL_PART_SPEF)
POWER_SDC       ?= constraints/fvt_top.func.sdc

# The layout's results are read, never made: rules that name them would run
# the layout. A list of their times stands in for them, and changes only when
# one of them does.
POWER_INPUTS := $(POWER_NETLISTS) $(POWER_SPEF_TOP) $(POWER_SPEF_PART)

.PHONY: power-inputs
power-inputs: ;

$(POWER_DIR)/inputs.txt: power-inputs
	@mkdir -p $(@D)
	@for file in $(POWER_INPUTS); do \
	  test -f $$file || { echo "power: $$file missing"; exit 1; }; \
	done
	@ls -l --time-style=full-iso $(POWER_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

BENCH_TOP   := $(call design_key,fvt_top,["bench"]["top"])
BENCH_FILES := $(call design_key,fvt_top,["bench"]["files"])
POWER_SCOPE := $(BENCH_TOP)/dut

# Warnings of the power run that are expected: no LEF is read, and the
# physical cells (fill, taps) have no Liberty view
POWER_WARNINGS := LPN-0068 STA-0198

CHECK_POWER := $(PYTHON) scripts/check_power.py --top $(POWER_TOP) --min-share $(POWER_SHARE) \
               --expected-warnings "$(POWER_WARNINGS)"

# ----------------------------------------------------------------------------
# File lists
# ----------------------------------------------------------------------------
$(POWER_DIR)/rtl.f: $(call content,designs/fvt_top.json)
	@mkdir -p $(@D)
	@for file in $(RTL_fvt_top) $(SIM_CELLS) $(BENCH_FILES); do echo $$file; done > $@

# The bench imports the design's packages, also on the netlist
$(POWER_DIR)/gate.f: $(call content,designs/fvt_top.json $(SIM_CELL_MODELS) $(POWER_DIR)/inputs.txt)
	@for file in $(filter %_pkg.sv,$(RTL_fvt_top)) $(SIM_CELL_MODELS) \
	             $(POWER_NETLISTS) $(BENCH_FILES); do echo $$file; done > $@

# ----------------------------------------------------------------------------
# Windows of each run, from the bench on the RTL
# ----------------------------------------------------------------------------
$(POWER_DIR)/%/rtl.log: $(call content,$(POWER_DIR)/rtl.f $(RTL_fvt_top) $(BENCH_FILES))
	@mkdir -p $(@D)
	@echo "power $*: bench on the RTL"
	@taskset -c $(POWER_CPUS) $(SIM) sim -f $< --top $(BENCH_TOP) $(if $(SIM_SCALE),--timescale $(SIM_SCALE)) \
	  +test=$* +period_ns=$(SIM_PERIOD) > $@.part 2>&1 || true
	@if [ "$$(tail -1 $@.part)" != "BENCH PASS" ]; then \
	  echo "power $*: bench failed on the RTL"; tail -5 $@.part; exit 1; \
	fi
	@mv $@.part $@

# The window's edges in ns, rewritten only when they move
$(POWER_DIR)/%/window.txt: $(POWER_DIR)/%/rtl.log
	@from=$$(sed -n 's/^FIGURE $*_from_ns //p' $<); \
	to=$$(sed -n 's/^FIGURE $*_to_ns //p' $<); \
	if [ -z "$$from" ] || [ -z "$$to" ]; then echo "power $*: no window in $<"; exit 1; fi; \
	echo "$$from $$to" > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Activity of the routed netlists over each window
# ----------------------------------------------------------------------------
# The run stops at the window's end, since what follows it (draining, counter
# reads) is not the load being measured. Times count in the bench's 1 ps
# precision, and the window closes a nanosecond late so that the bench's own
# line at its end is printed.
$(POWER_DIR)/%/activity.saif: $(call content,$(POWER_DIR)/%/window.txt $(POWER_DIR)/gate.f $(POWER_DIR)/inputs.txt $(BENCH_FILES))
	@read from to < $<; \
	echo "power $*: routed netlists from $$from to $$to ns"; \
	rm -f $@ $(@D)/status.txt; \
	start=$$(date +%s); \
	taskset -c $(POWER_CPUS) $(SIM) sim -f $(POWER_DIR)/gate.f --top $(BENCH_TOP) \
	  $(if $(SIM_SCALE),--timescale $(SIM_SCALE)) -nospecify --threads $(POWER_THREADS) \
	  +test=$* +period_ns=$(SIM_PERIOD) \
	  --activity $@.part --activity-from $$(( from * 1000 )) -timeout $$(( (to + 1) * 1000 )) \
	  --status $(@D)/status.txt --status-ended > $(@D)/sim.log 2>&1 || true; \
	if ! grep -q '^timeout' $(@D)/status.txt 2>/dev/null; then \
	  echo "power $*: the simulation ended before the window's end"; tail -5 $(@D)/sim.log; exit 1; \
	fi; \
	mv $@.part $@; \
	echo "power $*: simulation $$(( $$(date +%s) - start )) s"

$(POWER_DIR)/%/pins.saif: $(call content,$(POWER_DIR)/%/activity.saif $(POWER_DIR)/inputs.txt scripts/power_activity.py)
	@$(PYTHON) scripts/power_activity.py --activity $< --scope $(POWER_SCOPE) --top $(POWER_TOP) \
	  $(addprefix --netlist ,$(POWER_NETLISTS)) --out $@.part --summary $(@D)/activity.json
	@mv $@.part $@

# ----------------------------------------------------------------------------
# Power at the typical corner
# ----------------------------------------------------------------------------
$(POWER_DIR)/%/power/instances.json: $(call content,$(POWER_DIR)/%/pins.saif $(POWER_DIR)/inputs.txt scripts/power.tcl \
                                     $(FLOW_DIR)/platform.tcl $(POWER_SDC))
	@echo "power $*: power of the standard cells"
	@rm -rf $(@D)
	@start=$$(date +%s); \
	FLOW_DIR=$(FLOW_DIR) DESIGN=$(POWER_TOP) PNR_DIR=$(POWER_DIR)/$* THREADS=$(POWER_THREADS) OUT=$(@D) \
	TOP=$(POWER_TOP) NETLISTS="$(POWER_NETLISTS)" TOP_SPEF=$(POWER_SPEF_TOP) \
	PART_SPEFS="fvt_part $(POWER_SPEF_PART)" SDC=$(POWER_SDC) SCOPE=$(POWER_SCOPE) ACTIVITY=$< \
	  $(PNR) scripts/power.tcl > $(POWER_DIR)/$*/power.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/$*/power.log; exit 1; }; \
	echo "power $*: power run $$(( $$(date +%s) - start )) s"

POWER_RESULTS := $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run)/power/instances.json)

# Steps between kept, so that a new layout reruns only what it touches
.SECONDARY: $(foreach run,$(POWER_RUNS),$(addprefix $(POWER_DIR)/$(run)/,rtl.log window.txt activity.saif pins.saif))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: check-power check-power-bad
check-power: $(POWER_RESULTS) check-power-bad
	@ls -l --time-style=full-iso $(POWER_INPUTS) | cmp -s - $(POWER_DIR)/inputs.txt \
	  || { echo "FAIL inputs: the layout changed during the run"; exit 1; }
	@status=0; \
	$(CHECK_POWER) --run idle $(POWER_DIR)/idle --run quarter $(POWER_DIR)/quarter \
	  --run full $(POWER_DIR)/$(POWER_FULL) --other-run quarter_updates $(POWER_DIR)/quarter_updates \
	  | tee $(POWER_DIR)/check_power.rpt || status=1; \
	$(PYTHON) scripts/power_consumers.py --netlist fvt_part=$(FINAL_PART_NETLIST) --netlist fvt_top=$(FINAL_TOP_NETLIST) \
	  --run idle=$(POWER_DIR)/idle --run quarter=$(POWER_DIR)/quarter --run full=$(POWER_DIR)/$(POWER_FULL) \
	  --json $(POWER_DIR)/consumers.json > $(POWER_DIR)/consumers.rpt || { cat $(POWER_DIR)/consumers.rpt; exit 1; }; \
	echo "power consumers by clock tree: $(POWER_DIR)/consumers.rpt"; \
	$(PYTHON) scripts/power_groups.py --netlist fvt_part=$(FINAL_PART_NETLIST) --netlist fvt_top=$(FINAL_TOP_NETLIST) \
	  --run idle=$(POWER_DIR)/idle --run quarter=$(POWER_DIR)/quarter --run full=$(POWER_DIR)/$(POWER_FULL) \
	  --scope $(POWER_SCOPE) > $(POWER_DIR)/groups.rpt || { cat $(POWER_DIR)/groups.rpt; exit 1; }; \
	echo "power by clock-gate group: $(POWER_DIR)/groups.rpt"; \
	$(PYTHON) scripts/memory_power.py --part-netlist $(FINAL_PART_NETLIST) --top-netlist $(FINAL_TOP_NETLIST) \
	  --regfile-gates $(POWER_REGFILE_GATES) $(foreach run,$(POWER_RUNS),--run $(run) $(POWER_DIR)/$(run)/pins.saif) \
	  > $(POWER_DIR)/memories.rpt || { cat $(POWER_DIR)/memories.rpt; exit 1; }; \
	echo "memory power estimates: $(POWER_DIR)/memories.rpt"; \
	exit $$status

# The full load's activity and power given as the idle run's must fail on
# the idle ratio, at 100%, and not on an error of the script
POWER_BAD := $(POWER_DIR)/bad

check-power-bad: $(POWER_RESULTS)
	@rm -rf $(POWER_BAD)
	@mkdir -p $(POWER_BAD)/idle
	@cp $(POWER_DIR)/idle/sim.log $(POWER_BAD)/idle/
	@cp -r $(POWER_DIR)/$(POWER_FULL)/activity.json $(POWER_DIR)/$(POWER_FULL)/power.log \
	  $(POWER_DIR)/$(POWER_FULL)/power $(POWER_BAD)/idle/
	@if $(CHECK_POWER) --run idle $(POWER_BAD)/idle --run quarter $(POWER_DIR)/quarter \
	    --run full $(POWER_DIR)/$(POWER_FULL) > $(POWER_BAD)/check_power.log 2>&1; then \
	  echo "check_power passed the full load's activity as idle"; exit 1; \
	elif ! grep -q "^FAIL idle/full: 100.0%" $(POWER_BAD)/check_power.log; then \
	  echo "check_power stopped on the bad case:"; tail -5 $(POWER_BAD)/check_power.log; exit 1; \
	else \
	  echo "check_power failed the full load's activity given as idle, as it must:"; \
	  grep "^FAIL idle/full" $(POWER_BAD)/check_power.log; \
	fi
