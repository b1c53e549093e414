# Pictures of the finished layouts for runs/, without the supply mesh, with a white box around each spare
# group, shrunk to a small palette image
.PHONY: pictures

# the top's layout to draw, which a change of the top's metal replaces
PICTURE_TOP_DEF := $(BUILD_DIR)/bagan_spu/final/bagan_spu.def

pictures: LEF_FILES += $(SRAM_LEF) $(TILE_LEF)
pictures: $(PICTURE_TOP_DEF) $(BUILD_DIR)/bagan_tile/final/bagan_tile.def \
    scripts/mark_spares.py
	mkdir -p $(BUILD_DIR)/pictures
	IMAGE_DEF=$(PICTURE_TOP_DEF) IMAGE_PNG=$(BUILD_DIR)/pictures/bagan_spu.png \
	  $(IMAGE) flow/pictures/overview.tcl
	IMAGE_DEF=$(BUILD_DIR)/bagan_tile/final/bagan_tile.def IMAGE_PNG=$(BUILD_DIR)/pictures/bagan_tile.png \
	  $(IMAGE) flow/pictures/overview.tcl
	$(PYTHON) scripts/mark_spares.py --def $(PICTURE_TOP_DEF) \
	  --png $(BUILD_DIR)/pictures/bagan_spu.png --margin 3 --stroke 4 --out $(BUILD_DIR)/pictures/bagan_spu.spares.png
	$(PYTHON) scripts/mark_spares.py --def $(BUILD_DIR)/bagan_tile/final/bagan_tile.def \
	  --png $(BUILD_DIR)/pictures/bagan_tile.png --margin 1 --stroke 8 --out $(BUILD_DIR)/pictures/bagan_tile.spares.png
	convert $(BUILD_DIR)/pictures/bagan_spu.spares.png -resize 700x -colors 64 PNG8:runs/bagan_spu.png
	convert $(BUILD_DIR)/pictures/bagan_tile.spares.png -resize 480x -colors 64 PNG8:runs/bagan_tile.png
