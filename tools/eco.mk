# ============================================================================
# eco.mk : synthesis of the patched copy for ECO 1
# ============================================================================

ECO_DIR   := $(BUILD)/eco
ECO_SRC   := $(ECO_DIR)/src
ECO_SYNTH := $(ECO_DIR)/synth
# From the design file, since the checks on the ECO'd top set RTL_fvt_top to
# this list
ECO_RTL   := $(addprefix $(ECO_SRC)/,$(call design_key,fvt_top,["files"]))

# The patched RTL with release 1.2's synthesis script and constraints
$(ECO_SYNTH)/synth.v: $(ECO_RTL) $(call content,tools/synth.tcl constraints/fvt_top.func.sdc) $(PART_MODEL)
	@$(call synthesis,fvt_top,$(@D),$(ECO_RTL),constraints/fvt_top.func.sdc)
