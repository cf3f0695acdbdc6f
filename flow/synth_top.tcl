yosys -import

# the tile and the SRAMs enter as black boxes through their Liberty views
read_liberty -lib $::env(SRAM_LIB)
read_liberty -lib $::env(TILE_LIB)

source flow/synth.tcl
