# Project checks beside sign-off
include tools/checks.mk

CHECKS := $(BUILD_DIR)/checks
KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv
TILE_DEF := $(BUILD_DIR)/bagan_tile/final/bagan_tile.def
TILE_PLACED_DEF := $(BUILD_DIR)/bagan_tile/3_place.def
TOP_DEF := $(BUILD_DIR)/bagan_spu/final/bagan_spu.def
TILE_STITCH := $(BUILD_DIR)/bagan_tile/logs/3_place.log
TOP_STITCH := $(BUILD_DIR)/bagan_spu/logs/3_place.log

# The top's sign-off configuration and outputs, which a change of the top's metal replaces
TOP_CONFIG := signoff/bagan_spu.toml
TOP_SIGNOFF = $(SIGNOFF_PARASITICS)/bagan_spu
TILE_SIGNOFF = $(SIGNOFF_PARASITICS)/bagan_tile
TOP_LEF := $(LEF_FILES) $(SRAM_LEF) $(TILE_LEF)

.PHONY: scan-tile scan-top xcheck-tile xcheck-top flat-timing flat-timing-ss flat-timing-ff checks check-targets \
  clock-slew-tile clock-slew-top

# Write each level's netlist and parasitics from its final layout, so that both match the DEF that sign-off reads
$(CHECKS)/bagan_tile/final.v: $(TILE_DEF) flow/checks/netlist.tcl
	$(call logged,$(CHECKS)/logs/bagan_tile_netlist.log, \
	  CHECK_LEF="$(LEF_FILES)" CHECK_DEF=$< CHECK_NETLIST=$@ $(CHECK_TIMER) flow/checks/netlist.tcl)

$(CHECKS)/bagan_spu/final.v: $(TOP_DEF) $(TILE_LEF) flow/checks/netlist.tcl
	$(call logged,$(CHECKS)/logs/bagan_spu_netlist.log, \
	  CHECK_LEF="$(TOP_LEF)" CHECK_DEF=$< CHECK_NETLIST=$@ $(CHECK_TIMER) flow/checks/netlist.tcl)

# The kit has one set of extraction rules, so one file serves every corner.
$(CHECKS)/bagan_tile/final.spef: $(TILE_DEF) flow/checks/extract.tcl
	$(call logged,$(CHECKS)/logs/bagan_tile_extract.log, \
	  CHECK_LEF="$(LEF_FILES)" CHECK_LIB="$(LIB_TYPICAL)" CHECK_DEF=$< CHECK_SPEF=$@ \
	  $(CHECK_TIMER) flow/checks/extract.tcl)

$(CHECKS)/bagan_spu/final.spef: $(TOP_DEF) $(TILE_LEF) flow/checks/extract.tcl
	$(call logged,$(CHECKS)/logs/bagan_spu_extract.log, \
	  CHECK_LEF="$(TOP_LEF)" CHECK_LIB="$(LIB_TYPICAL) $(SRAM_LIB) $(TILE_VIEWS)/bagan_tile_tt.lib" CHECK_DEF=$< \
	  CHECK_SPEF=$@ $(CHECK_TIMER) flow/checks/extract.tcl)

# Build the cell models that the netlists use, at both thresholds, from the kit's models
$(CHECKS)/models/bagan_tile.v: $(CHECKS)/bagan_tile/final.v scripts/cell_models.py
	$(PYTHON) scripts/cell_models.py --kit $(KIT_MODELS) --netlist $< --out $@

$(CHECKS)/models/bagan_spu.v: $(CHECKS)/bagan_spu/final.v $(CHECKS)/bagan_tile/final.v scripts/cell_models.py
	$(PYTHON) scripts/cell_models.py --kit $(KIT_MODELS) --netlist $(filter %.v,$^) --out $@

# Shift a random pattern through every chain at the shift period, from unknown flop states. The top's chain
# ports 4t to 4t+3 belong to tile t.
SHIFT_PERIOD := 5.0
CHAIN_LIMIT := 1200
TILE_CHAIN_OFFSETS := 0,4,8,12,16,20,24,28

scan-tile: $(CHECKS)/bagan_tile/final.v $(CHECKS)/models/bagan_tile.v $(TILE_STITCH) scripts/scan_shift.py
	$(PYTHON) scripts/scan_shift.py --netlist $< --top bagan_tile --models $(CHECKS)/models/bagan_tile.v \
	  --stitch $(TILE_STITCH) --clocks core_clk --hold core_rst_n=1 --period $(SHIFT_PERIOD) \
	  --limit $(CHAIN_LIMIT) --simulator "$(NETLIST_SIM)" --work $(CHECKS)/scan_tile

scan-top: $(CHECKS)/bagan_spu/final.v $(CHECKS)/bagan_tile/final.v $(CHECKS)/models/bagan_spu.v $(TILE_STITCH) \
    $(TOP_STITCH) scripts/scan_shift.py
	$(PYTHON) scripts/scan_shift.py --netlist $< --top bagan_spu --models $(CHECKS)/models/bagan_spu.v \
	  --files $(MACRO_MODELS) $(CHECKS)/bagan_tile/final.v \
	  --stitch $(TILE_STITCH)@$(TILE_CHAIN_OFFSETS) $(TOP_STITCH) --clocks core_clk fab_clk \
	  --hold core_rst_n=1 fab_rst_n=1 --period $(SHIFT_PERIOD) --limit $(CHAIN_LIMIT) \
	  --simulator "$(NETLIST_SIM)" --work $(CHECKS)/scan_top

# Reset each level from unknown state for the specified minimum reset lengths, then run random inputs, and
# require every control output known. The top's streams and host port stay idle while the output ready pin
# toggles at random.
TILE_RANDOM := col_valid col_out col_first col_last col_sof col_pix hold load_en load_set load_coef
TOP_RANDOM := m_axis_tready s_axis_tdata

xcheck-tile: $(CHECKS)/bagan_tile/final.v $(CHECKS)/models/bagan_tile.v scripts/xcheck.py
	$(PYTHON) scripts/xcheck.py --netlist $< --top bagan_tile --models $(CHECKS)/models/bagan_tile.v \
	  --clocks core_clk=0.714 --resets core_rst_n=core_clk:16 --hold load_period=1 --random $(TILE_RANDOM) \
	  --watch res_valid res_sof res_last --simulator "$(NETLIST_SIM)" --work $(CHECKS)/xcheck_tile

xcheck-top: $(CHECKS)/bagan_spu/final.v $(CHECKS)/bagan_tile/final.v $(CHECKS)/models/bagan_spu.v scripts/xcheck.py
	$(PYTHON) scripts/xcheck.py --netlist $< --top bagan_spu --models $(CHECKS)/models/bagan_spu.v \
	  --files $(MACRO_MODELS) $(CHECKS)/bagan_tile/final.v \
	  --clocks core_clk=0.714 fab_clk=2.0 --resets core_rst_n=core_clk:16 fab_rst_n=fab_clk:8 --hold hready=1 \
	  --random $(TOP_RANDOM) --watch s_axis_tready m_axis_tvalid m_axis_tuser m_axis_tlast hreadyout hresp irq \
	  --simulator "$(NETLIST_SIM)" --work $(CHECKS)/xcheck_top

# Time the top flat with every tile's netlist and parasitics, one corner a session. To time on sign-off's own
# extraction, give FLAT_TOP_SPEF and FLAT_TILE_SPEF its parasitics files, with CORNER in place of the corner's
# name (build/signoff/bagan_tile/parasitics/CORNER.spef).
FLAT_TOP_SPEF ?= $(CHECKS)/bagan_spu/final.spef
FLAT_TILE_SPEF ?= $(CHECKS)/bagan_tile/final.spef
FLAT_SDC := constraints/bagan_spu.func.sdc
FLAT_INPUTS := $(CHECKS)/bagan_spu/final.v $(CHECKS)/bagan_tile/final.v $(FLAT_TOP_SPEF) $(FLAT_TILE_SPEF) \
  $(FLAT_SDC) flow/checks/flat_timing.tcl
FLAT_REPORTS := $(CHECKS)/flat_timing

# Show the session's own lines and its errors as it runs, and keep the whole output in the log.
define flat_timing
	@mkdir -p $(CHECKS)/logs
	@start=$$(date +%s); set -o pipefail; \
	  FLAT_CORNER=$(1) FLAT_TOP=bagan_spu FLAT_BLOCK=bagan_tile CHECK_LIB="$(2) $(SRAM_LIB)" \
	  FLAT_NETLISTS="$(CHECKS)/bagan_tile/final.v $(CHECKS)/bagan_spu/final.v" \
	  FLAT_TOP_SPEF=$(subst CORNER,$(3),$(FLAT_TOP_SPEF)) FLAT_BLOCK_SPEF=$(subst CORNER,$(3),$(FLAT_TILE_SPEF)) \
	  FLAT_SDC="$(FLAT_SDC)" FLAT_REPORT=$(FLAT_REPORTS)/$(1).rpt \
	  $(CHECK_TIMER) flow/checks/flat_timing.tcl 2>&1 | tee $(CHECKS)/logs/flat_timing_$(1).log | \
	  grep --line-buffered -E '^(flat timing:|Error|\[ERROR)'; status=$$?; \
	  echo "flat timing: $$(( $$(date +%s) - start )) s at $(1)" | tee -a $(CHECKS)/logs/flat_timing_$(1).log; \
	  if [ $$status -ne 0 ] && grep -q '^flat-timing ' signoff/pending; then \
	    echo "flat timing: OPEN at $(1), listed in signoff/pending"; status=0; fi; \
	  exit $$status
endef

# Run both corners every time, and drop a report left by an earlier run first, so that the hand-off never
# takes a report of other inputs.
flat-timing: flat-timing-ss flat-timing-ff

flat-timing-ss: $(subst CORNER,SS,$(FLAT_INPUTS))
	rm -f $(FLAT_REPORTS)/ss.rpt $(FLAT_REPORTS)/ss.paths.rpt
	$(call flat_timing,ss,$(LIB_SLOW),SS)

flat-timing-ff: $(subst CORNER,FF,$(FLAT_INPUTS))
	rm -f $(FLAT_REPORTS)/ff.rpt $(FLAT_REPORTS)/ff.paths.rpt
	$(call flat_timing,ff,$(LIB_FAST),FF)

# Hold both levels to the targets that sign-off doesn't measure. The outline must lie within 1.55 to 1.65 wide to
# 1 tall, about the specification's 1.6 to 1.
checks: check-targets clock-slew-tile clock-slew-top check-sources check-bars check-spares

# Hold the release's bars that sign-off doesn't: hold buffers of each level, the top's clock skew on sign-off's
# figures (no worse than release 1.1's 64.6 ps), no clock net left for the top's timing ECO to mend, the top's
# worst setup slack at SS over both modes, and the top's clock network power on the workload at the typical
# corner. The clock network is the layout report's clock gates and clock buffers, counted by that report's own
# code. Run sign-off first.
TILE_HOLD_LIMIT := 300
TOP_HOLD_LIMIT := 900
TOP_SKEW_LIMIT := 0.0646
TOP_SETUP_FLOOR_PS := 15
TOP_CLOCK_POWER_MW := 5.0

.PHONY: check-bars
check-bars: $(TILE_DEF) $(TOP_DEF) $(TOP)/1_synth.v $(TILE_LEF) scripts/check_bars.py scripts/layout_report.py
	$(PYTHON) scripts/check_bars.py --hold-buffers bagan_tile=$(TILE_DEF):$(TILE_HOLD_LIMIT) \
	  bagan_spu=$(TOP_DEF):$(TOP_HOLD_LIMIT) --skew bagan_spu=$(TOP_SIGNOFF)/report.json:$(TOP_SKEW_LIMIT) \
	  --eco-log bagan_spu=$(BUILD_DIR)/bagan_spu/logs/6_eco.log \
	  --setup-floor bagan_spu=$(TOP_SIGNOFF)/report.json:$(TOP_SETUP_FLOOR_PS) \
	  --setup-modes $(call mode_names,$(TOP_MODES)) \
	  --clock-power bagan_spu def=$(TOP_DEF) synth=$(TOP)/1_synth.v signoff=$(TOP_SIGNOFF) \
	    limit_mw=$(TOP_CLOCK_POWER_MW) \
	  --lef $(TOP_LEF) --pending signoff/pending

# Hold each level's spare groups: every spare fixed, its inputs on a tie cell of the spares alone and its outputs
# unloaded, every other cell within the radius of a whole group, and the spares' share of the level's cells. The
# lists of spares go into the hand-off folder.
SPARE_GROUP := SDFHx1_ASAP7_75t_L=2 INVx2_ASAP7_75t_L=4 NAND2x1_ASAP7_75t_L=2 NOR2x1_ASAP7_75t_L=2 \
  AOI22x1_ASAP7_75t_L=1 OAI22x1_ASAP7_75t_L=1 XOR2x2_ASAP7_75t_L=1 BUFx2_ASAP7_75t_L=1
TOP_SPARE_GROUP := $(SPARE_GROUP) ICGx1_ASAP7_75t_L=1
TILE_SPARE_RADIUS := 20
TOP_SPARE_RADIUS := 40
SPARE_SHARE_MIN := 0.5
SPARE_SHARE_MAX := 3.0
SPARES := $(CHECKS)/spares

# change lists whose spares the top's layout uses
TOP_SPARE_CHANGES :=

.PHONY: check-spares
check-spares: $(TILE_DEF) $(TOP_DEF) $(TILE_LEF) scripts/check_spares.py scripts/layout_report.py
	$(PYTHON) scripts/check_spares.py --def $(TILE_DEF) --lef $(LEF_FILES) --group $(SPARE_GROUP) \
	  --radius $(TILE_SPARE_RADIUS) --share-min $(SPARE_SHARE_MIN) --share-max $(SPARE_SHARE_MAX) \
	  --list $(SPARES)/bagan_tile.tsv --out $(SPARES)/bagan_tile.txt
	$(PYTHON) scripts/check_spares.py --def $(TOP_DEF) --lef $(TOP_LEF) --group $(TOP_SPARE_GROUP) \
	  --radius $(TOP_SPARE_RADIUS) --share-min $(SPARE_SHARE_MIN) --share-max $(SPARE_SHARE_MAX) \
	  $(if $(TOP_SPARE_CHANGES),--changes $(TOP_SPARE_CHANGES)) --list $(SPARES)/bagan_spu.tsv --out $(SPARES)/bagan_spu.txt

check-targets: $(TILE_DEF) $(TILE_PLACED_DEF) $(TOP_DEF) $(TILE_LEF) scripts/check_targets.py
	$(PYTHON) scripts/check_targets.py --lef $(TOP_LEF) --tile $(TILE_DEF) --tile-placed $(TILE_PLACED_DEF) \
	  --top $(TOP_DEF) --tile-master bagan_tile \
	  --aspect 1.55 1.65 --utilisation 68 --utilisation-tolerance 5 --channel-limit 10 --slvt-limit 32 \
	  --tile-edge south \
	  --south s_axis_tvalid s_axis_tready s_axis_tuser s_axis_tlast 's_axis_tdata[0:23]' \
	    m_axis_tvalid m_axis_tready m_axis_tuser m_axis_tlast 'm_axis_tdata[0:95]' \
	  --west 'h*' irq core_clk fab_clk core_rst_n fab_rst_n scan_en 'scan_in*' 'scan_out*' \
	  --macros 'u_tile?:N' '*.u_bank?.u_ram:N' '*.u_pool[02].u_ram:FN' '*.u_pool[13].u_ram:N'

# Measure every clock tree pin's slew at each corner and mode against the mode's clock-path limit, on the
# project's own extraction, which the hand-off's parasitics are, and on sign-off's parasitics of each corner,
# which read up to 10% more slew on the top's long trunk nets. A mode without a limit fails, as does a level
# without the kinds of clock pin that it is built with, or a missing parasitics file: run sign-off first.
space := $() $()
comma := ,
joined = $(subst $(space),$(comma),$(strip $(1)))
SLEW_TIMER := --timer "$(CHECK_TIMER)" --script flow/checks/clock_slew.tcl
SIGNOFF_PARASITICS ?= $(BUILD_DIR)/signoff
TILE_MODES := func=constraints/bagan_tile.func.sdc shift=constraints/bagan_tile.shift.sdc
TOP_MODES := func=constraints/bagan_spu.func.sdc shift=constraints/bagan_spu.shift.sdc
mode_files = $(foreach mode,$(1),$(lastword $(subst =, ,$(mode))))
mode_names = $(foreach mode,$(1),$(firstword $(subst =, ,$(mode))))

clock-slew-tile: $(TILE_DEF) $(CHECKS)/bagan_tile/final.spef $(call mode_files,$(TILE_MODES)) scripts/clock_slew.py \
    flow/checks/clock_slew.tcl
	$(PYTHON) scripts/clock_slew.py --name bagan_tile --def $(TILE_DEF) \
	  --spef own=$(CHECKS)/bagan_tile/final.spef signoff=$(TILE_SIGNOFF)/parasitics/CORNER.spef \
	  --report signoff=$(TILE_SIGNOFF)/report.json \
	  --lef $(LEF_FILES) --mode $(TILE_MODES) --require buffer gate register \
	  --corner ss=$(call joined,$(LIB_SLOW)) tt=$(call joined,$(LIB_TYPICAL)) ff=$(call joined,$(LIB_FAST)) \
	  $(SLEW_TIMER) --work $(CHECKS)/clock_slew

clock-slew-top: $(TOP_DEF) $(CHECKS)/bagan_spu/final.spef $(call mode_files,$(TOP_MODES)) scripts/clock_slew.py \
    flow/checks/clock_slew.tcl
	$(PYTHON) scripts/clock_slew.py --name bagan_spu --def $(TOP_DEF) \
	  --spef own=$(CHECKS)/bagan_spu/final.spef signoff=$(TOP_SIGNOFF)/parasitics/CORNER.spef \
	  --report signoff=$(TOP_SIGNOFF)/report.json \
	  --lef $(TOP_LEF) --mode $(TOP_MODES) --require buffer gate register macro \
	  --corner ss=$(call joined,$(LIB_SLOW) $(SRAM_LIB) $(TILE_VIEWS)/bagan_tile_ss.lib) \
	    tt=$(call joined,$(LIB_TYPICAL) $(SRAM_LIB) $(TILE_VIEWS)/bagan_tile_tt.lib) \
	    ff=$(call joined,$(LIB_FAST) $(SRAM_LIB) $(TILE_VIEWS)/bagan_tile_ff.lib) \
	  $(SLEW_TIMER) --work $(CHECKS)/clock_slew

# Count the hold buffers of each level's final layout, their area and power, and what they serve, with the
# worst setup and hold at each SRAM's inputs, one corner a session
hold_report = $(call logged,$(CHECKS)/logs/hold_$(1)_$(2).log, \
  CHECK_LEF="$(3)" CHECK_LIB="$(4)" CHECK_DEF=$(5) CHECK_SPEF=$(CHECKS)/$(1)/final.spef \
  CHECK_SDC=constraints/$(1).func.sdc HOLD_LABEL="$(1) $(2)" HOLD_REPORT=$(CHECKS)/hold_buffers/$(1)_$(2).txt \
  $(CHECK_TIMER) flow/checks/hold_buffers.tcl)

.PHONY: hold-report
hold-report: $(TILE_DEF) $(TOP_DEF) $(CHECKS)/bagan_tile/final.spef $(CHECKS)/bagan_spu/final.spef \
    flow/checks/hold_buffers.tcl
	@mkdir -p $(CHECKS)/hold_buffers
	$(call hold_report,bagan_tile,ss,$(LEF_FILES),$(LIB_SLOW),$(TILE_DEF))
	$(call hold_report,bagan_tile,ff,$(LEF_FILES),$(LIB_FAST),$(TILE_DEF))
	$(call hold_report,bagan_spu,ss,$(TOP_LEF),$(LIB_SLOW) $(SRAM_LIB) $(TILE_VIEWS)/bagan_tile_ss.lib,$(TOP_DEF))
	$(call hold_report,bagan_spu,ff,$(TOP_LEF),$(LIB_FAST) $(SRAM_LIB) $(TILE_VIEWS)/bagan_tile_ff.lib,$(TOP_DEF))
	@cat $(CHECKS)/hold_buffers/*.txt

# Count each level's cells by origin, group its repair buffers by the buses and places that they serve, and
# share out its power on the workload, from the final layouts and this build's sign-off power tables. The report
# fails where a table or sign-off report belongs to another layout. The build's source record names the build
# in the report's title. LAYOUT_SIGNOFF takes another folder of sign-off outputs, and LAYOUT_RUN names in words a
# build folder that another checkout made. LAYOUT_BUSES names the long buses whose repair buffers it sums, and
# LAYOUT_GATES the clock gate reports to show side by side, the last release first.
LAYOUT_SIGNOFF ?= $(BUILD_DIR)/signoff
LAYOUT_TOP_SIGNOFF = $(LAYOUT_SIGNOFF)/bagan_spu
LAYOUT_BUSES := load_coef='u_loader.g_kernel[*].u_slice.load_coef[*]' \
  pix_q='u_broadcast.g_column[*].pix_q[*]' capture='u_loader.g_kernel[*].u_slice.capture[*]' \
  col_pix='u_assembler.col_pix[*]' write_pixels_q='u_assembler.write_pixels_q[*]'
LAYOUT_RUN ?=
LAYOUT_GATES := 1.3=runs/clock_gates_1.3.tsv build=$(TOP)/reports/7_final.gates.tsv
TOP_STAGES := $(foreach stage,3_place 3_spares 4_cts 5_route 6_eco 7_final,$(TOP)/$(stage).def)

# The final stage writes its clock gate report.
$(TOP)/reports/7_final.gates.tsv: $(TOP)/7_final.odb ;

.PHONY: layout-report
layout-report: $(TILE_DEF) $(TOP_DEF) $(TOP_STAGES) $(TILE)/1_synth.v $(TOP)/1_synth.v $(TILE_LEF) \
    $(foreach item,$(LAYOUT_GATES),$(lastword $(subst =, ,$(item)))) scripts/layout_report.py \
    scripts/build_source.py $(if $(LAYOUT_RUN),,$(BUILD_SOURCE))
	$(PYTHON) scripts/layout_report.py --lef $(TOP_LEF) \
	  --level bagan_tile def=$(TILE_DEF) synth=$(TILE)/1_synth.v signoff=$(LAYOUT_SIGNOFF)/bagan_tile \
	    config=signoff/bagan_tile.toml \
	  --level bagan_spu def=$(TOP_DEF) synth=$(TOP)/1_synth.v signoff=$(LAYOUT_TOP_SIGNOFF) \
	    config=$(TOP_CONFIG) \
	  --stages bagan_spu $(TOP_STAGES) $(if $(LAYOUT_RUN),--run "$(LAYOUT_RUN)",--source $(BUILD_SOURCE)) \
	  --buses $(LAYOUT_BUSES) --gates $(LAYOUT_GATES) --out $(CHECKS)/layout_report.txt
	@cat $(CHECKS)/layout_report.txt

# Hold the top's sign-off feed points to the ones that its route stage wrote for the final outline
TOP_SOURCES := $(TOP)/reports/5_route.VDD.sources.toml $(TOP)/reports/5_route.VSS.sources.toml

.PHONY: check-sources
check-sources: $(TOP)/5_route.odb scripts/check_sources.py $(TOP_CONFIG)
	$(PYTHON) scripts/check_sources.py --config $(TOP_CONFIG) --written $(TOP_SOURCES)
