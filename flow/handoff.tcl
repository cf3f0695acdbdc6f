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

    default {
        puts "Error: unknown view $view"
        exit 1
    }
}

if {![file isfile $output] || [file size $output] == 0} {
    puts "Error: $output was not written"
    exit 1
}
