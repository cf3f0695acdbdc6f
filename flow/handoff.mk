HANDOFF_DIR ?= build/handoff
RUN_NAME ?= unnamed

.PHONY: handoff handoff-sdc-fault

ifneq ($(words $(MAKEFILE_LIST)),1)

# the hand-off runs in a make of its own, which knows no flow rules, so that a
# missing or older routed database stops it instead of starting the flow again
handoff handoff-sdc-fault:
	$(MAKE) --no-print-directory -f flow/handoff.mk $@

else

HANDOFF_TILE ?= build/vbs_tile
HANDOFF_TOP ?= build/vbs_top
HANDOFF_PLATFORM ?= $(or $(PLATFORM_DIR),/opt/orfs/flow/platforms/asap7)
HANDOFF_THREADS ?= 4
HANDOFF_LOG := $(HANDOFF_DIR)/logs
TILE_OUT := $(HANDOFF_DIR)/vbs_tile
TOP_OUT := $(HANDOFF_DIR)/vbs_top
CORNERS := SS FF

# the modes as signed off, and the SDC files of each; the constraints are handed off
# resolved for each mode at each of sign-off's corners
SDC_CORNERS := SS TT FF
mode_names = $(shell python3 -c 'import tomllib; print(" ".join(m["name"] for m in tomllib.load(open("$(1)", "rb"))["mode"]))')
mode_files = $(shell python3 -c 'import tomllib; print(" ".join(f for m in tomllib.load(open("$(1)", "rb"))["mode"] if m["name"] == "$(2)" for f in m["sdc"]))')
TILE_MODES := $(call mode_names,signoff/vbs_tile.toml)
TOP_MODES := $(call mode_names,signoff/vbs_top.toml)
ifeq ($(TILE_MODES),)
$(error no modes read from signoff/vbs_tile.toml)
endif
ifeq ($(TOP_MODES),)
$(error no modes read from signoff/vbs_top.toml)
endif

TILE_FILES := $(TILE_OUT)/vbs_tile.gds $(TILE_OUT)/vbs_tile.lef $(TILE_OUT)/vbs_tile.v $(TILE_OUT)/vbs_tile_pg.v \
	$(foreach c,$(CORNERS),$(TILE_OUT)/vbs_tile_$(c).spef $(TILE_OUT)/vbs_tile_$(c).lib) \
	$(foreach m,$(TILE_MODES),$(foreach c,$(SDC_CORNERS),$(TILE_OUT)/vbs_tile_$(m)_$(c).sdc))
TOP_FILES := $(foreach c,$(CORNERS),$(TOP_OUT)/vbs_top_$(c).lib $(TOP_OUT)/vbs_top_$(c).spef) \
	$(TOP_OUT)/vbs_top.gds $(TOP_OUT)/vbs_top.lef $(TOP_OUT)/vbs_top.v $(TOP_OUT)/vbs_top_pg.v \
	$(foreach m,$(TOP_MODES),$(foreach c,$(SDC_CORNERS),$(TOP_OUT)/vbs_top_$(m)_$(c).sdc))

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

# constraints: each mode at each corner as sign-off resolves it, with the reference
# register of every port budget written out, then read back in OpenSTA alone; the typical
# corner takes the slow corner's extraction, since the kit has one set of rules, and both
# levels read the kit's Liberty of all three corners from the tile's build, which unpacks them
spef_corner = $(if $(filter TT,$(1)),SS,$(1))
sdc_check = mkdir -p $(HANDOFF_LOG) && env KIT_LIB_DIR=$(1) CORNER=$(2) DESIGN=$(3) NETLIST=$(4) SPEF=$(5) SDC=$@ \
	SIGNOFF_SDC=$(SIGNOFF_REPORTS)/$(3)/timing/$(6)/$(2)/effective.sdc $(7) \
	sta -no_init -no_splash -exit flow/handoff_sdc_check.tcl > $(HANDOFF_LOG)/$(3)_sdc_$(6)_$(2)_check.log 2>&1 \
	|| { tail -20 $(HANDOFF_LOG)/$(3)_sdc_$(6)_$(2)_check.log; echo "handoff: $(3) $(6) $(2) SDC check failed"; exit 1; }; \
	tail -2 $(HANDOFF_LOG)/$(3)_sdc_$(6)_$(2)_check.log

define tile_sdc
$(TILE_OUT)/vbs_tile_$(1)_$(2).sdc: $(HANDOFF_TILE)/6_final.odb $(TILE_OUT)/vbs_tile_$(call spef_corner,$(2)).spef \
		$(TILE_OUT)/vbs_tile.v $(call mode_files,signoff/vbs_tile.toml,$(1)) flow/handoff.tcl flow/handoff_sdc_check.tcl flow/handoff_slacks.tcl
	$$(call handoff_run,VIEW=sdc MODE=$(1) CORNER=$(2) DESIGN=vbs_tile DB=$$< SPEF=$$(word 2,$$^) \
		SDC="$(call mode_files,signoff/vbs_tile.toml,$(1))" KIT_LIB_DIR=$(HANDOFF_TILE)/lib,vbs_tile_sdc_$(1)_$(2))
	$$(call sdc_check,$(HANDOFF_TILE)/lib,$(2),vbs_tile,$$(word 3,$$^),$$(word 2,$$^),$(1),)
endef
$(foreach m,$(TILE_MODES),$(foreach c,$(SDC_CORNERS),$(eval $(call tile_sdc,$(m),$(c)))))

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

define top_sdc
$(TOP_OUT)/vbs_top_$(1)_$(2).sdc: $(HANDOFF_TOP)/6_final.odb $(TOP_OUT)/vbs_top_$(call spef_corner,$(2)).spef \
		$(TOP_OUT)/vbs_top.v $(HANDOFF_TILE)/abstract/vbs_tile_$(2).lib $(call mode_files,signoff/vbs_top.toml,$(1)) \
		flow/handoff.tcl flow/handoff_sdc_check.tcl flow/handoff_slacks.tcl
	$$(call handoff_run,VIEW=sdc MODE=$(1) CORNER=$(2) DESIGN=vbs_top DB=$$< SPEF=$$(word 2,$$^) \
		SDC="$(call mode_files,signoff/vbs_top.toml,$(1))" KIT_LIB_DIR=$(HANDOFF_TILE)/lib \
		MACRO_LIBS="$(HANDOFF_PLATFORM)/lib/NLDM/fakeram7_64x256.lib $$(word 4,$$^)",vbs_top_sdc_$(1)_$(2))
	$$(call sdc_check,$(HANDOFF_TILE)/lib,$(2),vbs_top,$$(word 3,$$^),$$(word 2,$$^),$(1),\
		MACRO_LIBS="$(HANDOFF_PLATFORM)/lib/NLDM/fakeram7_64x256.lib $$(word 4,$$^)")
endef
$(foreach m,$(TOP_MODES),$(foreach c,$(SDC_CORNERS),$(eval $(call top_sdc,$(m),$(c)))))

# the SDC check on two bad inputs made from the tile's functional SS file: the input
# budgets of its first -max value 100 ps shorter, and another register as the reference;
# each must fail
FAULT_DIR := $(HANDOFF_DIR)/fault
handoff-sdc-fault: $(TILE_OUT)/vbs_tile_func_SS.sdc $(TILE_OUT)/vbs_tile.v $(TILE_OUT)/vbs_tile_SS.spef
	mkdir -p $(FAULT_DIR)
	python3 -c 'import re, sys; \
	  sdc, netlist, out = sys.argv[1:]; text = open(sdc).read(); \
	  budget = re.search(r"^set_input_delay ([0-9.]+) .* -max ", text, re.M).group(1); \
	  bad = re.sub(r"^set_input_delay " + re.escape(budget) + r"( .* -max )", lambda m: "set_input_delay %.4f%s" % (float(budget) - 100, m.group(1)), text, flags=re.M); \
	  open(out + "/budget.sdc", "w").write(bad); \
	  reference = re.search(r"-reference_pin \[get_pins \{([^}]+)\}\]", text).group(1); \
	  registers = re.findall(r"^ SDFHx1_ASAP7_75t_L \\?(\S+) ", open(netlist).read(), re.M); \
	  other = next(r + "/CLK" for r in registers if r + "/CLK" != reference); \
	  open(out + "/reference.sdc", "w").write(text.replace("{" + reference + "}", "{" + other + "}")); \
	  print("handoff-sdc-fault: budget %s ps made %.1f ps; reference %s made %s" % (budget, float(budget) - 100, reference, other))' \
	  $< $(TILE_OUT)/vbs_tile.v $(FAULT_DIR)
	for fault in budget reference; do \
	  if env KIT_LIB_DIR=$(HANDOFF_TILE)/lib CORNER=SS DESIGN=vbs_tile NETLIST=$(TILE_OUT)/vbs_tile.v SPEF=$(TILE_OUT)/vbs_tile_SS.spef \
	      SDC=$(FAULT_DIR)/$$fault.sdc SIGNOFF_SDC=$(SIGNOFF_REPORTS)/vbs_tile/timing/func/SS/effective.sdc \
	      sta -no_init -no_splash -exit flow/handoff_sdc_check.tcl > $(FAULT_DIR)/$$fault.log 2>&1; then \
	    echo "handoff-sdc-fault: the check passed the bad $$fault input"; exit 1; \
	  fi; \
	  echo "handoff-sdc-fault: $$fault: $$(grep -m1 '^Error' $(FAULT_DIR)/$$fault.log)"; \
	done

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
