# detailed route, with antenna repair after it
source [file join [file dirname [info script]] libs.tcl]
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports
read_db $out/5_1_grt.odb
set min_layer $::env(MIN_ROUTING_LAYER)
set max_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

set route_args [list -output_drc $reports/5_2_route_drc.rpt -or_seed 42 -verbose 1 -drc_report_iter_step 5]
if {[info exists ::env(DETAILED_ROUTE_END_ITER)]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITER)
}
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}
check_antennas -report_file $reports/5_2_antennas.rpt
if {![design_is_routed]} {
    error "unrouted nets remain"
}
write_db $out/5_2_route.odb

