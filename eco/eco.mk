# ============================================================================
# eco.mk : ECO 1, counter 7 on release 1.2's routed top
# ============================================================================

# ----------------------------------------------------------------------------
# Patched copy of the RTL and testbenches
# ----------------------------------------------------------------------------
# Release 1.2's sources stay as they are. The patches apply to a copy, which
# the ECO's synthesis, its sign-off configuration and its checks read, and
# the new benches join the copy's tb/.
ECO_PATCHES := eco/rtl.patch eco/tb.patch

$(ECO_SRC)/stamp: $(call content,$(ECO_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/*/*.v) \
                  $(wildcard eco/tb/*.sv))
	@echo "eco patched copy"
	@rm -rf $(@D).new
	@mkdir -p $(@D).new $(@D)
	@cp -r rtl tb $(@D).new/
	@cp eco/tb/*.sv $(@D).new/tb/
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(@D).new -p1 --no-backup-if-mismatch --forward --quiet < $$patch \
	    || { echo "$$patch does not apply"; exit 1; }; \
	done
	@rsync -rc --delete --exclude stamp $(@D).new/ $(@D)/
	@rm -rf $(@D).new
	@touch $@

# Files of the copy keep their dates where their text is unchanged, so that
# a bench edit redoes no synthesis
$(ECO_RTL): $(ECO_SRC)/stamp ;

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------
# The ECO starts from release 1.2's routed top, rebuilt by make from the
# frozen sources. Its DEF must be the one that run r18 recorded.
# The release's folders are named from the build folder, not PNR_DIR, which
# the checks on the ECO'd top point at the ECO's folders
ECO_RELEASE_PNR := $(BUILD)/pnr
ECO_TREE      := $(ECO_DIR)/pnr
ECO_PNR       := $(ECO_TREE)/fvt_top
ECO_START_DEF := $(ECO_RELEASE_PNR)/fvt_top/final.def
ECO_START_MD5 := 400b8ce135fc0e1358f6d334fa3eeb7b

eco_start_check = \
  sum=$$(md5sum < $(1) | cut -d' ' -f1); \
  if [ "$$sum" != "$(ECO_START_MD5)" ]; then \
    echo "eco start FAIL: $(1) has checksum $$sum, not release 1.2's $(ECO_START_MD5)"; exit 1; \
  fi

$(ECO_PNR)/start.md5: $(ECO_START_DEF)
	@mkdir -p $(@D)
	@$(call eco_start_check,$<)
	@echo "$(ECO_START_MD5)  $<" > $@

# A start with one character changed must stop the ECO
.PHONY: eco-start-bad
eco-start-bad: $(ECO_START_DEF)
	@mkdir -p $(ECO_DIR)/bad
	@sed '0,/PLACED/s//FIXED/' $< > $(ECO_DIR)/bad/final.def
	@if ( $(call eco_start_check,$(ECO_DIR)/bad/final.def) ) > $(ECO_DIR)/bad/start.out 2>&1; then \
	  echo "eco start check passed a changed start"; exit 1; \
	elif grep -q "eco start FAIL" $(ECO_DIR)/bad/start.out; then \
	  echo "eco start check stopped a changed start, as it must:"; cat $(ECO_DIR)/bad/start.out; \
	else \
	  echo "eco start check failed for another reason:"; cat $(ECO_DIR)/bad/start.out; exit 1; \
	fi

# The release's stage databases stand behind the ECO's own, so that the
# project's checks and views can run on the ECO's folders as on a layout's
ECO_RELEASE_STAGES := $(foreach stage,1_floorplan 2_macros 3_pins 4_taps 5_pdn 6_scan_swap 7_place \
                        8_scan_stitch 9_cts 10_repair 11_groute 12_droute,$(stage).odb $(stage).def) 8_scan_stitch.v

$(ECO_PNR)/release.links: $(addprefix $(ECO_RELEASE_PNR)/fvt_top/,$(ECO_RELEASE_STAGES))
	@mkdir -p $(@D)/logs $(@D)/reports
	@for file in $(ECO_RELEASE_STAGES); do ln -sfn ../../../pnr/fvt_top/$$file $(@D)/$$file; done
	@ln -sfn ../../pnr/fvt_part $(ECO_TREE)/fvt_part
	@touch $@

# ----------------------------------------------------------------------------
# Patch and its stages
# ----------------------------------------------------------------------------
$(ECO_PNR)/patch.tcl: $(ECO_PNR)/start.md5 $(SYNTH_DIR)/fvt_top/synth.v $(ECO_SYNTH)/synth.v \
                      $(call content,eco/eco_patch.py)
	@echo "eco patch"
	@$(PYTHON) eco/eco_patch.py --old $(SYNTH_DIR)/fvt_top/synth.v --new $(ECO_SYNTH)/synth.v --top fvt_top \
	  --libraries $(ECO_SYNTH)/libraries.txt --macros fvt_part fakeregfile_64x64 --out $(ECO_PNR)/patch.json \
	  > $(ECO_PNR)/patch.log 2>&1 || { tail -20 $(ECO_PNR)/patch.log; exit 1; }
	@tail -1 $(ECO_PNR)/patch.log

ECO_ENV = DESIGN=fvt_top PNR_DIR=$(ECO_PNR) ECO_DIR=$(ECO_PNR) FLOW_DIR=$(FLOW_DIR) HOOK_DIR=$(HOOK_DIR) \
          SDC=$(SDC_fvt_top) SHIFT_SDC=$(SHIFT_SDC_fvt_top) EXTRA_LEF="$(EXTRA_LEF_fvt_top)" EXTRA_LIB="$(EXTRA_LIB_fvt_top)" \
          START_DB=$(ECO_RELEASE_PNR)/fvt_top/13_fill.odb START_CHAINS=$(ECO_RELEASE_PNR)/fvt_top/reports/scan_chains.rpt

# One stage: name, script, threads
define eco_stage
@echo "eco $(1)"
@start=$$(date +%s); \
$(ECO_ENV) THREADS=$(3) $(if $(filter $(ROUTE_THREADS),$(3)),$(ROUTE_PNR),$(PNR)) $(2) > $(ECO_PNR)/logs/$(1).log 2>&1 \
  || { tail -20 $(ECO_PNR)/logs/$(1).log; exit 1; }; \
echo "$(1) $$(( $$(date +%s) - start )) s" >> $(ECO_PNR)/logs/times.txt
endef

$(ECO_PNR)/eco1_patch.odb: $(ECO_PNR)/patch.tcl $(ECO_PNR)/release.links $(ECO_RELEASE_PNR)/fvt_top/13_fill.odb \
                           $(call content,eco/eco1_patch.tcl $(FLOW_DIR)/platform.tcl $(FLOW_DIR)/fvt_top/settings.tcl $(SDC_fvt_top))
	@rm -f $(ECO_PNR)/logs/times.txt
	$(call eco_stage,eco1_patch,eco/eco1_patch.tcl,$(ROUTE_THREADS))
	@grep '^summary' $(ECO_PNR)/logs/eco1_patch.log | sed 's/^summary /  /'

$(ECO_PNR)/12_eco.odb: $(ECO_PNR)/eco1_patch.odb \
                       $(call content,eco/eco1_repair.tcl $(HOOK_DIR)/eco_hold.tcl $(SHIFT_SDC_fvt_top))
	$(call eco_stage,eco1_repair,eco/eco1_repair.tcl,$(ROUTE_THREADS))
	@grep '^summary eco1 \(repair\|setup\|hold\|shift\)' $(ECO_PNR)/logs/eco1_repair.log | sed 's/^summary /  /'

# Fill, final database and extraction by the release's own final stage
$(ECO_PNR)/13_fill.odb: $(ECO_PNR)/12_eco.odb $(call content,$(FLOW_DIR)/final.tcl)
	$(call eco_stage,13_fill,$(FLOW_DIR)/final.tcl,$(THREADS))

# Clock arrivals at the counters in the start, for the record
$(ECO_PNR)/reports/eco1_clock_start.rpt: $(ECO_PNR)/eco1_patch.odb $(call content,eco/eco1_repair.tcl)
	@$(ECO_ENV) THREADS=$(THREADS) CLOCK_DB=$(ECO_RELEASE_PNR)/fvt_top/13_fill.odb $(PNR) eco/eco1_repair.tcl \
	  > $(ECO_PNR)/logs/eco1_clock_start.log 2>&1 || { tail -20 $(ECO_PNR)/logs/eco1_clock_start.log; exit 1; }

# The GDS, drawn as the release's
$(ECO_PNR)/final.gds: $(ECO_PNR)/13_fill.odb $(ECO_RELEASE_PNR)/fvt_part/final.gds $(call content,$(FLOW_DIR)/gds.py)
	@echo "eco gds"
	@$(KLAYOUT_PYTHON) $(FLOW_DIR)/gds.py --design fvt_top --def $(ECO_PNR)/final.def \
	  --lef "$(EXTRA_LEF_fvt_top)" --gds "$(GDS_fvt_top)" --empty 'fakeram_.*|fakeregfile_.*' --out $@ \
	  > $(ECO_PNR)/logs/14_gds.log 2>&1 || { tail -20 $(ECO_PNR)/logs/14_gds.log; exit 1; }

# The frozen table's exceptions follow the swept cells
signoff/fvt_top_eco1.frozen.toml: $(ECO_PNR)/13_fill.odb $(call content,eco/frozen_toml.py)
	@$(PYTHON) eco/frozen_toml.py --patch $(ECO_PNR)/patch.json --swept $(ECO_PNR)/reports/swept.txt \
	  --start $(ECO_START_DEF) --out $@

.PHONY: eco
eco: $(ECO_PNR)/final.gds $(ECO_PNR)/reports/eco1_clock_start.rpt signoff/fvt_top_eco1.frozen.toml

doc/images/fvt_top_eco1.png: $(call content,$(ECO_PNR)/12_eco.odb $(PART_VIEWS) $(FLOW_DIR)/image.tcl)
	@rm -f $@
	@QT_QPA_PLATFORM=offscreen DESIGN=fvt_top PNR_DIR=$(ECO_PNR) IMAGE=$@ IMAGE_WIDTH=$(IMAGE_WIDTH_fvt_top) \
	IMAGE_STAGE=12_eco EXTRA_LEF="$(EXTRA_LEF_fvt_top)" IMAGE_GRID_LAYERS="$(IMAGE_GRID_fvt_top)" \
	  $(OPENROAD) -no_init -gui -exit $(FLOW_DIR)/image.tcl > $(ECO_PNR)/logs/image.log 2>&1 && test -s $@ \
	  || { tail -20 $(ECO_PNR)/logs/image.log; exit 1; }
	@$(PYTHON) scripts/png_note.py $@ "Generated by make doc/images/fvt_top_eco1.png (flow/image.tcl) from the ECO 1 stage of the top"

# ----------------------------------------------------------------------------
# Checks on the ECO'd top
# ----------------------------------------------------------------------------
# The project's own checks and the hand-off views, run on the ECO's folders
# with the patched RTL and bench, each into folders of their own
ECO_CHECK_VARS = PNR_DIR=$(ECO_TREE) CHECK_DIR=$(ECO_DIR)/checks SIM_CHECK_WORK=$(ECO_DIR)/scan \
                 POWER_DIR=$(ECO_DIR)/power VIEW_DIR=$(ECO_DIR)/views RTL_fvt_top="$(ECO_RTL)" \
                 BENCH_FILES="$(addprefix $(ECO_SRC)/,$(call design_key,fvt_top,["bench"]["files"]))"

.PHONY: eco-checks
eco-checks: eco
	@status=0; \
	for check in $(CHECKS) check-views; do \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) || { echo "$$check: FAIL"; status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad case of the patch
# ----------------------------------------------------------------------------
# A register whose clock gate enable changes with the same data must stop
# the patch, which copies data cones only
ECO_PATCH_BAD := tests/cases/eco_patch_bad
ECO_KIT_LIBS   = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
                 $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz

.PHONY: eco-patch-bad
eco-patch-bad:
	@mkdir -p $(ECO_DIR)/bad
	@printf '%s\n' $(ECO_KIT_LIBS) > $(ECO_DIR)/bad/libraries.txt
	@if $(PYTHON) eco/eco_patch.py --old $(ECO_PATCH_BAD)/old.v --new $(ECO_PATCH_BAD)/new.v --top fvt_top \
	    --libraries $(ECO_DIR)/bad/libraries.txt --out $(ECO_DIR)/bad/patch.json > $(ECO_DIR)/bad/patch.out 2>&1; then \
	  echo "eco_patch passed a changed clock gate enable"; exit 1; \
	elif grep -q "clock or clock gate enable of r\$$_DFFE_PP_ changed" $(ECO_DIR)/bad/patch.out; then \
	  echo "eco_patch stopped a changed clock gate enable, as it must:"; tail -1 $(ECO_DIR)/bad/patch.out; \
	else \
	  echo "eco_patch failed the bad case for another reason:"; tail -5 $(ECO_DIR)/bad/patch.out; exit 1; \
	fi
