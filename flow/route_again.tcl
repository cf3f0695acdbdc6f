# detailed route on a routed database; the router may stop on a pin without an access point
# (DRT-1231) on a net that was not touched: that net's wires go too, and the route is run again
proc route_again {route_args block} {
    for {set attempt 0} {$attempt < 4} {incr attempt} {
        if {![catch {detailed_route {*}$route_args} message]} {
            return
        }
        puts "eco: detailed route stopped: $message"
        set names [regexp -all -inline {[^ \t]+/[^ \t/]+} $message]
        # the router's error carries only its code, and the pin stands in the stage's log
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
                odb::dbWire_destroy [[$iterm getNet] getWire]
                incr destroyed
            }
        }
        if {!$destroyed} {
            error "eco: detailed route stopped and names no routed net: $message"
        }
        global_route -start_incremental
        global_route -end_incremental
    }
    error "eco: detailed route did not finish after $attempt attempts"
}
