# Top hand-off views
HANDOFF := $(BUILD_DIR)/handoff

# The folder of the top's layout that the hand-off takes, and its last stage. A metal-only change adds the tile's
# stage, its mask lists and the base release's abstract sum.
HANDOFF_TOP := $(TOP)
HANDOFF_STAGE := $(TOP_FINAL_STAGE)
HANDOFF_TILE_STAGE :=
HANDOFF_MASKS :=
HANDOFF_ABSTRACT_SUM :=
HANDOFF_MODES := func shift
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/handoff/bagan_spu.$(mode).sdc)

# The abstract and the constraints that the timing models were written from, which a check of the folder may
# take from elsewhere
HANDOFF_LEF ?= $(HANDOFF_TOP)/views/bagan_spu.lef
HANDOFF_VIEW_SDC ?= $(HANDOFF_TOP)/views/bagan_spu.func.sdc

.PHONY: handoff handoff-views

# Build the tile first, outside the top's settings, as for the top itself
handoff: $(TILE_GDS) $(TILE_VIEWS)/views.done
	+$(MAKE) --no-print-directory handoff-views

handoff-views: $(HANDOFF)/MANIFEST.rst

# Write the top's timing views from its final layout, one corner a session, and its abstract with the slow one
$(TOP)/views.stamp: $(TOP)/$(TOP_FINAL_STAGE).odb flow/bagan_spu/setup.tcl $(bagan_spu_SDC) $(FLOW_LIBRARY) FORCE
	$(call stamp,$(PNR_SETTINGS))

$(TOP)/views/views.done: $(TOP)/views.stamp
	$(call views,bagan_spu,$(TOP_FINAL_STAGE),ss)
	$(call views,bagan_spu,$(TOP_FINAL_STAGE),ff)
	touch $@

$(TOP)/views/bagan_spu.lef $(TOP)/views/bagan_spu_ss.lib $(TOP)/views/bagan_spu_ff.lib: $(TOP)/views/views.done ;

# Write each mode's constraints as the timer resolved them on the final layout
$(TOP)/handoff/bagan_spu.%.sdc: constraints/bagan_spu.%.sdc $(TOP)/$(TOP_FINAL_STAGE).odb flow/bagan_spu/handoff.tcl \
    $(FLOW_LIBRARY)
	$(call logged,$(TOP)/logs/handoff_$*.log, BLOCK=bagan_spu HANDOFF_STAGE=$(TOP_FINAL_STAGE) \
	  HANDOFF_SDC=$< HANDOFF_OUT=$@ $(PNR) flow/bagan_spu/handoff.tcl)

# Check the views against the final layout, copy them into the hand-off folder with the flat timing reports,
# and write its manifest, which names the build from its source record. The timing models come with the logs of
# their sessions, which show the libraries that each one read. Flat timing and the spare check run every time, so
# the folder is written again every time.
$(HANDOFF)/MANIFEST.rst: scripts/handoff.py scripts/build_source.py $(BUILD_SOURCE) $(HANDOFF_TOP)/final/bagan_spu.gds \
    $(HANDOFF_TOP)/final/bagan_spu.def $(HANDOFF_TOP)/views/views.done $(TILE_DEF) $(CHECKS)/bagan_spu/final.spef \
    $(CHECKS)/bagan_tile/final.spef $(HANDOFF_SDC) $(HANDOFF_MASKS) flat-timing check-spares
	@mkdir -p $(HANDOFF_TOP)/logs
	@start=$$(date +%s); set -o pipefail; \
	  $(KLAYOUT_PYTHON) scripts/handoff.py --out $(HANDOFF) --stage $(HANDOFF_STAGE) \
	    --gds $(HANDOFF_TOP)/final/bagan_spu.gds --black-boxes $(SRAM_MASTERS) \
	    --def $(HANDOFF_TOP)/final/bagan_spu.def --lef $(HANDOFF_LEF) \
	    --liberty $(HANDOFF_TOP)/views/bagan_spu_ss.lib $(HANDOFF_TOP)/views/bagan_spu_ff.lib \
	    --view-logs $(HANDOFF_TOP)/logs/6_views_ss.log $(HANDOFF_TOP)/logs/6_views_ff.log --view-sdc $(HANDOFF_VIEW_SDC) \
	    --slow-libraries $(LIB_SLOW) $(TILE_LIB_SLOW) --fast-libraries $(LIB_FAST) $(TILE_LIB_FAST) \
	    --netlists $(HANDOFF_TOP)/final/bagan_spu.v $(TILE)/final/bagan_tile.v \
	    --spef $(CHECKS)/bagan_spu/final.spef $(CHECKS)/bagan_tile/final.spef --sdc $(HANDOFF_SDC) \
	    --flat $(FLAT_REPORTS)/ss.rpt $(FLAT_REPORTS)/ff.rpt --spares $(SPARES)/bagan_spu.tsv $(SPARES)/bagan_tile.tsv \
	    --source $(BUILD_SOURCE) $(if $(HANDOFF_TILE_STAGE),--tile-stage $(HANDOFF_TILE_STAGE)) \
	    $(if $(HANDOFF_MASKS),--masks $(HANDOFF_MASKS)) $(if $(HANDOFF_ABSTRACT_SUM),--abstract-sum $(HANDOFF_ABSTRACT_SUM)) 2>&1 | \
	    tee $(HANDOFF_TOP)/logs/handoff.log; status=$$?; \
	  echo "handoff: $$(( $$(date +%s) - start )) s" | tee -a $(HANDOFF_TOP)/logs/handoff.log; \
	  exit $$status
