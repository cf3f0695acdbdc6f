# procedures of the ECO's detailed route (flow/eco_route_round.tcl) on a routed database. The
# detailed router routes every regular net again, so each routed net is held for the route as
# a special net: its wire is detached, its shapes become special wires that the router treats
# as fixed, and afterwards the special wires go and the same wire is attached again; a held
# net's guides are dropped. The clock tree and every net that the ECO did not change keep the
# wires that they were timed with.

# ECO_KEEPOUT lists layers with the end-of-line keep-out of the technology's
# LEF58_EOLKEEPOUT rule as {layer eol_width backward side forward}, in um. Held as
# obstructions, clock wires still left the router blind to the rules that their own line ends
# set: on release 1.10's round 3 each of the 73 markers of the check between a routed and a
# held net lay against a clock net, 65 of them on M4 (42 end-of-line keep-out, 15 corner
# spacing, 11 end-of-line spacing). Each line end of a held clock wire on those layers (an
# edge narrower than eol_width that no other shape of the net continues) gets an obstruction
# over its keep-out region, from backward behind the edge to forward beyond it and side
# beyond the wire's sides; it covers the neighbouring track there, so a routed net neither
# ends nor passes beside a clock wire's line end. The region is wider than the rule's corner
# regions and the obstructions are not metal: the route is held further off than the rule
# asks, never closer.
set ::keepout_rules [dict create]
if {[info exists ::env(ECO_KEEPOUT)]} {
    foreach {layer eol_width backward side forward} $::env(ECO_KEEPOUT) {
        dict set ::keepout_rules $layer [list $eol_width $backward $side $forward]
    }
}

# the keep-out obstructions at the line ends of one held wire; returns their count
proc keepout_obstructions {block wire} {
    set units [$block getDbUnitsPerMicron]
    set tech [[$block getDataBase] getTech]
    set rects [dict create]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set itr [odb::dbWirePathItr]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set point [$path_shape cget -point]
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL" || ![dict exists $::keepout_rules [$layer getName]]} continue
                    dict lappend rects [$layer getName] [list [expr {[$box xMin] + [$point getX]}] [expr {[$box yMin] + [$point getY]}] \
                                                             [expr {[$box xMax] + [$point getX]}] [expr {[$box yMax] + [$point getY]}]]
                }
            } else {
                set name [[$shape getTechLayer] getName]
                if {![dict exists $::keepout_rules $name]} continue
                dict lappend rects $name [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    set count 0
    dict for {name boxes} $rects {
        lassign [dict get $::keepout_rules $name] eol_width backward side forward
        set eol_width [expr {round($eol_width * $units)}]
        set backward [expr {round($backward * $units)}]
        set side [expr {round($side * $units)}]
        set forward [expr {round($forward * $units)}]
        set layer [$tech findLayer $name]
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            # the line's direction: the longer side, or the layer's direction for a square
            set along_x [expr {($x2 - $x1) > ($y2 - $y1) || (($x2 - $x1) == ($y2 - $y1) && $horizontal)}]
            set width [expr {$along_x ? $y2 - $y1 : $x2 - $x1}]
            if {$width >= $eol_width} continue
            foreach end {low high} {
                # a point just beyond the edge's middle: inside another shape of the net, the
                # edge is no line end
                if {$along_x} {
                    set px [expr {$end eq "low" ? $x1 - 1 : $x2 + 1}]
                    set py [expr {($y1 + $y2) / 2}]
                } else {
                    set px [expr {($x1 + $x2) / 2}]
                    set py [expr {$end eq "low" ? $y1 - 1 : $y2 + 1}]
                }
                set continued 0
                foreach other $boxes {
                    lassign $other ox1 oy1 ox2 oy2
                    if {$px >= $ox1 && $px <= $ox2 && $py >= $oy1 && $py <= $oy2} {
                        set continued 1
                        break
                    }
                }
                if {$continued} continue
                if {$along_x} {
                    if {$end eq "low"} {
                        set region [list [expr {$x1 - $forward}] [expr {$y1 - $side}] [expr {min($x2, $x1 + $backward)}] [expr {$y2 + $side}]]
                    } else {
                        set region [list [expr {max($x1, $x2 - $backward)}] [expr {$y1 - $side}] [expr {$x2 + $forward}] [expr {$y2 + $side}]]
                    }
                } else {
                    if {$end eq "low"} {
                        set region [list [expr {$x1 - $side}] [expr {$y1 - $forward}] [expr {$x2 + $side}] [expr {min($y2, $y1 + $backward)}]]
                    } else {
                        set region [list [expr {$x1 - $side}] [expr {max($y1, $y2 - $backward)}] [expr {$x2 + $side}] [expr {$y2 + $forward}]]
                    }
                }
                lappend ::held_obstructions [odb::dbObstruction_create $block $layer {*}$region]
                incr count
            }
        }
    }
    return $count
}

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
    set keepouts 0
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
        if {$as_obstructions && [$net getSigType] eq "CLOCK" && [dict size $::keepout_rules]} {
            incr keepouts [keepout_obstructions $block $wire]
        }
        $wire detach
        # the router reads the guides of special nets too, and stops on those of a held net
        # (DRT-0218, a guide not connected to the design)
        $net clearGuides
        $net setSpecial
        lappend held [list $net $wire]
    }
    puts "eco: [llength $held] routed nets held with $shapes shapes"
    if {[dict size $::keepout_rules]} {
        puts "eco: $keepouts end-of-line keep-out obstructions at held clock wires' line ends ([dict keys $::keepout_rules])"
    }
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
