# Mask list of a metal-only change
MASKS := $(BUILD_DIR)/masks
MASK_TOP ?= bagan_spu
MASK_BASE ?= $(BUILD_DIR)/$(MASK_TOP)/final/$(MASK_TOP).gds
MASK_CHANGED ?=

# Layers by the kit's names. The change may alter the signal vias and metals, the base layers are the kit's
# layers drawn inside the cells, and every other layer (M8 and up, pins, labels, outlines) must stay as it is.
MASK_ALLOWED := V1 V2 V3 V4 V5 V6 V7 M2 M3 M4 M5 M6 M7
MASK_BASE_LAYERS := well fin Gate Dummy GCut Active Nselect Pselect SDT SLVT LVT SRAMVT LIG LISD V0 M1

# The layer map leaves out the DEF reader's placement blockage and region layers, so the GDS writer numbered
# them itself, 31/0 and 32/0 in both levels' GDS of release 1.5.
MASK_NUMBERED := 31/0=PLACEMENT_BLK 32/0=REGIONS

# Compare base BASE with changed CHANGED under top cell TOP, and write OUT.tsv and OUT.rst
mask_list = $(KLAYOUT_PYTHON) scripts/mask_list.py --base $(1) --changed $(2) --top $(3) \
  --allowed $(MASK_ALLOWED) --base-layers $(MASK_BASE_LAYERS) \
  --technology $(PLATFORM_DIR)/KLayout/asap7.lyt --numbered $(MASK_NUMBERED) --threads 4 \
  --tsv $(4).tsv --rst $(4).rst

.PHONY: mask-list mask-list-moved

# Neither GDS is a prerequisite, so that this target never rebuilds the release's layout.
mask-list: scripts/mask_list.py
	$(if $(MASK_CHANGED),,$(error MASK_CHANGED must name the changed GDS))
	$(call mask_list,$(MASK_BASE),$(MASK_CHANGED),$(MASK_TOP),$(MASKS)/$(MASK_TOP))

# Move one spare cell of the top by a site and require the list to fail on base layers (exit status 2)
MASK_MOVED := $(MASKS)/cases/moved

mask-list-moved: tests/cases/mask_list_moved.py scripts/mask_list.py
	$(KLAYOUT_PYTHON) tests/cases/mask_list_moved.py --gds $(BUILD_DIR)/bagan_spu/final/bagan_spu.gds \
	  --out $(MASK_MOVED)/bagan_spu.gds
	@$(call mask_list,$(BUILD_DIR)/bagan_spu/final/bagan_spu.gds,$(MASK_MOVED)/bagan_spu.gds,bagan_spu, \
	  $(MASK_MOVED)/bagan_spu); status=$$?; \
	  if [ $$status -eq 2 ]; then echo "mask list moved: PASS, the list failed on base layers"; \
	  else echo "mask list moved: FAIL, the list exited with $$status, not 2 for base layers"; exit 1; fi
