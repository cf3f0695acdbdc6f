FLAT_BUILD ?= build/flat
FLAT_CORNERS ?= SS FF
FLAT_TILE ?= build/vbs_tile
FLAT_TOP ?= build/vbs_top
FLAT_SDC ?= constraints/vbs_top_func.sdc
FLAT_INPUTS = $(FLAT_TILE)/6_final.v $(FLAT_TILE)/6_final.spef $(FLAT_TOP)/6_final.v $(FLAT_TOP)/6_final.spef \
	$(FLAT_TILE)/lib/.unpacked $(FLAT_SDC) scripts/flat_timing.tcl

FLAT_ENV = KIT_LIB_DIR=$(FLAT_TILE)/lib SRAM_LIB=$(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
	TILE_NETLIST=$(FLAT_TILE)/6_final.v TILE_SPEF=$(FLAT_TILE)/6_final.spef \
	TOP_NETLIST=$(FLAT_TOP)/6_final.v TOP_SPEF=$(FLAT_TOP)/6_final.spef \
	TOP_SDC=$(FLAT_SDC)

# run one corner into a folder, keep its log, and print a FAIL line for a crash as well
flat_run = mkdir -p $(2)/$(1) && \
	env $(FLAT_ENV) FLAT_DIR=$(2) CORNER=$(1) $(3) sta -no_init -exit scripts/flat_timing.tcl > $(2)/$(1)/run.log 2>&1; \
	status=$$?; grep -v '^Warning 1212' $(2)/$(1)/run.log | tail -4; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(2)/$(1)/run.log; then echo "FAIL flat timing $(1): sta exited with $$status"; fi

.PHONY: flat-timing flat-timing-cut

# setup at SS, hold at SS and FF, across both levels
flat-timing: $(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/$(corner)/flat_timing.log)

$(FLAT_BUILD)/%/flat_timing.log: $(FLAT_INPUTS)
	@$(call flat_run,$*,$(FLAT_BUILD)); [ $$status -eq 0 ] && mv $(FLAT_BUILD)/$*/run.log $@

# the check on a bad input: tile copy 3 gets the tile SPEF with one net taken out,
# so the run must stop on that net
FLAT_CUT_SPEF = $(FLAT_BUILD)/cases/vbs_tile_cut.spef

$(FLAT_CUT_SPEF): $(FLAT_TILE)/6_final.spef
	mkdir -p $(@D)
	awk '/^\*D_NET / && !done { count++ } count == 1000 && !done { if (/^\*END/) done = 1; next } { print }' $< > $@

flat-timing-cut: $(FLAT_CUT_SPEF) $(FLAT_INPUTS)
	@$(call flat_run,SS,$(FLAT_BUILD)/cut,TILE_SPEF_3=$(FLAT_CUT_SPEF)); \
	if [ $$status -ne 0 ] && grep -q '^FAIL flat timing SS: nets without parasitics: u_tile_3 ' $(FLAT_BUILD)/cut/SS/run.log; then \
		echo "flat-timing-cut: the cut net was found"; else echo "FAIL flat-timing-cut: the cut net was not found"; exit 1; fi
