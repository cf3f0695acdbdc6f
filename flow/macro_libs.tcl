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

# the tile view's clocked output arcs are the tile's late paths without derates (see the
# abstract stage); for early analysis the flow scales them by the constraints' early cell
# derate times the smallest early-to-late ratio of the loaded corners, written beside each
# view, so that hold repair at the top sees the tile's early clock-to-output
set constraints_early_cell_derate 0.95
set tile_early_ratio 1.0
foreach c $corners {
    set early_file [string map [list _SS.lib _$c.early] $::env(TILE_LIB)]
    set handle [open $early_file]
    set r [string trim [read $handle]]
    close $handle
    if {![string is double -strict $r] || $r <= 0.5 || $r > 1.0} {
        error "$early_file: no ratio between 0.5 and 1 ($r)"
    }
    set tile_early_ratio [expr {min($tile_early_ratio, $r)}]
}
set tile_early_derate [expr {$constraints_early_cell_derate * $tile_early_ratio}]
rename read_constraints read_constraints_sdc
proc read_constraints {file} {
    read_constraints_sdc $file
    set cells [get_lib_cells -quiet */vbs_tile]
    if {[llength $cells] == 0} {
        error "no vbs_tile view loaded"
    }
    set_timing_derate -early $::tile_early_derate -cell_delay $cells
    puts "tile view: early cell derate [format %.4f $::tile_early_derate]"
}

# hold repair at the top inserts delay cells (flow/libs.tcl, hold_cells_begin): on release
# 1.7's database the write data of u_sram_1_1 took ten BUFx2 a bit between the u_ingest
# registers and the SRAM pins, 7,579 hold buffers in all, and the ECO's hold buffers brought
# the 10 um bins beside those registers to 88% of their area, where the ECO's detailed route
# could not clear its last short. HB4xp67 gives about 34 ps at FF against about 12 ps for
# BUFx2 on a light load, on 1.4 times its width; the tree stage's repair on release 1.7's
# aligned database inserted 1,713 of them where it had inserted 4,590 BUFx2.
set ::hold_cells {HB4xp67_ASAP7_75t_L}
