# global route with repair on the routed estimates, and antenna repair
source [file join [file dirname [info script]] libs.tcl]
if {[info exists ::env(SRAM_LIB)]} {
    source [file join [file dirname [info script]] macro_libs.tcl]
}
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports
read_db $out/4_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set min_layer $::env(MIN_ROUTING_LAYER)
set max_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $::env(LAYER_ADJUSTMENT)
if {[info exists ::env(LAYER_ADJUSTMENTS)]} {
    foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# a top whose overflow stays in single tracks at the keep-out's corners is passed on
# to the detailed router, which has the whole track grid
set congestion_args {}
if {[info exists ::env(ALLOW_CONGESTION)] && $::env(ALLOW_CONGESTION)} {
    set congestion_args -allow_congestion
}
pin_access
global_route -congestion_iterations $::env(CONGESTION_ITERATIONS) {*}$congestion_args \
    -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on the global routes; low Vt for electrical repair, super-low Vt free for setup
set_dont_use $barred_cells
set_dont_use *_ASAP7_75t_SL
# a margin on slew and capacitance, where set, leaves room for detours of the detailed route
set margin_args {}
if {[info exists ::env(GRT_SLEW_MARGIN)]} {
    set margin_args [list -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_SLEW_MARGIN)]
}
repair_design {*}$margin_args
unset_dont_use *_ASAP7_75t_SL
set_dont_use $barred_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$congestion_args -congestion_report_file $reports/5_1_congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN_PS)
if {[info exists ::env(SRAM_LIB)]} {
    # at the top the functional constraints hold scan_en, which hold repair lifts
    unset_case_analysis [get_ports scan_en]
}
# where set, hold buffers stay off paths with less setup slack than the margin
set hold_args {}
if {[info exists ::env(HOLD_SETUP_MARGIN_PS)]} {
    set hold_args [list -setup_margin $::env(HOLD_SETUP_MARGIN_PS)]
}
if {![info exists ::env(GRT_HOLD_REPAIR)] || $::env(GRT_HOLD_REPAIR)} {
    hold_cells_begin
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) {*}$hold_args -max_buffer_percent 20
    hold_cells_end
}
if {[info exists ::env(SRAM_LIB)]} {
    set_case_analysis 0 [get_ports scan_en]
}
set_dont_use *_ASAP7_75t_SL
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$congestion_args -congestion_report_file $reports/5_1_congestion_repair_timing.rpt

repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $reports/5_1_antennas.rpt

# an incremental route that ends with congestion keeps no routes, so such a block is routed again
if {[llength $congestion_args]} {
    global_route -congestion_iterations $::env(CONGESTION_ITERATIONS) {*}$congestion_args \
        -congestion_report_file $reports/5_1_congestion_final.rpt -verbose
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_guides $out/5_1_route.guide
write_db $out/5_1_grt.odb
