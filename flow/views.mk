# ============================================================================
# views.mk : hand-off views of both levels from the final layouts
# ============================================================================

BUILD   ?= build
PYTHON  ?= python3
PNR_DIR ?= $(BUILD)/pnr

VIEW_DIR     := $(BUILD)/views
VIEW_LEVELS  := fvt_part fvt_top
VIEW_CORNERS := slow typical fast
VIEW_MODES   := func shift

# Pin directions of the cells and macros, for tracing the chains
VIEW_MODELS ?= $(SIM_CELL_MODELS) tb/macros/fakeram_256x128.v tb/macros/fakeregfile_64x64.v

view_files = $(addprefix $(VIEW_DIR)/$(1)/$(1),.gds .lef .v .scan .spef \
               $(foreach corner,$(VIEW_CORNERS),_$(corner).lib) \
               $(foreach mode,$(VIEW_MODES),.$(mode).sdc))

.PHONY: views views-fvt_part views-fvt_top
views: views-fvt_part views-fvt_top
views-fvt_part: $(call view_files,fvt_part) $(VIEW_DIR)/fvt_part/manifest.txt
views-fvt_top: $(call view_files,fvt_top) $(VIEW_DIR)/fvt_top/manifest.txt

# ----------------------------------------------------------------------------
# Layout, netlist and chain order
# ----------------------------------------------------------------------------
# The GDS is the layout's own, with the memories as empty cells. The top's
# netlist carries the partition's module, so that it stands alone.
define view_layout
$(VIEW_DIR)/$(1)/$(1).gds: $(PNR_DIR)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEW_DIR)/$(1)/$(1).v: $(if $(filter fvt_top,$(1)),$(PNR_DIR)/fvt_part/final.v) $(PNR_DIR)/$(1)/final.v
	@mkdir -p $$(@D)
	cat $$^ > $$@

$(VIEW_DIR)/$(1)/$(1).scan: $(VIEW_DIR)/$(1)/$(1).v scripts/scan_order.py scripts/scan_chains.py | $(SIM_CELL_MODELS)
	$(PYTHON) scripts/scan_order.py --top $(1) --netlist $$< $(addprefix --models ,$(VIEW_MODELS)) --out $$@
endef
$(foreach level,$(VIEW_LEVELS),$(eval $(call view_layout,$(level))))

# ----------------------------------------------------------------------------
# Abstracts and timing models
# ----------------------------------------------------------------------------
# The partition's are those that the top was built with
$(VIEW_DIR)/fvt_part/fvt_part.lef: $(PNR_DIR)/fvt_part/fvt_part.lef
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/fvt_part/fvt_part_%.lib: $(PNR_DIR)/fvt_part/fvt_part_%.lib
	@mkdir -p $(@D)
	cp $< $@

# The top's, like the partition's, one session a corner from the final
# database; the slow session also writes the abstract
TOP_VIEWS := $(VIEW_DIR)/fvt_top/fvt_top.lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/fvt_top/fvt_top_$(corner).lib)

$(TOP_VIEWS) &: $(PNR_DIR)/fvt_top/final.odb $(FLOW_DIR)/fvt_top/abstract.tcl $(FLOW_DIR)/platform.tcl \
                $(SDC_fvt_top) $(PART_VIEWS)
	@mkdir -p $(VIEW_DIR)/fvt_top
	@for corner in $(VIEW_CORNERS); do \
	  echo "views fvt_top model, $$corner"; \
	  DESIGN=fvt_top PNR_DIR=$(PNR_DIR)/fvt_top FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) \
	  SDC=$(SDC_fvt_top) CORNER=$$corner VIEW_DIR=$(VIEW_DIR)/fvt_top EXTRA_LIB="$(filter %.lib,$(PART_VIEWS))" \
	    $(PNR) $(FLOW_DIR)/fvt_top/abstract.tcl > $(PNR_DIR)/fvt_top/logs/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/fvt_top/logs/abstract_$$corner.log; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Extracted as the sign-off extracts them, in OpenROAD from the DEF. The
# kit's extraction rules hold one RC model and no corners, so one file serves
# every timing corner and names none. Files of each corner from earlier
# builds are removed, so that the folder hands off no stale copy.
define view_spef
$(VIEW_DIR)/$(1)/$(1).spef: $(PNR_DIR)/$(1)/final.def $(FLOW_DIR)/view_spef.tcl $(FLOW_DIR)/platform.tcl $(EXTRA_LEF_$(1))
	@mkdir -p $$(@D)
	@echo "views $(1) parasitics"
	@DESIGN=$(1) PNR_DIR=$(PNR_DIR)/$(1) FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) EXTRA_LEF="$(EXTRA_LEF_$(1))" OUT=$$@ \
	  taskset -c $(PNR_CPUS) $(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit $(FLOW_DIR)/view_spef.tcl \
	  > $(PNR_DIR)/$(1)/logs/view_spef.log 2>&1 || { tail -20 $(PNR_DIR)/$(1)/logs/view_spef.log; exit 1; }
	@rm -f $(addprefix $(VIEW_DIR)/$(1)/$(1)_,$(addsuffix .spef,$(VIEW_CORNERS)))
endef
$(foreach level,$(VIEW_LEVELS),$(eval $(call view_spef,$(level))))

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Each mode is read on the final database and written out whole, with the
# port budgets tied to their reference registers
define view_sdc
$(VIEW_DIR)/$(1)/$(1).$(2).sdc: $(PNR_DIR)/$(1)/final.odb constraints/$(1).$(2).sdc $(FLOW_DIR)/view_sdc.tcl \
    $(FLOW_DIR)/platform.tcl $(if $(filter fvt_top,$(1)),$(PART_VIEWS))
	@mkdir -p $$(@D)
	@echo "views $(1) constraints, $(2)"
	@DESIGN=$(1) PNR_DIR=$(PNR_DIR)/$(1) FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) \
	SDC=constraints/$(1).$(2).sdc OUT=$$@ EXTRA_LIB="$(filter %.lib,$(if $(filter fvt_top,$(1)),$(PART_VIEWS)))" \
	  $(PNR) $(FLOW_DIR)/view_sdc.tcl > $(PNR_DIR)/$(1)/logs/view_sdc_$(2).log 2>&1 \
	  || { tail -20 $(PNR_DIR)/$(1)/logs/view_sdc_$(2).log; exit 1; }
endef
$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(eval $(call view_sdc,$(level),$(mode)))))

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
# The commit that the views were built at, and a checksum of each file
define view_manifest
$(VIEW_DIR)/$(1)/manifest.txt: $(call view_files,$(1))
	@{ echo "# $(1) views, built at commit $$$$(git rev-parse --short HEAD)$$$$(git diff --quiet HEAD -- flow constraints scripts rtl || echo ', with local changes')"; \
	   cd $$(@D) && sha256sum $$(notdir $$^); } > $$@
	@echo "views $(1): $$$$(ls $$(@D) | wc -l) files in $$(@D)"
endef
$(foreach level,$(VIEW_LEVELS),$(eval $(call view_manifest,$(level))))

# ----------------------------------------------------------------------------
# Consistency of the views
# ----------------------------------------------------------------------------
CHECK_VIEWS = $(PYTHON) scripts/check_views.py $(addprefix --models ,$(VIEW_MODELS))

view_check_args = --level $(1) --netlist $(VIEW_DIR)/$(1)/$(1).v --lef $(VIEW_DIR)/$(1)/$(1).lef \
  $(foreach corner,$(VIEW_CORNERS),--lib $(VIEW_DIR)/$(1)/$(1)_$(corner).lib) --scan $(VIEW_DIR)/$(1)/$(1).scan \
  --spef $(VIEW_DIR)/$(1)/$(1).spef

# ----------------------------------------------------------------------------
# Timing of the views alone
# ----------------------------------------------------------------------------
# Each level and mode in a plain OpenSTA session at TT, from the kit's
# Liberty, the partition's model at the top, and the level's netlist,
# parasitics and constraints. It fails on an unconstrained port or endpoint,
# on an error, and on a warning that one view does not fit another.
STA ?= sta

VIEW_KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
VIEW_TIMING_LIBS := $(foreach vt,LVT RVT SLVT,$(addprefix $(VIEW_KIT_LIB_DIR)/asap7sc7p5t_, \
                      AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz \
                      OA_$(vt)_TT_nldm_211120.lib.gz SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
                      SEQ_$(vt)_TT_nldm_220123.lib)) \
                    $(VIEW_KIT_LIB_DIR)/fakeram_256x128.lib $(VIEW_KIT_LIB_DIR)/fakeregfile_64x64.lib
VIEW_TIMING_LIBS_fvt_top := $(VIEW_DIR)/fvt_part/fvt_part_typical.lib
VIEW_TIMING_DIR  := $(BUILD)/checks/view_timing

# Level, mode, netlist, parasitics, constraints and further Liberty files
view_timing = LEVEL=$(1) MODE=$(2) NETLIST=$(3) SPEF=$(4) SDC=$(5) LIBS="$(VIEW_TIMING_LIBS) $(6)" \
  taskset -c $(PNR_CPUS) $(STA) -no_splash -exit scripts/view_timing.tcl

VIEW_TIMING_SESSIONS := $(foreach level,$(VIEW_LEVELS),$(addprefix view-timing-$(level)-,$(VIEW_MODES)))

# A session that ends without its verdict line fails too
define view_timing_session
view-timing-$(1)-$(2): views
	@mkdir -p $(VIEW_TIMING_DIR)
	@echo "views timing $(1) $(2)"
	@log=$(VIEW_TIMING_DIR)/$(1)_$(2).log; \
	if ! $(call view_timing,$(1),$(2),$(VIEW_DIR)/$(1)/$(1).v,$(VIEW_DIR)/$(1)/$(1).spef,$(VIEW_DIR)/$(1)/$(1).$(2).sdc,$(VIEW_TIMING_LIBS_$(1))) \
	     > $$$$log 2>&1 || ! grep -q "^$(1) $(2): every port and endpoint constrained" $$$$log; then \
	  { grep -m 8 '^FAIL' $$$$log || tail -5 $$$$log; } | sed 's/^/  /'; \
	  echo "views timing $(1) $(2): FAIL, see $$$$log"; exit 1; \
	fi; \
	grep "^$(1) $(2): " $$$$log | sed 's/^/  /'
endef
.PHONY: $(VIEW_TIMING_SESSIONS)
$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(eval $(call view_timing_session,$(level),$(mode)))))

.PHONY: check-views check-views-bad
check-views: views check-views-bad $(VIEW_TIMING_SESSIONS) | $(SIM_CELL_MODELS)
	@status=0; \
	$(CHECK_VIEWS) $(call view_check_args,fvt_part) || status=1; \
	$(CHECK_VIEWS) $(call view_check_args,fvt_top) || status=1; \
	exit $$status

# A small block whose order file, abstract and parasitics disagree with its
# netlist, and whose shift constraints give the scan ports no delay. Both
# checks must fail, and on every fault.
VIEWS_BAD_CASE   := tests/cases/views_bad
VIEWS_BAD_TIMING  = $(call view_timing,scan_block,shift,$(VIEWS_BAD_CASE)/scan_block.v,$(VIEWS_BAD_CASE)/scan_block.spef,$(VIEWS_BAD_CASE)/scan_block.shift.sdc)

check-views-bad: | $(SIM_CELL_MODELS)
	@mkdir -p $(BUILD)
	@passed=; \
	$(CHECK_VIEWS) --level scan_block --netlist $(VIEWS_BAD_CASE)/scan_block.v --lef $(VIEWS_BAD_CASE)/scan_block.lef \
	  --lib $(VIEWS_BAD_CASE)/scan_block.lib --scan $(VIEWS_BAD_CASE)/scan_block.scan \
	  --spef $(VIEWS_BAD_CASE)/scan_block.spef > $(BUILD)/check_views_bad.log 2>&1 && passed="$$passed check_views.py"; \
	$(VIEWS_BAD_TIMING) >> $(BUILD)/check_views_bad.log 2>&1 && passed="$$passed view_timing.tcl"; \
	if [ -n "$$passed" ]; then \
	  echo "check-views-bad: FAIL, passed views that disagree:$$passed"; exit 1; \
	fi; \
	missing=0; \
	while read -r line; do \
	  grep -qF -- "$$line" $(BUILD)/check_views_bad.log || { echo "  not reported: $$line"; missing=1; }; \
	done < $(VIEWS_BAD_CASE)/expected.txt; \
	if [ $$missing = 1 ]; then \
	  echo "check-views-bad: FAIL, the checks stopped for another reason:"; cat $(BUILD)/check_views_bad.log; exit 1; \
	fi; \
	echo "check-views-bad: PASS, the checks failed the bad views, as they must:"; grep FAIL $(BUILD)/check_views_bad.log

# ----------------------------------------------------------------------------
# Datasheet tables
# ----------------------------------------------------------------------------
# The long tables of the integration notes are written from the views, and
# committed with them
.PHONY: integration-tables
integration-tables: views
	$(PYTHON) scripts/integration_tables.py --views $(VIEW_DIR) --out doc/generated
