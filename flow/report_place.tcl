source [file join [file dirname [info script]] libs.tcl]
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports
read_db $out/3_place.odb

# the functional mode as sign-off reads it, with scan_en held low
read_constraints constraints/vbs_tile_func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# reports
report_tns > $reports/3_place_tns.rpt
report_wns > $reports/3_place_wns.rpt
report_worst_slack -max >> $reports/3_place_wns.rpt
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
