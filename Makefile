# ============================================================================
# Makefile : Rigel-FVT build, checks and sign-off
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

BUILD   ?= build
THREADS ?= 4
LEVELS  := fvt_part fvt_top

# Tool commands and synthesis rules
include tools/tools.mk

# Layout stages
include flow/flow.mk

# Protocol models
-include model/model.mk

.PHONY: help
help:
	@echo "make ci         checks run on every landing"
	@echo "make synth      netlists of both levels"
	@echo "make place      both levels through global placement"
	@echo "make model      protocol models (outside CI)"
	@echo "make signoff    every level to GDS, then the whole sign-off"

# ----------------------------------------------------------------------------
# Function checks by the sign-off command
# ----------------------------------------------------------------------------
SIGNOFF_FUNCTION ?= lock,design,bench,mutants

.PHONY: check-function
check-function:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(THREADS) --only $(SIGNOFF_FUNCTION) \
	    --out $(BUILD)/signoff/$$level.function || exit 1; \
	done

# ----------------------------------------------------------------------------
# Constraints and taps of each placed level, before routing
# ----------------------------------------------------------------------------
.PHONY: early early-fvt_part early-fvt_top
early: early-fvt_part early-fvt_top

early-fvt_part: place-fvt_part
	signoff run signoff/fvt_part.toml -j $(THREADS) --early $(PNR_DIR)/fvt_part/$(PNR_LAST).def \
	  --out $(BUILD)/signoff/fvt_part.early

# The top is judged with the placed partition's views
early-fvt_top: place-fvt_top
	signoff run signoff/fvt_top.toml -j $(THREADS) --early $(PNR_DIR)/fvt_top/$(PNR_LAST).def \
	  --out $(BUILD)/signoff/fvt_top.early

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.PHONY: ci
ci: check-function ci-flow

.PHONY: ci-flow
ci-flow: eq-fvt_part early check-floorplan

# ----------------------------------------------------------------------------
# Whole sign-off, partition first, since the top needs its verdict
# ----------------------------------------------------------------------------
.PHONY: signoff
signoff: layout
	@status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(THREADS) --out $(BUILD)/signoff/$$level || status=1; \
	done; \
	exit $$status
