# setup misses left by the ECO's route, closed by swapping cells to super-low Vt on the
# routed database; the flavours share their layout, so no wire changes
source [file join [file dirname [info script]] libs.tcl]
source [file join [file dirname [info script]] macro_libs.tcl]
set out $::env(OUT_DIR)
read_db $out/5_4_eco.odb
set block [ord::get_db_block]

# the parasitics come from a session of their own, since a database written after
# extract_parasitics in the same session lost half its wire length and failed the
# routing and LVS checks
if {$::env(VT_STEP) eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/5_5_vt_in.spef
    exit
}
proc wire_length {} {
    set length 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            set length [expr {$length + [[$net getWire] length]}]
        }
    }
    return $length
}
set length_before [wire_length]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $out/5_5_vt_in.spef
}
report_worst_slack -max
report_worst_slack -min

# hold at the fast corner may not get worse than this, nor fall below zero
proc worst_hold {} {
    return [sta::worst_slack_cmd min]
}
set hold_floor [expr {min(0.0, [worst_hold])}]
set margin [expr {$::env(VT_SETUP_MARGIN_PS) * 1.0}]

# cells on a path that misses setup by less than the margin, worst path first, each
# swapped to its super-low Vt twin where one exists; a swap that breaks hold is undone
set swapped 0
set undone 0
for {set round 0} {$round < 4} {incr round} {
    # the path objects are gone once a cell changes, so the cells are collected first
    set candidates [dict create]
    foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 \
                          -endpoint_path_count 1 -sort_by_slack] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            if {[get_property $pin is_port]} continue
            set cell [get_cells -of_objects $pin]
            set ref [get_property $cell ref_name]
            if {![string match *_ASAP7_75t_L $ref] || [string match {SDF*} $ref] || [string match {ICG*} $ref]} continue
            set twin [string map {_ASAP7_75t_L _ASAP7_75t_SL} $ref]
            if {[get_lib_cells -quiet */$twin] eq ""} continue
            dict set candidates [sta::sta_to_db_inst $cell] [list $cell $ref $twin]
        }
    }
    set changed 0
    dict for {inst masters} $candidates {
        lassign $masters cell ref twin
        replace_cell $cell $twin
        if {[worst_hold] < $hold_floor} {
            replace_cell $cell $ref
            incr undone
            continue
        }
        incr swapped
        incr changed
    }
    puts [format "vt: round %d, %d cells swapped, worst setup %.1f ps" $round $changed [expr {[sta::worst_slack_cmd max] * 1e12}]]
    if {!$changed} break
}
puts "vt: $swapped cells swapped to super-low Vt, $undone swaps undone for hold"
report_worst_slack -max
report_worst_slack -min
report_tns

# the swaps keep every instance's place, pins and wires
check_placement -verbose
if {[wire_length] != $length_before} {
    error "vt: the wire length changed from $length_before to [wire_length]"
}
write_db $out/5_5_vt.odb
