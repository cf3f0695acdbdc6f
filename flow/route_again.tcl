# procedures of the ECO's detailed route (flow/eco_route_round.tcl) on a routed database. The
# detailed router routes every regular net again, so each routed net is held for the route as
# a special net: its wire is detached, its shapes become special wires that the router treats
# as fixed, and afterwards the special wires go and the same wire is attached again; a held
# net's guides are dropped. The clock tree and every net that the ECO did not change keep the
# wires that they were timed with.

# every routed regular net, held; returns the list of {net wire}.
# With ECO_HOLD_AS=obstruction each held shape becomes an obstruction of the block instead of
# a special wire of its net: the router's check sees corner spacing and end-of-line rules
# against obstructions and not against special wires (on release 1.8's database, windows
# around sign-off's markers between signal and clock nets showed them with the clock wires as
# obstructions and not as special wires), so it routes the released nets clear of the held
# ones. The obstructions go again in release_held_nets.
set ::held_obstructions {}
proc hold_routed_nets {block} {
    set held {}
    set shapes 0
    set as_obstructions [expr {[info exists ::env(ECO_HOLD_AS)] && $::env(ECO_HOLD_AS) eq "obstruction"}]
    set ::held_obstructions {}
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        if {!$as_obstructions} {
            set swire [odb::dbSWire_create $net ROUTED]
        }
        set itr [odb::dbWirePathItr]
        $itr begin $wire
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set point [$path_shape cget -point]
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    if {$via eq "NULL"} {
                        error "eco: a via of [$net getName] has no definition"
                    }
                    if {$as_obstructions} {
                        foreach box [$via getBoxes] {
                            set layer [$box getTechLayer]
                            if {$layer eq "NULL"} {
                                error "eco: a via box of [$net getName] has no layer"
                            }
                            lappend ::held_obstructions [odb::dbObstruction_create $block $layer \
                                [expr {[$box xMin] + [$point getX]}] [expr {[$box yMin] + [$point getY]}] \
                                [expr {[$box xMax] + [$point getX]}] [expr {[$box yMax] + [$point getY]}]]
                        }
                    } else {
                        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
                    }
                } elseif {$as_obstructions} {
                    lappend ::held_obstructions [odb::dbObstruction_create $block [$shape getTechLayer] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
                incr shapes
            }
        }
        $wire detach
        # the router reads the guides of special nets too, and stops on those of a held net
        # (DRT-0218, a guide not connected to the design)
        $net clearGuides
        $net setSpecial
        lappend held [list $net $wire]
    }
    puts "eco: [llength $held] routed nets held with $shapes shapes"
    return $held
}

# new guides for every net that lost its wires, from a global route of the whole design; the
# held nets' guides are dropped again as they are held. On release 1.5's database, 296 of the
# nets released around a marker after the first route got guides that the router found not
# connected to their pins (DRT-0218), with an incremental global route and with a whole one
# alike, while the same nets routed from a database without stored access points passed: the
# router writes access points back for the held nets' pins too, while they are special. So
# the stored access points go before the global route, which then reads the pins' shapes.
# (pin_access in their place left the router's design in memory with every net regular, and
# on release 1.6's database the next route counted 645,000 markers at 40% of its first
# iteration.)
proc clear_access_points {block} {
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            $iterm clearPrefAccessPoints
        }
    }
    set count 0
    foreach point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $point
        incr count
    }
    return $count
}

proc new_guides {block} {
    puts "eco: [clear_access_points $block] stored access points removed"
    set args [list -congestion_iterations $::env(CONGESTION_ITERATIONS)]
    if {[info exists ::env(ALLOW_CONGESTION)] && $::env(ALLOW_CONGESTION)} {
        lappend args -allow_congestion
    }
    global_route {*}$args
    set missing {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[llength [$net getGuides]] == 0} {
            lappend missing [$net getName]
        }
    }
    if {[llength $missing]} {
        error "eco: [llength $missing] nets to route have no guide: [lrange $missing 0 9]"
    }
}

# the held nets get their own wires back
proc release_held_nets {held} {
    foreach obstruction $::held_obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    set ::held_obstructions {}
    foreach item $held {
        lassign $item net wire
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        $wire attach $net
    }
}

# the markers of the router's last report, as {type {nets} {x1 y1 x2 y2} layer obstruction}, box in
# database units, obstruction 1 where the marker names an obstruction (a held net's shape)
proc route_markers {report block} {
    if {![file isfile $report]} {
        error "eco: no marker report $report"
    }
    set units [$block getDbUnitsPerMicron]
    set markers {}
    set handle [open $report]
    set type ""
    set nets {}
    set obstruction 0
    foreach line [split [read $handle] \n] {
        if {[regexp {^violation type: (.*)$} $line -> next]} {
            set type $next
            set nets {}
            set obstruction 0
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach {all name} [regexp -all -inline {net:(\S+)} $sources] {
                lappend nets $name
            }
            set obstruction [regexp {obstruction:} $sources]
        } elseif {[regexp {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
            if {$type eq ""} {
                error "eco: unparsed marker in $report: $line"
            }
            set box {}
            foreach value [list $x1 $y1 $x2 $y2] {
                lappend box [expr {round($value * $units)}]
            }
            lappend markers [list $type $nets $box $layer $obstruction]
            set type ""
        } elseif {[string trim $line] ne "" && ![regexp {^\s*(comment|violation|srcs|bbox)} $line]} {
            error "eco: unparsed line in $report: $line"
        }
    }
    close $handle
    return $markers
}

# around each marker, the nets named in it and every signal net of a cell within grow_um of it
# lose their wires, so that the next route may move them; returns their names
proc release_around_markers {markers block grow_um} {
    set grow [expr {round($grow_um * [$block getDbUnitsPerMicron])}]
    set boxes {}
    set names [dict create]
    foreach marker $markers {
        lassign $marker type nets box
        lassign $box x1 y1 x2 y2
        lappend boxes [list [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
        foreach name $nets {
            dict set names $name 1
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set bbox [$inst getBBox]
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {[$bbox xMax] < $x1 || [$bbox xMin] > $x2 || [$bbox yMax] < $y1 || [$bbox yMin] > $y2} continue
            # a clock net moves only where a marker names it
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
                    dict set names [$net getName] 1
                }
            }
            break
        }
    }
    set released {}
    foreach name [dict keys $names] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        lappend released $name
    }
    return $released
}

# the routed nets with a wire shape within grow_um of any of the boxes {x1 y1 x2 y2} (database
# units); a via counts by its own boxes
proc nets_near {block boxes grow_um} {
    set grow [expr {round($grow_um * [$block getDbUnitsPerMicron])}]
    set grown {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        lappend grown [list [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
    }
    set names {}
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set found 0
        set itr [odb::dbWirePathItr]
        $itr begin $wire
        while {!$found && [$itr getNextPath $path]} {
            while {!$found && [$itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set point [$path_shape cget -point]
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    if {$via eq "NULL"} continue
                    set rects {}
                    foreach vbox [$via getBoxes] {
                        lappend rects [list [expr {[$vbox xMin] + [$point getX]}] [expr {[$vbox yMin] + [$point getY]}] \
                                           [expr {[$vbox xMax] + [$point getX]}] [expr {[$vbox yMax] + [$point getY]}]]
                    }
                } else {
                    set rects [list [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
                }
                foreach rect $rects {
                    lassign $rect a1 b1 a2 b2
                    foreach box $grown {
                        lassign $box x1 y1 x2 y2
                        if {$a2 >= $x1 && $a1 <= $x2 && $b2 >= $y1 && $b1 <= $y2} {
                            set found 1
                            break
                        }
                    }
                    if {$found} break
                }
            }
        }
        if {$found} {
            lappend names [$net getName]
        }
    }
    return $names
}
