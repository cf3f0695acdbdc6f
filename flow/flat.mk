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

.PHONY: flat-timing flat-timing-cut flat-timing-reference-fault

# setup at SS, hold at SS and FF, across both levels
# the port budgets count from the registers that the top's sign-off resolved at each corner
FLAT_REFERENCE ?= build/signoff/vbs_top/timing/func
flat-timing: $(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/$(corner)/flat_timing.log)

$(FLAT_BUILD)/%/flat_timing.log: $(FLAT_INPUTS) $(FLAT_REFERENCE)/%/effective.sdc
	@$(call flat_run,$*,$(FLAT_BUILD),REFERENCE_SDC=$(FLAT_REFERENCE)/$*/effective.sdc); [ $$status -eq 0 ] && mv $(FLAT_BUILD)/$*/run.log $@

# the check on a bad reference: constraints that name two reference registers for core_clk
FLAT_TWO_REFERENCES = $(FLAT_BUILD)/cases/two_references.sdc

flat-timing-reference-fault: $(FLAT_INPUTS)
	mkdir -p $(FLAT_BUILD)/cases
	printf '%s\n' \
	  'set_input_delay 0.0 -clock [get_clocks {core_clk}] -min -reference_pin [get_pins {u_ingest.done_q[9]_reg/CLK}] [get_ports {m_axis_tready}]' \
	  'set_input_delay 0.0 -clock [get_clocks {core_clk}] -min -reference_pin [get_pins {u_ingest.done_q[8]_reg/CLK}] [get_ports {s_axis_tlast}]' \
	  'set_input_delay 0.0 -clock [get_clocks {cfg_clk}] -min -reference_pin [get_pins {u_regs.write_data_q[17]_reg/CLK}] [get_ports {s_axil_wvalid}]' \
	  > $(FLAT_TWO_REFERENCES)
	@$(call flat_run,SS,$(FLAT_BUILD)/reference,REFERENCE_SDC=$(FLAT_TWO_REFERENCES)); \
	if [ $$status -ne 0 ] && grep -q '^FAIL flat timing SS: .* names 2 reference pins for core_clk' $(FLAT_BUILD)/reference/SS/run.log; then \
		echo "flat-timing-reference-fault: the two references were found"; else echo "FAIL flat-timing-reference-fault: the two references were not found"; exit 1; fi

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

# every accumulator loop of every tile copy, with the feeder and result paths beside
# them; FLAT_HANDOFF names a hand-off folder to read its netlists and corner SPEF instead
ACC_BUILD ?= $(FLAT_BUILD)/accumulators
ACC_CONSTRAINTS ?= constraints
FLAT_THREADS ?= 4
ifdef FLAT_HANDOFF
acc_files = $(FLAT_HANDOFF)/vbs_tile/vbs_tile.v $(FLAT_HANDOFF)/vbs_tile/vbs_tile_$(1).spef \
	$(FLAT_HANDOFF)/vbs_top/vbs_top.v $(FLAT_HANDOFF)/vbs_top/vbs_top_$(1).spef
acc_env = TILE_NETLIST=$(word 1,$(call acc_files,$(1))) TILE_SPEF=$(word 2,$(call acc_files,$(1))) \
	TOP_NETLIST=$(word 3,$(call acc_files,$(1))) TOP_SPEF=$(word 4,$(call acc_files,$(1)))
else
acc_files = $(FLAT_INPUTS)
acc_env =
endif

acc_run = mkdir -p $(2)/$(1) && env $(FLAT_ENV) $(call acc_env,$(1)) THREADS=$(FLAT_THREADS) FLAT_DIR=$(2) CORNER=$(1) \
	CONSTRAINTS_DIR=$(3) sta -no_init -exit scripts/flat_accumulators.tcl > $(2)/$(1)/accumulators.log 2>&1; \
	status=$$?; grep -v '^Warning 1212' $(2)/$(1)/accumulators.log | tail -3; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(2)/$(1)/accumulators.log; then echo "FAIL accumulators $(1): sta exited with $$status"; fi

.PHONY: flat-accumulators flat-accumulators-fault

flat-accumulators: $(ACC_BUILD)/accumulators.rpt

$(ACC_BUILD)/SS/accumulators.rpt: $(call acc_files,SS)
$(ACC_BUILD)/FF/accumulators.rpt: $(call acc_files,FF)
$(ACC_BUILD)/%/accumulators.rpt: $(FLAT_TILE)/lib/.unpacked scripts/flat_accumulators.tcl scripts/flat_timing.tcl \
		$(wildcard $(ACC_CONSTRAINTS)/*.sdc)
	@$(call acc_run,$*,$(ACC_BUILD),$(ACC_CONSTRAINTS)); [ $$status -eq 0 ]

# setup at SS and hold at SS and FF, one row for each loop and path group
$(ACC_BUILD)/accumulators.rpt: $(ACC_BUILD)/SS/accumulators.rpt $(ACC_BUILD)/FF/accumulators.rpt
	awk 'FNR == 1 { corner = (FILENAME ~ /\/SS\//) ? "SS" : "FF" } \
	  /^(loop|feeder|result) / && NF == 8 { key = $$1 " " $$2 " " $$3; if (!(key in count)) { order[++rows] = key; count[key] = $$5 } \
	    slack[key, $$4 "_" corner] = $$6; failing[key] += $$7; periods[key, $$4] = $$8; next } \
	  /^exceptions: / { exceptions = $$0; next } \
	  { print "unparsed line in " FILENAME ": " $$0 > "/dev/stderr"; bad = 1 } \
	  END { if (bad || rows == 0) exit 1; \
	    printf "%-6s %-9s %-7s %9s %9s %9s %9s %8s %8s\n", "path", "tile", "sum", "endpoints", "setup_SS", "hold_SS", "hold_FF", "failing", "periods"; \
	    for (i = 1; i <= rows; i++) { key = order[i]; split(key, part, " "); \
	      if (!((key, "setup_SS") in slack) || !((key, "hold_SS") in slack) || !((key, "hold_FF") in slack)) { print "missing corner for " key > "/dev/stderr"; exit 1 } \
	      printf "%-6s %-9s %-7s %9d %9s %9s %9s %8d %8s\n", part[1], part[2], part[3], count[key], slack[key, "setup_SS"], slack[key, "hold_SS"], slack[key, "hold_FF"], failing[key], periods[key, "setup"] "/" periods[key, "hold"] } \
	    print exceptions }' $^ > $@.tmp
	grep -h '^PASS' $(ACC_BUILD)/SS/accumulators.log $(ACC_BUILD)/FF/accumulators.log >> $@.tmp
	mv $@.tmp $@
	cat $@

# the check on a bad input: a multicycle path onto one register of tile 5's s_ier must stop it
ACC_FAULT = $(ACC_BUILD)/cases/constraints

flat-accumulators-fault: $(call acc_files,SS) $(FLAT_TILE)/lib/.unpacked scripts/flat_accumulators.tcl
	rm -rf $(ACC_FAULT) && mkdir -p $(ACC_FAULT) && cp $(ACC_CONSTRAINTS)/*.sdc $(ACC_FAULT)/
	echo 'set_multicycle_path -setup 2 -to [get_pins -of_objects [get_cells -hierarchical -filter "full_name =~ u_tile_5/u_accum/g_sum?4?.sum_q?39?_reg"] -filter "name == D"]' \
		> $(ACC_FAULT)/vbs_top_fault.sdc
	@$(call acc_run,SS,$(ACC_BUILD)/fault,$(ACC_FAULT)); \
	if [ $$status -ne 0 ] && grep -q '^FAIL.* on accumulator loops: vbs_top_fault.sdc set_multicycle_path u_tile_5/u_accum' $(ACC_BUILD)/fault/SS/accumulators.log; then \
		echo "flat-accumulators-fault: the exception was found"; else echo "FAIL flat-accumulators-fault: the exception was not found"; exit 1; fi
