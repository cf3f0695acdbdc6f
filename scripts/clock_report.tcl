# Clock insertion delay and skew of one level, one corner a session, on the routed
# database and its SPEF. At the top the tiles' registers count too: each one's arrival is
# the tile pin's late arrival plus the tile view's maximum clock tree path, since every
# other group is judged by its late arrival too.
# The check fails when the top's own registers or the SRAM clock pins sit further than
# LATENCY_MATCH_PS from the tiles' mean register arrival, or when a report is empty.
# env: LEVEL (tile or top), DB, SPEF, SDC, REPORT, CORNER; at the top SRAM_LIB and TILE_LIB
# (the tile's SS view, whose name gives the other corners'); LATENCY_MATCH_PS (default 30), SKEW_LIMIT_PS (default 100)
source [file join [file dirname [info script]] .. flow libs.tcl]
if {$::env(LEVEL) eq "top"} {
    source [file join [file dirname [info script]] .. flow macro_libs.tcl]
}
foreach name {DB SDC} {
    if {![file exists $::env($name)]} {
        error "clock_report: $name $::env($name) is missing"
    }
}
read_db $::env(DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
# a database before routing is judged on placement estimates (SPEF empty)
if {$::env(SPEF) eq ""} {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} elseif {[file exists $::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    error "clock_report: SPEF $::env(SPEF) is missing"
}

set match_limit [expr {[info exists ::env(LATENCY_MATCH_PS)] ? $::env(LATENCY_MATCH_PS) : 30.0}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 100.0}]

# clock tree path of the tile view, from its Liberty text
proc tree_path {lib kind} {
    set text [read [open $lib]]
    set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.eE+-]+)"\)}
    if {![regexp [string map [list KIND $kind] $pattern] $text -> value]} {
        error "clock_report: no $kind clock tree path in $lib"
    }
    return $value
}

proc stats {values} {
    set count [llength $values]
    if {!$count} { return {0 0 0 0} }
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    return [list $count [tcl::mathfunc::min {*}$values] [expr {$sum / $count}] [tcl::mathfunc::max {*}$values]]
}

set tile_lib [expr {$::env(LEVEL) eq "top" ? [string map [list _SS.lib _$corner.lib] $::env(TILE_LIB)] : ""}]

# register clock pins by group: own flops, SRAMs, tiles (late rise arrival)
set groups [dict create]
foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} continue
    set clock [get_property [lindex $clocks 0] full_name]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
        error "clock_report: no arrival at [get_full_name $pin]"
    }
    if {$cell eq "vbs_tile"} {
        dict lappend groups "$clock tiles" [expr {$late + [tree_path $tile_lib max]}]
    } elseif {[string match fakeram* $cell]} {
        dict lappend groups "$clock srams" $late
    } else {
        dict lappend groups "$clock registers" $late
    }
}
if {![dict size $groups]} {
    error "clock_report: no clocked register found"
}

set report [open $::env(REPORT) w]
puts $report [format "%-22s %7s %9s %9s %9s %9s" group pins min_ps mean_ps max_ps skew_ps]
set faults {}
dict for {group values} $groups {
    lassign [stats $values] count low mean high
    puts $report [format "%-22s %7d %9.1f %9.1f %9.1f %9.1f" $group $count $low $mean $high [expr {$high - $low}]]
    dict set means $group $mean
    if {[lindex $group 1] eq "registers" && $high - $low > $skew_limit} {
        lappend faults "$group skew [format %.1f [expr {$high - $low}]] ps over $skew_limit"
    }
}
if {$::env(LEVEL) eq "top"} {
    if {![dict exists $means "core_clk tiles"]} {
        error "clock_report: no tile clock pin found"
    }
    set target [dict get $means "core_clk tiles"]
    puts $report [format "target: tiles' mean register arrival %.1f ps" $target]
    dict for {group mean} $means {
        if {[lindex $group 1] eq "tiles"} continue
        set offset [expr {$mean - $target}]
        puts $report [format "%-22s %+8.1f ps from the target" $group $offset]
        if {abs($offset) > $match_limit} {
            lappend faults "$group [format %+.1f $offset] ps from the tiles' register arrival"
        }
    }
}
close $report
puts [string trim [read [open $::env(REPORT)]]]
if {[llength $faults]} {
    puts "clock_report: FAIL [join $faults {; }]"
    exit 1
}
puts "clock_report: PASS"
