# Flow gate: what CI stops for on a finished layout
.PHONY: gate-tile gate-top gate-eco

# Measure a block's finished layout and hold it to zero faults, less what signoff/pending lists
define flow_gate
	$(call logged,$(BUILD_DIR)/$(1)/logs/gate.log, BLOCK=$(1) GATE_STAGE=$(2) $(PNR) flow/gate/gate.tcl)
	$(PYTHON) scripts/flow_gate.py --report $(BUILD_DIR)/$(1)/reports/gate.rpt --name $(1)
endef

gate-tile: $(BUILD_DIR)/bagan_tile/7_final.odb
	$(call flow_gate,bagan_tile,7_final)

gate-top: $(BUILD_DIR)/bagan_spu/final/bagan_spu.def
	$(call flow_gate,bagan_spu,$(TOP_FINAL_STAGE))

# The top's session reads the macros' views, as the top's stages do.
gate-top: LEF_FILES += $(SRAM_LEF) $(TILE_LEF)
gate-top: LIB_SLOW += $(SRAM_LIB) $(TILE_LIB_SLOW)
gate-top: LIB_FAST += $(SRAM_LIB) $(TILE_LIB_FAST)

# The changed top's metal stage, on the same views
gate-eco: $(ECO_FINAL)/bagan_spu.def
	$(call flow_gate,bagan_spu,8_metal)

gate-eco: LEF_FILES += $(SRAM_LEF) $(TILE_LEF)
gate-eco: LIB_SLOW += $(SRAM_LIB) $(TILE_LIB_SLOW)
gate-eco: LIB_FAST += $(SRAM_LIB) $(TILE_LIB_FAST)
