FLOW_HOME ?= /opt/orfs/flow
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_BUILD ?= build/vbs_top
TOP_LIB_DIR := $(TOP_BUILD)/lib
TOP_LOG := $(TOP_BUILD)/logs
TOP_THREADS := 8
# the ECO's detailed routes run with more threads, on a machine where nothing else runs then
TOP_ECO_THREADS := 14
TOP_MAX_ROUTING_LAYER := M7
TOP_PLACE_DENSITY := 0.5
SRAM_LIB := $(TOP_PLATFORM)/lib/NLDM/fakeram7_64x256.lib
TOP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/vbs_top.json"))["files"]))')

# the placed tile and its views
TILE_ABSTRACT ?= build/vbs_tile/abstract
TILE_JSON ?= designs/vbs_tile.json
TILE_DB ?= build/vbs_tile/3_place.odb
TILE_VIEWS := $(TILE_ABSTRACT)/vbs_tile.lef $(TILE_ABSTRACT)/vbs_tile_SS.lib

# TILE_CELL_AREA (um2) stands in for the tile's placed database before there is one
TILE_AREA_SOURCE := $(if $(TILE_CELL_AREA),,$(TILE_DB))

TOP_ENV = PLATFORM_DIR=$(TOP_PLATFORM) LIB_DIR=$(TOP_LIB_DIR) OUT_DIR=$(TOP_BUILD) THREADS=$(TOP_THREADS) \
	SRAM_LIB=$(SRAM_LIB) TILE_LIB=$(TILE_ABSTRACT)/vbs_tile_SS.lib TILE_LEF=$(TILE_ABSTRACT)/vbs_tile.lef \
	TILE_DB=$(TILE_DB) TILE_CELL_AREA=$(TILE_CELL_AREA) SDC_FILE=constraints/vbs_top_func.sdc \
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) PLACE_DENSITY=$(TOP_PLACE_DENSITY)

top_run = mkdir -p $(TOP_LOG) && $(TOP_ENV) STAGE_LOG=$(TOP_LOG)/$(2).log $(1) > $(TOP_LOG)/$(2).log 2>&1 || (tail -30 $(TOP_LOG)/$(2).log; exit 1)

.PHONY: synth-top floorplan-top place-top check-floorplan-top early-top ci-top top-bumps picture-top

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
		scripts/top_synth_design.py $(TILE_VIEWS) $(TOP_LIB_DIR)/.unpacked
	python3 scripts/top_synth_design.py designs/vbs_top.json $(TILE_JSON) $(TOP_BUILD)/synth_design.json
	$(call top_run,DESIGN_JSON=$(TOP_BUILD)/synth_design.json KEEP_MIN_COST=1000000 CLOCK_PERIOD_PS=943 \
		yosys -c flow/synth_top.tcl,1_synth)

# macros, keep-out, pins and taps
$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/1_synth.v flow/floorplan_top.py $(TILE_VIEWS) $(TILE_AREA_SOURCE)
	$(call top_run,NETLIST=$< openroad -python -exit flow/floorplan_top.py,2_1_floorplan)

$(TOP_BUILD)/2_2_scan.odb: $(TOP_BUILD)/2_1_floorplan.odb flow/scan_swap.py
	$(call top_run,openroad -python -exit flow/scan_swap.py $< $@,2_2_scan)

$(TOP_BUILD)/2_3_pdn.odb: $(TOP_BUILD)/2_2_scan.odb flow/pdn_top.tcl
	$(call top_run,openroad -no_init -exit flow/pdn_top.tcl,2_3_pdn)

# timing-driven global placement with the port buffers, scan chains by location,
# then ties, repair and legalisation
$(TOP_BUILD)/3_1_place_gp.odb: $(TOP_BUILD)/2_3_pdn.odb flow/global_place_top.tcl flow/libs.tcl constraints/vbs_top_func.sdc
	$(call top_run,openroad -no_init -exit flow/global_place_top.tcl,3_1_place_gp)

$(TOP_BUILD)/3_2_place_scan.odb: $(TOP_BUILD)/3_1_place_gp.odb flow/scan_stitch_top.py
	$(call top_run,openroad -python -exit flow/scan_stitch_top.py $< $@,3_2_place_scan)

$(TOP_BUILD)/3_3_place.odb: $(TOP_BUILD)/3_2_place_scan.odb flow/place_top.tcl flow/libs.tcl constraints/vbs_top_func.sdc
	$(call top_run,openroad -no_init -exit flow/place_top.tcl,3_3_place)

# checks
check-floorplan-top: $(TOP_BUILD)/3_3_place.odb $(TILE_AREA_SOURCE)
	$(TOP_ENV) openroad -python -exit scripts/check_floorplan_top.py $<

early-top: $(TOP_BUILD)/3_3_place.odb $(TILE_ABSTRACT)/vbs_tile_TT.lib $(TILE_ABSTRACT)/vbs_tile_FF.lib
	signoff run signoff/vbs_top.toml --early $<

# the top from its synthesized netlist and its floorplan
ci-top: $(TOP_BUILD)/1_synth.v $(TOP_BUILD)/2_3_pdn.odb $(TILE_AREA_SOURCE) \
		$(TILE_ABSTRACT)/vbs_tile_TT.lib $(TILE_ABSTRACT)/vbs_tile_FF.lib
	$(TOP_ENV) openroad -python -exit scripts/check_floorplan_top.py $(TOP_BUILD)/2_3_pdn.odb
	signoff run signoff/vbs_top.toml --early $(TOP_BUILD)/1_synth.v

# the bump list for sign-off follows the M9 straps
top-bumps: $(TOP_BUILD)/2_3_pdn.odb
	openroad -python -exit scripts/top_bumps.py $< signoff/vbs_top_power.toml

picture-top: runs/vbs_top_place.png

runs/vbs_top_place.png: $(TOP_BUILD)/3_3_place.odb flow/picture_top.tcl
	$(call top_run,IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture_top.tcl,picture)

# clock trees, routing and the final database
# M6 is the only horizontal layer over the SRAMs and the tiles, so it keeps most of its tracks
# after repair the global route kept 247 overflowed edges at ten congestion iterations and
# cleared them at forty
# the ECO's detailed route on release 1.2 ended with 9 markers at its tenth iteration and
# with none at its fifteenth, so both detailed routes get up to thirty
# the ECO's routes hold the nets that they keep as obstructions, which the router's rules see
# (trial top_obs_18 on release 1.8's round-4 database: 25 markers between routed and held nets after
# a round, against 86 with them held as special wires)
# held clock wires get obstructions over the end-of-line keep-out regions of their line ends on
# M4 and M5 (the technology's LEF58_EOLKEEPOUT: eol width 0.025, extensions 0.048 backward,
# 0.02425 to the side, 0.048 forward); trial top_ko_110 on release 1.10's round-3 database:
# round 4's check kept 7 markers between routed and held nets, none against a clock net, where
# round 3 without them had kept 73, each against a clock net, and round 5's check kept 0;
# on M3 too (eol width 0.025, extensions 0 backward, 0.0125 to the side, 0.031 forward): release
# 1.11's sign-off found 3 end-of-line keep-out markers on M3 between a signal via and the line
# end of clknet_leaf_58_u_collector.queue_clk on the same track
TOP_BACKEND_ENV = $(TOP_ENV) CORNERS="SS FF" SETUP_MARGIN_PS=10 HOLD_MARGIN_PS=10 LAYER_ADJUSTMENT=0.25 \
	LAYER_ADJUSTMENTS="M6 0.05 M7 0.05" CONGESTION_ITERATIONS=40 ALLOW_CONGESTION=1 GRT_HOLD_REPAIR=1 \
	DETAILED_ROUTE_END_ITER=30 ECO_FIRST_ROUTE_ITER=30 GRT_SLEW_MARGIN=20 HOLD_SETUP_MARGIN_PS=15 INPUT_HOLD_MARGIN_PS=15 \
	ECO_HOLD_AS=obstruction ECO_KEEPOUT="M3 0.025 0.0 0.0125 0.031 M4 0.025 0.048 0.02425 0.048 M5 0.025 0.048 0.02425 0.048"
TOP_TILE_FINAL := $(TILE_ABSTRACT)/vbs_tile_SS.lib $(TILE_ABSTRACT)/vbs_tile_FF.lib $(TILE_ABSTRACT)/vbs_tile.lef

.PHONY: cts-top route-top final-top

cts-top: $(TOP_BUILD)/4_cts.odb
route-top: $(TOP_BUILD)/5_3_fill.odb
final-top: $(TOP_BUILD)/6_final.gds

$(TOP_BUILD)/4_0_tree.odb: $(TOP_BUILD)/3_3_place.odb flow/cts_top.tcl flow/macro_libs.tcl $(TOP_TILE_FINAL)
	$(call top_run,$(TOP_BACKEND_ENV) openroad -no_init -exit flow/cts_top.tcl,4_0_tree)

$(TOP_BUILD)/4_1_align.odb: $(TOP_BUILD)/4_0_tree.odb flow/cts_top_align.tcl flow/port_registers.tcl
	$(call top_run,$(TOP_ENV) openroad -no_init -exit flow/cts_top_align.tcl,4_1_align)

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/4_1_align.odb flow/cts_top_repair.tcl
	$(call top_run,$(TOP_BACKEND_ENV) openroad -no_init -exit flow/cts_top_repair.tcl,4_cts)

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/4_cts.odb flow/route_global.tcl flow/macro_libs.tcl
	$(call top_run,$(TOP_BACKEND_ENV) openroad -no_init -exit flow/route_global.tcl,5_1_grt)

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/5_1_grt.odb flow/route_detail.tcl
	$(call top_run,$(TOP_BACKEND_ENV) openroad -no_init -exit flow/route_detail.tcl,5_2_route)

$(TOP_BUILD)/5_3_fill.odb: $(TOP_BUILD)/5_2_route.odb flow/fill.tcl
	$(call top_run,$(TOP_BACKEND_ENV) openroad -no_init -exit flow/fill.tcl,5_3_fill)

# slew, setup and hold repair on the routed database's own extraction (written in a session
# of its own), with new guides for the changed nets, then the route of the ECO
$(TOP_BUILD)/5_4_eco_in.spef: $(TOP_BUILD)/5_3_fill.odb flow/eco_top.tcl
	$(call top_run,$(TOP_BACKEND_ENV) ECO_STEP=extract openroad -no_init -exit flow/eco_top.tcl,5_4_eco_extract)

$(TOP_BUILD)/5_4_eco_grt.odb: $(TOP_BUILD)/5_4_eco_in.spef flow/eco_top.tcl flow/macro_libs.tcl
	$(call top_run,$(TOP_BACKEND_ENV) ECO_STEP=repair ECO_HOLD_MARGIN_PS=20 HOLD_CELL_REACH_UM=20 openroad -no_init -exit flow/eco_top.tcl,5_4_eco_grt)

$(TOP_BUILD)/5_4_eco.odb: $(TOP_BUILD)/5_4_eco_grt.odb flow/eco_route_top.tcl flow/route_again.tcl flow/eco_route_round.tcl \
		flow/eco_route_check.tcl
	$(call top_run,$(TOP_BACKEND_ENV) THREADS=$(TOP_ECO_THREADS) openroad -no_init -exit flow/eco_route_top.tcl,5_4_eco)

# late port registers and setup misses that the route left, closed by super-low Vt swaps
# that keep every wire; port registers are trimmed from 40 ps after their mean (the bound is
# 5% of the period, 47.15 ps)
$(TOP_BUILD)/5_5_vt_in.spef: $(TOP_BUILD)/5_4_eco.odb flow/eco_vt_top.tcl
	$(call top_run,$(TOP_BACKEND_ENV) VT_INPUT=5_4_eco VT_STEP=extract openroad -no_init -exit flow/eco_vt_top.tcl,5_5_vt_extract)

$(TOP_BUILD)/5_5_vt.odb: $(TOP_BUILD)/5_5_vt_in.spef flow/eco_vt_top.tcl flow/port_registers.tcl flow/macro_libs.tcl
	$(call top_run,$(TOP_BACKEND_ENV) VT_INPUT=5_4_eco VT_STEP=swap VT_SETUP_MARGIN_PS=10 PORT_TRIM_PS=40 \
		openroad -no_init -exit flow/eco_vt_top.tcl,5_5_vt)

# the load pins that the ECO's route left over 300 ps of slew get a buffer or a larger driver,
# and the hold endpoints under 5 ps get hold buffers, on the routed database's own extraction;
# only their nets are routed, every other wire held
$(TOP_BUILD)/5_6_hold_in.spef: $(TOP_BUILD)/5_5_vt.odb flow/eco_hold_top.tcl
	$(call top_run,$(TOP_BACKEND_ENV) HOLD_INPUT=5_5_vt HOLD_STEP=extract openroad -no_init -exit flow/eco_hold_top.tcl,5_6_hold_extract)

$(TOP_BUILD)/5_6_hold.odb: $(TOP_BUILD)/5_6_hold_in.spef flow/eco_hold_top.tcl flow/route_again.tcl flow/macro_libs.tcl \
		flow/eco_route_check.tcl
	$(call top_run,$(TOP_BACKEND_ENV) THREADS=$(TOP_ECO_THREADS) HOLD_INPUT=5_5_vt HOLD_STEP=repair HOLD_FIX_MARGIN_PS=5 SLEW_FIX_PS=300 \
		openroad -no_init -exit flow/eco_hold_top.tcl,5_6_hold)

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/5_6_hold.odb flow/final.tcl
	$(call top_run,$(TOP_BACKEND_ENV) FINAL_INPUT=5_6_hold openroad -no_init -exit flow/final.tcl,6_final)

# the tile's GDS goes in whole; the SRAMs have no layout in the kit, so their cells stay empty
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb flow/gds.sh build/vbs_tile/6_final.gds
	$(call top_run,GDS_ALLOW_EMPTY='fakeram7_64x256' EXTRA_LEFS="$(TILE_ABSTRACT)/vbs_tile.lef $(TOP_PLATFORM)/lef/fakeram7_64x256.lef" \
		flow/gds.sh $(TOP_BUILD) vbs_top build/vbs_tile/6_final.gds,6_gds)
