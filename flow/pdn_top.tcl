read_db $::env(OUT_DIR)/2_2_scan.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell rails in the band and the channels
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5

# straps over the whole core, tiles included
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0

# bumps at 40 um per rail, staggered by half a pitch: three M9 straps of each rail under every
# bump column and two M8 straps of each rail every 20 um, at the 2 um width limit, since a single
# 1.6 um strap of each left 2.5% of static drop at the tiles; pdngen drops a strap of a group
# whose gap is under about 2.4 um
foreach offset {5.0 9.4} {
    add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 8.0 -pitch 20.0 -offset $offset
}
foreach offset {5.0 9.4 13.8} {
    add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 18.0 -pitch 40.0 -offset $offset
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's default cut arrays break the V6 and V8 spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# srams: M5 straps across their M4 rails
define_pdn_grid -macro -cells fakeram7_64x256 -name sram -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# tiles: their M5 straps are the supply pins
# the halo stops the band's M5 straps short of the tile edges, where the tiles' M5 signal
# pins sit, since straps that end on the edge short to the wires into those pins
define_pdn_grid -macro -cells vbs_tile -name tile -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tile -layers {M5 M6}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
write_db $::env(OUT_DIR)/2_3_pdn.odb
