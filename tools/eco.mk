# Revision 1.5.1 synthesis and equivalence check with the tools

# Synthesize the changed RTL as the top's flow does, for sign-off's equivalence with the changed layout
$(ECO_TOP)/synth.stamp: $(bagan_spu_ECO_RTL) $(bagan_spu_SDC) $(SYNTH_SCRIPT) $(TILE_SYNTH_LIB) FORCE
	$(call stamp,$(SYNTH_SETTINGS) bagan_spu)

$(ECO_TOP)/1_synth.v: LIB_SLOW := $(call kit_libs,SS) $(SRAM_LIB) $(TILE_SYNTH_LIB)
$(ECO_TOP)/1_synth.v: LEF_FILES += $(SRAM_LEF) $(TILE_LEF)
$(ECO_TOP)/1_synth.v: $(ECO_TOP)/synth.stamp
	$(call logged,$(ECO_TOP)/logs/1_synth.log, \
	  SYNTH_TOP=bagan_spu SYNTH_RTL="$(bagan_spu_ECO_RTL)" SYNTH_SDC="$(bagan_spu_SDC)" \
	  SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ECO_TOP)/reports \
	  SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_DERATE=$(SYNTH_DERATE) \
	  gatesyn $(SYNTH_SCRIPT))

# Prove the changed layout's netlist equal to the changed RTL without hints. Neither synthesis's stages lead to
# the changed netlist, which is the base's with the spares rewired, and with either as hints eqcheck found no
# relation between the registers (exit 2) where it proves the pair unguided.
.PHONY: eqcheck-eco
eqcheck-eco: $(ECO_FINAL)/bagan_spu.def $(bagan_spu_ECO_RTL) tools/eqcheck/run.py
	$(EQCHECK_RUN) --top bagan_spu --rtl $(bagan_spu_ECO_RTL) --lib $(LIB_SLOW) $(SRAM_LIB) $(TILE_LIB_SLOW) \
	  --clocks core_clk fab_clk --macros $(EQCHECK_TOP_MACROS) --netlist $(ECO_FINAL)/bagan_spu.v \
	  --work $(EQCHECK)/bagan_spu_eco

# Release 1.5's final netlist, which lacks the change, must be found different from the changed RTL
.PHONY: equivalence-eco-base
equivalence-eco-base: $(TOP)/final/bagan_spu.def $(bagan_spu_ECO_RTL) tools/eqcheck/run.py
	$(EQCHECK_RUN) --top bagan_spu --rtl $(bagan_spu_ECO_RTL) --lib $(LIB_SLOW) $(SRAM_LIB) $(TILE_LIB_SLOW) \
	  --clocks core_clk fab_clk --macros $(EQCHECK_TOP_MACROS) --netlist $(TOP)/final/bagan_spu.v \
	  --work $(EQCHECK)/bagan_spu_eco_base --expect-difference
