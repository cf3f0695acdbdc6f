# detailed route of the ECO: the nets that the ECO's first stage left without wires, on its
# guides, in rounds of their own sessions (flow/eco_route_round.tcl); every other net keeps
# its wires. Then the checks on the result, and fill.
source [file join [file dirname [info script]] libs.tcl]
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports

# ECO_ROUTE_FIRST_ROUND above 1 continues a stage whose earlier rounds wrote their databases
set rounds 6
set first [expr {[info exists ::env(ECO_ROUTE_FIRST_ROUND)] ? $::env(ECO_ROUTE_FIRST_ROUND) : 1}]
if {$first > 1 && ![file isfile $out/5_4_eco_r[expr {$first - 1}].odb]} {
    error "eco: no database of round [expr {$first - 1}] to continue from"
}
file delete -force $out/5_4_eco_done.txt
set last [expr {$first - 1}]
for {set round $first} {$round <= $rounds} {incr round} {
    set ::env(ECO_ROUND) $round
    puts "eco: route round $round"
    exec openroad -no_init -exit [file join [file dirname [info script]] eco_route_round.tcl] >@ stdout 2>@ stderr
    if {[file isfile $out/5_4_eco_done.txt]} {
        break
    }
    set last $round
}
if {![file isfile $out/5_4_eco_done.txt]} {
    error "eco: markers, unrouted nets or antenna violations remain after $rounds route rounds"
}
puts "eco: routed in $last rounds"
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
