source [file join [file dirname [info script]] libs.tcl]
set out $::env(OUT_DIR)
read_db $out/2_floorplan.odb
read_constraints $::env(SDC_FILE)

# every endpoint constrained
if {![check_setup -verbose]} {
    error "check_setup: the constraints leave paths untimed"
}

# wire models
# clock nets are estimated on M5, whose resistance is a third of the platform's clock figure
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# placement
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# supplies reach every cell
# cells are not on rows yet, so the grid is checked alone here and with the cells after legalization
global_connect
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "$unconnected supply pins are unconnected"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $out/3_1_place_gp.odb
