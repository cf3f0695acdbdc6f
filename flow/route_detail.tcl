# detailed route, antenna repair after it, filler cells
source [file join [file dirname [info script]] libs.tcl]
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports
read_db $out/5_1_grt.odb
read_guides $out/5_1_route.guide
set min_layer $::env(MIN_ROUTING_LAYER)
set max_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

set route_args [list -output_drc $reports/5_2_route_drc.rpt -bottom_routing_layer $min_layer \
    -top_routing_layer $max_layer -or_seed 42 -verbose 1 -drc_report_iter_step 5]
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

# filler cells, low Vt
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L}
check_placement -verbose
global_connect
write_db $out/5_3_fill.odb
