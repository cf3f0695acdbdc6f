source [file join [file dirname [info script]] libs.tcl]
set out $::env(OUT_DIR)
file mkdir $out/abstract
set source_db [expr {[info exists ::env(ABSTRACT_DB)] ? $::env(ABSTRACT_DB) : "$out/3_place.odb"}]
set routed [string match *6_final.odb $source_db]
read_db $source_db
if {$routed} {
    set ::clock_tree_built 1
}

# the views are written without port drivers, because write_timing_model
# would count the clock port's driver into every arc
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_constraints $::env(SDC_FILE)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

if {$routed} {
    # the routed tile with its tree and extracted parasitics
    set_propagated_clock [all_clocks]
    read_spef $out/6_final.spef
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

if {$::env(VIEW) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $out/abstract/vbs_tile.lef
} else {
    write_timing_model -library_name vbs_tile_$corner -cell_name vbs_tile $out/abstract/vbs_tile_$corner.lib

    # write_timing_model gives each clocked output arc the tile's late path without derates,
    # and the top derates that one table for early analysis too. The smallest ratio of the
    # early to the late arrival at an output, both without derates, is written beside the
    # view, and the top's flow scales the view's early delays by it.
    foreach kind {-cell_delay -net_delay} {
        set_timing_derate -early 1.0 $kind
        set_timing_derate -late 1.0 $kind
    }
    set arrivals [dict create]
    foreach delay {min max} {
        foreach path_end [find_timing_paths -to [all_outputs] -path_delay $delay -group_path_count 100000 \
                              -endpoint_path_count 1 -unique_paths_to_endpoint] {
            dict set arrivals [get_full_name [get_property $path_end endpoint]] $delay [$path_end data_arrival_time]
        }
    }
    set ratio 1.0
    set worst ""
    dict for {port arrival} $arrivals {
        if {![dict exists $arrival min] || ![dict exists $arrival max]} {
            error "output $port has no early or no late arrival"
        }
        set r [expr {[dict get $arrival min] / [dict get $arrival max]}]
        if {$r < $ratio} {
            set ratio $r
            set worst $port
        }
    }
    if {[dict size $arrivals] == 0} {
        error "no timed output"
    }
    puts "abstract: [dict size $arrivals] outputs, smallest early to late ratio [format %.4f $ratio] at $worst"
    set handle [open $out/abstract/vbs_tile_$corner.early.tmp w]
    puts $handle [format %.4f $ratio]
    close $handle
    file rename -force $out/abstract/vbs_tile_$corner.early.tmp $out/abstract/vbs_tile_$corner.early
}
