FLOW_HOME ?= /opt/orfs/flow
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_BUILD := build/vbs_top
TOP_LIB_DIR := $(TOP_BUILD)/lib
TOP_THREADS := 4
TILE_ABSTRACT ?= build/vbs_tile/abstract
TILE_JSON ?= designs/vbs_tile.json
TILE_DB ?= build/vbs_tile/3_3_place.odb
SRAM_LIB := $(TOP_PLATFORM)/lib/NLDM/fakeram7_64x256.lib
TOP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/vbs_top.json"))["files"]))')

TOP_ENV = PLATFORM_DIR=$(TOP_PLATFORM) LIB_DIR=$(TOP_LIB_DIR) OUT_DIR=$(TOP_BUILD) THREADS=$(TOP_THREADS) \
	SRAM_LIB=$(SRAM_LIB) TILE_LIB=$(TILE_ABSTRACT)/vbs_tile_SS.lib TILE_LEF=$(TILE_ABSTRACT)/vbs_tile.lef \
	SDC_FILE=constraints/vbs_top_func.sdc

.PHONY: synth-top floorplan-top place-top early-top check-floorplan-top top-bumps

synth-top: $(TOP_BUILD)/1_synth.v
floorplan-top: $(TOP_BUILD)/2_3_pdn.odb
place-top: $(TOP_BUILD)/3_3_place.odb

# slow and fast Liberty, unpacked once
$(TOP_LIB_DIR)/.unpacked:
	mkdir -p $(@D)
	for lib in $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,LVT SLVT,$(foreach corner,SS FF,$(wildcard $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(corner)_nldm_*.lib*)))); do \
		case $$lib in *.gz) gunzip -c $$lib > $(@D)/$$(basename $$lib .gz) ;; *) cp $$lib $(@D)/ ;; esac ; \
	done
	touch $@

# synthesis, with the tile and the SRAMs as black boxes
$(TOP_BUILD)/1_synth.v: $(TOP_RTL) designs/vbs_top.json $(TILE_JSON) flow/synth.tcl flow/synth_top.tcl \
		$(TILE_ABSTRACT)/vbs_tile_SS.lib $(TOP_LIB_DIR)/.unpacked
	mkdir -p $(@D)
	python3 scripts/top_synth_design.py designs/vbs_top.json $(TILE_JSON) $(TOP_BUILD)/synth_design.json
	$(TOP_ENV) TMPDIR=/tmp DESIGN_JSON=$(TOP_BUILD)/synth_design.json KEEP_MIN_COST=1000000 CLOCK_PERIOD_PS=943 \
		yosys -c flow/synth_top.tcl > $(TOP_BUILD)/1_synth.log 2>&1

# macros, keep-out, pins and taps
$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/1_synth.v flow/floorplan_top.py $(TILE_ABSTRACT)/vbs_tile.lef
	$(TOP_ENV) NETLIST=$< TILE_DB=$(TILE_DB) openroad -python -exit flow/floorplan_top.py > $(TOP_BUILD)/2_1_floorplan.log 2>&1

$(TOP_BUILD)/2_2_scan.odb: $(TOP_BUILD)/2_1_floorplan.odb flow/scan_swap.py
	openroad -python -exit flow/scan_swap.py $< $@ > $(TOP_BUILD)/2_2_scan.log 2>&1

$(TOP_BUILD)/2_3_pdn.odb: $(TOP_BUILD)/2_2_scan.odb flow/pdn_top.tcl
	$(TOP_ENV) openroad -no_init -exit flow/pdn_top.tcl > $(TOP_BUILD)/2_3_pdn.log 2>&1

# timing-driven placement, repair and legalisation
$(TOP_BUILD)/3_3_place.odb: $(TOP_BUILD)/2_3_pdn.odb flow/place_top.tcl constraints/vbs_top_func.sdc
	$(TOP_ENV) PLACE_DENSITY=0.5 openroad -no_init -exit flow/place_top.tcl > $(TOP_BUILD)/3_place.log 2>&1

check-floorplan-top: $(TOP_BUILD)/3_3_place.odb
	$(TOP_ENV) TILE_DB=$(TILE_DB) openroad -python -exit scripts/check_floorplan_top.py $<

early-top: $(TOP_BUILD)/3_3_place.odb
	signoff run signoff/vbs_top.toml --early $<

# the bump list for sign-off follows the M9 straps
top-bumps: $(TOP_BUILD)/2_3_pdn.odb
	openroad -python -exit scripts/top_bumps.py $< signoff/vbs_top_power.toml
