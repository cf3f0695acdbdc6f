CHECK_TILE_NETLIST ?= build/vbs_tile/1_synth.v

.PHONY: checks four-state four-state-tile four-state-top four-state-tile-netlist scan-flush-tile scan-flush-top \
	scan-flush-faults

checks: four-state scan-flush-tile scan-flush-top

# four-state reset check in Icarus
four-state: four-state-tile four-state-top four-state-tile-netlist

four-state-tile:
	python3 scripts/four_state.py tile

four-state-top:
	python3 scripts/four_state.py top

four-state-tile-netlist: $(CHECK_TILE_NETLIST)
	python3 scripts/four_state.py tile --netlist $<

# scan shift through every chain of the final netlists, the top's with the tile's linked;
# the script fails on a missing netlist, so these targets build nothing
SCAN_TILE_NETLIST ?= build/vbs_tile/6_final.v
SCAN_TOP_NETLIST ?= build/vbs_top/6_final.v
SCAN_FLUSH_OUT ?= build/checks/scan_flush
SCAN_FLUSH_TOP = python3 scripts/scan_flush.py $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) --top vbs_top \
	--model tb/models/fakeram7_64x256.sv --timeout 3600

scan-flush-tile:
	python3 scripts/scan_flush.py $(SCAN_TILE_NETLIST) --out $(SCAN_FLUSH_OUT)/vbs_tile

scan-flush-top:
	$(SCAN_FLUSH_TOP) --out $(SCAN_FLUSH_OUT)/vbs_top

# the check must stop on the chain rules and on a chain behind a closed clock gate, and
# find one chain cut in a copy of each netlist
scan-flush-faults:
	mkdir -p $(SCAN_FLUSH_OUT)/chain_rules $(SCAN_FLUSH_OUT)/gated_shift
	python3 scripts/scan_flush.py tests/cases/scan/chain_rules.v --top scan_rules_case \
		--out $(SCAN_FLUSH_OUT)/chain_rules > $(SCAN_FLUSH_OUT)/chain_rules/check.log; \
		cat $(SCAN_FLUSH_OUT)/chain_rules/check.log; \
		grep -q "^scan_flush: FAIL 2 chain faults$$" $(SCAN_FLUSH_OUT)/chain_rules/check.log
	python3 scripts/scan_flush.py tests/cases/scan/gated_shift.v --top scan_gated_case \
		--out $(SCAN_FLUSH_OUT)/gated_shift > $(SCAN_FLUSH_OUT)/gated_shift/check.log; \
		cat $(SCAN_FLUSH_OUT)/gated_shift/check.log; \
		grep -Eq "^scan_flush: FAIL 0 chain faults, [1-9][0-9]* wrong bits" $(SCAN_FLUSH_OUT)/gated_shift/check.log
	python3 scripts/scan_flush.py $(SCAN_TILE_NETLIST) --cut 2 --out $(SCAN_FLUSH_OUT)/vbs_tile_cut
	$(SCAN_FLUSH_TOP) --cut 17 --out $(SCAN_FLUSH_OUT)/vbs_top_cut

# the routed databases and their netlists; a missing file fails the check, so
# these targets build nothing
FINAL_TILE_DB ?= build/vbs_tile/6_final.odb
FINAL_TOP_DB ?= build/vbs_top/6_final.odb
FINAL_TILE_NETLIST ?= build/vbs_tile/6_final.v
FINAL_TOP_NETLIST ?= build/vbs_top/6_final.v
FINAL_CHECK = $(OPENROAD_PYTHON) scripts/check_final.py

.PHONY: check-final check-final-tile check-final-top check-final-faults \
	four-state-final four-state-final-tile four-state-final-top four-state-final-faults

# utilization, tile channels, Vt mix and port registers
check-final: check-final-tile check-final-top

check-final-tile:
	$(FINAL_CHECK) $(FINAL_TILE_DB)

check-final-top:
	$(FINAL_CHECK) $(FINAL_TOP_DB) --tile-db $(FINAL_TILE_DB)

# each check must fail on a database edited in memory by one of its faults
check-final-faults:
	for fault in utilization vt port_place port_logic; do \
	  $(FINAL_CHECK) $(FINAL_TILE_DB) --fault $$fault || exit 1; done
	for fault in utilization channel_width channel_cell vt port_place; do \
	  $(FINAL_CHECK) $(FINAL_TOP_DB) --tile-db $(FINAL_TILE_DB) --fault $$fault || exit 1; done

# four-state reset check on the final netlists, the top's with the tile's linked
four-state-final: four-state-final-tile four-state-final-top

four-state-final-tile:
	python3 scripts/four_state.py tile --netlist $(FINAL_TILE_NETLIST) --out build/checks/four_state/tile_final

four-state-final-top:
	python3 scripts/four_state.py top --netlist $(FINAL_TOP_NETLIST) --tile-netlist $(FINAL_TILE_NETLIST) \
		--out build/checks/four_state/top_final

# a tile netlist whose reset input is cut must give unknown outputs at both levels
four-state-final-faults:
	python3 scripts/four_state.py tile --netlist $(FINAL_TILE_NETLIST) \
		--edit tests/cases/checks/four_state_tile_reset.json --out build/checks/four_state/tile_final_fault
	python3 scripts/four_state.py top --netlist $(FINAL_TOP_NETLIST) --tile-netlist $(FINAL_TILE_NETLIST) \
		--edit tests/cases/checks/four_state_tile_reset.json --out build/checks/four_state/top_final_fault
