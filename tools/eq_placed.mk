# ============================================================================
# eq_placed.mk : equivalence of the placed, stitched netlists with the RTL
# ============================================================================

# ----------------------------------------------------------------------------
# Placed netlist against the RTL
# ----------------------------------------------------------------------------
# The netlist of the scan stitching is proved in functional mode, with
# scan_en held low. The RTL ties scan_out low while the chains drive it, so
# the port is taken off the reference and off a copy of the netlist. Tap
# cells have no pins and are dropped from the copy, so that the checker
# drops nothing itself.
EQ_PLACED_DIR := $(BUILD)/eqplaced
EQ_PLACED_BAD := tests/cases/placed_netlist_bad/edit.txt

# Clock gates that synthesis inferred are proved as the enables that they
# replace. The top's gates match the RTL's as cells, and the checker refuses
# a key that changes nothing, so the top's job leaves the key out.
EQ_PLACED_GATES_fvt_part := clock_gates: as_enables
EQ_PLACED_GATES_fvt_top  :=

# Sizing and buffering in the layout also use RVT cells
EQ_KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_KIT_LIBS    := $(foreach vt,LVT RVT SLVT, \
                    $(EQ_KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                    $(EQ_KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    $(foreach family,SIMPLE AO OA,$(EQ_KIT_LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_211120.lib.gz))

# Level, run folder and further options of the netlist copy. The run's exit
# status is left in status and its folder in real.
define eq_placed
real=$$(realpath -m $(EQ_PLACED_DIR))/$(2); \
rm -rf $$real; mkdir -p $$real/in; \
libs=$$( { xargs realpath -e < $(SYNTH_DIR)/$(1)/libraries.txt; realpath -e $(EQ_KIT_LIBS); } | awk '!seen[$$0]++'); \
list=$$(printf "'%s', " $$libs); \
\
$(SYNTH) ref --top $(1) $$(printf -- '--lib %s ' $$libs) $(addprefix --blackbox ,$(BLACKBOXES_$(1))) \
  --remove-port scan_out --threads $(THREADS) --findings $$real/in/ref.findings -o $$real/in/ref.v \
  $(addprefix $(SYNTH_DIR)/$(1)/rtl/,$(notdir $(RTL_$(1)))) > $$real/ref.log 2>&1 \
  || { tail -5 $$real/ref.log; exit 1; }; \
$(PYTHON) scripts/netlist_copy.py --netlist $(PNR_DIR)/$(1)/$(PNR_LAST).v --out $$real/in/net.v \
  --free-output scan_out --drop-cells 'TAPCELL_*' $(3) $$(printf -- '--lib %s ' $$libs) > $$real/copy.log; \
cp -r $(SYNTH_DIR)/$(1)/hints $$real/in/hints; \
\
golden_x=free; \
if grep -qwE '^(x|undriven|full_case|parallel_case)' $$real/in/ref.findings; then golden_x=dont_care; fi; \
sed -e 's|@TOP@|$(1)|g' -e "s|@GOLDEN_X@|$$golden_x|" -e 's|@CLOCKS@|$(EQ_CLOCKS_$(1))|' \
    -e 's|@BUDGET@|$(EQ_BUDGET)|' -e 's|@THREADS@|$(THREADS)|' -e "s|@LIBS@|$${list%, }|" \
    -e 's|@GATES@|$(EQ_PLACED_GATES_$(1))|' -e 's|@EXTRA@|$(EQ_EXTRA_$(1))|' -e '/^$$/d' \
    tools/eq_placed.job > $$real/job.yaml; \
\
echo "equivalence $(2), placed"; \
start=$$(date +%s); \
status=0; \
(cd $$real && $(EQUIV) --config job.yaml > eq.log 2>&1) || status=$$?; \
echo "equivalence $(2) exit $$status after $$(( $$(date +%s) - start )) s"; \
tail -1 $$real/eq.log
endef

.PHONY: eq-placed eq-placed-fvt_part eq-placed-fvt_top eq-placed-bad
eq-placed: eq-placed-fvt_part eq-placed-fvt_top eq-placed-bad

eq-placed-fvt_part eq-placed-fvt_top: eq-placed-%: $(call content,$(PNR_DIR)/%/$(PNR_LAST).odb $(SYNTH_DIR)/%/synth.v \
                                                 tools/eq_placed.job scripts/netlist_copy.py)
	@$(call eq_placed,$*,$*,); \
	exit $$status

# ----------------------------------------------------------------------------
# Changed netlist, which must be found unequal
# ----------------------------------------------------------------------------
# The partition's placed netlist with the one gate changed that the case
# names. Only a verdict of not equal counts: a pass or no answer fails.
eq-placed-bad: $(call content,$(PNR_DIR)/fvt_part/$(PNR_LAST).odb $(SYNTH_DIR)/fvt_part/synth.v \
               tools/eq_placed.job scripts/netlist_copy.py $(EQ_PLACED_BAD))
	@$(call eq_placed,fvt_part,fvt_part_bad,$(shell sed -n '/^--/p' $(EQ_PLACED_BAD))); \
	cat $$real/copy.log; \
	if [ $$status = 0 ]; then \
	  echo "equivalence passed the changed netlist"; exit 1; \
	elif [ $$status != 1 ] || ! grep -q 'Verdict: NOT-EQUIVALENT' $$real/eq.log; then \
	  echo "equivalence gave no verdict of not equal on the changed netlist"; exit 1; \
	else \
	  echo "equivalence failed the changed netlist, as it must:"; \
	  grep -m1 'Found difference' $$real/eq.log; \
	fi
