set view $::env(VIEW)
set design $::env(DESIGN)
set output $::env(OUTPUT)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

proc need {file} {
    if {![file isfile $file]} {
        puts "Error: missing input $file"
        exit 1
    }
}

need $::env(DB)
read_db $::env(DB)
set block [ord::get_db_block]

switch $view {
    verilog - verilog_pg {
        # the netlist leaves out filler, decap and tap cells, as the flow's own does
        set physical {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
                    lappend physical [$master getName]
                }
            }
        }
        if {$view eq "verilog_pg"} {
            write_verilog -include_pwr_gnd -remove_cells $physical $output
        } else {
            write_verilog -remove_cells $physical $output
        }
    }

    spef {
        # the kit has one set of extraction rules, so both corners get the same RC,
        # each written in a session of its own under the corner's name
        set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
        need $rules
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $rules
        write_spef $output
    }

    lef {
        write_abstract_lef -bloat_occupied_layers $output

        # pin sides as built
        set die [$block getDieArea]
        set sides {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            foreach bpin [$bterm getBPins] {
                set box [$bpin getBBox]
                if {[$box yMax] >= [$die yMax]} {
                    set side north
                } elseif {[$box xMax] >= [$die xMax]} {
                    set side east
                } elseif {[$box yMin] <= [$die yMin]} {
                    set side south
                } elseif {[$box xMin] <= [$die xMin]} {
                    set side west
                } else {
                    set side inside
                }
                dict incr sides $side
            }
        }
        puts "signal pin shapes by side: $sides"
        set expected [split $::env(PIN_SIDES)]
        foreach side [dict keys $sides] {
            if {$side ni $expected} {
                puts "Error: [dict get $sides $side] pin shapes on the $side side, expected only $expected"
                exit 1
            }
        }
    }

    lib {
        # one corner a session: kit cells, the SRAM's typical view and the tile's view of the corner
        source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
        foreach vt {LVT SLVT} {
            foreach group {AO INVBUF OA SIMPLE SEQ} {
                set found [glob -nocomplain $::env(KIT_LIB_DIR)/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib]
                if {[llength $found] != 1} {
                    puts "Error: expected one $group $vt $corner library in $::env(KIT_LIB_DIR), found [llength $found]"
                    exit 1
                }
                read_liberty [lindex $found 0]
            }
        }
        foreach lib [split $::env(MACRO_LIBS)] {
            need $lib
            read_liberty $lib
        }

        # the routed top with its tree and its own extraction of this corner
        need $::env(SDC)
        need $::env(SPEF)
        set ::clock_tree_built 1
        read_sdc $::env(SDC)
        set_propagated_clock [all_clocks]
        read_spef $::env(SPEF)
        set started [clock seconds]
        write_timing_model -library_name ${design}_$corner -cell_name $design $output
        puts "write_timing_model: [expr {[clock seconds] - $started}] s"
    }

    sdc {
        # a mode's constraints as sign-off resolves them, for one corner: the session reads what
        # sign-off's timing reads (kit cells, macro views, the routed layout and its extraction), then
        # the mode's SDC with the tree built, so that each port budget takes the reference register
        # that sign-off takes at this corner; write_sdc then gives plain constraints that OpenSTA
        # reads without the procedures that chose the references
        source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
        foreach vt {LVT SLVT} {
            foreach group {AO INVBUF OA SIMPLE SEQ} {
                set found [glob -nocomplain $::env(KIT_LIB_DIR)/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib]
                if {[llength $found] != 1} {
                    puts "Error: expected one $group $vt $corner library in $::env(KIT_LIB_DIR), found [llength $found]"
                    exit 1
                }
                read_liberty [lindex $found 0]
            }
        }
        foreach lib [split [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : ""}]] {
            need $lib
            read_liberty $lib
        }
        need $::env(SPEF)
        read_spef $::env(SPEF)
        set ::clock_tree_built 1
        set ::env(SIGNOFF_MODE) $::env(MODE)
        set ::env(SIGNOFF_CORNER) $corner
        foreach file [split $::env(SDC)] {
            need $file
            read_sdc $file
        }
        # the SDC's own procedures propagated the clocks; the arrivals below need a timed graph
        sta::worst_slack_cmd max

        # the reference registers that the SDC chose, with their clock arrival at this corner
        if {![array exists ::clock_arrival::chosen] || [array size ::clock_arrival::chosen] == 0} {
            puts "Error: the SDC chose no reference register"
            exit 1
        }
        set header {}
        foreach key [lsort [array names ::clock_arrival::chosen]] {
            set pin $::clock_arrival::chosen($key)
            set clock [lindex [split $key ,] 0]
            set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            if {![dict exists $arrivals $clock]} {
                puts "Error: no arrival of $clock at [get_full_name $pin]"
                exit 1
            }
            set arrival [sta::time_sta_ui [lindex [dict values [dict get $arrivals $clock]] 0]]
            set mean [mean_clock_arrival $clock]
            lappend header [format "#   %s: %s, clock arrival %.1f ps; mean of the clock's registers %.1f ps" \
                                $clock [get_full_name $pin] $arrival $mean]
            puts "reference $clock [get_full_name $pin] [format %.1f $arrival] [format %.1f $mean]"
        }
        source [file join [file dirname [info script]] handoff_slacks.tcl]
        set slacks [handoff_slacks]
        puts "slacks $slacks"

        write_sdc -digits 4 $output.body
        set handle [open $output.body]
        set body [read $handle]
        close $handle
        file delete $output.body
        set handle [open $output w]
        puts $handle "# $design, mode $::env(MODE), corner $corner: [join [split $::env(SDC)] {, }] as sign-off resolves it"
        puts $handle "# on the routed layout; written by flow/handoff.tcl (make handoff). Times in ps, loads in fF."
        puts $handle "# Port budgets count from these registers' clock pins (-reference_pin below):"
        puts $handle [join $header \n]
        puts $handle "# Worst slacks in ps in the writing session, which the file read alone reproduces:"
        puts $handle "#   $slacks"
        puts -nonewline $handle $body
        close $handle
    }

    default {
        puts "Error: unknown view $view"
        exit 1
    }
}

if {![file isfile $output] || [file size $output] == 0} {
    puts "Error: $output was not written"
    exit 1
}
