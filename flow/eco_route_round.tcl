# one round of the ECO's detailed route, in a session of its own: the detailed router keeps
# its design in memory after a route and does not read the database again for the next one
# (on release 1.5's database and on release 1.6's, a second route in the same session stopped
# with DRT-0218 on nets released after the first), so each route gets a fresh session.
#
# Round 1 routes every signal net again, the clock nets held. Each later round reads the
# previous round's markers, or, where its route left none, those of its check with every net
# regular (flow/eco_route_check.tcl): in the rounds of ECO_FULL_ROUNDS (3 and 5 by default) every signal
# net and each clock net that a marker has named lose their wires, in the others the nets
# that the markers name alone; with no marker left, an antenna violation gets a diode and its
# net is routed again; with neither, the round writes 5_4_eco_done.txt and routes nothing.
# Every net that keeps its wires is held (flow/route_again.tcl).
source [file join [file dirname [info script]] libs.tcl]
source [file join [file dirname [info script]] route_again.tcl]
set out $::env(OUT_DIR)
set reports $out/reports
set round $::env(ECO_ROUND)
if {$round == 1} {
    read_db $out/5_4_eco_grt.odb
} else {
    read_db $out/5_4_eco_r[expr {$round - 1}].odb
}
set block [ord::get_db_block]
set min_layer $::env(MIN_ROUTING_LAYER)
set max_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $::env(LAYER_ADJUSTMENT)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc unrouted_nets {block} {
    set count 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr count
        }
    }
    return $count
}

# a clock net whose loads are all register, clock gate or macro clock pins, none a buffer,
# or a net of one load within 20 um (a link of a delay chain)
proc clock_leaf {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
    }
    set box [$net getTermBBox]
    if {$loads == 1 && [$box dx] + [$box dy] < 20 * [[$net getBlock] getDbUnitsPerMicron]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} continue
        if {[string match BUF* [$master getName]] || [string match INV* [$master getName]] || [string match HB* [$master getName]]} {
            return 0
        }
    }
    return 1
}

set drc_report $reports/5_4_route_r$round.rpt
file delete -force $drc_report
if {$round > 1} {
    set previous $reports/5_4_route_r[expr {$round - 1}].rpt
    set check $reports/5_4_check_r[expr {$round - 1}].rpt
    # a round whose route stopped on DRT-1231 left no report and unrouted nets; a route that
    # left no marker was checked with every net regular (flow/eco_route_check.tcl)
    set markers {}
    set from_check 0
    if {[file isfile $check]} {
        set markers [route_markers $check $block]
        set from_check 1
    } elseif {[file isfile $previous]} {
        set markers [route_markers $previous $block]
    }
    puts "eco: round $round, [llength $markers] markers after the previous [expr {$from_check ? {route's check} : {route}}], [unrouted_nets $block] nets without wires"
    # Checks that do not fall: the router does not see the rules between a net that it routes
    # and a held one, and on release 1.8's database the checks after rounds 1 to 4 kept 122,
    # 73, 70 and 74 markers, most of them where the check before had found one. Where the
    # check before the previous round's kept no fewer markers than the check two rounds
    # earlier, the stage stops routing; the markers stand in the last check's report and
    # sign-off's routing check judges them.
    set earlier $reports/5_4_check_r[expr {$round - 3}].rpt
    if {$from_check && [llength $markers] > 0 && [file isfile $earlier]} {
        set earlier_count [llength [route_markers $earlier $block]]
        if {[llength $markers] >= $earlier_count} {
            puts "eco: WARNING: the check after round [expr {$round - 1}] kept [llength $markers] markers between routed and held nets, against $earlier_count after round [expr {$round - 3}]; the stage stops routing, and they stand in $check"
            set handle [open $out/5_4_eco_stalled.txt w]
            puts $handle [list [expr {$round - 1}] [llength $markers] $earlier_count]
            close $handle
            set handle [open $out/5_4_eco_done.txt w]
            puts $handle [expr {$round - 1}]
            close $handle
            exit
        }
    }
    if {[llength $markers]} {
        # Round 2 releases only the nets that the markers name, clock nets among them: on
        # release 1.7's database round 1 left one short between a signal net and a held clock
        # leaf net; releasing both with the 177 nets within 1.5 um of them, every other net
        # held, gave 1,895 markers and still 653 after eight iterations, and releasing the
        # signal net alone left 12 markers against the clock wire. Among held wires a
        # released net finds little room: later rounds with the nets around the markers
        # released stalled too (release 1.6: 362 markers after eight iterations; release
        # 1.7: 865 after seven). So the rounds in ECO_FULL_ROUNDS route every signal net
        # again, as round 1 does, with the clock nets that any marker so far named, and the
        # rounds between release the named nets alone.
        set full_rounds [expr {[info exists ::env(ECO_FULL_ROUNDS)] ? $::env(ECO_FULL_ROUNDS) : {3 5}}]
        set names {}
        # a check's markers lie between a routed net and a held one, which the router does
        # not see while the other is held, so the nets that they name are routed again
        if {$round in $full_rounds && !$from_check} {
            set clocks [dict create]
            foreach marker $markers {
                foreach name [lindex $marker 1] {
                    set net [$block findNet $name]
                    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "CLOCK"} {
                        dict set clocks $name 1
                    }
                }
            }
            foreach report [glob -nocomplain $reports/5_4_route_r*.rpt] {
                if {![regexp {_r(\d+)\.rpt$} $report -> done] || $done >= $round} continue
                foreach marker [route_markers $report $block] {
                    foreach name [lindex $marker 1] {
                        set net [$block findNet $name]
                        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "CLOCK"} {
                            dict set clocks $name 1
                        }
                    }
                }
            }
            foreach net [$block getNets] {
                if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
                if {[$net getSigType] ne "CLOCK" || [dict exists $clocks [$net getName]]} {
                    odb::dbWire_destroy [$net getWire]
                    lappend names [$net getName]
                }
            }
            puts "eco: round $round routes every signal net again, with [dict size $clocks] clock nets that markers named ([lrange [dict keys $clocks] 0 9])"
        } else {
            # a check's marker lies between a net that the previous round routed and one that
            # it held; the routed one is routed again, and so is the held one where it is a
            # signal net, so that the router sees both; a held clock net keeps its wire.
            # Releasing the clock nets too on release 1.8's database (122 markers after round
            # 1, 165 nets) left round 2 at 78 markers after 13 iterations, 111 of 139 after
            # the fifth on two root clock nets of u_ingest rerouted among held wires; the
            # routed nets alone (90) came to 0 after five, and their check found 73 markers,
            # 53 of them against held signal nets.
            set routed_before {}
            if {$from_check} {
                set routed_before [dict create]
                set handle [open $out/5_4_eco_routed_r[expr {$round - 1}].txt]
                foreach name [split [string trim [read $handle]] \n] {
                    if {$name ne ""} { dict set routed_before $name 1 }
                }
                close $handle
            }
            # From round ECO_CLOCK_RELEASE_FROM on, a held clock leaf net that a check's marker
            # names is routed again too: held as obstructions, clock wires still left the
            # router blind to their own line ends and corners (trial obs on release 1.8's
            # round-4 database: 25 markers after one round, every one between a routed net
            # and a held one), and a leaf net drives register pins alone, so its new wire
            # moves no branch above it.
            set clock_release_from [expr {[info exists ::env(ECO_CLOCK_RELEASE_FROM)] ? $::env(ECO_CLOCK_RELEASE_FROM) : 2}]
            set released_clocks {}
            foreach marker $markers {
                foreach name [lindex $marker 1] {
                    set net [$block findNet $name]
                    if {$net eq "NULL" || [$net isSpecial]} continue
                    if {$from_check && ![dict exists $routed_before $name] && [$net getSigType] eq "CLOCK"} {
                        if {$round < $clock_release_from || ![clock_leaf $net]} continue
                        if {[lsearch -exact $released_clocks $name] < 0} { lappend released_clocks $name }
                    }
                    if {[$net getWire] ne "NULL" && [lsearch -exact $names $name] < 0} {
                        odb::dbWire_destroy [$net getWire]
                        lappend names $name
                    }
                }
            }
        }
        # a route marker against an obstruction names no held net: the held nets with a shape
        # at it are routed again too (clock nets where they are leaf nets), since the net that
        # it names alone, routed again among the same held shapes, kept the marker (trial obs2
        # on release 1.8's round-5 database: one end-of-line marker of one net against
        # obstructions through rounds 5 and 6)
        if {!$from_check} {
            set boxes {}
            foreach marker $markers {
                if {[lindex $marker 4]} { lappend boxes [lindex $marker 2] }
            }
            if {[llength $boxes]} {
                set near {}
                foreach name [nets_near $block $boxes 0.1] {
                    set net [$block findNet $name]
                    if {[$net getSigType] eq "CLOCK" && ![clock_leaf $net]} continue
                    if {[lsearch -exact $names $name] < 0} {
                        odb::dbWire_destroy [$net getWire]
                        lappend names $name
                        lappend near $name
                    }
                }
                puts "eco: [llength $boxes] markers against obstructions, [llength $near] held nets at them routed again ([lrange $near 0 9])"
            }
        }
        if {[info exists released_clocks]} {
            puts "eco: [llength $released_clocks] held clock leaf nets that the check named are routed again ([lrange $released_clocks 0 9])"
        }
        if {[llength $names] == 0} {
            set names [release_around_markers $markers $block 1.5]
        }
        set handle [open $out/5_4_eco_released.txt a]
        puts $handle [join $names \n]
        close $handle
        puts "eco: [llength $names] nets lose their wires"
    } elseif {[unrouted_nets $block] == 0} {
        if {[check_antennas]} {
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
                        set handle [open $out/5_4_eco_released.txt a]
                        puts $handle [$net getName]
                        close $handle
                        odb::dbWire_destroy [$net getWire]
                        incr diode_nets
                    }
                }
            }
            puts "eco: $diode_nets nets with a new diode lose their wires"
        } else {
            puts "eco: round $round, nothing left to route"
            set handle [open $out/5_4_eco_done.txt w]
            puts $handle $round
            close $handle
            exit
        }
    }
    new_guides $block
} else {
    file delete -force $out/5_4_eco_released.txt $out/5_4_eco_done.txt
    set handle [open $out/5_4_eco_released.txt w]
    close $handle
    # Only the clock nets keep their wires; every signal net is routed again on its guides
    # (the untouched ones on those of the global route before the detailed route). With every
    # untouched net held, the new nets found too little room where hold buffers crowd: on
    # release 1.6's database the first round of 8 iterations ended at 224 markers, and the
    # second, with 2,331 nets around them released, came down from 4,840 only to 362 markers
    # in 8 iterations.
    set rerouted 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "eco: $rerouted signal nets routed again on their guides"
    # the clock wires before the route, by the size of their encoding, for the stage's last check
    set handle [open $out/5_4_eco_kept.txt w]
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            puts $handle [list [$net getName] [[$net getWire] count] [[$net getWire] length]]
        }
    }
    close $handle
    puts "eco: round 1, [unrouted_nets $block] nets without wires"
}
puts "eco: [clear_access_points $block] stored access points removed"

set iterations [expr {$round == 1 || ([info exists full_rounds] && $round in $full_rounds) ? $::env(ECO_FIRST_ROUTE_ITER) : $::env(DETAILED_ROUTE_END_ITER)}]
# the nets that this round routes, for the check after it (flow/eco_route_check.tcl)
set handle [open $out/5_4_eco_routed_r$round.txt w]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        puts $handle [$net getName]
    }
}
close $handle
set held [hold_routed_nets $block]
set failed [catch {detailed_route -output_drc $drc_report -or_seed 42 -verbose 1 -drc_report_iter_step 5 \
                       -droute_end_iter $iterations} message]
release_held_nets $held
if {$failed} {
    # a pin without an access point (DRT-1231): that pin's net loses its wires, and the next
    # round routes it on a new guide
    puts "eco: detailed route stopped: $message"
    file delete -force $drc_report
    set names [regexp -all -inline {[^ \t]+/[^ \t/]+} $message]
    if {[llength $names] == 0 && [info exists ::env(STAGE_LOG)] && [file isfile $::env(STAGE_LOG)]} {
        set handle [open $::env(STAGE_LOG)]
        foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $handle]] {
            lappend names $pin
        }
        close $handle
    }
    set destroyed 0
    foreach pin $names {
        set iterm [$block findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
            set handle [open $out/5_4_eco_released.txt a]
            puts $handle [[$iterm getNet] getName]
            close $handle
            odb::dbWire_destroy [[$iterm getNet] getWire]
            incr destroyed
        }
    }
    if {!$destroyed} {
        error "eco: detailed route stopped and names no routed net: $message"
    }
}
write_db $out/5_4_eco_r$round.odb
