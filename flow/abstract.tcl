source [file join [file dirname [info script]] libs.tcl]
set out $::env(OUT_DIR)
file mkdir $out/abstract
read_db $out/3_place.odb

# the views are written without port drivers, because write_timing_model
# would count the clock port's driver into every arc
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_constraints $::env(SDC_FILE)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $out/abstract/vbs_tile.lef
} else {
    write_timing_model -library_name vbs_tile_$corner -cell_name vbs_tile $out/abstract/vbs_tile_$corner.lib
}
