# the SRAM's typical view and the tile's view of each loaded corner
# the SRAM view is copied once a corner under its own library name, since a library
# read twice is kept only for the first corner
foreach c $corners {
    set tile_lib [string map [list _SS.lib _$c.lib] $::env(TILE_LIB)]
    set sram_lib $::env(LIB_DIR)/fakeram7_64x256_$c.lib
    set text [read [open $::env(SRAM_LIB)]]
    regsub {library\s*\(\s*fakeram7_64x256\s*\)} $text "library (fakeram7_64x256_$c)" text
    set handle [open $sram_lib.tmp w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $sram_lib.tmp $sram_lib
    if {[llength $corners] > 1} {
        read_liberty -corner $c $sram_lib
        read_liberty -corner $c $tile_lib
    } else {
        read_liberty $sram_lib
        read_liberty $tile_lib
    }
}
