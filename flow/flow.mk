# ============================================================================
# flow.mk : layout stages of the partition and the top
# ============================================================================

BUILD    ?= build
THREADS  ?= 4
PYTHON   ?= python3
OPENROAD ?= openroad

PNR_DIR  := $(BUILD)/pnr
FLOW_DIR := flow

NETLIST_fvt_part ?= $(BUILD)/synth/fvt_part/synth.v
NETLIST_fvt_top  ?= $(BUILD)/synth/fvt_top/synth.v
SDC_fvt_part     ?= constraints/fvt_part.func.sdc
SDC_fvt_top      ?= constraints/fvt_top.func.sdc

SHIFT_SDC_fvt_part ?= constraints/fvt_part.shift.sdc
SHIFT_SDC_fvt_top  ?= constraints/fvt_top.shift.sdc

# The top places each partition as a block from the views of the routed
# partition. Its steps time at the slow corner, and after the clock tree at
# the slow and fast corners. PART_VIEW_STAGE=8_scan_stitch gives placed
# views, for a quick start of the top without a routed partition.
PART_CORNERS      := slow typical fast
PART_VIEW_STAGE   ?= final
PART_VIEWS        := $(PNR_DIR)/fvt_part/fvt_part.lef $(foreach corner,$(PART_CORNERS),$(PNR_DIR)/fvt_part/fvt_part_$(corner).lib)
EXTRA_LEF_fvt_top := $(PNR_DIR)/fvt_part/fvt_part.lef
EXTRA_LIB_fvt_top := $(PNR_DIR)/fvt_part/fvt_part_slow.lib $(PNR_DIR)/fvt_part/fvt_part_fast.lib

PNR_LAST := 8_scan_stitch

# Detailed routing runs on more cores than the other steps, pinned like them
ROUTE_THREADS ?= 8
ROUTE_PNR     := $(subst $(PNR_CPUS),0-$(shell echo $$(( $(ROUTE_THREADS) - 1 ))),$(PNR))

# ----------------------------------------------------------------------------
# One stage: level, stage, inputs, script name, and optionally threads
# ----------------------------------------------------------------------------
# A stage script lives in the level's folder, or in flow/ when both levels
# share it. Each run logs to logs/STAGE.log and its time to times.txt, which
# starts afresh with the floorplan.
stage_script = $(firstword $(wildcard $(FLOW_DIR)/$(1)/$(2).tcl) $(FLOW_DIR)/$(2).tcl)

define pnr_stage
$(PNR_DIR)/$(1)/$(2).odb: $(call content,$(3) $(call stage_script,$(1),$(4)) $(FLOW_DIR)/platform.tcl \
                          $(FLOW_DIR)/$(1)/settings.tcl $(SDC_$(1)))
	@mkdir -p $(PNR_DIR)/$(1)/logs
	$(if $(filter 1_floorplan,$(2)),@rm -f $(PNR_DIR)/$(1)/logs/times.txt)
	@echo "layout $(1) $(2)"
	@start=$$$$(date +%s); \
	DESIGN=$(1) PNR_DIR=$(PNR_DIR)/$(1) FLOW_DIR=$(FLOW_DIR) HOOK_DIR=$(HOOK_DIR) THREADS=$(or $(5),$(THREADS)) \
	NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) SHIFT_SDC=$(SHIFT_SDC_$(1)) \
	EXTRA_LEF="$(EXTRA_LEF_$(1))" EXTRA_LIB="$(EXTRA_LIB_$(1))" \
	  $(if $(5),$(ROUTE_PNR),$(PNR)) $(call stage_script,$(1),$(4)) > $(PNR_DIR)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -20 $(PNR_DIR)/$(1)/logs/$(2).log; exit 1; }; \
	echo "$(2) $$$$(( $$$$(date +%s) - start )) s" >> $(PNR_DIR)/$(1)/logs/times.txt
endef

# ----------------------------------------------------------------------------
# Stages, each on the database of the one before
# ----------------------------------------------------------------------------
$(eval $(call pnr_stage,fvt_part,1_floorplan,$(NETLIST_fvt_part),floorplan))
$(eval $(call pnr_stage,fvt_top,1_floorplan,$(NETLIST_fvt_top) $(PART_VIEWS),floorplan))

$(foreach level,fvt_part fvt_top,$(eval $(call pnr_stage,$(level),2_macros,$(PNR_DIR)/$(level)/1_floorplan.odb,macros)))
$(foreach level,fvt_part fvt_top,$(eval $(call pnr_stage,$(level),3_pins,$(PNR_DIR)/$(level)/2_macros.odb,pins)))
$(foreach level,fvt_part fvt_top,$(eval $(call pnr_stage,$(level),4_taps,$(PNR_DIR)/$(level)/3_pins.odb,taps)))
$(foreach level,fvt_part fvt_top,$(eval $(call pnr_stage,$(level),5_pdn,$(PNR_DIR)/$(level)/4_taps.odb,pdn)))
$(foreach level,fvt_part fvt_top,$(eval $(call pnr_stage,$(level),6_scan_swap,$(PNR_DIR)/$(level)/5_pdn.odb,scan_swap)))
$(foreach level,fvt_part fvt_top,$(eval $(call pnr_stage,$(level),7_place,$(PNR_DIR)/$(level)/6_scan_swap.odb,place)))
$(foreach level,fvt_part fvt_top,$(eval $(call pnr_stage,$(level),8_scan_stitch,$(PNR_DIR)/$(level)/7_place.odb,scan_stitch)))
$(foreach level,fvt_part fvt_top,$(eval $(call pnr_stage,$(level),9_cts,$(PNR_DIR)/$(level)/8_scan_stitch.odb $(FLOW_DIR)/block_clock.tcl $(FLOW_DIR)/lean_clock.tcl,cts)))
$(foreach level,fvt_part fvt_top,$(eval $(call pnr_stage,$(level),10_repair,$(PNR_DIR)/$(level)/9_cts.odb,repair)))
$(foreach level,fvt_part fvt_top,$(eval $(call pnr_stage,$(level),11_groute,$(PNR_DIR)/$(level)/10_repair.odb,groute)))
$(foreach level,fvt_part fvt_top,$(eval $(call pnr_stage,$(level),12_droute,$(PNR_DIR)/$(level)/11_groute.odb,droute,$(ROUTE_THREADS))))
$(foreach level,fvt_part fvt_top,$(eval $(call pnr_stage,$(level),12_eco,$(PNR_DIR)/$(level)/12_droute.odb $(HOOK_DIR)/eco_hold.tcl $(SHIFT_SDC_$(level)),eco,$(ROUTE_THREADS))))
$(foreach level,fvt_part fvt_top,$(eval $(call pnr_stage,$(level),13_fill,$(PNR_DIR)/$(level)/12_eco.odb,final)))

# The final database, DEF, netlist and parasitics come with the fill stage
$(PNR_DIR)/%/final.odb $(PNR_DIR)/%/final.def $(PNR_DIR)/%/final.v $(PNR_DIR)/%/final.spef: $(PNR_DIR)/%/13_fill.odb
	@test -f $@ || { echo "$@ missing after 13_fill"; exit 1; }

# Placement also sources the congestion hook
$(foreach level,fvt_part fvt_top,$(PNR_DIR)/$(level)/7_place.odb): $(call content,$(HOOK_DIR)/congestion.tcl)

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------
# One session a corner, so that no model takes another corner's delays
$(PART_VIEWS) &: $(call content,$(PNR_DIR)/fvt_part/$(PART_VIEW_STAGE).odb $(FLOW_DIR)/fvt_part/abstract.tcl \
                 $(FLOW_DIR)/platform.tcl $(SDC_fvt_part))
	@for corner in $(PART_CORNERS); do \
	  echo "layout fvt_part views, $$corner"; \
	  DESIGN=fvt_part PNR_DIR=$(PNR_DIR)/fvt_part FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) \
	  SDC=$(SDC_fvt_part) CORNER=$$corner VIEW_STAGE=$(PART_VIEW_STAGE) \
	    $(PNR) $(FLOW_DIR)/fvt_part/abstract.tcl > $(PNR_DIR)/fvt_part/logs/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/fvt_part/logs/abstract_$$corner.log; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The routed DEF with the cells' GDS, cells kept as instances. The SRAMs and
# queue memories have no GDS in the kit and stay empty cells, black boxes to
# sign-off; the top takes each partition's own GDS.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_fvt_part   :=
GDS_fvt_top    := $(PNR_DIR)/fvt_part/final.gds

$(PNR_DIR)/fvt_part/final.gds: $(call content,$(PNR_DIR)/fvt_part/final.def $(FLOW_DIR)/gds.py)
$(PNR_DIR)/fvt_top/final.gds: $(call content,$(PNR_DIR)/fvt_top/final.def $(FLOW_DIR)/gds.py $(PNR_DIR)/fvt_part/final.gds)

$(PNR_DIR)/%/final.gds:
	@echo "layout $* gds"
	@start=$$(date +%s); \
	$(KLAYOUT_PYTHON) $(FLOW_DIR)/gds.py --design $* --def $(PNR_DIR)/$*/final.def \
	  --lef "$(EXTRA_LEF_$*)" --gds "$(GDS_$*)" --empty 'fakeram_.*|fakeregfile_.*' --out $@ \
	  > $(PNR_DIR)/$*/logs/14_gds.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/$*/logs/14_gds.log; exit 1; }; \
	echo "14_gds $$(( $$(date +%s) - start )) s" >> $(PNR_DIR)/$*/logs/times.txt

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: place place-fvt_part place-fvt_top
place: place-fvt_part place-fvt_top
place-fvt_part: $(PNR_DIR)/fvt_part/$(PNR_LAST).odb
place-fvt_top: $(PNR_DIR)/fvt_top/$(PNR_LAST).odb

.PHONY: layout layout-fvt_part layout-fvt_top
layout: layout-fvt_part layout-fvt_top
layout-fvt_part: $(PNR_DIR)/fvt_part/final.gds $(PART_VIEWS)
layout-fvt_top: $(PNR_DIR)/fvt_top/final.gds signoff/fvt_top.sources.toml

# Bump feed points for the top's drop analysis follow its grid, which is
# centred on the die; the file is committed so that sign-off reads it unbuilt
signoff/fvt_top.sources.toml: $(call content,$(PNR_DIR)/fvt_top/5_pdn.odb scripts/power_sources.py)
	$(PYTHON) scripts/power_sources.py --def $(PNR_DIR)/fvt_top/5_pdn.def --out $@

# Layout pictures for the documents, drawn from the DEF with the grid's top
# straps. Cells are drawn only where a row is at least a pixel high, hence
# the top's width. The display controls work only in the GUI, which runs
# offscreen.
IMAGE_WIDTH_fvt_part := 1000
IMAGE_WIDTH_fvt_top  := 1400
IMAGE_GRID_fvt_part  := M5 M6
IMAGE_GRID_fvt_top   := M8 M9
IMAGE_STAGE          ?= 12_droute

.PHONY: images
images: doc/images/fvt_part.png doc/images/fvt_top.png

doc/images/fvt_part.png: $(call content,$(PNR_DIR)/fvt_part/$(IMAGE_STAGE).odb $(FLOW_DIR)/image.tcl)
doc/images/fvt_top.png: $(call content,$(PNR_DIR)/fvt_top/$(IMAGE_STAGE).odb $(PART_VIEWS) $(FLOW_DIR)/image.tcl)

doc/images/%.png:
	@mkdir -p $(@D)
	@rm -f $@
	@QT_QPA_PLATFORM=offscreen DESIGN=$* PNR_DIR=$(PNR_DIR)/$* IMAGE=$@ IMAGE_WIDTH=$(IMAGE_WIDTH_$*) IMAGE_STAGE=$(IMAGE_STAGE) \
	EXTRA_LEF="$(EXTRA_LEF_$*)" IMAGE_GRID_LAYERS="$(IMAGE_GRID_$*)" \
	  $(OPENROAD) -no_init -gui -exit $(FLOW_DIR)/image.tcl > $(PNR_DIR)/$*/logs/image.log 2>&1 && test -s $@ \
	  || { tail -20 $(PNR_DIR)/$*/logs/image.log; exit 1; }
	@$(PYTHON) scripts/png_note.py $@ "Generated by make images (flow/image.tcl) from the $(IMAGE_STAGE) stage of the $* layout"

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
CHECK_FLOORPLAN := $(PYTHON) scripts/check_floorplan.py --lef-dir $(FLOW_HOME)/platforms/asap7/lef

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: place check-floorplan-bad
	$(CHECK_FLOORPLAN) --level fvt_part --settings $(FLOW_DIR)/fvt_part/settings.tcl \
	  --def $(PNR_DIR)/fvt_part/$(PNR_LAST).def --floorplan-def $(PNR_DIR)/fvt_part/6_scan_swap.def
	$(CHECK_FLOORPLAN) --level fvt_top --settings $(FLOW_DIR)/fvt_top/settings.tcl \
	  --lef $(PNR_DIR)/fvt_part/fvt_part.lef --def $(PNR_DIR)/fvt_top/$(PNR_LAST).def

# The bad layout must fail on its targets, not on an error of the script,
# both with the committed settings and with a copy edited to the layout's
# values, which must fail each edited target in the settings and the layout
FLOORPLAN_BAD         := tests/cases/floorplan_bad
FLOORPLAN_BAD_TARGETS := utilization aspect "SRAM orientations" "pin channels" "port side" "routing layers" "scan chain"

check-floorplan-bad:
	@mkdir -p $(BUILD)
	@status=0; \
	for case in committed edited; do \
	  settings=$(FLOW_DIR)/fvt_part/settings.tcl; \
	  if [ $$case = edited ]; then settings=$(FLOORPLAN_BAD)/settings.tcl; fi; \
	  log=$(BUILD)/check_floorplan_bad_$$case.log; \
	  if $(CHECK_FLOORPLAN) --level fvt_part --settings $$settings --def $(FLOORPLAN_BAD)/fvt_part.def \
	      --floorplan-def $(FLOORPLAN_BAD)/fvt_part.def > $$log 2>&1; then \
	    echo "check_floorplan passed the bad layout with the $$case settings"; status=1; \
	  elif ! grep -q "targets missed" $$log; then \
	    echo "check_floorplan stopped on the bad layout with the $$case settings:"; tail -5 $$log; status=1; \
	  else \
	    echo "check_floorplan failed the bad layout with the $$case settings, as it must:"; grep FAIL $$log; \
	  fi; \
	done; \
	for target in $(FLOORPLAN_BAD_TARGETS); do \
	  for where in "settings " ""; do \
	    grep -q "^FAIL $$where$$target" $(BUILD)/check_floorplan_bad_edited.log \
	      || { echo "check_floorplan did not fail $$where$$target with the edited settings"; status=1; }; \
	  done; \
	done; \
	exit $$status
