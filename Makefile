include flow/vbs_tile.mk

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export TMPDIR = /tmp
export OUT_DIR ?= build/vbs_tile
export LIB_DIR = build/vbs_tile/lib

OPENROAD = openroad -no_init -exit
OPENROAD_PYTHON = openroad -python -no_init -exit
LOG = $(OUT_DIR)/logs
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SDC_FILES = constraints/vbs_tile_func.sdc constraints/vbs_tile_flow.sdc

# run a stage into its log, and show the end of the log when it fails
run = mkdir -p $(LOG) && $(1) > $(LOG)/$(2).log 2>&1 || (tail -30 $(LOG)/$(2).log; exit 1)

.PHONY: all synth floorplan place abstract check-floorplan early ci-tile picture clean-tile
.DELETE_ON_ERROR:

all: place

# kit Liberty, unpacked
$(LIB_DIR)/.unpacked:
	mkdir -p $(LIB_DIR)
	for corner in SS TT FF; do for vt in LVT SLVT; do \
	  for file in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$${vt}_$${corner}_nldm_*.lib*; do \
	    case $$file in *.gz) zcat $$file > $(LIB_DIR)/$$(basename $$file .gz) ;; *) cp $$file $(LIB_DIR)/ ;; esac; \
	  done; done; done
	touch $@

# synthesis
synth: $(OUT_DIR)/1_synth.v

$(OUT_DIR)/1_synth.v: flow/synth.tcl flow/vbs_tile.mk $(DESIGN_JSON) $(RTL_FILES) $(LIB_DIR)/.unpacked
	$(call run,yosys -c flow/synth.tcl,1_synth)

# floorplan
floorplan: $(OUT_DIR)/2_floorplan.odb

$(OUT_DIR)/2_1_floorplan.odb: $(OUT_DIR)/1_synth.v flow/floorplan.tcl flow/vbs_tile.mk
	$(call run,$(OPENROAD) flow/floorplan.tcl,2_1_floorplan)

$(OUT_DIR)/2_2_scan.odb: $(OUT_DIR)/2_1_floorplan.odb flow/scan_swap.py
	$(call run,$(OPENROAD_PYTHON) flow/scan_swap.py $< $@,2_2_scan)

$(OUT_DIR)/2_3_pdn.odb: $(OUT_DIR)/2_2_scan.odb flow/pdn.tcl
	$(call run,$(OPENROAD) flow/pdn.tcl,2_3_pdn)

$(OUT_DIR)/2_floorplan.odb: $(OUT_DIR)/2_3_pdn.odb flow/tile_pins.py
	$(call run,$(OPENROAD_PYTHON) flow/tile_pins.py $< $@,2_4_pins)

# placement
place: $(OUT_DIR)/3_place.odb

$(OUT_DIR)/3_1_place_gp.odb: $(OUT_DIR)/2_floorplan.odb flow/global_place.tcl flow/vbs_tile.mk flow/libs.tcl $(SDC_FILES)
	$(call run,$(OPENROAD) flow/global_place.tcl,3_1_place_gp)

$(OUT_DIR)/3_2_place_scan.odb: $(OUT_DIR)/3_1_place_gp.odb flow/scan_stitch.py
	$(call run,$(OPENROAD_PYTHON) flow/scan_stitch.py $< $@,3_2_place_scan)

$(OUT_DIR)/3_place.odb: $(OUT_DIR)/3_2_place_scan.odb flow/place.tcl flow/report_place.tcl flow/vbs_tile.mk flow/libs.tcl $(SDC_FILES)
	$(call run,$(OPENROAD) flow/place.tcl,3_3_place)
	$(call run,$(OPENROAD) flow/report_place.tcl,3_4_report)

# clock tree and repair at the slow and fast corners
cts: $(OUT_DIR)/4_cts.odb

$(OUT_DIR)/4_cts.odb: $(OUT_DIR)/3_place.odb flow/cts.tcl flow/libs.tcl $(SDC_FILES)
	$(call run,env CORNERS="SS FF" $(OPENROAD) flow/cts.tcl,4_cts)

# routing on M2 to M5 (pins on M1), filler cells
route: $(OUT_DIR)/5_3_fill.odb

$(OUT_DIR)/5_1_grt.odb: $(OUT_DIR)/4_cts.odb flow/route_global.tcl flow/libs.tcl $(SDC_FILES)
	$(call run,env CORNERS="SS FF" $(OPENROAD) flow/route_global.tcl,5_1_grt)

$(OUT_DIR)/5_2_route.odb: $(OUT_DIR)/5_1_grt.odb flow/route_detail.tcl
	$(call run,$(OPENROAD) flow/route_detail.tcl,5_2_route)

$(OUT_DIR)/5_3_fill.odb: $(OUT_DIR)/5_2_route.odb flow/fill.tcl
	$(call run,$(OPENROAD) flow/fill.tcl,5_3_fill)

# final database, netlist, parasitics, GDS and the routed timing at both corners and modes
final: $(OUT_DIR)/6_final.gds $(foreach m,func shift,$(foreach c,SS FF,$(OUT_DIR)/reports/6_$(m)_$(c).rpt))

$(OUT_DIR)/6_final.odb: $(OUT_DIR)/5_3_fill.odb flow/final.tcl
	$(call run,$(OPENROAD) flow/final.tcl,6_final)

$(OUT_DIR)/6_final.gds: $(OUT_DIR)/6_final.odb flow/gds.sh
	$(call run,flow/gds.sh $(OUT_DIR) vbs_tile "",6_gds)

$(OUT_DIR)/reports/6_%.rpt: $(OUT_DIR)/6_final.odb flow/report_final.tcl constraints/vbs_tile_func.sdc constraints/vbs_tile_shift.sdc
	$(call run,env MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
		MODE_SDC=constraints/vbs_tile_$(word 1,$(subst _, ,$*)).sdc $(OPENROAD) flow/report_final.tcl,6_report_$*)

# views for the top: from the routed tile with its parasitics (ABSTRACT_STAGE=final, the default),
# or from the placed tile (ABSTRACT_STAGE=place) for the top's early runs; one corner a session
ABSTRACT_STAGE ?= final
ABSTRACT_DB = $(if $(filter place,$(ABSTRACT_STAGE)),$(OUT_DIR)/3_place.odb,$(OUT_DIR)/6_final.odb)
abstract: $(OUT_DIR)/abstract/vbs_tile.lef $(OUT_DIR)/abstract/vbs_tile_SS.lib \
	$(OUT_DIR)/abstract/vbs_tile_TT.lib $(OUT_DIR)/abstract/vbs_tile_FF.lib

# the stage that the views come from, rewritten only when it changes
$(OUT_DIR)/abstract/.stage: FORCE
	@mkdir -p $(@D)
	@if [ "$$(cat $@ 2>/dev/null)" != "$(ABSTRACT_STAGE)" ]; then echo $(ABSTRACT_STAGE) > $@; fi

$(OUT_DIR)/abstract/vbs_tile.lef: $(ABSTRACT_DB) $(OUT_DIR)/abstract/.stage flow/abstract.tcl
	$(call run,env VIEW=lef CORNER=SS ABSTRACT_DB=$(ABSTRACT_DB) $(OPENROAD) flow/abstract.tcl,4_abstract_lef)

$(OUT_DIR)/abstract/vbs_tile_%.lib: $(ABSTRACT_DB) $(OUT_DIR)/abstract/.stage flow/abstract.tcl $(SDC_FILES)
	$(call run,env VIEW=lib CORNER=$* ABSTRACT_DB=$(ABSTRACT_DB) $(OPENROAD) flow/abstract.tcl,4_abstract_$*)

.PHONY: FORCE cts route final
FORCE:

# checks
check-floorplan: $(OUT_DIR)/3_place.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $<

early: $(OUT_DIR)/3_place.odb
	signoff run signoff/vbs_tile.toml --early $<

# the main partition through global placement, with its floorplan and constraint checks
ci-tile: $(OUT_DIR)/3_2_place_scan.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $<
	signoff run signoff/vbs_tile.toml --early $<

picture: runs/vbs_tile_place.png

runs/vbs_tile_place.png: $(OUT_DIR)/3_place.odb flow/picture.tcl flow/picture.py
	$(call run,env BOXES=$(OUT_DIR)/3_place.boxes $(OPENROAD) flow/picture.tcl,picture)
	BOXES=$(OUT_DIR)/3_place.boxes IMAGE=$@ klayout -zz -r flow/picture.py

clean-tile:
	rm -rf $(OUT_DIR)/*.odb $(OUT_DIR)/*.v $(OUT_DIR)/logs $(OUT_DIR)/reports $(OUT_DIR)/abstract

# targets of the top level, and the project's own checks
-include flow/top.mk
-include flow/checks.mk
-include flow/ci.mk
-include flow/flat.mk
-include flow/signoff.mk
-include flow/picture.mk
-include flow/handoff.mk
