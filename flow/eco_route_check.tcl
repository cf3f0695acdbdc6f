# the design-rule check of an ECO route round whose route left no marker, in a session of its
# own, with every net regular: the router treats the held nets' shapes as fixed special wires
# and does not see corner spacing, end-of-line rules or, at a via pad, metal spacing between
# such a shape and a net that it routes. On release 1.8's database round 1 ended at 0 markers
# with the clock nets held, and the sign-off routing check found 106 markers, each between a
# signal net and a clock net; on windows around four of them the router's check found them
# with every net regular and not with the clock nets held as the round holds them.
#
# The check of the whole database here also reports markers within one net and between two
# nets that the round routed (374 of 480 on release 1.8's round 1), which the sign-off check,
# on the same wires read back from DEF, does not; the router saw those nets as it routed
# them. So the markers kept are those between a net that the round routed and one that it
# held, written to 5_4_check_r<round>.rpt for the next round; every marker goes to
# 5_4_check_r<round>_all.rpt.
source [file join [file dirname [info script]] libs.tcl]
source [file join [file dirname [info script]] route_again.tcl]
set out $::env(OUT_DIR)
set reports $out/reports
# CHECK_DB, CHECK_ROUTED and CHECK_REPORT name another database, its list of routed nets and
# the report (the hold ECO stage's check); by default those of ECO route round ECO_ROUND
if {[info exists ::env(CHECK_DB)]} {
    set label "of $::env(CHECK_DB)"
    set db $::env(CHECK_DB)
    set routed_file $::env(CHECK_ROUTED)
    set kept_report $::env(CHECK_REPORT)
} else {
    set round $::env(ECO_ROUND)
    set label "of round $round"
    set db $out/5_4_eco_r$round.odb
    set routed_file $out/5_4_eco_routed_r$round.txt
    set kept_report $reports/5_4_check_r$round.rpt
}
read_db $db
set block [ord::get_db_block]
set all [file rootname $kept_report]_all.rpt
file delete -force $all $kept_report
drt::check_drc -output_file $all -marker_name eco_check
set category [$block findMarkerCategory eco_check]
if {$category eq "NULL"} {
    error "eco: the check $label wrote no marker category"
}
if {[$category getMarkerCount] > 0 && ![file isfile $all]} {
    error "eco: the check $label counted [$category getMarkerCount] markers and wrote no report"
}
if {![file isfile $all]} {
    close [open $all w]
}
set routed [dict create]
set handle [open $routed_file]
foreach name [split [string trim [read $handle]] \n] {
    if {$name ne ""} { dict set routed $name 1 }
}
close $handle
if {[dict size $routed] == 0} {
    error "eco: the check $label has no routed net to check"
}
# the report's entries, each with its three lines, kept where one net was routed and another held
set handle [open $all]
set lines [split [read $handle] \n]
close $handle
set kept 0
set total 0
set handle [open $kept_report w]
for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {![string match "violation type:*" $line]} {
        if {[string trim $line] ne ""} {
            error "eco: unparsed line in $all: $line"
        }
        continue
    }
    set entry [lrange $lines $i [expr {$i + 2}]]
    if {![regexp {^\s*srcs:} [lindex $entry 1]] || ![regexp {^\s*bbox = } [lindex $entry 2]]} {
        error "eco: unparsed entry in $all: $entry"
    }
    incr i 2
    incr total
    set names {}
    foreach {match name} [regexp -all -inline {net:(\S+)} [lindex $entry 1]] {
        if {[lsearch -exact $names $name] < 0} { lappend names $name }
    }
    set routed_count 0
    foreach name $names {
        if {[dict exists $routed $name]} { incr routed_count }
    }
    if {[llength $names] >= 2 && $routed_count >= 1 && $routed_count < [llength $names]} {
        puts $handle [join $entry \n]
        incr kept
    }
}
close $handle
if {$total != [$category getMarkerCount]} {
    error "eco: the check $label counted [$category getMarkerCount] markers and its report holds $total"
}
puts "eco: check $label with every net regular: $total markers, $kept of them between a routed net and a held one"
