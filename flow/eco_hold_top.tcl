# slew and hold ECO on the routed top after the Vt stage: the load pins that the ECO's route
# left over SLEW_FIX_PS get a buffer or a larger driver, the endpoints under HOLD_FIX_MARGIN_PS
# get hold buffers, and only the nets that changed are routed; every other net, clock and
# signal, is held with the wires that it was timed with (flow/route_again.tcl).
# The ECO stage before it routes every signal net again after its own hold repair, and its
# estimate does not survive that route: on release 1.6's database a repair to +10.0 ps at FF
# ended at -5.0 ps, and with a 20 ps margin (trial top_eco_17) at +0.4 ps. Here the repair
# reads the routed database's own extraction and a handful of nets change, so its estimate
# stands.
source [file join [file dirname [info script]] libs.tcl]
source [file join [file dirname [info script]] macro_libs.tcl]
source [file join [file dirname [info script]] route_again.tcl]
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports
read_db $out/$::env(HOLD_INPUT).odb
set block [ord::get_db_block]

# the parasitics come from a session of their own: extract_parasitics rewrites the wires'
# encoding, and a database written after it in the same session lost the wires' patches
if {$::env(HOLD_STEP) eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/5_6_hold_in.spef
    exit
}
if {$::env(HOLD_STEP) ne "repair"} {
    error "hold: HOLD_STEP is extract or repair, not $::env(HOLD_STEP)"
}

# parasitics before constraints, as at sign-off
foreach corner $corners {
    read_spef -corner $corner $out/5_6_hold_in.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set min_layer $::env(MIN_ROUTING_LAYER)
set max_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $::env(LAYER_ADJUSTMENT)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
# the new nets are estimated on M6's wire, as in the ECO stage
est::set_parasitics_src placement
set_wire_rc -signal -layer M6
# shift and capture alike, as at sign-off's two modes
unset_case_analysis [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min

set before [dict create]
set origin [dict create]
set net_terms [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    dict set origin [$inst getName] [$inst getOrigin]
}
foreach net [$block getNets] {
    dict set net_terms [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}
# Slew on this extraction. The ECO stage buffers long nets on the extraction before its
# route, and that route lays every signal net anew: on release 1.11 net8729 (a BUFx10 at the
# north edge driving an AND2 and an AND3 163 um below it, 5.7 um apart) had read under the
# ECO stage's 250 ps rule for far loads and came out at 330.3 ps at SS, over the 320 ps limit.
# Here the wires are final. Each load pin over SLEW_FIX_PS at any corner gets a remedy:
# loads of one net farther than 30 um from its driver get a BUFx12f halfway to them, which
# drives them alone (loads within 30 um of each other share one); a slow load next to its
# driver has the driver upsized, for a buffer or inverter. A pin that neither remedy serves
# is reported. The new nets are estimated on M6's wire like the hold repair's below, and
# routed with the hold buffers.
proc timer_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        set pin [sta::find_pin [string map {[ \\[ ] \\]} $name]]
    }
    if {$pin eq "NULL" || $pin eq ""} {
        error "hold: pin $name is not found by the timer"
    }
    return $pin
}
proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}
set dbu [$block getDbUnitsPerMicron]
set_max_transition $::env(SLEW_FIX_PS) [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set_max_transition 320 [current_design]
# the far slow loads of each net: net name -> {{pin x y slew} ...}
set slow_loads [dict create]
set upsize [dict create]
set unserved {}
foreach line [split $slew_report \n] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name slew]} {
        error "hold: slew report line not understood: $line"
    }
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
        set pin [sta::find_pin [string map {[ \\[ ] \\]} $pin_name]]
    }
    if {$pin eq "NULL" || $pin eq ""} {
        error "hold: slew report names $pin_name, which is not found"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        lappend unserved "$pin_name $slew (a port)"
        continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
        lappend unserved "$pin_name $slew (no signal net of cells alone)"
        continue
    }
    set drivers_of_net {}
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { lappend drivers_of_net $other }
    }
    if {[llength $drivers_of_net] != 1} {
        lappend unserved "$pin_name $slew ([llength $drivers_of_net] drivers)"
        continue
    }
    set driver [lindex $drivers_of_net 0]
    lassign [iterm_xy $driver] dx dy
    lassign [iterm_xy $iterm] x y
    set ref [[[$driver getInst] getMaster] getName]
    if {$iterm ne $driver && abs($x - $dx) + abs($y - $dy) > 30 * $dbu} {
        dict lappend slow_loads [$net getName] [list $iterm $x $y $slew]
    } elseif {[string match BUF* $ref] && $ref ne "BUFx12f_ASAP7_75t_L"} {
        dict set upsize [[$driver getInst] getName] BUFx12f_ASAP7_75t_L
    } elseif {[regexp {^INVx[0-9]+_} $ref] && $ref ne "INVx13_ASAP7_75t_L"} {
        dict set upsize [[$driver getInst] getName] INVx13_ASAP7_75t_L
    } else {
        lappend unserved "$pin_name $slew (driver $ref)"
    }
}
set slew_split 0
dict for {net_name loads} $slow_loads {
    set net [$block findNet $net_name]
    set driver {}
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver $other }
    }
    lassign [iterm_xy $driver] dx dy
    set groups {}
    foreach load $loads {
        lassign $load iterm x y slew
        set joined 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index] gx gy pins slews
            if {abs($x - $gx) + abs($y - $gy) < 30 * $dbu} {
                lset groups $index [list $gx $gy [linsert $pins end $iterm] [linsert $slews end $slew]]
                set joined 1
                break
            }
        }
        if {!$joined} {
            lappend groups [list $x $y [list $iterm] [list $slew]]
        }
    }
    foreach group $groups {
        lassign $group x y pins slews
        # the other loads of the net that lie within 30 um of the group go with it
        foreach other [$net getITerms] {
            if {$other eq $driver || [lsearch -exact $pins $other] >= 0} continue
            lassign [iterm_xy $other] ox oy
            if {abs($ox - $x) + abs($oy - $y) < 30 * $dbu} {
                lappend pins $other
            }
        }
        set timer_pins [lmap pin $pins {timer_pin $pin}]
        set mx [expr {($dx + $x) / 2.0 / $dbu}]
        set my [expr {($dy + $y) / 2.0 / $dbu}]
        set inserted [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $net_name \
                          -load_pins $timer_pins -location [list $mx $my] -buffer_name eco_slew_$slew_split]
        if {$inserted eq "" || [sta::sta_to_db_inst $inserted] eq "NULL"} {
            error "hold: the buffer for slow loads of $net_name was not inserted"
        }
        puts [format "hold: %s: %d loads %.1f um from its driver, up to %.1f ps, buffer at (%.1f, %.1f) um" \
                  $net_name [llength $pins] [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}] \
                  [tcl::mathfunc::max {*}$slews] $mx $my]
        incr slew_split
    }
}
dict for {name master} $upsize {
    replace_cell [get_cells $name] $master
    puts "hold: $name upsized to $master for a slow load beside it"
}
puts "hold: $slew_split groups of slow loads buffered, [dict size $upsize] drivers upsized (loads over $::env(SLEW_FIX_PS) ps)"
foreach item $unserved {
    puts "hold: WARNING: slow pin without a remedy: $item"
}

set margin $::env(HOLD_FIX_MARGIN_PS)
# The buffers, not the delay cells of the earlier stages' hold repair (flow/libs.tcl): this
# stage inserts a few cells for misses of a few ps, and on release 1.8's database the ECO's
# repair with the delay cell alone, about 59 ps at SS, stopped at +8.1 ps of its 20 ps margin
# (u_sram_1_0's write data), where a finer step was needed.
if {[catch {repair_timing -hold -hold_margin $margin -setup_margin 5 -max_buffer_percent 1} message]} {
    error "hold: hold repair stopped: $message"
}
report_checks -path_delay min -group_path_count 5 -format end
report_worst_slack -max
report_worst_slack -min

# with nothing under the margin the routed database stands as it is
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        incr changed
    }
}
if {$changed == 0} {
    puts "hold: no endpoint under the margin, nothing changed"
    write_db $out/5_6_hold.odb
    exit
}

# new cells are placed among the fixed ones, in the room of the filler and decap cells, which
# are placed again after the route
remove_fillers
foreach inst [$block getInsts] {
    if {[string match DECAP* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}
set locked {}
set new_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        incr new_cells
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "hold: $new_cells new or resized cells"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# the nets of new, resized or moved cells and the nets that gained or lost a pin lose their
# wires; the clock nets may not be among them
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set moved [expr {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]}]
    if {!$moved} {
        lassign [dict get $origin $name] x y
        lassign [$inst getOrigin] nx ny
        set moved [expr {$x != $nx || $y != $ny}]
    }
    if {$moved} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {![dict exists $net_terms $name] || [dict get $net_terms $name] != $terms} {
        dict set touched $name $net
    }
}
foreach net [dict values $touched] {
    if {[$net getSigType] eq "CLOCK"} {
        error "hold: clock net [$net getName] changed"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "hold: [dict size $touched] nets lose their wires: [lrange [dict keys $touched] 0 19]"
if {[dict size $touched] == 0} {
    error "hold: $new_cells cells changed but no net lost its wires"
}

# guides for the nets without wires from a global route of the whole design, then every
# routed net held and the detailed route of the rest, in this session's only route.
# The held nets are special wires here, not obstructions: this stage's route must end with no
# marker, and against obstructions a marker at a held shape's line end stayed through all 30
# iterations of a route (trial on release 1.8's round-4 database); the check after the stage
# judges the rules that the router does not see against special wires.
new_guides $block
set handle [open $out/5_6_hold_routed.txt w]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        puts $handle [$net getName]
    }
}
close $handle
set ::env(ECO_HOLD_AS) special
set held [hold_routed_nets $block]
set drc_report $reports/5_6_hold_route.rpt
file delete -force $drc_report
set failed [catch {detailed_route -output_drc $drc_report -or_seed 42 -verbose 1 \
                       -droute_end_iter $::env(DETAILED_ROUTE_END_ITER)} message]
release_held_nets $held
if {$failed} {
    error "hold: detailed route stopped: $message"
}
set markers [route_markers $drc_report $block]
if {[llength $markers]} {
    error "hold: [llength $markers] markers after the route, first [lindex $markers 0]"
}
set unrouted {}
foreach net [dict values $touched] {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "hold: [llength $unrouted] changed nets without wires: [lrange $unrouted 0 9]"
}
if {[check_antennas]} {
    error "hold: antenna violations after the route"
}
puts "hold: [dict size $touched] nets routed, no marker, no antenna violation"
set fillers {}
foreach vt {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
check_placement -verbose
global_connect
write_db $out/5_6_hold.odb

# the route checked in a session of its own with every net regular (flow/eco_route_check.tcl);
# markers between a net routed here and a held one are reported for sign-off's routing check
set ::env(CHECK_DB) $out/5_6_hold.odb
set ::env(CHECK_ROUTED) $out/5_6_hold_routed.txt
set ::env(CHECK_REPORT) $reports/5_6_hold_check.rpt
exec openroad -no_init -exit [file join [file dirname [info script]] eco_route_check.tcl] >@ stdout 2>@ stderr
if {![file isfile $reports/5_6_hold_check.rpt]} {
    error "hold: the check wrote no report"
}
set handle [open $reports/5_6_hold_check.rpt]
set kept [regexp -all -line {^violation type:} [read $handle]]
close $handle
if {$kept} {
    puts "hold: WARNING: $kept markers between a net routed here and a held one ($reports/5_6_hold_check.rpt)"
} else {
    puts "hold: check with every net regular: no marker between a net routed here and a held one"
}
