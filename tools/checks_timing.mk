# ============================================================================
# checks_timing.mk : flat timing, port clock and share checks
# ============================================================================

CHECK_DIR := $(BUILD)/checks
LEF_DIR   := $(FLOW_HOME)/platforms/asap7/lef

# Final netlists and parasitics of both levels. Each check reads them
# afresh on every run and never rebuilds the layout.
FINAL_TOP_NETLIST  ?= $(PNR_DIR)/fvt_top/final.v
FINAL_PART_NETLIST ?= $(PNR_DIR)/fvt_part/final.v
FINAL_TOP_SPEF     ?= $(PNR_DIR)/fvt_top/final.spef
FINAL_PART_SPEF    ?= $(PNR_DIR)/fvt_part/final.spef
PART_LIB_slow      ?= $(PNR_DIR)/fvt_part/fvt_part_slow.lib
PART_LIB_fast      ?= $(PNR_DIR)/fvt_part/fvt_part_fast.lib

PARTITION_COPIES := u_part_nw u_part_ne u_part_sw u_part_se

# Sign-off's on-chip variation, which the constraints carry
OCV_DERATE := 0.05

# Skew allowed between a top and a partition port register
PORT_SKEW_LIMIT := 50

# Vt mix and clock gating targets of the specification, percent
SLVT_LIMIT   := 28
GATED_TARGET := 90

# ----------------------------------------------------------------------------
# Flat timing sessions: mode, corner, check, folder, top constraints,
# partition parasitics
# ----------------------------------------------------------------------------
# One corner a session, because several corners in one session mix their
# clock latencies. Setup is judged at the slow corner, hold at both: at the
# fast corner the partitions' registers are the later side, at the slow one
# the top's port registers, so the paths out of the partitions have their
# least hold there.
flat_session = \
  mkdir -p $(4); \
  rm -f $(4)/$(1)_$(2)_$(3).rpt; \
  echo "flat timing session $(1) $(2) $(3)"; \
  FLOW_DIR=$(FLOW_DIR) DESIGN=fvt_top PNR_DIR=$(PNR_DIR)/fvt_top THREADS=$(THREADS) \
  MODE=$(1) CORNER=$(2) CHECK=$(3) PARTITIONS="$(PARTITION_COPIES)" PART_DESIGN=fvt_part \
  TOP_NETLIST=$(FINAL_TOP_NETLIST) PART_NETLIST=$(FINAL_PART_NETLIST) \
  TOP_SPEF=$(FINAL_TOP_SPEF) PART_SPEF=$(6) \
  SDC=$(5) PART_SDC=constraints/fvt_part.$(1).sdc REPORT=$(4)/$(1)_$(2)_$(3).rpt \
    $(PNR) scripts/flat_timing.tcl > $(4)/$(1)_$(2)_$(3).log 2>&1 \
    || { echo "flat timing FAIL: session $(1) $(2) $(3) stopped"; \
         grep -m 3 -E '^(Error|\[ERROR)' $(4)/$(1)_$(2)_$(3).log; exit 1; }

FLAT_DIR      := $(CHECK_DIR)/flat
FLAT_SESSIONS := $(foreach mode,func shift,$(mode)_slow_setup $(mode)_slow_hold $(mode)_fast_hold)
session_word   = $(word $(1),$(subst _, ,$(2)))

.PHONY: $(addprefix flat-session-,$(FLAT_SESSIONS))
$(addprefix flat-session-,$(FLAT_SESSIONS)): flat-session-%:
	@$(call flat_session,$(call session_word,1,$*),$(call session_word,2,$*),$(call session_word,3,$*),$(FLAT_DIR),constraints/fvt_top.$(call session_word,1,$*).sdc,$(FINAL_PART_SPEF))

CHECK_FLAT_TIMING = $(PYTHON) scripts/check_flat_timing.py --partitions $(PARTITION_COPIES) --derate $(OCV_DERATE)

.PHONY: check-flat-timing
check-flat-timing: check-flat-timing-bad $(addprefix flat-session-,$(FLAT_SESSIONS))
	@$(CHECK_FLAT_TIMING) $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session).rpt) \
	  --report $(CHECK_DIR)/flat_timing.rpt

# Bad inputs, derived from the real ones: partition parasitics cut after
# their first 100 nets, which must fail on annotation, and a core clock cut
# to 800 ps, which must fail on slack
FLAT_BAD_DIR := $(CHECK_DIR)/bad/flat

.PHONY: check-flat-timing-bad
check-flat-timing-bad:
	@mkdir -p $(FLAT_BAD_DIR)
	@test -f $(FINAL_PART_SPEF) || { echo "flat timing FAIL: $(FINAL_PART_SPEF) missing"; exit 1; }
	@awk '/^\*D_NET/ {nets++} nets > 100 {exit} {print}' $(FINAL_PART_SPEF) > $(FLAT_BAD_DIR)/fvt_part.spef
	@sed 's/-period 941 /-period 800 /' constraints/fvt_top.func.sdc > $(FLAT_BAD_DIR)/fvt_top.func.sdc
	@grep -q -- '-period 800 ' $(FLAT_BAD_DIR)/fvt_top.func.sdc
	@$(call flat_session,func,slow,setup,$(FLAT_BAD_DIR)/annotation,constraints/fvt_top.func.sdc,$(FLAT_BAD_DIR)/fvt_part.spef)
	@$(call flat_session,func,slow,setup,$(FLAT_BAD_DIR)/slack,$(FLAT_BAD_DIR)/fvt_top.func.sdc,$(FINAL_PART_SPEF))
	@for case in annotation slack; do \
	  if $(CHECK_FLAT_TIMING) $(FLAT_BAD_DIR)/$$case/func_slow_setup.rpt --report $(FLAT_BAD_DIR)/$$case.rpt \
	      > $(FLAT_BAD_DIR)/$$case.out 2>&1; then \
	    echo "check_flat_timing passed the bad $$case case"; exit 1; \
	  elif ! grep -q "failed: .*$$case" $(FLAT_BAD_DIR)/$$case.out; then \
	    echo "check_flat_timing failed the bad $$case case for another reason:"; cat $(FLAT_BAD_DIR)/$$case.out; exit 1; \
	  else \
	    echo "check_flat_timing failed the bad $$case case, as it must:"; grep FAIL $(FLAT_BAD_DIR)/$$case.rpt; \
	  fi; \
	done

# ----------------------------------------------------------------------------
# Clock at the partition ports
# ----------------------------------------------------------------------------
# The routed partition alone, one corner a session, with its own constraints
PORT_DIR := $(CHECK_DIR)/port_clock

.PHONY: port-clock-session-slow port-clock-session-fast
port-clock-session-slow port-clock-session-fast: port-clock-session-%:
	@mkdir -p $(PORT_DIR)
	@rm -f $(PORT_DIR)/fvt_part_$*.rpt
	@echo "port clock session fvt_part $*"
	@FLOW_DIR=$(FLOW_DIR) DESIGN=fvt_part PNR_DIR=$(PNR_DIR)/fvt_part THREADS=$(THREADS) CORNER=$* \
	NETLIST=$(FINAL_PART_NETLIST) SPEF=$(FINAL_PART_SPEF) SDC=constraints/fvt_part.func.sdc \
	REPORT=$(PORT_DIR)/fvt_part_$*.rpt \
	  $(PNR) scripts/port_clock.tcl > $(PORT_DIR)/fvt_part_$*.log 2>&1 \
	  || { echo "port clock FAIL: session $* stopped"; \
	       grep -m 3 -E '^(Error|\[ERROR)' $(PORT_DIR)/fvt_part_$*.log; exit 1; }

CHECK_PORT_CLOCK = $(PYTHON) scripts/check_port_clock.py --limit $(PORT_SKEW_LIMIT)

# The flat functional sessions give the arrivals at every copy
.PHONY: check-port-clock
check-port-clock: check-port-clock-bad port-clock-session-slow port-clock-session-fast \
                  flat-session-func_slow_setup flat-session-func_fast_hold
	@$(CHECK_PORT_CLOCK) --lib slow=$(PART_LIB_slow) --lib fast=$(PART_LIB_fast) \
	  --partition slow=$(PORT_DIR)/fvt_part_slow.rpt --partition fast=$(PORT_DIR)/fvt_part_fast.rpt \
	  --flat slow=$(FLAT_DIR)/func_slow_setup.rpt --flat fast=$(FLAT_DIR)/func_fast_hold.rpt \
	  --report $(CHECK_DIR)/port_clock.rpt

# The bad case is a view that states the plan's first estimate of the
# insertion delay, against the routed partition's arrivals
.PHONY: check-port-clock-bad
check-port-clock-bad: port-clock-session-slow
	@mkdir -p $(CHECK_DIR)/bad
	@if $(CHECK_PORT_CLOCK) --lib slow=tests/cases/port_clock_bad/fvt_part_slow.lib \
	    --partition slow=$(PORT_DIR)/fvt_part_slow.rpt --report $(CHECK_DIR)/bad/port_clock.rpt \
	    > $(CHECK_DIR)/bad/port_clock.out 2>&1; then \
	  echo "check_port_clock passed a bad view"; exit 1; \
	elif ! grep -q "failed: partition slow, Liberty insertion" $(CHECK_DIR)/bad/port_clock.out; then \
	  echo "check_port_clock failed the bad view for another reason:"; cat $(CHECK_DIR)/bad/port_clock.out; exit 1; \
	else \
	  echo "check_port_clock failed the bad view, as it must:"; grep FAIL $(CHECK_DIR)/bad/port_clock.rpt; \
	fi

# ----------------------------------------------------------------------------
# Vt and clock gating shares, partition utilization
# ----------------------------------------------------------------------------
# The requirements' starting utilization is typed here, so that a change of
# the flow's setting cannot move the target with it
PART_UTILIZATION   := 0.53
FLOORPLAN_PART_DEF ?= $(PNR_DIR)/fvt_part/6_scan_swap.def
FINAL_PART_DEF     ?= $(PNR_DIR)/fvt_part/final.def

CHECK_SHARES = $(PYTHON) scripts/check_shares.py \
  --lef $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
        $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeregfile_64x64.lef \
  --partition fvt_part --utilization $(PART_UTILIZATION) \
  --slvt-limit $(SLVT_LIMIT) --gated-target $(GATED_TARGET)

.PHONY: check-shares check-shares-bad
check-shares: check-shares-bad
	@mkdir -p $(CHECK_DIR)
	@$(CHECK_SHARES) --level fvt_top=$(FINAL_TOP_NETLIST) --level fvt_part=$(FINAL_PART_NETLIST) \
	  --floorplan-def $(FLOORPLAN_PART_DEF) --routed-def $(FINAL_PART_DEF) --report $(CHECK_DIR)/shares.rpt

# The bad case must fail on its targets, not on an error of the script
check-shares-bad:
	@mkdir -p $(CHECK_DIR)/bad
	@if $(CHECK_SHARES) --level fvt_part=tests/cases/shares_bad/fvt_part.v \
	    --floorplan-def tests/cases/shares_bad/fvt_part.def --routed-def tests/cases/shares_bad/fvt_part.def \
	    --report $(CHECK_DIR)/bad/shares.rpt > $(CHECK_DIR)/bad/shares.out 2>&1; then \
	  echo "check_shares passed a bad netlist"; exit 1; \
	elif ! grep -q "missed: " $(CHECK_DIR)/bad/shares.out; then \
	  echo "check_shares stopped on the bad netlist:"; cat $(CHECK_DIR)/bad/shares.out; exit 1; \
	else \
	  echo "check_shares failed the bad netlist, as it must:"; grep FAIL $(CHECK_DIR)/bad/shares.rpt; \
	fi
