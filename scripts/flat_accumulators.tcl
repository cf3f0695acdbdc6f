set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set sum_names {s_ee s_iee s_iiee s_er s_ier}
set sum_width 40
set period [[sta::find_clock core_clk] period]

# accumulator registers and their data pins
set loop_registers {}
set loop_data {}
foreach k $tiles {
    foreach name $sum_names {
        set n [lsearch $sum_names $name]
        set registers [get_cells -quiet -hierarchical -filter "full_name =~ u_tile_$k/u_accum/g_sum?$n?.sum_q*"]
        if {[llength $registers] != $sum_width} {
            fail "u_tile_$k $name: expected $sum_width registers u_accum/g_sum\[$n\].sum_q, found [llength $registers]"
        }
        set data [get_pins -of_objects $registers -filter "name == D"]
        if {[llength $data] != $sum_width} {
            fail "u_tile_$k $name: expected $sum_width D pins, found [llength $data]"
        }
        dict set registers_of u_tile_$k $name $registers
        dict set data_of u_tile_$k $name $data
        foreach register $registers {
            dict set loop_registers [get_full_name $register] 1
        }
        foreach pin $data {
            dict set loop_data [get_full_name $pin] 1
        }
    }
}
progress "[dict size $loop_registers] accumulator registers"

# exceptions in every constraints file
# each file is run in a child interpreter in which only the object queries reach the
# flat design and the four exception commands are recorded; a tile file's ports are
# the pins of every tile copy
set constraints_dir [setting CONSTRAINTS_DIR constraints]
set files [lsort [glob -nocomplain $constraints_dir/*.sdc]]
if {[llength $files] == 0} {
    fail "no constraints files in $constraints_dir"
}
set exception_commands {set_multicycle_path set_false_path set_max_delay set_min_delay}

proc tile_ports {direction args} {
    set names [lsearch -all -inline -not -glob $args -*]
    set pins {}
    foreach pattern [concat {*}$names] {
        lappend pins {*}[get_pins -quiet u_tile_*/$pattern]
    }
    if {$direction ne ""} {
        set pins [get_pins -quiet $pins -filter "direction == $direction"]
    }
    return $pins
}

set exceptions {}
foreach file $files {
    set text [read [open $file]]
    set written 0
    foreach line [split $text \n] {
        if {[regexp {^\s*#} $line]} {
            continue
        }
        incr written [regexp -all "\\m([join $exception_commands |])\\M" $line]
    }
    set child [interp create]
    $child eval {
        set ::recorded {}
        proc unknown {args} {return ""}
        proc source {args} {return ""}
    }
    foreach command $exception_commands {
        $child eval [list proc $command {args} "lappend ::recorded \[list $command \$args\]"]
    }
    foreach command {get_pins get_cells get_nets get_clocks all_clocks all_registers get_lib_cells} {
        interp alias $child $command {} $command
    }
    if {[string match vbs_tile* [file tail $file]]} {
        interp alias $child get_ports {} tile_ports ""
        interp alias $child all_inputs {} tile_ports input *
        interp alias $child all_outputs {} tile_ports output *
    } else {
        foreach command {get_ports all_inputs all_outputs} {
            interp alias $child $command {} $command
        }
    }
    if {[catch {$child eval $text} message]} {
        fail "$file: $message"
    }
    set recorded [$child eval {set ::recorded}]
    interp delete $child
    if {[llength $recorded] != $written} {
        fail "$file: $written exception commands written, [llength $recorded] read"
    }
    foreach exception $recorded {
        lappend exceptions [list [file tail $file] {*}$exception]
    }
}

# a pin is on a loop when accumulator registers reach it and it reaches their D pins
proc on_loop {pin} {
    set name [get_full_name $pin]
    if {[dict exists $::loop_data $name]} {
        return 1
    }
    if {[sta::object_type $pin] eq "Pin" && [dict exists $::loop_registers [get_full_name [$pin instance]]]} {
        return 1
    }
    set reached 0
    foreach start [get_fanin -to $pin -startpoints_only -only_cells -flat] {
        if {[dict exists $::loop_registers [get_full_name $start]]} {
            set reached 1
            break
        }
    }
    if {!$reached} {
        return 0
    }
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
        if {[dict exists $::loop_data [get_full_name $end]]} {
            return 1
        }
    }
    return 0
}

set object_options {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}
set flag_options {-setup -hold -rise -fall -start -end -ignore_clock_latency -reset_path}
set touching {}
set object_count 0
foreach exception $exceptions {
    lassign $exception file command arguments
    set objects {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set argument [lindex $arguments $i]
        if {$argument in $object_options} {
            incr i
            lappend objects {*}[concat {*}[lindex $arguments $i]]
        } elseif {$argument eq "-comment"} {
            incr i
        } elseif {$argument ni $flag_options && ![string is double -strict $argument]} {
            fail "$file: unparsed argument '$argument' of $command"
        }
    }
    if {[llength $objects] == 0} {
        fail "$file: $command names no object"
    }
    foreach object $objects {
        incr object_count
        switch [sta::object_type $object] {
            Clock {
                set hit [expr {[get_name $object] eq "core_clk"}]
            }
            Pin - Port {
                set hit [on_loop $object]
            }
            Instance {
                set hit 0
                foreach pin [get_pins -of_objects $object] {
                    if {[on_loop $pin]} {
                        set hit 1
                        break
                    }
                }
            }
            Net {
                set hit 0
                foreach pin [get_pins -quiet -of_objects $object] {
                    if {[on_loop $pin]} {
                        set hit 1
                        break
                    }
                }
            }
            default {
                fail "$file: $command names a [sta::object_type $object]"
            }
        }
        if {$hit} {
            lappend touching "$file $command [get_full_name $object]"
        }
    }
}
set exception_line "exceptions: [llength $exceptions] commands in [llength $files] constraints files ([join [lmap f $files {file tail $f}] {, }]), $object_count objects"
if {[llength $touching]} {
    fail "$exception_line, [llength $touching] on accumulator loops: [join [lrange $touching 0 4] {; }]"
}
set exception_line "$exception_line, none on an accumulator loop"
progress $exception_line

# one path for each endpoint, with the number of clock periods it is timed over
proc paths {side args} {
    set ends [find_timing_paths {*}$args -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
    set worst {}
    foreach end $ends {
        set pin [get_full_name [$end pin]]
        if {![dict exists $worst $pin] || [$end slack] < [[dict get $worst $pin] slack]} {
            dict set worst $pin $end
        }
    }
    return $worst
}

proc cycles {end} {
    set launch [[[$end path] start_path] arrival]
    return [expr {round(([$end data_required_time] - $launch) / $::period)}]
}

set sides [expr {$corner eq "SS" ? {max min} : {min}}]
set check_name [dict create max setup min hold]
set report [open $out/accumulators.rpt w]
set loop_worst {}
set loop_failing 0
set other_failing 0
foreach k $tiles {
    set tile u_tile_$k
    foreach side $sides {
        set check [dict get $check_name $side]
        set single [expr {$side eq "max" ? 1 : 0}]
        foreach name $sum_names {
            set worst [paths $side -from [dict get $registers_of $tile $name] -to [dict get $data_of $tile $name]]
            if {[dict size $worst] != $sum_width} {
                fail "$tile $name $check: [dict size $worst] of $sum_width D pins have a timed path"
            }
            set least {}
            set failing 0
            dict for {pin end} $worst {
                if {![$end is_check] || [$end is_path_delay] || [get_name [$end target_clk]] ne "core_clk"} {
                    fail "$tile $name $check: $pin is not timed as a register check on core_clk"
                }
                if {[cycles $end] != $single} {
                    fail "$tile $name $check: $pin is timed over [cycles $end] periods"
                }
                if {$least eq "" || [$end slack] < $least} {
                    set least [$end slack]
                }
                if {[$end slack] < 0} {
                    incr failing
                }
            }
            incr loop_failing $failing
            if {![dict exists $loop_worst $check] || $least < [dict get $loop_worst $check]} {
                dict set loop_worst $check $least
            }
            puts $report [format "loop %-9s %-7s %-6s %4d %9s %5d %3d" $tile $name $check $sum_width [ps $least] $failing $single]
        }

        # SRAM access through the feeder select into the tile, and the result registers out of it
        foreach {kind arguments} [list \
                feeder [list -from $srams -through [get_pins $tile/fd_* -filter "direction == input"]] \
                result [list -through [get_pins $tile/res_* -filter "direction == output"]]] {
            set worst [paths $side {*}$arguments]
            if {[dict size $worst] == 0} {
                fail "$tile $kind $check: no path"
            }
            set least {}
            set failing 0
            set periods {}
            dict for {pin end} $worst {
                if {$least eq "" || [$end slack] < $least} {
                    set least [$end slack]
                }
                if {[$end slack] < 0} {
                    incr failing
                }
                dict set periods [cycles $end] 1
            }
            incr other_failing $failing
            puts $report [format "%-4s %-9s %-7s %-6s %4d %9s %5d %3s" $kind $tile - $check [dict size $worst] [ps $least] $failing [join [dict keys $periods] ,]]
        }
    }
    progress "$tile measured"
}
puts $report $exception_line
close $report

set figures [lmap check [dict keys $loop_worst] {format "%s %s ps" $check [ps [dict get $loop_worst $check]]}]
set line "accumulator loops $corner: [expr {[llength $tiles] * [llength $sum_names]}] loops, single-cycle, no exception, worst [join $figures {, }], $loop_failing failing endpoints; feeder and result paths $other_failing failing endpoints ([expr {[clock seconds] - $started}] s)"
if {$loop_failing} {
    fail $line
}
puts "PASS $line"
