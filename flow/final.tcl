# final database, netlist, DEF and extracted parasitics
source [file join [file dirname [info script]] libs.tcl]
set out $::env(OUT_DIR)
read_db $out/[expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : {5_3_fill}}].odb
global_connect
write_db $out/6_final.odb
write_def $out/6_final.def
# the netlist without filler, decap and tap cells, which have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/6_final.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
