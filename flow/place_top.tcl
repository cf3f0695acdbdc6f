source flow/libs.tcl
set_thread_count $::env(THREADS)
set out $::env(OUT_DIR)

# macros at the same corner
read_liberty $::env(SRAM_LIB)
read_liberty $::env(TILE_LIB)
read_db $out/3_2_place_scan.odb
read_constraints $::env(SDC_FILE)

# wire models
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
estimate_parasitics -placement

# one tie cell beside each constant load, since synthesis shares one across the die
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
    repair_tie_fanout -separation 1 $tie
    estimate_parasitics -placement
}

# electrical repair
# the tile's Liberty gives its pins no slew limit, so the kit's 320 ps is set on the whole
# design to have the wires into the tiles (scan links and settings buses) buffered too
# margins keep the slews within their limits once the cells are legalized
set_max_transition 320 [current_design]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -max -digits 1

# logic out of the tile channels
# the soft blockages keep global placement out, but repair and the pull of the south-edge
# pins still leave gates there; each moves 6 um into the band beyond its channel before
# legalizing, since the band's edge rows are full
set block [ord::get_db_block]
set die [$block getDieArea]
set step [expr {6 * [$block getDbUnitsPerMicron]}]
set evicted 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    set south [expr {[$box yMin] < [$die yCenter]}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ni {CORE CORE_TIELOW CORE_TIEHIGH}
            || [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax] || [$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} continue
        set y [expr {$south ? [$box yMax] + $step : [$box yMin] - $step - [$master getHeight]}]
        $inst setLocation [$cell xMin] $y
        incr evicted
    }
}
puts "logic cells moved out of the tile channels: $evicted"

# collector output stage against the east edge
# the collector's own logic holds its output stage about 120 um from the edge, outside
# the east quarter, so the register behind each m_axis output and every register that
# m_axis_tready reaches move to 100 um from the edge at their own height
proc port_register {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return {} }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} { return [list $inst] }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}
proc cone_registers {net} {
    set registers {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[$master isSequential]} {
                lappend registers $inst
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    return [lsort -unique $registers]
}
set east_limit [expr {[$die xMax] - 100 * [$block getDbUnitsPerMicron]}]
set stage {}
foreach bterm [$block getBTerms] {
    if {![string match m_axis_* [$bterm getName]]} continue
    if {[$bterm getIoType] eq "OUTPUT"} {
        lappend stage {*}[port_register [$bterm getNet]]
    } else {
        lappend stage {*}[cone_registers [$bterm getNet]]
    }
}
set moved 0
foreach inst [lsort -unique $stage] {
    set cell [$inst getBBox]
    if {[$cell xMin] >= $east_limit} continue
    $inst setLocation $east_limit [$cell yMin]
    incr moved
}
puts "collector output stage registers moved east: $moved of [llength [lsort -unique $stage]]"

# register file's port registers south of the upper SRAM row
# timing-driven placement once pulled a third of the read data registers up to 196 um into
# tile 1's pair channel, beyond the upper row's south edge at 175.3 um, where their cfg_clk
# leaf broke the clock slew limit. The register behind each s_axil output and every register
# that an s_axil input reaches, where it lies north of that edge less 5 um, moves into the
# gap of the lower SRAM row above the AXI4-Lite pins. Moving the whole register file there
# instead (82 of 171 cells) displaced the ingest's input logic and cost 33 ps of setup.
set axil_x {}
foreach bterm [$block getBTerms] {
    if {[string match s_axil_* [$bterm getName]]} {
        lappend axil_x [[$bterm getBBox] xCenter]
    }
}
set pins_x [expr {([tcl::mathfunc::min {*}$axil_x] + [tcl::mathfunc::max {*}$axil_x]) / 2}]
set gap [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [[$inst getMaster] getName]
    if {$master eq "vbs_tile" && [$box yMax] < [$die yCenter]} {
        lset gap 1 [expr {max([lindex $gap 1], [$box yMax])}]
    } elseif {$master eq "fakeram7_64x256" && [$box yMin] > [$die yCenter]} {
        lset gap 3 [expr {min([lindex $gap 3], [$box yMin])}]
    } elseif {$master eq "fakeram7_64x256" && [$box xMax] <= $pins_x} {
        lset gap 0 [expr {max([lindex $gap 0], [$box xMax])}]
    } elseif {$master eq "fakeram7_64x256" && [$box xMin] >= $pins_x} {
        lset gap 2 [expr {min([lindex $gap 2], [$box xMin])}]
    }
}
lassign $gap x0 y0 x1 y1
set margin [expr {5 * [$block getDbUnitsPerMicron]}]
set stage {}
foreach bterm [$block getBTerms] {
    if {![string match s_axil_* [$bterm getName]]} continue
    if {[$bterm getIoType] eq "OUTPUT"} {
        lappend stage {*}[port_register [$bterm getNet]]
    } else {
        lappend stage {*}[cone_registers [$bterm getNet]]
    }
}
set stage [lsort -unique $stage]
set moved 0
foreach inst $stage {
    set cell [$inst getBBox]
    if {[$cell yMax] <= $y1 - $margin} continue
    set x [expr {min(max([$cell xMin], $x0 + $margin), $x1 - $margin - [$cell getDX])}]
    set y [expr {min(max([$cell yMin], $y0 + $margin), $y1 - $margin - [$cell getDY])}]
    $inst setLocation $x $y
    incr moved
}
if {![llength $stage]} {
    error "place: no register file port registers found"
}
puts "register file port registers moved into [lmap v $gap {expr {$v / 1000.0}}]: $moved of [llength $stage]"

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
