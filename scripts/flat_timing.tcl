suppress_msg 1212
set started [clock seconds]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

sta::set_thread_count [setting THREADS 4]

set corner [setting CORNER SS]
set kit_lib_dir [setting KIT_LIB_DIR build/vbs_tile/lib]
set sram_lib [setting SRAM_LIB /opt/orfs/flow/platforms/asap7/lib/NLDM/fakeram7_64x256.lib]
set tile_netlist [setting TILE_NETLIST build/vbs_tile/6_final.v]
set tile_spef [setting TILE_SPEF build/vbs_tile/6_final.spef]
set top_netlist [setting TOP_NETLIST build/vbs_top/6_final.v]
set top_spef [setting TOP_SPEF build/vbs_top/6_final.spef]
set top_sdc [setting TOP_SDC constraints/vbs_top_func.sdc]
set out [file join [setting FLAT_DIR build/flat] $corner]
file mkdir $out
set tiles {0 1 2 3 4 5 6 7}

proc fail {message} {
    puts "FAIL flat timing $::corner: $message"
    exit 1
}

# run a command and hand back what it printed, so that its warnings can be judged
proc captured {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        fail "[lindex $command 0]: $message [string range $text 0 2000]"
    }
    return $text
}

proc warnings {text} {
    return [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
}

proc progress {text} {
    puts "\[[expr {[clock seconds] - $::started}] s\] $text"
}

proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

# inputs
if {$corner ni {SS FF}} {
    fail "CORNER must be SS or FF, not $corner"
}
set tile_spefs {}
foreach k $tiles {
    dict set tile_spefs $k [setting TILE_SPEF_$k $tile_spef]
}
foreach file [list $sram_lib $tile_netlist $top_netlist $top_spef $top_sdc {*}[dict values $tile_spefs]] {
    if {![file isfile $file]} {
        fail "missing file $file"
    }
}

# The port budgets count from the register nearest the mean clock arrival. Flat, the tiles'
# registers would join that mean, while the top's own sign-off sees the tiles as views and
# averages the top's registers only. With REFERENCE_SDC (the constraints that sign-off
# resolved for the top at this corner), each budget counts from the same register as there.
set reference_sdc [setting REFERENCE_SDC ""]
if {$reference_sdc ne ""} {
    if {![file isfile $reference_sdc]} {
        fail "missing file $reference_sdc"
    }
    set handle [open $reference_sdc]
    set references [dict create]
    foreach line [split [read $handle] \n] {
        if {![string match set_*_delay* $line] || ![string match *-reference_pin* $line]} continue
        if {![regexp -- {-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]
            || ![regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
            fail "unparsed line of $reference_sdc: $line"
        }
        dict set references $clock $pin 1
    }
    close $handle
    set handle [open $top_sdc]
    set text [read $handle]
    close $handle
    set calls [regexp -all -inline {\[at_mean_arrival (\S+)\]} $text]
    if {[llength $calls] == 0} {
        fail "$top_sdc has no at_mean_arrival"
    }
    foreach {call clock} $calls {
        if {![dict exists $references $clock] || [dict size [dict get $references $clock]] != 1} {
            fail "$reference_sdc names [expr {[dict exists $references $clock] ? [dict size [dict get $references $clock]] : 0}] reference pins for $clock, not one"
        }
        set pin [lindex [dict keys [dict get $references $clock]] 0]
        set text [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $text]
        progress "budgets of $clock count from $pin, as in $reference_sdc"
    }
    set top_sdc $out/constraints.sdc
    set handle [open $top_sdc w]
    puts -nonewline $handle $text
    close $handle
}

# kit and SRAM liberty
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set found [glob -nocomplain $kit_lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib]
        if {[llength $found] != 1} {
            fail "expected one $group $vt $corner library in $kit_lib_dir, found [llength $found]"
        }
        read_liberty [lindex $found 0]
    }
}
read_liberty $sram_lib

# netlists, the routed tile in place of its abstract
read_verilog $tile_netlist
read_verilog $top_netlist
set text [captured {link_design vbs_top}]
if {[llength [warnings $text]]} {
    fail "link: [join [lrange [warnings $text] 0 4] {; }]"
}
foreach k $tiles {
    set tile [get_cells -quiet u_tile_$k]
    if {$tile eq "" || [get_property $tile ref_name] ne "vbs_tile" || ![get_property $tile is_hierarchical]} {
        fail "u_tile_$k is not a linked vbs_tile"
    }
    if {[llength [get_cells -quiet u_tile_$k/*]] == 0} {
        fail "u_tile_$k is empty"
    }
}
set srams [get_cells -quiet -filter "ref_name == fakeram7_64x256" *]
if {[llength $srams] != 16} {
    fail "expected 16 fakeram7_64x256 instances, found [llength $srams]"
}
progress "linked vbs_top: [llength [get_cells -hierarchical *]] instances, [llength $tiles] tiles, [llength $srams] SRAMs"

# parasitics
proc unannotated {args} {
    set text [captured [list report_parasitic_annotation {*}$args]]
    set drivers {}
    set partial {}
    set list drivers
    foreach line [split $text \n] {
        if {[regexp {^Found (\d+) partially} $line -> count]} {
            set list partial
            set partial_count $count
        } elseif {[regexp {^Found (\d+) unannotated} $line -> count]} {
            set list drivers
            set driver_count $count
        } elseif {[string trim $line] ne ""} {
            lappend $list [string trim $line]
        }
    }
    if {![info exists driver_count] || ![info exists partial_count]} {
        fail "unparsed report_parasitic_annotation: [string range $text 0 200]"
    }
    return [list $driver_count $partial_count $drivers $partial]
}

set unannotated_drivers [lindex [unannotated] 0]
proc read_parasitics {file args} {
    set before $::unannotated_drivers
    set text [captured [list read_spef {*}$args $file]]
    set problems [warnings $text]
    if {[llength $problems]} {
        fail "$file does not match the netlist ([llength $problems] warnings): [join [lrange $problems 0 4] {; }]"
    }
    set after [lindex [unannotated] 0]
    if {$after >= $before} {
        fail "$file annotates no net"
    }
    set ::unannotated_drivers $after
    progress "read $file $args: [expr {$before - $after}] drivers annotated"
}

read_parasitics $top_spef
foreach k $tiles {
    read_parasitics [dict get $tile_spefs $k] -path u_tile_$k
}

# a driver without loads (an unused input, a dummy clock load) has no net to annotate
lassign [unannotated -report_unannotated] driver_count partial_count drivers partial
if {[llength $drivers] != $driver_count || [llength $partial] != $partial_count} {
    fail "unparsed report_parasitic_annotation: $driver_count drivers listed as [llength $drivers], $partial_count partial as [llength $partial]"
}
set annotation [open $out/annotation.rpt w]
set floating 0
set missing {}
foreach name $drivers {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        fail "unparsed line of report_parasitic_annotation: $name"
    }
    if {[llength [get_fanout -from $pin -flat -pin_levels 1]] <= 1} {
        incr floating
        puts $annotation "no load      $name"
        continue
    }
    set instance [expr {[regexp {^(u_tile_\d+)/} $name -> tile] ? $tile : "vbs_top"}]
    dict lappend missing $instance $name
    puts $annotation "unannotated  $name"
}
foreach name $partial {
    set instance [expr {[regexp {^(u_tile_\d+)/} $name -> tile] ? $tile : "vbs_top"}]
    dict lappend missing $instance "$name (partial)"
    puts $annotation "partial      $name"
}
close $annotation
if {[dict size $missing]} {
    set counts {}
    dict for {instance names} $missing {
        lappend counts "$instance [llength $names] ([lindex $names 0])"
    }
    fail "nets without parasitics: [join $counts {, }]"
}
progress "parasitics: every driven net annotated, $floating drivers without loads"

# functional constraints, with the port budgets against the propagated tree
set ::clock_tree_built 1
set text [captured [list read_sdc $top_sdc]]
if {[llength [warnings $text]]} {
    fail "$top_sdc: [join [lrange [warnings $text] 0 4] {; }]"
}
set_propagated_clock [all_clocks]
progress "constraints $top_sdc read"

# scripts/flat_accumulators.tcl reports on the loaded design itself
if {[info exists ::flat_load_only]} {
    return
}

# whole design
set sides [expr {$corner eq "SS" ? {max min} : {min}}]
set check_name [dict create max setup min hold]
set summary [open $out/summary.rpt w]
puts $summary [format "%-40s %-6s %9s %9s %11s %8s" group check endpoints wns_ps tns_ps failing]
set results {}
foreach side $sides {
    set wns [ps [sta::worst_slack_cmd $side]]
    set tns [ps [sta::total_negative_slack_cmd $side]]
    set failing [sta::endpoint_violation_count $side]
    dict set results all $side [list [sta::endpoint_count] $wns $tns $failing]
    puts $summary [format "%-40s %-6s %9d %9s %11s %8d" "whole design" [dict get $check_name $side] [sta::endpoint_count] $wns $tns $failing]
    report_checks -path_delay $side -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -format end > $out/worst_[dict get $check_name $side].rpt
    report_checks -path_delay $side -sort_by_slack -fields {slew cap fanout} -digits 1 >> $out/worst_[dict get $check_name $side].rpt
    report_checks -path_delay $side -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 \
        -format end > $out/violators_[dict get $check_name $side].rpt
    progress "whole design [dict get $check_name $side]: WNS $wns ps, TNS $tns ps, $failing failing endpoints"
}

# one path for each endpoint of a group: count, worst and total negative slack, failures
proc measure {label kind side args} {
    set ends [find_timing_paths {*}$args -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
    set worst {}
    foreach end $ends {
        set pin [get_full_name [$end pin]]
        if {![dict exists $worst $pin] || [$end slack] < [[dict get $worst $pin] slack]} {
            dict set worst $pin $end
        }
    }
    set count [dict size $worst]
    set check [dict get $::check_name $side]
    if {$count == 0} {
        fail "empty report group: $label $check"
    }
    set tns 0.0
    set failing 0
    set worst_end {}
    dict for {pin end} $worst {
        set slack [$end slack]
        if {$slack < 0} {
            set tns [expr {$tns + $slack}]
            incr failing
        }
        if {$worst_end eq "" || $slack < [$worst_end slack]} {
            set worst_end $end
        }
    }
    if {$kind eq "accumulator" && ([$worst_end is_path_delay] || [get_name [$worst_end target_clk]] ne "core_clk")} {
        fail "$label $check is not a single-cycle core_clk path"
    }
    set wns [ps [$worst_end slack]]
    puts $::summary [format "%-40s %-6s %9d %9s %11s %8d" $label $check $count $wns [ps $tns] $failing]
    sta::redirect_file_append_begin $::out/paths_$check.rpt
    puts "# $label"
    sta::report_path_end $worst_end
    sta::redirect_file_end
    set previous [expr {[dict exists $::results $kind $side] ? [dict get $::results $kind $side] : {0 {} 0.0 0}}]
    lassign $previous total least sum fails
    if {$least eq "" || $wns < $least} {
        set least $wns
    }
    dict set ::results $kind $side [list [expr {$total + $count}] $least [format %.1f [expr {$sum + [ps $tns]}]] [expr {$fails + $failing}]]
}

foreach side $sides {
    file delete $out/paths_[dict get $check_name $side].rpt
}
sta::set_report_path_format full
foreach k $tiles {
    set tile u_tile_$k
    set inputs [get_pins $tile/* -filter "direction == input && name != core_clk"]
    set outputs [get_pins $tile/* -filter "direction == output"]
    set feeder_inputs [get_pins $tile/fd_* -filter "direction == input"]
    set result_outputs [get_pins $tile/res_* -filter "direction == output"]
    set control_pins [get_pins $tile/ctl_*]
    foreach side $sides {
        # accumulator loops
        for {set sum 0} {$sum < 5} {incr sum} {
            set registers [get_cells -quiet -hierarchical -filter "full_name =~ $tile/u_accum/g_sum?$sum?.sum_q*"]
            if {[llength $registers] == 0} {
                fail "no sum registers in $tile/u_accum/g_sum\[$sum\]"
            }
            set data [get_pins -of_objects $registers -filter "name == D"]
            measure "accumulator $tile g_sum\[$sum\]" accumulator $side -from $registers -to $data
        }

        # SRAM read through the feeder select into the tile's input registers
        measure "feeder $tile" feeder $side -from $srams -through $feeder_inputs

        # result registers to the collector and the result stage
        measure "result $tile" result $side -through $result_outputs

        # settings and status
        measure "control $tile" control $side -through $control_pins

        # every path across the tile's edge
        measure "boundary in $tile" boundary_in $side -through $inputs
        measure "boundary out $tile" boundary_out $side -through $outputs
    }
    progress "groups of $tile measured"
}
close $summary

# clock latency at the registers, the SRAM clock pins and the tiles' registers
proc latency {pin side} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
    if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
        return {}
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    return [list $clock [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
}

set sinks {}
foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
    set name [get_full_name $pin]
    dict lappend sinks [expr {[regexp {^(u_tile_\d+)/} $name -> tile] ? "registers $tile" : "registers vbs_top"}] $pin
}
foreach sram $srams {
    dict lappend sinks "SRAM clock pins" [get_pins -of_objects $sram -filter "name == clk"]
}

proc latency_line {report group clock side values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set line [format "%-28s %-8s %6d %-5s %8s %8s %8s" $group $clock [llength $values] \
        [expr {$side eq "max" ? "late" : "early"}] [ps [tcl::mathfunc::min {*}$values]] [ps $mean] [ps [tcl::mathfunc::max {*}$values]]]
    puts $report $line
    puts $line
}

set report [open $out/latency.rpt w]
puts $report [format "%-28s %-8s %6s %-5s %8s %8s %8s" sinks clock pins side min_ps mean_ps max_ps]
set unclocked 0
set tile_times {}
foreach group [lsort [dict keys $sinks]] {
    foreach side {max min} {
        set times {}
        foreach pin [dict get $sinks $group] {
            set found [latency $pin $side]
            if {$found eq ""} {
                if {$side eq "max"} {
                    incr unclocked
                }
                continue
            }
            lassign $found clock time
            dict lappend times $clock $time
            if {[string match "registers u_tile_*" $group]} {
                dict lappend tile_times "$clock $side" $time
            }
        }
        dict for {clock values} $times {
            latency_line $report $group $clock $side $values
        }
    }
}
dict for {key values} $tile_times {
    latency_line $report "registers of all tiles" {*}$key $values
}
close $report
if {$unclocked} {
    fail "$unclocked register clock pins have no propagated clock"
}

puts [string trim [read [open $out/summary.rpt]]]

# verdict
set figures {}
set negative 0
foreach kind {all accumulator feeder result control boundary_in boundary_out} {
    foreach side $sides {
        lassign [dict get $results $kind $side] count wns tns failing
        lappend figures "$kind [dict get $check_name $side] $wns/$tns/$failing"
        if {$wns < 0 || $failing} {
            set negative 1
        }
    }
}
set elapsed [expr {[clock seconds] - $started}]
set line "flat timing $corner: [join $figures {, }] (wns/tns ps/failing endpoints, $elapsed s)"
if {$negative} {
    fail "negative slack; $line"
}
puts "PASS $line"
