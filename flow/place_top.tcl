source flow/libs.tcl
set_thread_count $::env(THREADS)
set out $::env(OUT_DIR)

# macros at the same corner
read_liberty $::env(SRAM_LIB)
read_liberty $::env(TILE_LIB)
read_db $out/2_3_pdn.odb
read_constraints $::env(SDC_FILE)

# every endpoint constrained
# the raw resets carry only a set_max_delay, which check_setup does not count, so their
# ports and the first synchronizer stages are the only names that it may list
sta::redirect_string_begin
check_setup -verbose
set unchecked {}
foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]
        && ![regexp {^(core_rst_n|cfg_rst_n|u_\w+_reset_sync\.meta_q_reg/D)$} $name]} {
        lappend unchecked $name
    }
}
if {[llength $unchecked]} {
    error "check_setup: untimed [join $unchecked {, }]"
}

# wire models
# clock nets are estimated on M5, whose resistance is a third of the platform's clock figure
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# port buffers
buffer_ports

# global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_worst_slack -max -digits 1
write_db $out/3_1_place_gp.odb

# electrical repair
repair_design
estimate_parasitics -placement
report_worst_slack -max -digits 1
write_db $out/3_2_repair.odb

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $out/3_3_place.odb

# setup at SS with the functional constraints
estimate_parasitics -placement
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {input_pin slew cap fanout} -digits 1 > $out/place_paths.rpt
report_checks -path_delay max -through [get_pins u_tile_*/fd_data*] -format full_clock_expanded \
    -fields {input_pin slew cap fanout} -digits 1 > $out/place_feeder.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/place_drv.rpt
report_design_area
