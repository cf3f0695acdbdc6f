source [file join [file dirname [info script]] libs.tcl]
set out $::env(OUT_DIR)
file mkdir $out/abstract
set source_db [expr {[info exists ::env(ABSTRACT_DB)] ? $::env(ABSTRACT_DB) : "$out/3_place.odb"}]
set routed [string match *6_final.odb $source_db]
read_db $source_db
if {$routed} {
    set ::clock_tree_built 1
}

# the views are written without port drivers, because write_timing_model
# would count the clock port's driver into every arc
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_constraints $::env(SDC_FILE)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

if {$routed} {
    # the routed tile with its tree and extracted parasitics
    set_propagated_clock [all_clocks]
    read_spef $out/6_final.spef
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $out/abstract/vbs_tile.lef
} else {
    write_timing_model -library_name vbs_tile_$corner -cell_name vbs_tile $out/abstract/vbs_tile_$corner.lib
}
