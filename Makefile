# ============================================================================
# Makefile : Rigel-FVT build, checks and sign-off
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

BUILD   ?= build
THREADS ?= 4
LEVELS  := fvt_part fvt_top

# ----------------------------------------------------------------------------
# Content stamps of committed files
# ----------------------------------------------------------------------------
# Rules name each committed file that they read through a stamp of its hash,
# which is rewritten only when the hash changes, so a fresh checkout redoes
# nothing. Built files (under the build folder) and installed ones (absolute
# paths) keep their dates.
STAMP_DIR := $(BUILD)/stamps

# Under -n the stamps are brought up to date in a copy. A look ahead at an edit
# that is then undone would otherwise count as two changes and redo the steps.
ifneq (,$(findstring n,$(firstword -$(MAKEFLAGS))))
$(shell rm -rf $(STAMP_DIR).dry; if [ -d $(STAMP_DIR) ]; then cp -a $(STAMP_DIR) $(STAMP_DIR).dry; fi)
STAMP_DIR := $(STAMP_DIR).dry
endif

content = $(filter /% $(BUILD)/%,$(1)) $(patsubst %,$(STAMP_DIR)/%.sha256,$(filter-out /% $(BUILD)/%,$(1)))

# A new stamp takes the file's own date, so that results made before the
# stamps are judged by dates once more, as they were made
stamp = test -f $(1) && mkdir -p $(dir $(2)) && sha256sum < $(1) > $(2).new \
        && if [ ! -f $(2) ]; then touch -r $(1) $(2).new; mv $(2).new $(2); \
           elif cmp -s $(2).new $(2); then rm $(2).new; else mv $(2).new $(2); fi \
        && echo stamped

# The stamp is written while make expands the recipe, which it also does
# under -n, so make -n prints nothing for stamps and judges their dependents
# by the stamps' real dates. The + has make read the date again afterwards.
.PHONY: FORCE
.NOTINTERMEDIATE: $(STAMP_DIR)/%.sha256
$(STAMP_DIR)/%.sha256: FORCE
	+$(if $(shell $(call stamp,$*,$@)),,$(error $*: missing, so it has no stamp))

# Tool commands and synthesis rules
include tools/tools.mk

# Layout stages
include flow/flow.mk

# Equivalence of the placed netlists with the RTL
include tools/eq_placed.mk

# The project's own checks on the final layout
include tools/checks_sim.mk
include tools/checks_timing.mk
include tools/checks_power.mk

# Hand-off views of both levels, which trace the chains with the checks' cell models
include flow/views.mk

# Counter 7's benches
include tools/bench_hold.mk
include tools/bench_counter.mk

# Protocol models
-include model/model.mk

.PHONY: help
help:
	@echo "make ci         checks run on every landing"
	@echo "make synth      netlists of both levels"
	@echo "make place      both levels through global placement"
	@echo "make model      protocol models (outside CI)"
	@echo "make checks     the project's own checks on the layouts"
	@echo "make bench-ports  partition resets at its ports, and the bad case"
	@echo "make bench-ways   way choice of installs into full sets, and the bad case"
	@echo "make views      hand-off views of both levels in build/views/"
	@echo "make check-views  the views held to one another"
	@echo "make integration-tables  the datasheet tables from the views"
	@echo "make signoff    every level to GDS, then the whole sign-off, the checks and the views"
	@echo "make release    the sign-off's release bars at both levels"

# ----------------------------------------------------------------------------
# Memory views for the sign-off command
# ----------------------------------------------------------------------------
# The kit's memory views carry placeholder power (1.345 pJ on every clock
# edge, and leakage), which would come on top of the memory power that the
# specification gives. Sign-off reads copies without it and takes the
# specification's figure from each configuration's macro_mw.
MACRO_VIEW_DIR := $(BUILD)/views
MACRO_VIEWS    := $(MACRO_VIEW_DIR)/fakeram_256x128.lib $(MACRO_VIEW_DIR)/fakeregfile_64x64.lib

$(MACRO_VIEW_DIR)/%.lib: $(call content,$(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/macro_power_view.py)
	@mkdir -p $(@D)
	@$(PYTHON) scripts/macro_power_view.py --lib $< --out $@

# ----------------------------------------------------------------------------
# Function checks by the sign-off command
# ----------------------------------------------------------------------------
SIGNOFF_FUNCTION ?= lock,design,bench,mutants,coverage

# One target a level, so that make -j runs the levels side by side
.PHONY: check-function $(addprefix check-function-,$(LEVELS))
check-function: $(addprefix check-function-,$(LEVELS))

$(addprefix check-function-,$(LEVELS)): check-function-%: $(MACRO_VIEWS)
	signoff run signoff/$*.toml -j $(THREADS) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/$*.function

# ----------------------------------------------------------------------------
# Constraints and taps of each placed level, before routing
# ----------------------------------------------------------------------------
.PHONY: early early-fvt_part early-fvt_top
early: early-fvt_part early-fvt_top

early-fvt_part: place-fvt_part $(MACRO_VIEWS)
	signoff run signoff/fvt_part.toml -j $(THREADS) --early $(PNR_DIR)/fvt_part/$(PNR_LAST).def \
	  --out $(BUILD)/signoff/fvt_part.early

# The top is judged with the placed partition's views
early-fvt_top: place-fvt_top $(MACRO_VIEWS)
	signoff run signoff/fvt_top.toml -j $(THREADS) --early $(PNR_DIR)/fvt_top/$(PNR_LAST).def \
	  --out $(BUILD)/signoff/fvt_top.early

# ----------------------------------------------------------------------------
# Further DRC windows: the sign-off draws a fifth of a large die's windows,
# and each seed draws others. Each seed runs the drc check alone into its
# own folder, and drc_windows.py counts the distinct windows drawn with the
# whole sign-off's default draw.
#   make drc-seeds DRC_LEVEL=fvt_top DRC_SEEDS="2 3 4"
# ----------------------------------------------------------------------------
DRC_LEVEL ?= fvt_part
DRC_SEEDS ?= 2 3 4 5

.PHONY: drc-seeds
drc-seeds: layout
	@test -f $(BUILD)/signoff/$(DRC_LEVEL)/report.json || { echo "drc-seeds: run make signoff first"; exit 1; }
	@mkdir -p $(BUILD)/drc
	@status=0; \
	for seed in $(DRC_SEEDS); do \
	  signoff run signoff/$(DRC_LEVEL).toml -j $(THREADS) --only drc --seed $$seed \
	    --out $(BUILD)/drc/$(DRC_LEVEL)_s$$seed > $(BUILD)/drc/$(DRC_LEVEL)_s$$seed.log 2>&1 || status=1; \
	  tail -1 $(BUILD)/drc/$(DRC_LEVEL)_s$$seed.log; \
	done; \
	$(KLAYOUT_PYTHON) scripts/drc_windows.py --json $(BUILD)/drc/$(DRC_LEVEL).windows.json \
	  $(BUILD)/signoff/$(DRC_LEVEL) $(addprefix $(BUILD)/drc/$(DRC_LEVEL)_s,$(DRC_SEEDS)) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.PHONY: ci
ci: check-function ci-flow

.PHONY: ci-flow
ci-flow: eq-placed early check-floorplan check-undriven bench-faults bench-lockstep-bad bench-sweep bench-look bench-pending bench-lower bench-stream check-views-bad \
         bench-hold bench-counter bench-ports bench-ways

# ----------------------------------------------------------------------------
# The project's own checks, each also run on its bad case
# ----------------------------------------------------------------------------
CHECKS := check-scan check-reset check-flat-timing check-port-clock check-shares check-power

.PHONY: checks
checks: layout
	@status=0; \
	for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check: FAIL"; status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Whole sign-off, partition first, since the top needs its verdict
# ----------------------------------------------------------------------------
SIGNOFF_CONFIGS := fvt_part fvt_top

.PHONY: signoff
signoff: layout $(MACRO_VIEWS)
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml -j $(THREADS) --record --out $(BUILD)/signoff/$$config || status=1; \
	done; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	exit $$status

# The release bars, each level into a folder of its own
.PHONY: release
release: layout $(MACRO_VIEWS)
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml -j $(THREADS) --release --out $(BUILD)/signoff/$$config.release || status=1; \
	done; \
	exit $$status
