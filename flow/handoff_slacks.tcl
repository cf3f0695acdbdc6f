# The figures that a hand-off SDC must reproduce when read alone, in ps, as a list of
# name value pairs: the worst setup and hold slack of the whole design, and those of the
# paths from the inputs and to the outputs, which the port budgets and their reference
# registers set ("none" where no such path is timed).
proc handoff_port_slack {delay args} {
    set ends [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} { return none }
    return [format %.1f [get_property [lindex $ends 0] slack]]
}
proc handoff_slacks {} {
    return [list \
        setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
        hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
        input_setup [handoff_port_slack max -from [all_inputs -no_clocks]] \
        input_hold [handoff_port_slack min -from [all_inputs -no_clocks]] \
        output_setup [handoff_port_slack max -to [all_outputs]] \
        output_hold [handoff_port_slack min -to [all_outputs]]]
}
