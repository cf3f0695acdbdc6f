HANDOFF_DIR ?= build/handoff
RUN_NAME ?= unnamed

.PHONY: handoff

ifneq ($(words $(MAKEFILE_LIST)),1)

# the hand-off runs in a make of its own, which knows no flow rules, so that a
# missing or older routed database stops it instead of starting the flow again
handoff:
	$(MAKE) --no-print-directory -f flow/handoff.mk handoff

else

HANDOFF_TILE ?= build/vbs_tile
HANDOFF_TOP ?= build/vbs_top
HANDOFF_PLATFORM ?= $(or $(PLATFORM_DIR),/opt/orfs/flow/platforms/asap7)
HANDOFF_THREADS ?= 4
HANDOFF_LOG := $(HANDOFF_DIR)/logs
TILE_OUT := $(HANDOFF_DIR)/vbs_tile
TOP_OUT := $(HANDOFF_DIR)/vbs_top
CORNERS := SS FF

# the SDC of each mode as signed off
mode_sdc = $(shell python3 -c 'import tomllib; print(" ".join(f for m in tomllib.load(open("$(1)", "rb"))["mode"] for f in m["sdc"]))')
TILE_SDC := $(call mode_sdc,signoff/vbs_tile.toml)
TOP_SDC := $(call mode_sdc,signoff/vbs_top.toml)
ifeq ($(TILE_SDC),)
$(error no modes read from signoff/vbs_tile.toml)
endif
ifeq ($(TOP_SDC),)
$(error no modes read from signoff/vbs_top.toml)
endif

TILE_FILES := $(TILE_OUT)/vbs_tile.gds $(TILE_OUT)/vbs_tile.lef $(TILE_OUT)/vbs_tile.v $(TILE_OUT)/vbs_tile_pg.v \
	$(foreach c,$(CORNERS),$(TILE_OUT)/vbs_tile_$(c).spef $(TILE_OUT)/vbs_tile_$(c).lib) \
	$(addprefix $(TILE_OUT)/,$(notdir $(TILE_SDC)))
TOP_FILES := $(foreach c,$(CORNERS),$(TOP_OUT)/vbs_top_$(c).lib $(TOP_OUT)/vbs_top_$(c).spef) \
	$(TOP_OUT)/vbs_top.gds $(TOP_OUT)/vbs_top.lef $(TOP_OUT)/vbs_top.v $(TOP_OUT)/vbs_top_pg.v \
	$(addprefix $(TOP_OUT)/,$(notdir $(TOP_SDC)))

.DELETE_ON_ERROR:

handoff: $(HANDOFF_DIR)/MANIFEST.txt

# one OpenROAD session into its log, with its run time
handoff_run = mkdir -p $(HANDOFF_LOG) $(@D) && start=$$(date +%s) && \
	env PLATFORM_DIR=$(HANDOFF_PLATFORM) THREADS=$(HANDOFF_THREADS) OUTPUT=$@ $(1) \
	openroad -no_init -no_splash -exit flow/handoff.tcl > $(HANDOFF_LOG)/$(2).log 2>&1 \
	|| { tail -20 $(HANDOFF_LOG)/$(2).log; echo "handoff: $(2) failed, see $(HANDOFF_LOG)/$(2).log"; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s" | tee -a $(HANDOFF_LOG)/$(2).log

handoff_copy = mkdir -p $(@D) && cp $< $@.tmp && mv $@.tmp $@

# tile: its GDS, and the abstract and timing views that the top reads
$(TILE_OUT)/vbs_tile.gds: $(HANDOFF_TILE)/6_final.gds
	$(handoff_copy)

$(TILE_OUT)/vbs_tile.lef: $(HANDOFF_TILE)/abstract/vbs_tile.lef
	$(handoff_copy)

$(TILE_OUT)/vbs_tile_%.lib: $(HANDOFF_TILE)/abstract/vbs_tile_%.lib
	$(handoff_copy)

$(TILE_OUT)/vbs_tile.v: $(HANDOFF_TILE)/6_final.odb flow/handoff.tcl
	$(call handoff_run,VIEW=verilog DESIGN=vbs_tile DB=$<,vbs_tile_verilog)

$(TILE_OUT)/vbs_tile_pg.v: $(HANDOFF_TILE)/6_final.odb flow/handoff.tcl
	$(call handoff_run,VIEW=verilog_pg DESIGN=vbs_tile DB=$<,vbs_tile_verilog_pg)

$(TILE_OUT)/vbs_tile_%.spef: $(HANDOFF_TILE)/6_final.odb flow/handoff.tcl
	$(call handoff_run,VIEW=spef CORNER=$* DESIGN=vbs_tile DB=$<,vbs_tile_spef_$*)

$(foreach sdc,$(TILE_SDC),$(eval $(TILE_OUT)/$(notdir $(sdc)): $(sdc) ; $$(handoff_copy)))

# top: its own abstract, and timing views from an SDC without port drivers, since
# write_timing_model would count the clock port's driver into every arc
$(TOP_OUT)/vbs_top.gds: $(HANDOFF_TOP)/6_final.gds
	$(handoff_copy)

$(TOP_OUT)/vbs_top.lef: $(HANDOFF_TOP)/6_final.odb flow/handoff.tcl
	$(call handoff_run,VIEW=lef DESIGN=vbs_top PIN_SIDES="north east south" DB=$<,vbs_top_lef)

$(TOP_OUT)/vbs_top.v: $(HANDOFF_TOP)/6_final.odb flow/handoff.tcl
	$(call handoff_run,VIEW=verilog DESIGN=vbs_top DB=$<,vbs_top_verilog)

$(TOP_OUT)/vbs_top_pg.v: $(HANDOFF_TOP)/6_final.odb flow/handoff.tcl
	$(call handoff_run,VIEW=verilog_pg DESIGN=vbs_top DB=$<,vbs_top_verilog_pg)

$(TOP_OUT)/vbs_top_%.spef: $(HANDOFF_TOP)/6_final.odb flow/handoff.tcl
	$(call handoff_run,VIEW=spef CORNER=$* DESIGN=vbs_top DB=$<,vbs_top_spef_$*)

$(HANDOFF_DIR)/work/vbs_top_func_views.sdc: constraints/vbs_top_func.sdc
	mkdir -p $(@D)
	grep -c '^set_driving_cell ' $< | grep -qx 1 || { echo "handoff: expected one set_driving_cell line in $<"; exit 1; }
	grep -v '^set_driving_cell ' $< > $@

$(TOP_OUT)/vbs_top_%.lib: $(HANDOFF_TOP)/6_final.odb $(TOP_OUT)/vbs_top_%.spef $(HANDOFF_DIR)/work/vbs_top_func_views.sdc \
		$(HANDOFF_TILE)/abstract/vbs_tile_%.lib flow/handoff.tcl
	$(call handoff_run,VIEW=lib CORNER=$* DESIGN=vbs_top DB=$< SPEF=$(word 2,$^) SDC=$(word 3,$^) \
		KIT_LIB_DIR=$(HANDOFF_TOP)/lib MACRO_LIBS="$(HANDOFF_PLATFORM)/lib/NLDM/fakeram7_64x256.lib $(word 4,$^)",vbs_top_lib_$*)

$(foreach sdc,$(TOP_SDC),$(eval $(TOP_OUT)/$(notdir $(sdc)): $(sdc) ; $$(handoff_copy)))

# the sustained workload as the sign-off benches of both levels measured it
SIGNOFF_REPORTS ?= build/signoff
workload_figures = python3 -c 'import json, sys; \
	figures = [("vbs_tile", "bench_cycles_per_histogram", "tile cycles per histogram, tile bench"), \
	           ("vbs_top", "bench_cycles_per_histogram", "tile cycles per histogram, top bench"), \
	           ("vbs_top", "bench_block_cycles_per_histogram", "block cycles per histogram, top bench")]; \
	[print("%s: %d (signoff run of %s)" % (text, json.load(open("$(SIGNOFF_REPORTS)/%s/report.json" % level))["figures"][name], level)) \
	 for level, name, text in figures]'

# the list of files with the run and the commit they came from; runs/signoff.csv is
# left out of the check for local changes, since signoff run --record rewrites it
$(HANDOFF_DIR)/MANIFEST.txt: $(TOP_FILES) $(TILE_FILES)
	commit=$$(git rev-parse HEAD) && { git diff --quiet HEAD -- . ':(exclude)runs/signoff.csv' || commit=$$commit-dirty; } && \
	{ echo "run $(RUN_NAME)"; echo "commit $$commit"; echo; \
	  echo "sustained workload"; $(workload_figures) && echo && \
	  (cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$^)); } > $@.tmp && mv $@.tmp $@
	cat $@

endif
