set platform $::env(PLATFORM_DIR)
set lib_dir $::env(LIB_DIR)
source $platform/liberty_suppressions.tcl
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# CORNERS="SS FF" loads both corners for repair, each under its own name;
# otherwise the one corner CORNER (the slow one by default) is loaded
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
    set corners $::env(CORNERS)
    define_corners {*}$corners
    foreach c $corners {
        foreach vt {LVT SLVT} {
            foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${c}_nldm_*.lib]] {
                read_liberty -corner $c $lib
            }
        }
    }
} else {
    set corners [list $corner]
    foreach vt {LVT SLVT} {
        foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib]] {
            read_liberty $lib
        }
    }
}

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# reading the constraints, a name that matches nothing stops the flow
proc read_constraints {file} {
    set ::constraint_warnings {}
    rename ::sta::sta_warn ::sta::sta_warn_logged
    proc ::sta::sta_warn {id message} {
        lappend ::constraint_warnings "STA-$id $message"
        ::sta::sta_warn_logged $id $message
    }
    set failed [catch {read_sdc $file} result]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_logged ::sta::sta_warn
    if {$failed} {
        error $result
    }
    if {[llength $::constraint_warnings]} {
        error "$file: [join $::constraint_warnings {; }]"
    }
}

# Hold repair with delay cells. Where ::hold_cells names cells (the top, in macro_libs.tcl),
# hold repair inserts those alone; outside hold repair they stay barred and the buffers
# return.
proc hold_cells_begin {} {
    if {![info exists ::hold_cells]} return
    set_dont_use [get_lib_cells {*/BUF*_ASAP7_75t_L */BUF*_ASAP7_75t_SL}]
    unset_dont_use [get_lib_cells [lmap cell $::hold_cells {string cat */ $cell}]]
}
proc hold_cells_end {} {
    if {![info exists ::hold_cells]} return
    set_dont_use [get_lib_cells [lmap cell $::hold_cells {string cat */ $cell}]]
    unset_dont_use [get_lib_cells {*/BUF*_ASAP7_75t_L}]
}
