# clock tree, then setup and hold repair against the built tree, at SS and FF
source [file join [file dirname [info script]] libs.tcl]
set out $::env(OUT_DIR)
read_db $out/3_place.odb
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl
# clock wires are estimated on M5, which the router gives them
set_wire_rc -clock -layer M5

set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use $barred_cells
set_dont_use *_ASAP7_75t_SL

# the tree in low Vt, strong buffers at the root
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# port budgets follow the built tree: the constraints are read again
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# setup with the super-low Vt logic cells free, then hold with a margin for flat timing
unset_dont_use *_ASAP7_75t_SL
set_dont_use $barred_cells
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN_PS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 20
set_dont_use *_ASAP7_75t_SL
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $out/4_cts.odb
