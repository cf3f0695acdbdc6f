# hold and slew ECO on the routed top, on its extracted parasitics; the new cells are placed
# among the fixed ones and the top is routed again from its global routes
source [file join [file dirname [info script]] libs.tcl]
source [file join [file dirname [info script]] macro_libs.tcl]
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports
read_db $out/5_3_fill.odb
set block [ord::get_db_block]

# parasitics of the routed database, one rule set for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_4_eco_in.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $out/5_4_eco_in.spef
}
source $platform/setRC.tcl
set min_layer $::env(MIN_ROUTING_LAYER)
set max_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
report_worst_slack -max
report_worst_slack -min

# fill and decap leave room for the new cells
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
foreach inst [$block getInsts] {
    if {[string match DECAP* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}

# repair in low Vt, with scan_en free so that the shift paths are repaired too
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}
set_max_transition 320 [current_design]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 20} message]} {
    puts "eco: hold repair stopped: $message"
}
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min

# only new and resized cells move
set locked {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        incr changed
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "eco: $changed new or resized cells"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# every signal wire is routed again from new global routes, since the router's incremental
# mode on this database rerouted every net against the old wires
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set_global_routing_layer_adjustment $min_layer-$max_layer $::env(LAYER_ADJUSTMENT)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations $::env(CONGESTION_ITERATIONS) -allow_congestion \
    -congestion_report_file $reports/5_4_congestion.rpt -verbose
repair_antennas -iterations 5 -ratio_margin 20
set route_args [list -output_drc $reports/5_4_route_drc.rpt -or_seed 42 -verbose 1 -drc_report_iter_step 5 \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITER)]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}
if {![design_is_routed]} {
    error "unrouted nets remain"
}

# fill again
set fillers {}
foreach vt {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
check_placement -verbose
global_connect
write_db $out/5_4_eco.odb
