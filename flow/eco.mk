# Revision 1.5.1: a metal-only change on release 1.5's final top
ECO := $(BUILD_DIR)/eco
ECO_TOP := $(ECO)/bagan_spu
ECO_FINAL := $(ECO_TOP)/final
ECO_SOURCE := $(ECO)/src
ECO_CHANGES := eco/err_mode.changes.tsv
ECO_PATCH := eco/err_mode.patch

# The files that the patch changes, and the top's RTL with the changed copies in place
ECO_PATCHED := $(patsubst b/%,%,$(shell sed -n 's/^+++ //p' $(ECO_PATCH) | cut -f1))
bagan_spu_ECO_RTL := $(foreach file,$(bagan_spu_RTL),$(if $(filter $(file),$(ECO_PATCHED)),$(ECO_SOURCE)/$(file),$(file)))

# Copy the RTL and bench and apply the change to the copy
$(ECO_SOURCE)/patched: $(ECO_PATCH) $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch --quiet < $(ECO_PATCH)
	touch $@

$(addprefix $(ECO_SOURCE)/,$(ECO_PATCHED)): $(ECO_SOURCE)/patched ;

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/patched

# Move the change list's pins on the final database and route the touched nets again
$(TOP)/metal.stamp: $(TOP)/7_final.odb $(ECO_CHANGES) flow/bagan_spu/setup.tcl flow/bagan_spu/metal.tcl \
    $(bagan_spu_SDC) $(FLOW_LIBRARY) $(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_FAST) FORCE
	$(call stamp,$(PNR_SETTINGS))

$(TOP)/8_metal.odb: export ECO_CHANGES := $(ECO_CHANGES)
$(TOP)/8_metal.odb: $(TOP)/metal.stamp
	$(call layout,bagan_spu,metal,8_metal)

# sign-off's names for the changed layout
$(ECO_FINAL)/bagan_spu.def: $(TOP)/8_metal.def
	mkdir -p $(@D)
	cp $(TOP)/8_metal.odb $(@D)/bagan_spu.odb
	cp $(TOP)/8_metal.v $(@D)/bagan_spu.v
	cp $< $@

$(ECO)/gds.stamp: $(ECO_FINAL)/bagan_spu.def flow/bagan_spu/gds.py FORCE
	$(call stamp,$(shell sha256sum $(TILE_GDS)))

$(ECO_FINAL)/bagan_spu.gds: $(ECO)/gds.stamp
	$(call logged,$(ECO)/logs/gds.log, $(KLAYOUT_PYTHON) flow/bagan_spu/gds.py --def $(ECO_FINAL)/bagan_spu.def \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(abspath $(LEF_FILES) $(SRAM_LEF) $(TILE_LEF)) \
	  --cells $(KIT_GDS) --blocks $(abspath $(TILE_GDS)) --black-boxes $(SRAM_MASTERS) --out $@)

# The changed top's clock gate report, from its own layout, for its layout report
$(TOP)/reports/8_metal.gates.tsv: $(TOP)/8_metal.odb flow/bagan_spu/gates.tcl
	$(call logged,$(TOP)/logs/8_metal_gates.log, BLOCK=bagan_spu GATES_STAGE=8_metal $(PNR) flow/bagan_spu/gates.tcl)

$(TOP)/reports/8_metal.gates.tsv: LEF_FILES += $(SRAM_LEF) $(TILE_LEF)
$(TOP)/reports/8_metal.gates.tsv: LIB_SLOW += $(SRAM_LIB) $(TILE_LIB_SLOW)
$(TOP)/reports/8_metal.gates.tsv: LIB_FAST += $(SRAM_LIB) $(TILE_LIB_FAST)

# The changed top's timing views and abstract, one corner a session, and each mode's resolved constraints
$(ECO_TOP)/8_metal.odb: $(TOP)/8_metal.odb
	mkdir -p $(@D)
	cp $< $@

$(ECO_TOP)/views.stamp: $(ECO_TOP)/8_metal.odb flow/bagan_spu/setup.tcl $(bagan_spu_SDC) $(FLOW_LIBRARY) FORCE
	$(call stamp,$(PNR_SETTINGS))

ECO_SESSION = BUILD_DIR=$(ECO) BLOCK=bagan_spu LEF_FILES="$(LEF_FILES) $(SRAM_LEF) $(TILE_LEF)" \
  LIB_SLOW="$(LIB_SLOW) $(SRAM_LIB) $(TILE_LIB_SLOW)" LIB_FAST="$(LIB_FAST) $(SRAM_LIB) $(TILE_LIB_FAST)"

$(ECO_TOP)/views/views.done: $(ECO_TOP)/views.stamp
	$(call logged,$(ECO_TOP)/logs/6_views_ss.log, $(ECO_SESSION) VIEW_STAGE=8_metal VIEW_CORNER=ss \
	  $(PNR) flow/lib/views.tcl)
	$(call logged,$(ECO_TOP)/logs/6_views_ff.log, $(ECO_SESSION) VIEW_STAGE=8_metal VIEW_CORNER=ff \
	  $(PNR) flow/lib/views.tcl)
	touch $@

$(ECO_TOP)/handoff/bagan_spu.%.sdc: constraints/bagan_spu.%.sdc $(ECO_TOP)/8_metal.odb flow/bagan_spu/handoff.tcl \
    $(FLOW_LIBRARY)
	$(call logged,$(ECO_TOP)/logs/handoff_$*.log, $(ECO_SESSION) HANDOFF_STAGE=8_metal HANDOFF_SDC=$< HANDOFF_OUT=$@ \
	  $(PNR) flow/bagan_spu/handoff.tcl)

# Build release 1.5's base of both levels first, as release 1.5 does, then the change on the top
.PHONY: metal-top eco-top eco-layout eco-synth
metal-top: $(TOP)/8_metal.odb
eco-synth: $(ECO_TOP)/1_synth.v

eco-top: top
	+$(MAKE) --no-print-directory eco-layout

eco-layout: eco-synth $(ECO_FINAL)/bagan_spu.gds

# Sign off the tile as release 1.5 does and the changed top on its own configuration, then run the project's own
# checks on the changed top, with the tile's
.PHONY: signoff-eco own-checks-eco handoff-eco base-sums
signoff-eco: eco-top signoff-tile
	signoff run signoff/bagan_spu_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

ECO_CHECKS := TOP_DEF=$(ECO_FINAL)/bagan_spu.def TOP_STITCH=$(TOP)/logs/8_metal.log CHECKS=$(ECO)/checks \
  TOP_CONFIG=signoff/bagan_spu_eco.toml TOP_SIGNOFF=$(BUILD_DIR)/signoff/bagan_spu_eco \
  LAYOUT_TOP_SIGNOFF=$(BUILD_DIR)/signoff/bagan_spu_eco TOP_SPARE_CHANGES=$(ECO_CHANGES) \
  TOP_STAGES="$(TOP_STAGES) $(TOP)/8_metal.def" \
  LAYOUT_GATES="1.3=runs/clock_gates_1.3.tsv build=$(TOP)/reports/8_metal.gates.tsv"

own-checks-eco: signoff-eco
	$(MAKE) $(ECO_CHECKS) scan-tile scan-top xcheck-tile xcheck-top flat-timing checks hold-report layout-report \
	  eqcheck-eco base-sums masks

# The hand-off folder of the changed top, whose abstract must equal release 1.5's
handoff-eco: $(TILE_GDS) $(TILE_VIEWS)/views.done
	+$(MAKE) --no-print-directory $(ECO_CHECKS) HANDOFF=$(ECO)/handoff HANDOFF_TOP=$(ECO_TOP) HANDOFF_STAGE=8_metal \
	  HANDOFF_TILE_STAGE=7_final HANDOFF_MASKS="$(ECO_MASKS)/bagan_spu.tsv $(ECO_MASKS)/bagan_tile.tsv" \
	  HANDOFF_ABSTRACT_SUM=$(shell sed -n 's#  $(ECO_TOP)/views/bagan_spu.lef$$##p' eco/base.sha256) handoff-views

# Mask lists: the changed top against the base's, both flattened with their tiles, and the tile as the changed
# top carries it against the base tile
ECO_MASKS := $(ECO)/masks

$(ECO_MASKS)/bagan_spu.tsv: $(TOP)/final/bagan_spu.gds $(ECO_FINAL)/bagan_spu.gds scripts/mask_list.py
	$(call mask_list,$(TOP)/final/bagan_spu.gds,$(ECO_FINAL)/bagan_spu.gds,bagan_spu,$(ECO_MASKS)/bagan_spu)

$(ECO_MASKS)/bagan_tile.tsv: $(TILE_GDS) $(ECO_FINAL)/bagan_spu.gds scripts/mask_list.py
	$(call mask_list,$(TILE_GDS),$(ECO_FINAL)/bagan_spu.gds,bagan_tile,$(ECO_MASKS)/bagan_tile)

.PHONY: masks
masks: $(ECO_MASKS)/bagan_spu.tsv $(ECO_MASKS)/bagan_tile.tsv

# Hold the rebuilt base to release 1.5's final layouts, and the changed top's abstract to release 1.5's, by the
# sums of a build of 017c30d from a clean clone
base-sums: $(TOP)/final/bagan_spu.gds $(TILE_GDS) $(ECO_TOP)/views/views.done
	sha256sum --check --strict eco/base.sha256

include tools/eco.mk

# Pictures of the changed top and the tile for runs/
.PHONY: pictures-eco
pictures-eco: $(ECO_FINAL)/bagan_spu.def
	+$(MAKE) --no-print-directory pictures PICTURE_TOP_DEF=$(ECO_FINAL)/bagan_spu.def

# Run the changed bench on release 1.5's RTL: the err_mode run must fail there, with every named check of it,
# and every other run must pass
ECO_BASE_DESIGN := $(ECO)/base_design.json
ECO_BENCH_CHECKS := set clear order fabric_reset transfer core_reset irq resets mode events

.PHONY: eco-bench-base
eco-bench-base: eco-source eco/design.json
	$(PYTHON) -c 'import json, sys; design = json.load(open("eco/design.json")); \
	  design["files"] = [name.replace("$(ECO_SOURCE)/", "") for name in design["files"]]; \
	  json.dump(design, open(sys.argv[1], "w"), indent=2)' $(ECO_BASE_DESIGN)
	$(PYTHON) scripts/run_bench.py --design $(ECO_BASE_DESIGN) --jobs 4 --plusarg +verilator+error+limit+10000 \
	  | tee $(ECO)/bench_base.log; true
	@for check in $(ECO_BENCH_CHECKS); do \
	  grep -q "Assertion failed.* err_mode $$check: " build/bench/test_err_mode__seed_7.log \
	    || { echo "eco bench on release 1.5's RTL: check $$check did not fail"; exit 1; }; done
	grep -q '^FAIL  test=err_mode' $(ECO)/bench_base.log
	grep -q '^10 passed, 1 failed' $(ECO)/bench_base.log
	@echo "eco bench on release 1.5's RTL: the err_mode run fails in all $(words $(ECO_BENCH_CHECKS)) checks and the other ten pass"

# The metal stage must refuse a change list that names a net the base lacks, and spares that are in use: run it on
# a copy of the list with one net renamed, and with its new nets renamed on the changed database as if that were
# the base, each in a folder of its own, and require each run to fail with its message
ECO_CASES := $(ECO)/cases

.PHONY: metal-bad-lists
metal-bad-lists: $(TOP)/7_final.odb $(TOP)/8_metal.odb $(ECO_CHANGES) flow/bagan_spu/metal.tcl
	rm -rf $(ECO_CASES) && mkdir -p $(ECO_CASES)/missing/bagan_spu $(ECO_CASES)/used/bagan_spu
	cp $(TOP)/7_final.odb $(ECO_CASES)/missing/bagan_spu/7_final.odb
	cp $(TOP)/8_metal.odb $(ECO_CASES)/used/bagan_spu/7_final.odb
	sed 's/\t_10731_$$/\t_10731_missing/' $(ECO_CHANGES) > $(ECO_CASES)/missing.tsv
	! $(ECO_SESSION) BUILD_DIR=$(ECO_CASES)/missing ECO_CHANGES=$(ECO_CASES)/missing.tsv \
	  $(PNR) flow/bagan_spu/metal.tcl > $(ECO_CASES)/missing.log 2>&1
	grep 'metal: FAIL, net _10731_missing is not in the database' $(ECO_CASES)/missing.log
	sed 's/\teco_/\teco_again_/' $(ECO_CHANGES) > $(ECO_CASES)/used.tsv
	! $(ECO_SESSION) BUILD_DIR=$(ECO_CASES)/used ECO_CHANGES=$(ECO_CASES)/used.tsv \
	  $(PNR) flow/bagan_spu/metal.tcl > $(ECO_CASES)/used.log 2>&1
	grep 'metal: FAIL, spare spare_g14_flop0 is in use' $(ECO_CASES)/used.log
	@echo "metal stage: both bad lists refused"
