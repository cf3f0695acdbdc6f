# filler and decap cells in both Vt flavours, since filling follows each row's implant
source [file join [file dirname [info script]] libs.tcl]
set out $::env(OUT_DIR)
read_db $out/5_2_route.odb
set fillers {}
foreach vt {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
check_placement -verbose
global_connect
write_db $out/5_3_fill.odb
