# detailed route of the ECO: every signal net on the guides that the ECO's first stage left
source [file join [file dirname [info script]] libs.tcl]
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports
read_db $out/5_4_eco_grt.odb
set block [ord::get_db_block]
set min_layer $::env(MIN_ROUTING_LAYER)
set max_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

source [file join [file dirname [info script]] route_again.tcl]
set route_args [list -output_drc $reports/5_4_route_drc.rpt -or_seed 42 -verbose 1 -drc_report_iter_step 5 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITER)]
route_again $route_args $block
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    route_again $route_args $block
    incr rounds
}
if {![design_is_routed]} {
    error "unrouted nets remain"
}

# the clock wires against those before the ECO, by the size of their wire encoding
set handle [open $out/5_4_eco_clock_wires.txt]
set clock_nets 0
set changed_clock 0
foreach line [split [string trim [read $handle]] \n] {
    lassign $line name count length
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "clock net $name is gone"
    }
    incr clock_nets
    set wire [$net getWire]
    if {$wire eq "NULL" || [$wire count] != $count || [$wire length] != $length} {
        incr changed_clock
    }
}
close $handle
if {$clock_nets == 0} {
    error "no clock net recorded before the ECO"
}
puts "eco: $changed_clock of $clock_nets clock nets have other wires than before the ECO"

# fill again
set fillers {}
foreach vt {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
check_placement -verbose
global_connect
write_db $out/5_4_eco.odb
