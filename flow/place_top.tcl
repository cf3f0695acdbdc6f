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
