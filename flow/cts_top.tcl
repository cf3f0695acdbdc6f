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

# the tree builder would put the SRAMs and tiles on one macro tree and balance the top's
# gated branches to the tiles' insertion delay, so the SRAM and tile clock pins are taken
# off before the register tree is built; the tiles get a branch of their own after it
set block [ord::get_db_block]
set tile_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_64x256"} {
        [$inst findITerm clk] disconnect
    } elseif {$master eq "vbs_tile"} {
        set iterm [$inst findITerm core_clk]
        lappend tile_pins $iterm
        $iterm disconnect
    }
}

# clock gates beside their registers
# a gate that placement left far from the registers it clocks puts a long unbalanced wire
# below the tree, so each gate moves to the centre of its registers before the tree is built
set gates_moved 0
set stage_gates {}
set east_stage [expr {[[$block getDieArea] xMax] - 100 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set count 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$gated getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {!$count} continue
    set x [expr {$sum_x / $count}]
    # a gate that placement put into the collector's output stage, against the east edge,
    # stays within 100 um of that edge (the output-stage rule counts the gates that
    # m_axis_tready reaches as registers)
    lassign [$inst getLocation] old_x old_y
    if {$old_x >= $east_stage - 2 * [$block getDbUnitsPerMicron]} {
        lappend stage_gates $inst
        if {$x < $east_stage} {
            set x $east_stage
        }
    }
    $inst setLocation $x [expr {$sum_y / $count}]
    incr gates_moved
}
puts "clock gates moved to their registers: $gates_moved"
detailed_placement

# gated and free branches balanced level by level, and buffers every 50 um along the
# tree's wires
# the builder's obstruction handling pushed the west branch buffer out of the TSV keep-out
# to its south-east corner, 110 um from the leaves it drives, which clocked 48 registers
# 90 ps late; the tree is built without it and its buffers are legalized out of the
# keep-out afterwards
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -balance_levels -no_obstruction_aware \
    -distance_between_buffers 50 \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# sinks far from their driving buffer, reported only
# the tree builder moves clock gates too: the output stage's gates go back east
foreach inst $stage_gates {
    lassign [$inst getLocation] x y
    if {$x < $east_stage} {
        $inst setLocation $east_stage $y
    }
}
puts "output-stage clock gates kept within 100 um of the east edge: [llength $stage_gates]"

set limit [expr {30 * [$block getDbUnitsPerMicron]}]
set far_sinks 0
foreach inst [$block getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$inst getLocation] x y
    lassign [[$driver getInst] getLocation] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) >= $limit} { incr far_sinks }
}
puts "clock sinks over 30 um from their driver: $far_sinks"

# tile branch: an H-tree of buffers over the eight tile pins, one buffer for each column,
# one for each pair of columns and a root in the middle, since the tree builder stops
# on this net's long wires (CTS-0065)
proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc clock_buffer {name x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    return $net
}
set pins {}
foreach iterm $tile_pins {
    lassign [centre [$iterm getBBox]] x y
    lappend pins [list $x $y $iterm]
}
set pins [lsort -real -index 0 $pins]
set middle_y 0
foreach pin $pins { set middle_y [expr {$middle_y + [lindex $pin 1] / 8.0}] }
set columns {}
foreach {a b} $pins {
    lappend columns [list [expr {([lindex $a 0] + [lindex $b 0]) / 2.0}] [list [lindex $a 2] [lindex $b 2]]]
}
set left_x [expr {([lindex $columns 0 0] + [lindex $columns 1 0]) / 2.0}]
set right_x [expr {([lindex $columns 2 0] + [lindex $columns 3 0]) / 2.0}]
# the trunk runs just south of the TSV keep-out where the tree's middle falls on it, since
# the keep-out blocks every layer and a trunk across it is routed around the square
proc trunk_y {middle_y} {
    set block [ord::get_db_block]
    set margin [expr {2 * [$block getDbUnitsPerMicron]}]
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        if {$middle_y > [$box yMin] - $margin && $middle_y < [$box yMax] + $margin} {
            return [expr {[$box yMin] - $margin}]
        }
    }
    return $middle_y
}
set trunk [trunk_y $middle_y]
set root_net [clock_buffer clkbuf_tiles_root [expr {($left_x + $right_x) / 2.0}] $trunk \
    [[$block findBTerm core_clk] getNet]]
set half_nets [list [clock_buffer clkbuf_tiles_left $left_x $trunk $root_net] \
    [clock_buffer clkbuf_tiles_right $right_x $trunk $root_net]]
# a leaf buffer at each tile pin keeps the long column wires off the pin's slew
foreach column $columns index {0 1 2 3} {
    set net [clock_buffer clkbuf_tiles_column_$index [lindex $column 0] $middle_y [lindex $half_nets [expr {$index / 2}]]]
    foreach iterm [lindex $column 1] {
        lassign [centre [$iterm getBBox]] x y
        set name clkbuf_tiles_leaf_[[$iterm getInst] getName]
        $iterm connect [clock_buffer $name $x $y $net]
    }
}
global_connect
detailed_placement
check_placement -verbose
write_db $out/4_0_tree.odb
