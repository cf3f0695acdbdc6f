TOP_BUILD ?= build/vbs_top
PICTURE_DIR ?= build/pictures
PICTURE_TOP_DB ?= $(TOP_BUILD)/6_final.odb
PICTURE_TILE_DB ?= build/vbs_tile/6_final.odb
PICTURE_TOP_RUN ?= release_1_6
PICTURE_TILE_RUN ?= release_1_6

picture_boxes = openroad -python -no_init -exit flow/picture_units.py $(1) $(2) > $(2).log 2>&1 || (tail -30 $(2).log; exit 1)
picture_draw = QT_QPA_PLATFORM=offscreen klayout -zz -r flow/picture_units_draw.py

.PHONY: picture-units

# The databases are read as they stand and are not prerequisites, so that a
# picture never starts a rebuild of a routed level.
picture-units:
	mkdir -p $(PICTURE_DIR)
	$(call picture_boxes,$(PICTURE_TOP_DB),$(PICTURE_DIR)/vbs_top.boxes)
	$(call picture_boxes,$(PICTURE_TILE_DB),$(PICTURE_DIR)/vbs_tile.boxes)
	BOXES=$(PICTURE_DIR)/vbs_top.boxes IMAGE=runs/vbs_top_route.png WIDTH=2000 RUN=$(PICTURE_TOP_RUN) \
		ROUTING="M6 M7" $(picture_draw)
	BOXES=$(PICTURE_DIR)/vbs_top.boxes IMAGE=runs/vbs_top_small.png WIDTH=700 RUN=$(PICTURE_TOP_RUN) \
		ROUTING="M6 M7" $(picture_draw)
	BOXES=$(PICTURE_DIR)/vbs_tile.boxes IMAGE=runs/vbs_tile_route.png WIDTH=1600 RUN=$(PICTURE_TILE_RUN) \
		ROUTING="M4 M5" $(picture_draw)
