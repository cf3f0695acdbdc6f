# final database, netlist, DEF and extracted parasitics
source [file join [file dirname [info script]] libs.tcl]
set out $::env(OUT_DIR)
read_db $out/5_3_fill.odb
global_connect
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $out/6_final.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
