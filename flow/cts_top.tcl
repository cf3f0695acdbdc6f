# top clock trees: tiles on the macro tree, SRAM clock pins on the register tree
source [file join [file dirname [info script]] libs.tcl]
source [file join [file dirname [info script]] macro_libs.tcl]
set out $::env(OUT_DIR)
read_db $out/3_3_place.odb
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use $barred_cells
set_dont_use *_ASAP7_75t_SL

# the tree builder would put the SRAMs on the tiles' macro tree and clock them
# about 150 ps early, so their clock pins are taken off before the tree is built
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        set iterm [$inst findITerm clk]
        lappend sram_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}

repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
write_db $out/4_0_tree.odb

# clock source of a net: the port reached back through buffers and inverters, or empty
proc clock_source {net} {
    for {set depth 0} {$depth < 1000} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getInst] getMaster]
        if {![regexp {^(BUF|INV|HB)} [$master getName]]} { return "" }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# each SRAM clock pin joins the nearest leaf of the core_clk register tree
set leaves {}
set seen [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
    }
    if {$driver eq ""} continue
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    if {[clock_source $net] ne "core_clk"} continue
    lappend leaves [list $net [$driver getInst]]
}
if {![llength $leaves]} {
    error "no leaf of the core_clk register tree found"
}
foreach entry $sram_pins {
    lassign $entry iterm old_net
    set pin [$iterm getBBox]
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
        lassign $leaf net inst
        set box [$inst getBBox]
        set distance [expr {abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm connect $best
    puts [format "sram clock %s on %s, %.1f um from its driver" [[$iterm getInst] getName] [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# port budgets follow the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_db $out/4_1_cts.odb

# setup in the functional mode
unset_dont_use *_ASAP7_75t_SL
set_dont_use $barred_cells
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_MARGIN_PS)

# hold with scan_en free, so that the shift paths between tiles are repaired too
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 20
set_case_analysis 0 [get_ports scan_en]
set_dont_use *_ASAP7_75t_SL
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $out/4_cts.odb
