# Flow gate: what CI stops for on a finished layout
.PHONY: gate-tile gate-top gate-eco

# Measure a block's finished layout and hold it to zero faults, less what signoff/pending lists. The router's
# violations are those of every detailed route of the stage that made the layout, from that stage's own reports:
# the tile's timing ECO routes once, the top's once or twice and lists what it wrote, and the changed top is the
# top's routes with its metal stage's one route on them.
define flow_gate
	$(call logged,$(BUILD_DIR)/$(1)/logs/gate.log, BLOCK=$(1) GATE_STAGE=$(2) $(PNR) flow/gate/gate.tcl)
	$(PYTHON) scripts/flow_gate.py --report $(BUILD_DIR)/$(1)/reports/gate.rpt --name $(1) --routes $(3)
endef

gate-tile: $(BUILD_DIR)/bagan_tile/7_final.odb
	$(call flow_gate,bagan_tile,7_final,$(BUILD_DIR)/bagan_tile/reports/6_eco.drc)

gate-top: $(BUILD_DIR)/bagan_spu/final/bagan_spu.def
	$(call flow_gate,bagan_spu,$(TOP_FINAL_STAGE),@$(BUILD_DIR)/bagan_spu/reports/6_eco.routes)

# The top's session reads the macros' views, as the top's stages do.
gate-top: LEF_FILES += $(SRAM_LEF) $(TILE_LEF)
gate-top: LIB_SLOW += $(SRAM_LIB) $(TILE_LIB_SLOW)
gate-top: LIB_FAST += $(SRAM_LIB) $(TILE_LIB_FAST)

# The changed top's metal stage, on the same views
gate-eco: $(ECO_FINAL)/bagan_spu.def
	$(call flow_gate,bagan_spu,8_metal,@$(BUILD_DIR)/bagan_spu/reports/6_eco.routes \
	  $(BUILD_DIR)/bagan_spu/reports/8_metal.drc)

gate-eco: LEF_FILES += $(SRAM_LEF) $(TILE_LEF)
gate-eco: LIB_SLOW += $(SRAM_LIB) $(TILE_LIB_SLOW)
gate-eco: LIB_FAST += $(SRAM_LIB) $(TILE_LIB_FAST)

# The gate's failing cases on the tile's measured figures: a router report with one violation, kept from a route
# of the tile on three layers, a report and a route list that are missing, and a file that is not a router report. Each must fail.
GATE_CASES := $(BUILD_DIR)/gate_cases
.PHONY: flow-gate-bad-routes
flow-gate-bad-routes: gate-tile flow/gate/crowded_route.tcl
	@mkdir -p $(GATE_CASES)
	$(call logged,$(GATE_CASES)/crowded_route.log, BLOCK=bagan_tile GATE_CASE_DRC=$(GATE_CASES)/crowded.drc \
	  $(PNR) flow/gate/crowded_route.tcl)
	sed -n '1,/bbox = /p' $(GATE_CASES)/crowded.drc > $(GATE_CASES)/one_violation.drc
	cat $(GATE_CASES)/one_violation.drc
	$(PYTHON) scripts/flow_gate.py --report $(TILE)/reports/gate.rpt --name bagan_tile \
	  --routes $(GATE_CASES)/one_violation.drc | tee $(GATE_CASES)/one_violation.txt; test $${PIPESTATUS[0]} = 1
	grep -q '^FAIL  router_violations = 1$$' $(GATE_CASES)/one_violation.txt
	$(PYTHON) scripts/flow_gate.py --report $(TILE)/reports/gate.rpt --name bagan_tile \
	  --routes $(TILE)/reports/6_eco.drc $(GATE_CASES)/missing.drc @$(GATE_CASES)/missing.routes | \
	  tee $(GATE_CASES)/missing.txt; test $${PIPESTATUS[0]} = 1
	grep -q '^FAIL  router report $(GATE_CASES)/missing.drc: missing' $(GATE_CASES)/missing.txt
	grep -q '^FAIL  router report $(GATE_CASES)/missing.routes: route list missing' $(GATE_CASES)/missing.txt
	$(PYTHON) scripts/flow_gate.py --report $(TILE)/reports/gate.rpt --name bagan_tile \
	  --routes $(TILE)/reports/gate.rpt | tee $(GATE_CASES)/unread.txt; test $${PIPESTATUS[0]} = 1
	grep -q '^FAIL  router report $(TILE)/reports/gate.rpt: line 1: text before the first violation' \
	  $(GATE_CASES)/unread.txt
	@echo "flow gate cases: each failed as it must"
