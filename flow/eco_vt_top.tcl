# setup misses left by the ECO's route, closed by swapping cells to super-low Vt on the
# routed database; the flavours share their layout, so no wire changes
source [file join [file dirname [info script]] libs.tcl]
source [file join [file dirname [info script]] macro_libs.tcl]
source [file join [file dirname [info script]] port_registers.tcl]
set out $::env(OUT_DIR)
read_db $out/$::env(VT_INPUT).odb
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
# parasitics before constraints, as at sign-off, so that the budgets' reference registers
# are chosen on the extracted clock arrivals
foreach corner $corners {
    read_spef -corner $corner $out/5_5_vt_in.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# hold at the fast corner may not get worse than this, nor fall below zero
proc worst_hold {} {
    return [sta::worst_slack_cmd min]
}
set hold_floor [expr {min(0.0, [worst_hold])}]
set margin [expr {$::env(VT_SETUP_MARGIN_PS) * 1.0}]

# port registers that the route left late against the mean of their clock's port registers,
# which sign-off holds to 5% of the period: the clock buffers ahead of each, leaf first, are
# swapped to super-low Vt; a swap stays only if the register's offset falls, the clock's worst
# offset does not grow and hold keeps its floor. The setup swaps below then see the new clock arrivals.
proc port_clock_pins {clock names} {
    set pins [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set ref [get_property $cell ref_name]
        # the tiles and SRAMs are macros, and a clock gate's clock pin is no register's
        if {$ref eq "vbs_tile" || [string match fakeram* $ref] || [string match ICG* $ref]} continue
        set name [get_full_name $cell]
        if {[dict exists $names $name]} {
            dict set pins $name $pin
        }
    }
    if {[dict size $pins] == 0} {
        error "vt: no port register on $clock"
    }
    return $pins
}
proc port_clock_offsets {pins} {
    set arrivals [dict create]
    dict for {name pin} $pins {
        dict set arrivals $name [get_property $pin arrival_max_rise]
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set offsets [dict create]
    dict for {name arrival} $arrivals {
        dict set offsets $name [expr {$arrival - $mean}]
    }
    return $offsets
}
proc worst_offset {offsets} {
    set worst 0.0
    foreach offset [dict values $offsets] {
        if {abs($offset) > abs($worst)} {
            set worst $offset
        }
    }
    return $worst
}
# the buffers that drive a register's clock pin, leaf first, up to the clock gate or the port
proc clock_buffers {pin} {
    set buffers {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL" && [llength $buffers] < 4} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        lappend buffers $inst
        set net [[$inst findITerm A] getNet]
    }
    return $buffers
}
set port_names [port_registers]
set trim_ps [expr {$::env(PORT_TRIM_PS) * 1.0}]
set trimmed 0
foreach clock {core_clk cfg_clk} {
    set pins [port_clock_pins $clock $port_names]
    set offsets [port_clock_offsets $pins]
    puts [format "vt: %s, %d port registers, worst %+.1f ps from their mean" $clock [dict size $offsets] [worst_offset $offsets]]
    dict for {name offset} $offsets {
        if {$offset <= $trim_ps} continue
        foreach inst [clock_buffers [dict get $pins $name]] {
            set offset [dict get [port_clock_offsets $pins] $name]
            if {$offset <= $trim_ps} break
            set ref [[$inst getMaster] getName]
            if {![string match *_ASAP7_75t_L $ref]} continue
            set twin [string map {_ASAP7_75t_L _ASAP7_75t_SL} $ref]
            if {[get_lib_cells -quiet */$twin] eq ""} continue
            # database names carry the timer's escapes
            set cell [sta::find_instance [$inst getName]]
            set worst_before [expr {abs([worst_offset [port_clock_offsets $pins]])}]
            replace_cell $cell $twin
            set after [port_clock_offsets $pins]
            set worst_after [expr {abs([worst_offset $after])}]
            if {[dict get $after $name] >= $offset || $worst_after > $worst_before + 0.05 || [worst_hold] < $hold_floor} {
                replace_cell $cell $ref
                puts [format "vt: %s ahead of %s kept, worst offset %.1f to %.1f ps, hold %.1f ps" \
                          [$inst getName] $name $worst_before $worst_after [expr {[worst_hold] * 1e12}]]
                continue
            }
            incr trimmed
            puts [format "vt: %s ahead of %s to super-low Vt, worst offset %.1f to %.1f ps" \
                      [$inst getName] $name $worst_before $worst_after]
        }
    }
    puts [format "vt: %s port registers after trimming: worst %+.1f ps from their mean" $clock \
              [worst_offset [port_clock_offsets $pins]]]
}
puts "vt: $trimmed clock buffers swapped for port registers"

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
