# detailed route of the ECO: the nets that the ECO's first stage left without wires, on its
# guides; every other net keeps its wires
source [file join [file dirname [info script]] libs.tcl]
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports
# The database is built again from LEF and the ECO's DEF: routed from its own database, the
# router stopped as it wrote its access points back (a segmentation fault in
# dbITerm::setAccessPoint) once the held nets were special.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $::env(TILE_LEF)
read_def $out/5_4_eco_grt.def
read_guides $out/5_4_eco_grt.guide
set block [ord::get_db_block]
# the supply connections are kept in the database, not in DEF
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set min_layer $::env(MIN_ROUTING_LAYER)
set max_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $::env(LAYER_ADJUSTMENT)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

source [file join [file dirname [info script]] route_again.tcl]
# the wires before the route, by the size of their encoding
proc wire_signatures {block} {
    set signatures [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            dict set signatures [$net getName] [list [[$net getWire] count] [[$net getWire] length]]
        }
    }
    return $signatures
}
set kept [wire_signatures $block]
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
puts "eco: [dict size $kept] nets keep their wires, $unrouted nets to route"

# The held wires cannot move, and the first route on release 1.5's database came down to
# 53 markers in 13 iterations, all between new and held wires where hold buffers crowd.
# So the first route stops early, and the nets around each marker that remains lose their
# wires and are routed again with it, up to four rounds.
set drc_report $reports/5_4_route_drc.rpt
proc route_args {drc_report iterations} {
    return [list -output_drc $drc_report -or_seed 42 -verbose 1 -drc_report_iter_step 5 -droute_end_iter $iterations]
}
file delete -force $drc_report
route_again [route_args $drc_report $::env(ECO_FIRST_ROUTE_ITER)] $block
set route_args [route_args $drc_report $::env(DETAILED_ROUTE_END_ITER)]
# the database after the first route, kept for a look if a later round stops
write_db $out/5_4_eco_first_route.odb
set released [dict create]
for {set round 1} {$round <= 4} {incr round} {
    set markers [route_markers $drc_report $block]
    puts "eco: [llength $markers] markers after route round $round"
    if {![llength $markers]} break
    set names [release_around_markers $markers $block 1.5]
    foreach name $names {
        dict set released $name 1
    }
    puts "eco: [llength $names] nets around the markers routed again"
    file delete -force $drc_report
    route_again $route_args $block
}
set rounds 0
while {[check_antennas] && $rounds < 3} {
    # the nets that gain a diode lose their wires and get new guides
    set names [dict create]
    foreach inst [$block getInsts] {
        dict set names [$inst getName] 1
    }
    repair_antennas
    set diode_nets 0
    foreach inst [$block getInsts] {
        if {[dict exists $names [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr diode_nets
            }
        }
    }
    new_guides $block
    puts "eco: antenna round $rounds, $diode_nets nets with a new diode routed again"
    route_again $route_args $block
    incr rounds
}
if {![design_is_routed]} {
    error "unrouted nets remain"
}
set markers [route_markers $drc_report $block]
if {[llength $markers]} {
    error "eco: [llength $markers] markers remain after the route rounds"
}

# the held wires against those before the route; a net rerouted after DRT-1231 or an
# antenna repair is counted, and a clock net among them stops the stage
set after [wire_signatures $block]
set changed 0
set changed_clock {}
set released_clock {}
dict for {name signature} $kept {
    if {![dict exists $after $name] || [dict get $after $name] ne $signature} {
        incr changed
        if {[[$block findNet $name] getSigType] eq "CLOCK"} {
            if {[dict exists $released $name]} {
                lappend released_clock $name
            } else {
                lappend changed_clock $name
            }
        }
    }
}
puts "eco: $changed of [dict size $kept] held nets have other wires after the route, [dict size $released] of them released around markers"
puts "eco: clock nets released around markers: [llength $released_clock] ([lrange $released_clock 0 9])"

# the clock wires against those before the ECO, by the size of their wire encoding
set handle [open $out/5_4_eco_clock_wires.txt]
set clock_nets 0
set changed_before 0
foreach line [split [string trim [read $handle]] \n] {
    lassign $line name count length
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "clock net $name is gone"
    }
    incr clock_nets
    set wire [$net getWire]
    if {($wire eq "NULL" || [$wire count] != $count || [$wire length] != $length) && ![dict exists $released $name]} {
        incr changed_before
    }
}
close $handle
if {$clock_nets == 0} {
    error "no clock net recorded before the ECO"
}
puts "eco: $changed_before of $clock_nets clock nets not released around a marker have other wires than before the ECO"
if {[llength $changed_clock] || $changed_before} {
    error "eco: clock wires changed: [lrange $changed_clock 0 9]"
}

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
