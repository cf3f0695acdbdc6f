source [file join [file dirname [info script]] libs.tcl]
set out $::env(OUT_DIR)
read_db $out/3_2_place_scan.odb
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use $barred_cells

# electrical repair, low Vt only
set_dont_use *_ASAP7_75t_SL
estimate_parasitics -placement
buffer_ports
repair_design
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

# setup repair, with the super-low Vt logic cells free
# flops stay low Vt, so the barred cells are set again after the release
if {$::env(PLACE_REPAIR_TIMING)} {
    unset_dont_use *_ASAP7_75t_SL
    set_dont_use $barred_cells
    repair_timing -setup -repair_tns 100
    set_dont_use *_ASAP7_75t_SL
}
write_db $out/3_3_place_repair.odb

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
write_db $out/3_place.odb
