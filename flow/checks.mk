CHECK_TILE_NETLIST ?= build/vbs_tile/1_synth.v
CHECK_TILE_DB ?= build/vbs_tile/3_place.odb

.PHONY: checks four-state four-state-tile four-state-top four-state-tile-netlist scan-flush-tile

checks: four-state scan-flush-tile

# four-state reset check in Icarus
four-state: four-state-tile four-state-top four-state-tile-netlist

four-state-tile:
	python3 scripts/four_state.py tile

four-state-top:
	python3 scripts/four_state.py top

four-state-tile-netlist: $(CHECK_TILE_NETLIST)
	python3 scripts/four_state.py tile --netlist $<

# scan shift through every chain
scan-flush-tile: $(CHECK_TILE_DB)
	python3 scripts/scan_flush.py $<
