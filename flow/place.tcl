source [file join [file dirname [info script]] libs.tcl]
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports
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

# reports
estimate_parasitics -placement
report_tns > $reports/3_place_tns.rpt
report_wns > $reports/3_place_wns.rpt
report_worst_slack -min >> $reports/3_place_wns.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $reports/3_place_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/3_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
tee -file $reports/3_place_area.rpt -quiet {report_design_area}

# threshold voltage mix
set counts [dict create L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(S?L)$} [[$inst getMaster] getName] -> vt]} {
        dict incr counts $vt
    }
}
set total [expr {[dict get $counts L] + [dict get $counts SL]}]
set report [open $reports/3_place_vt.rpt w]
puts $report [format "cells %d  LVT %d  SLVT %d (%.1f%%)" $total [dict get $counts L] [dict get $counts SL] \
    [expr {100.0 * [dict get $counts SL] / $total}]]
close $report

foreach name {tns wns endpoints electrical area vt} {
    puts [string trim [read [open $reports/3_place_$name.rpt]]]
}
