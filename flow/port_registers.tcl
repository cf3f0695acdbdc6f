# the registers on port paths, by instance name: the ends of the timed paths from the inputs
# and the starts of those to the outputs, as sign-off's port skew check takes them
proc port_registers {} {
    set found [dict create]
    foreach path_end [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 1000000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_property $path_end endpoint]
        if {[get_property $pin is_port]} continue
        dict set found [get_full_name [get_cells -of_objects $pin]] 1
    }
    foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_property $path_end startpoint]
        if {[get_property $pin is_port]} continue
        dict set found [get_full_name [get_cells -of_objects $pin]] 1
    }
    return $found
}
