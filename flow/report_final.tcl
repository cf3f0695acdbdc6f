# timing of the routed block on its extracted parasitics, one corner a session
source [file join [file dirname [info script]] libs.tcl]
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports
read_db $out/6_final.odb
# parasitics before constraints, as at sign-off, so that the budgets' reference registers
# are chosen on the extracted clock arrivals
read_spef $out/6_final.spef
set ::clock_tree_built 1
set mode $::env(MODE)
read_constraints $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set tag 6_${mode}_$corner
report_tns > $reports/$tag.rpt
report_worst_slack -max >> $reports/$tag.rpt
report_worst_slack -min >> $reports/$tag.rpt
report_checks -path_delay max -group_path_count 5 -format end >> $reports/$tag.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $reports/$tag.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $reports/${tag}_setup_path.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 > $reports/${tag}_hold_path.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/$tag.rpt
report_clock_skew >> $reports/$tag.rpt
puts [string trim [read [open $reports/$tag.rpt]]]
