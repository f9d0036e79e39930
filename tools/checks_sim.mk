# ============================================================================
# checks_sim.mk : scan shift and reset checks in the simulator
# ============================================================================

BUILD   ?= build
PYTHON  ?= python3
SIM     ?= poppy
PNR_DIR ?= $(BUILD)/pnr

CHECK_DIR         ?= $(BUILD)/checks
SIM_CHECK_WORK    ?= $(BUILD)/scan
SIM_CHECK_THREADS ?= 2
SIM_CHECK_TIMEOUT ?= 1800

# ----------------------------------------------------------------------------
# Simulator commands
# ----------------------------------------------------------------------------
# Netlists start from X with the kit's cell models and run untimed
SIM_CHECK_OPTIONS   := --timescale 1ns/1ps --threads $(SIM_CHECK_THREADS) --build-threads $(SIM_CHECK_THREADS)
RTL_SIM_COMMAND     := timeout $(SIM_CHECK_TIMEOUT) $(SIM) sim $(SIM_CHECK_OPTIONS)
NETLIST_SIM_COMMAND := timeout $(SIM_CHECK_TIMEOUT) $(SIM) sim -nospecify $(SIM_CHECK_OPTIONS)

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------
# The kit models its RVT cells only. The LVT and SLVT cells of the netlists
# behave alike, so each flavour gets a renamed copy, made outside the
# repository. dff.v is left out, since it restates flops of the kit's files.
SIM_KIT_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELL_MODELS   := $(foreach flavour,R L SL,$(SIM_CHECK_WORK)/cells/asap7_$(flavour).v)
SIM_MACRO_MODELS  := tb/macros/fakeram_256x128.v tb/macros/fakeregfile_64x64.v

$(SIM_CELL_MODELS): $(SIM_CHECK_WORK)/cells/asap7_%.v: $(wildcard $(SIM_KIT_MODEL_DIR)/*.v)
	@mkdir -p $(@D)
	@files="$$(ls $(SIM_KIT_MODEL_DIR)/asap7sc7p5t_*.v 2>/dev/null)"; \
	if [ -z "$$files" ] || [ ! -f $(SIM_KIT_MODEL_DIR)/empty.v ]; then \
	  echo "FAIL: no cell models in $(SIM_KIT_MODEL_DIR)"; exit 1; \
	fi; \
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $$files $(SIM_KIT_MODEL_DIR)/empty.v > $@.part && mv $@.part $@

# ----------------------------------------------------------------------------
# Scan shift through every chain of the routed netlists
# ----------------------------------------------------------------------------
SCAN_TOP_NETLIST  ?= $(PNR_DIR)/fvt_top/final.v
SCAN_PART_NETLIST ?= $(PNR_DIR)/fvt_part/final.v
SCAN_TOP_CHAINS   ?= $(PNR_DIR)/fvt_top/reports/scan_chains.rpt
SCAN_PART_CHAINS  ?= $(PNR_DIR)/fvt_part/reports/scan_chains.rpt
SCAN_BAD_CASE     := tests/cases/scan_bad/swap.json

# One run: name, module, netlists, chain reports as MODULE=FILE, defines.
# The chains are traced first. The testbench takes each chain's length from
# the report and its polarity from the netlist.
define scan_command
( dir=$(SIM_CHECK_WORK)/scan_$(1); rm -rf $$dir; mkdir -p $$dir $(CHECK_DIR); \
  printf '%s\n' $(SIM_CELL_MODELS) $(SIM_MACRO_MODELS) $(3) tb/fvt_scan_tb.sv > $$dir/files.f; \
  start=$$(date +%s); trace=0; sim=0; \
  $(PYTHON) scripts/scan_chains.py --top $(2) $(addprefix --netlist ,$(3)) \
    $(addprefix --models ,$(SIM_CELL_MODELS) $(SIM_MACRO_MODELS)) $(addprefix --report ,$(4)) \
    --plusargs $$dir/chains.f > $$dir/trace.log 2>&1 || trace=$$?; \
  if [ -s $$dir/chains.f ]; then \
    $(NETLIST_SIM_COMMAND) -f $$dir/files.f -f $$dir/chains.f $(5) --top fvt_scan_tb > $$dir/sim.log 2>&1 || sim=$$?; \
  fi; \
  $(PYTHON) scripts/sim_check_report.py scan --name "check-scan $(1)" --title "Scan shift, $(1)" \
    --inputs $(3) $(foreach report,$(4),$(lastword $(subst =, ,$(report)))) \
    --trace $$dir/trace.log --trace-status $$trace --sim $$dir/sim.log --sim-status $$sim \
    --seconds $$(( $$(date +%s) - start )) --report $(CHECK_DIR)/scan_$(1).rpt )
endef

.PHONY: check-scan check-scan-bad
check-scan: check-scan-bad | $(SIM_CELL_MODELS)
	@status=0; \
	$(call scan_command,fvt_top,fvt_top,$(SCAN_PART_NETLIST) $(SCAN_TOP_NETLIST),fvt_top=$(SCAN_TOP_CHAINS) fvt_part=$(SCAN_PART_CHAINS),) \
	  || status=1; \
	$(call scan_command,fvt_part,fvt_part,$(SCAN_PART_NETLIST),fvt_part=$(SCAN_PART_CHAINS),-D SCAN_PARTITION) \
	  || status=1; \
	exit $$status

# The partition netlist with two scan inputs of one chain swapped, as the case
# gives them. The check must fail, and on the chains that the swap shortens.
check-scan-bad: | $(SIM_CELL_MODELS)
	@rm -rf $(SIM_CHECK_WORK)/bad_netlist && mkdir -p $(SIM_CHECK_WORK)/bad_netlist
	@$(PYTHON) scripts/break_scan_chain.py --case $(SCAN_BAD_CASE) --netlist $(SCAN_PART_NETLIST) \
	  $(addprefix --models ,$(SIM_CELL_MODELS) $(SIM_MACRO_MODELS)) --out $(SIM_CHECK_WORK)/bad_netlist/fvt_part.v \
	  --expect $(SIM_CHECK_WORK)/bad_netlist/expected.txt > $(SIM_CHECK_WORK)/bad_netlist/break.log 2>&1 \
	  || { echo "check-scan-bad: FAIL, no broken netlist made:"; tail -3 $(SIM_CHECK_WORK)/bad_netlist/break.log; exit 1; }
	@if $(call scan_command,bad,fvt_top,$(SIM_CHECK_WORK)/bad_netlist/fvt_part.v $(SCAN_TOP_NETLIST),fvt_top=$(SCAN_TOP_CHAINS) fvt_part=$(SCAN_PART_CHAINS),) \
	    > $(SIM_CHECK_WORK)/bad_netlist/verdict.txt; then \
	  echo "check-scan-bad: FAIL, the scan check passed a netlist with swapped scan inputs"; exit 1; \
	fi; \
	other=0; \
	while read -r line; do \
	  bit=$${line#chain }; bit=$${bit%% *}; \
	  grep -qF "FAIL $$line" $(SIM_CHECK_WORK)/scan_bad/trace.log || { echo "  not traced: $$line"; other=1; }; \
	  grep -q "^chain $$bit: FAIL" $(SIM_CHECK_WORK)/scan_bad/sim.log || { echo "  not failed in simulation: chain $$bit"; other=1; }; \
	done < $(SIM_CHECK_WORK)/bad_netlist/expected.txt; \
	if [ $$other = 1 ]; then \
	  echo "check-scan-bad: FAIL, the scan check stopped for another reason:"; cat $(SIM_CHECK_WORK)/bad_netlist/verdict.txt; exit 1; \
	fi; \
	verdict="check-scan-bad: PASS, the scan check failed the broken netlist, as it must ($$(head -1 $(SIM_CHECK_WORK)/bad_netlist/break.log); chains $$(cut -d' ' -f2 $(SIM_CHECK_WORK)/bad_netlist/expected.txt | paste -sd' ') failed)"; \
	echo "$$verdict" | tee -a $(CHECK_DIR)/scan_bad.rpt

# ----------------------------------------------------------------------------
# Control outputs known from reset on, RTL and routed netlist
# ----------------------------------------------------------------------------
RESET_NETLISTS ?= $(SCAN_PART_NETLIST) $(SCAN_TOP_NETLIST)
RESET_BAD_CASE := tests/cases/reset_bad/fvt_fifo.sed
RESET_BAD_FILE := $(basename $(notdir $(RESET_BAD_CASE))).sv
RESET_BAD_RTL   = $(addprefix $(SIM_CHECK_WORK)/bad_rtl/,$(notdir $(RTL_fvt_top)))

# One run: name, sources, simulator command
define reset_command
( dir=$(SIM_CHECK_WORK)/reset_$(1); rm -rf $$dir; mkdir -p $$dir $(CHECK_DIR); \
  printf '%s\n' $(2) tb/fvt_reset_tb.sv > $$dir/files.f; \
  start=$$(date +%s); sim=0; \
  $(3) -f $$dir/files.f --top fvt_reset_tb > $$dir/sim.log 2>&1 || sim=$$?; \
  $(PYTHON) scripts/sim_check_report.py reset --name "check-reset $(1)" --title "Control outputs from reset, $(1)" \
    --inputs $(2) --sim $$dir/sim.log --sim-status $$sim \
    --seconds $$(( $$(date +%s) - start )) --report $(CHECK_DIR)/reset_$(1).rpt )
endef

.PHONY: check-reset check-reset-bad
check-reset: check-reset-bad | $(SIM_CELL_MODELS)
	@status=0; \
	$(call reset_command,rtl,$(RTL_fvt_top) $(wildcard tb/cells/*.v) $(SIM_MACRO_MODELS),$(RTL_SIM_COMMAND)) \
	  || status=1; \
	$(call reset_command,netlist,$(SIM_CELL_MODELS) $(SIM_MACRO_MODELS) $(RESET_NETLISTS),$(NETLIST_SIM_COMMAND)) \
	  || status=1; \
	exit $$status

# The RTL with the case's edit, which takes the reset out of one control
# register. The check must fail on an unknown output after a reset's release.
check-reset-bad:
	@rm -rf $(SIM_CHECK_WORK)/bad_rtl && mkdir -p $(SIM_CHECK_WORK)/bad_rtl
	@cp $(RTL_fvt_top) $(SIM_CHECK_WORK)/bad_rtl/
	@sed -i -f $(RESET_BAD_CASE) $(SIM_CHECK_WORK)/bad_rtl/$(RESET_BAD_FILE)
	@changed=$$(diff rtl/$(RESET_BAD_FILE) $(SIM_CHECK_WORK)/bad_rtl/$(RESET_BAD_FILE) | grep -c '^>' || true); \
	if [ "$$changed" != 1 ]; then \
	  echo "check-reset-bad: FAIL, the edit changed $$changed lines of $(RESET_BAD_FILE), not one"; exit 1; \
	fi
	@if $(call reset_command,bad,$(RESET_BAD_RTL) $(wildcard tb/cells/*.v) $(SIM_MACRO_MODELS),$(RTL_SIM_COMMAND)) \
	    > $(SIM_CHECK_WORK)/bad_rtl/verdict.txt; then \
	  echo "check-reset-bad: FAIL, the reset check passed the RTL without that reset"; exit 1; \
	fi; \
	first=$$(grep -m1 -E '^reset: FAIL .* [xz] after the (core|fabric) reset' $(SIM_CHECK_WORK)/reset_bad/sim.log || true); \
	if [ -z "$$first" ]; then \
	  echo "check-reset-bad: FAIL, the reset check stopped for another reason:"; cat $(SIM_CHECK_WORK)/bad_rtl/verdict.txt; exit 1; \
	fi; \
	verdict="check-reset-bad: PASS, the reset check failed the RTL without the reset of $(RESET_BAD_FILE), as it must ($${first#reset: FAIL })"; \
	echo "$$verdict" | tee -a $(CHECK_DIR)/reset_bad.rpt
