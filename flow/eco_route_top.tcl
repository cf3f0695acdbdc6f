# detailed route of the ECO: the nets that the ECO's first stage left without wires, on its
# guides, in rounds of their own sessions (flow/eco_route_round.tcl); every other net keeps
# its wires. Then the checks on the result, and fill.
source [file join [file dirname [info script]] libs.tcl]
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports

# ECO_ROUTE_FIRST_ROUND above 1 continues a stage whose earlier rounds wrote their databases
set rounds 12
set first [expr {[info exists ::env(ECO_ROUTE_FIRST_ROUND)] ? $::env(ECO_ROUTE_FIRST_ROUND) : 1}]
if {$first > 1 && ![file isfile $out/5_4_eco_r[expr {$first - 1}].odb]} {
    error "eco: no database of round [expr {$first - 1}] to continue from"
}
file delete -force $out/5_4_eco_done.txt $out/5_4_eco_stalled.txt
set last [expr {$first - 1}]
for {set round $first} {$round <= $rounds} {incr round} {
    set ::env(ECO_ROUND) $round
    puts "eco: route round $round"
    file delete -force $reports/5_4_check_r$round.rpt
    exec openroad -no_init -exit [file join [file dirname [info script]] eco_route_round.tcl] >@ stdout 2>@ stderr
    if {[file isfile $out/5_4_eco_done.txt]} {
        break
    }
    set last $round
    # a route that left no marker is checked with every net regular (flow/eco_route_check.tcl),
    # and the next round reads that check's markers
    set route_report $reports/5_4_route_r$round.rpt
    if {[file isfile $route_report]} {
        set handle [open $route_report]
        set route_markers [regexp -all -line {^violation type:} [read $handle]]
        close $handle
        if {$route_markers == 0} {
            exec openroad -no_init -exit [file join [file dirname [info script]] eco_route_check.tcl] >@ stdout 2>@ stderr
            if {![file isfile $reports/5_4_check_r$round.rpt]} {
                error "eco: the check of round $round wrote no report"
            }
        }
    }
}
# where the last route left no marker and only its check's markers between routed and held
# nets remain, the database goes on to sign-off, whose routing check then reports them
if {![file isfile $out/5_4_eco_done.txt]} {
    set check $reports/5_4_check_r$last.rpt
    if {![file isfile $check]} {
        error "eco: markers, unrouted nets or antenna violations remain after $rounds route rounds"
    }
    set handle [open $check]
    set remaining [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    puts "eco: WARNING: $remaining markers of the check of round $last between routed and held nets remain after $rounds route rounds"
}
puts "eco: routed in $last rounds"
if {[file isfile $out/5_4_eco_stalled.txt]} {
    set handle [open $out/5_4_eco_stalled.txt]
    lassign [string trim [read $handle]] stalled_round stalled_count
    close $handle
    puts "eco: WARNING: $stalled_count markers of the check of round $stalled_round between routed and held nets remain"
}
read_db $out/5_4_eco_r$last.odb
set block [ord::get_db_block]
if {![design_is_routed]} {
    error "unrouted nets remain"
}

# the wires against those before the route; a net released around a marker, after DRT-1231
# or for a diode may change, and a clock net changed otherwise stops the stage
set released [dict create]
set handle [open $out/5_4_eco_released.txt]
foreach name [split [string trim [read $handle]] \n] {
    if {$name ne ""} {
        dict set released $name 1
    }
}
close $handle
set handle [open $out/5_4_eco_kept.txt]
set kept 0
set changed 0
set changed_clock {}
set released_clock {}
foreach line [split [string trim [read $handle]] \n] {
    lassign $line name count length
    incr kept
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: net $name is gone"
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [$wire count] == $count && [$wire length] == $length} continue
    incr changed
    if {[$net getSigType] eq "CLOCK"} {
        if {[dict exists $released $name]} {
            lappend released_clock $name
        } else {
            lappend changed_clock $name
        }
    }
}
close $handle
if {$kept == 0} {
    error "eco: no net kept its wires"
}
puts "eco: $changed of $kept held nets have other wires after the route, [dict size $released] nets released in later rounds"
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
# clock nets can lose their wires in the ECO's incremental global route too (57 leaf and port
# nets around u_ingest on release 1.6, none of them with a changed pin); those are routed again
# in round 1 and counted here, and only a held clock net that changed stops the stage
puts "eco: $changed_before of $clock_nets clock nets not released around a marker have other wires than before the ECO stage"
if {[llength $changed_clock]} {
    error "eco: held clock wires changed: [lrange $changed_clock 0 9]"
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
