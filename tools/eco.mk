# ============================================================================
# eco.mk : synthesis of the patched copy for ECO 1
# ============================================================================

ECO_DIR   := $(BUILD)/eco
ECO_SRC   := $(ECO_DIR)/src
ECO_SYNTH := $(ECO_DIR)/synth
ECO_RTL   := $(addprefix $(ECO_SRC)/,$(RTL_fvt_top))

# The patched RTL with release 1.2's synthesis script and constraints
$(ECO_SYNTH)/synth.v: $(ECO_RTL) $(call content,tools/synth.tcl constraints/fvt_top.func.sdc) $(PART_MODEL)
	@$(call synthesis,fvt_top,$(@D),$(ECO_RTL),constraints/fvt_top.func.sdc)
