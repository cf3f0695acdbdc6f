# Reads a hand-off SDC in OpenSTA alone (no OpenROAD, no sign-off procedures) with the
# hand-off netlist and extraction, and fails unless every constraint reads without a
# warning, the worst setup and hold slacks of the design and of its input and output
# paths match those that the writing session put in the file's header (within 0.5 ps),
# and the reference pins are those of sign-off's own session for the same mode and
# corner (its effective.sdc).
proc fail {message} {
    puts "Error: $message"
    exit 1
}
foreach name {KIT_LIB_DIR CORNER NETLIST SPEF SDC DESIGN SIGNOFF_SDC} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach file [list $::env(NETLIST) $::env(SPEF) $::env(SDC) $::env(SIGNOFF_SDC)] {
    if {![file isfile $file]} { fail "missing input $file" }
}
set corner $::env(CORNER)

# the reference pins of both files, and the slacks of the header
proc references {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set pins [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
    return [lmap pin $pins { regsub -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $pin {\1} }]
}
set ours [references $::env(SDC)]
set theirs [references $::env(SIGNOFF_SDC)]
if {![llength $ours]} { fail "$::env(SDC) has no reference pin" }
if {$ours ne $theirs} { fail "reference pins differ: hand-off {$ours}, sign-off {$theirs}" }
set handle [open $::env(SDC)]
set text [read $handle]
close $handle
if {![regexp {# Worst slacks in ps in the writing session[^\n]*\n#   ([^\n]+)\n} $text -> wanted]} {
    fail "$::env(SDC) has no line of worst slacks"
}
if {[llength $wanted] != 12} {
    fail "unparsed line of worst slacks: $wanted"
}

# a warning while reading is a failure
set ::read_warnings {}
rename ::sta::sta_warn ::sta::sta_warn_logged
proc ::sta::sta_warn {id message} {
    lappend ::read_warnings "STA-$id $message"
    ::sta::sta_warn_logged $id $message
}

foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set found [glob -nocomplain $::env(KIT_LIB_DIR)/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib]
        if {[llength $found] != 1} { fail "expected one $group $vt $corner library, found [llength $found]" }
        read_liberty [lindex $found 0]
    }
}
if {[info exists ::env(MACRO_LIBS)]} {
    foreach lib [split $::env(MACRO_LIBS)] {
        if {![file isfile $lib]} { fail "missing input $lib" }
        read_liberty $lib
    }
}
set ::read_warnings {}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
if {[catch {read_sdc $::env(SDC)} message]} { fail "read_sdc: $message" }
if {[llength $::read_warnings]} { fail "[llength $::read_warnings] warnings: [lrange $::read_warnings 0 4]" }

source [file join [file dirname [info script]] handoff_slacks.tcl]
set slacks [handoff_slacks]
puts "read alone: $slacks"
puts "writing session: $wanted"
puts "references: $ours"
dict for {name want} $wanted {
    if {![dict exists $slacks $name]} { fail "no figure $name read alone" }
    set got [dict get $slacks $name]
    if {$want eq "none" || $got eq "none"} {
        if {$want ne $got} { fail "$name: $got read alone, $want in the writing session" }
    } elseif {![string is double -strict $want] || abs($got - $want) > 0.5} {
        fail "$name: $got ps read alone, $want ps in the writing session"
    }
}
puts "handoff sdc check: PASS"
