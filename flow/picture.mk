# Layout picture of the README

.PHONY: layout-picture

# Drawn from the final GDS as it stands, which this target never rebuilds,
# with the layer colours and view of the final stage's picture but 800 px wide
PICTURE_GDS ?= $(BUILD_DIR)/final/$(BLOCK)_final.gds
PICTURE ?= runs/$(BLOCK)_layout.png
PICTURE_WIDTH ?= 800

layout-picture:
	@test -f $(PICTURE_GDS) || { echo "layout-picture: no $(PICTURE_GDS), run make final first"; exit 1; }
	klayout -zz -rd gds_file=$(PICTURE_GDS) -rd top=$(DESIGN_NAME) -rd width=$(PICTURE_WIDTH) \
	    -rd out_png=$(PICTURE) -rd layer_properties=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
	    -r scripts/layout_picture.py
