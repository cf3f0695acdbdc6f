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
# scan_en is constant in both modes, which would leave its 3,000 loads on the
# driving cell, so its case analysis is lifted while ports and nets are buffered
unset_case_analysis [get_ports scan_en]
buffer_ports
set_case_analysis 0 [get_ports scan_en]

# tile channels
# soft blockages keep logic out of the channels between neighbouring tiles, which hold
# only repeaters, taps and fill; repair can still put buffers there
set block [ord::get_db_block]
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vbs_tile"} {
        lappend tiles [$inst getBBox]
    }
}
set rows [dict create]
foreach box $tiles {
    dict lappend rows [$box yMin] $box
}
dict for {y boxes} $rows {
    set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes]
    foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
        set blockage [odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
        $blockage setSoft
    }
}

# global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_worst_slack -max -digits 1

# port buffers beside their pins, so that repair drives the long wires from the edge
set core [$block getCoreArea]
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set pin [$term getBBox]
    set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
}
write_db $out/3_1_place_gp.odb
