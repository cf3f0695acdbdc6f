# setup and hold repair against the built and aligned trees, at SS and FF
source [file join [file dirname [info script]] libs.tcl]
source [file join [file dirname [info script]] macro_libs.tcl]
set out $::env(OUT_DIR)
read_db $out/4_1_align.odb
source $platform/setRC.tcl
# clock wires estimated as in the alignment
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use $barred_cells
set_dont_use *_ASAP7_75t_SL

# port budgets follow the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# slew with a margin, since detailed routing lengthens the long scan and result wires
# beyond the global-route estimate that the later repair sees
set_max_transition 320 [current_design]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 25 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]

# setup in the functional mode
unset_dont_use *_ASAP7_75t_SL
set_dont_use $barred_cells
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN_PS)

# hold with scan_en free, so that the shift paths between tiles are repaired too; hold
# buffers stay off paths with less setup slack than the margin, since the ECO stage found
# four of them on the s_axil read-address path, which then missed setup by 18 ps
unset_case_analysis [get_ports scan_en]
hold_cells_begin
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(HOLD_SETUP_MARGIN_PS) -max_buffer_percent 20
hold_cells_end
set_case_analysis 0 [get_ports scan_en]
set_dont_use *_ASAP7_75t_SL
detailed_placement
# No optimize_mirroring here: on release 1.5's aligned database, four runs of this stage
# at 8 threads wrote the same database up to this point, and the mirroring then flipped
# 10,218 to 10,221 cells (10,219 in two runs at one thread, still with two different
# databases), so that the global route after it read -51.2 ps of setup in one build and
# +13.6 ps in another. It gained 0.5% of wire length.
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $out/4_cts.odb
