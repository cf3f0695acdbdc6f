# SRAM clock pins onto the register tree, then the top's registers delayed to the tiles' register arrival
# at SS, which is the only corner loaded here
source [file join [file dirname [info script]] libs.tcl]
source [file join [file dirname [info script]] macro_libs.tcl]
set out $::env(OUT_DIR)
read_db $out/4_0_tree.odb
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use $barred_cells
set_dont_use *_ASAP7_75t_SL
set block [ord::get_db_block]

# the SRAM clock pins, left off the tree
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        set iterm [$inst findITerm clk]
        if {[$iterm getNet] ne "NULL"} {
            error "[$inst getName] clock pin is still connected"
        }
        lappend sram_pins $iterm
    }
}

# latency alignment: the late arrival of the top's registers and SRAM pins is brought to the
# tiles' late pin arrival plus the tile view's maximum clock tree path, as the clock report
# judges them
# clock wires are estimated on M5 here: the tree stage's M5 estimate put the registers and
# SRAMs within 5 ps of the offsets from the tiles that the extracted top showed, where M7
# read the registers 27 ps early and the SRAMs 32 ps early
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc tree_path {lib kind} {
    set text [read [open $lib]]
    set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.eE+-]+)"\)}
    if {![regexp [string map [list KIND $kind] $pattern] $text -> value]} {
        error "no $kind clock tree path in $lib"
    }
    return $value
}
set tile_lib $::env(TILE_LIB)
set tile_tree [tree_path $tile_lib max]

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# register clock pins of one clock at the top, tiles and SRAMs aside
proc top_registers {clock} {
    set pins {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {$cell ne "vbs_tile" && ![string match fakeram* $cell]} {
            lappend pins $pin
        }
    }
    return $pins
}

set target [expr {[mean_arrival [get_pins u_tile_*/core_clk]] + $tile_tree}]
puts [format "tile registers at %.1f ps (pins plus %.1f ps inside)" $target $tile_tree]

# a chain of buffers between the clock port and every load but the tile branch
proc delay_root {clock round count} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    set port [$block findBTerm $clock]
    set port_net [$port getNet]
    set loads {}
    foreach iterm [$port_net getITerms] {
        if {![string match clkbuf_tiles_* [[$iterm getInst] getName]]} {
            lappend loads $iterm
        }
    }
    set box [$port getBBox]
    set x [$box xMin]
    set y [expr {[[$block getCoreArea] yMin] + 4000}]
    set net $port_net
    for {set index 0} {$index < $count} {incr index} {
        set name "clkbuf_align_${clock}_${round}_$index"
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set next [odb::dbNet_create $block "${name}_net"]
        $next setSigType CLOCK
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $next
        set net $next
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    global_connect
}

# a chain of buffers ahead of one input pin, placed beside it
proc delay_pin {iterm count name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    lassign [[$iterm getInst] getLocation] x y
    set net [$iterm getNet]
    $iterm disconnect
    for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master "${name}_$index"]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set next [odb::dbNet_create $block "${name}_${index}_net"]
        $next setSigType CLOCK
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $next
        set net $next
    }
    $iterm connect $net
    global_connect
}

# the later of the two core_clk groups sets the target: a tile branch that arrives early
# gets its delay ahead of its root, registers that arrive early get it at the clock port
set offset [expr {[mean_arrival [top_registers core_clk]] - $target}]
set count [expr {int(round($offset / 18.0))}]
if {$count > 0} {
    delay_pin [[$block findInst clkbuf_tiles_root] findITerm A] $count clkbuf_tiles_delay
    estimate_parasitics -placement
    set target [expr {[mean_arrival [get_pins u_tile_*/core_clk]] + $tile_tree}]
    puts [format "tile branch delayed by %d buffers: tile registers at %.1f ps" $count $target]
}
foreach clock {core_clk cfg_clk} {
    for {set round 0} {$round < 4} {incr round} {
        estimate_parasitics -placement
        set registers [top_registers $clock]
        set offset [expr {$target - [mean_arrival $registers]}]
        puts [format "%s registers %.1f ps before the target" $clock $offset]
        set count [expr {int(round($offset / 18.0))}]
        if {$count < 1} break
        delay_root $clock $round $count
    }
}
# SRAM branch: an H-tree over the sixteen SRAM clock pins with a delay of its own at its
# root, aimed 5 ps ahead of the tiles' registers, which after legalizing and repair clocked
# them 15 to 20 ps further ahead; their inputs then need little hold repair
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
foreach iterm $sram_pins {
    lassign [centre [$iterm getBBox]] x y
    lappend pins [list $x $y $iterm]
}
set pins [lsort -real -index 0 $pins]
set middle_y 0.0
foreach pin $pins { set middle_y [expr {$middle_y + [lindex $pin 1] / double([llength $pins])}] }
set columns {}
foreach {a b c d} $pins {
    set group [list $a $b $c $d]
    set x 0.0
    foreach pin $group { set x [expr {$x + [lindex $pin 0] / 4.0}] }
    lappend columns [list $x $group]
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
set sram_root [clock_buffer clkbuf_srams_root [expr {($left_x + $right_x) / 2.0}] $trunk \
    [[$block findBTerm core_clk] getNet]]
set half_nets [list [clock_buffer clkbuf_srams_left $left_x $trunk $sram_root] \
    [clock_buffer clkbuf_srams_right $right_x $trunk $sram_root]]
foreach column $columns index {0 1 2 3} {
    set net [clock_buffer clkbuf_srams_column_$index [lindex $column 0] $middle_y [lindex $half_nets [expr {$index / 2}]]]
    foreach pin [lindex $column 1] {
        lassign $pin x y iterm
        [lindex $pin 2] connect [clock_buffer clkbuf_srams_leaf_[string map {. _} [[$iterm getInst] getName]] $x $y $net]
    }
}
global_connect
estimate_parasitics -placement
set early [expr {$target - 5.0 - [mean_arrival [get_pins u_sram_*/clk]]}]
set count [expr {int(round($early / 18.0))}]
if {$count > 0} {
    delay_pin [[$block findInst clkbuf_srams_root] findITerm A] $count clkbuf_srams_delay
}
puts [format "sram branch delayed by %d buffers" [expr {max($count, 0)}]]

# the clock ports' own nets reach only the first chain buffer beside the pin, and with the
# tree's double spacing they cannot leave pins that sit one track from their neighbours
foreach clock {core_clk cfg_clk} {
    [[$block findBTerm $clock] getNet] setNonDefaultRule NULL
}

detailed_placement
estimate_parasitics -placement
foreach clock {core_clk cfg_clk} {
    puts [format "%s registers %+.1f ps from the target" $clock [expr {[mean_arrival [top_registers $clock]] - $target}]]
}
puts [format "srams %+.1f ps from the target" [expr {[mean_arrival [get_pins u_sram_*/clk]] - $target}]]
write_db $out/4_1_align.odb
