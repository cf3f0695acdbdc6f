# SRAM clock pins onto the register tree, then the top's registers delayed to the tiles' register arrival
# at SS, which is the only corner loaded here
source [file join [file dirname [info script]] libs.tcl]
source [file join [file dirname [info script]] macro_libs.tcl]
source [file join [file dirname [info script]] port_registers.tcl]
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

# a clock buffer beside each clock port whose net reaches a load further than
# PORT_BUFFER_REACH_UM from the pin. Left to the port's own driver, core_clk's net ran
# 158 um from the south edge to the tile and SRAM roots with a 278 ps slew there, and the
# placement estimate put it 28 ps later than the extracted route (release 1.8), which
# moved every core_clk group against the cfg_clk registers by as much: the clock report
# read cfg_clk +30.3 ps from the tiles where this stage had estimated +3.6 ps
set port_buffer_reach [expr {[info exists ::env(PORT_BUFFER_REACH_UM)] ? $::env(PORT_BUFFER_REACH_UM) : 20.0}]
proc root_net {clock} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $clock] getNet]
    set iterms [$port_net getITerms]
    if {[llength $iterms] == 1 && [[[lindex $iterms 0] getInst] getName] eq "clkbuf_port_$clock"} {
        return [[[[lindex $iterms 0] getInst] findITerm Y] getNet]
    }
    return $port_net
}
foreach clock {core_clk cfg_clk} {
    set port [$block findBTerm $clock]
    set port_net [$port getNet]
    set box [$port getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set reach 0
    foreach iterm [$port_net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        set reach [expr {max($reach, abs($x - $px) + abs($y - $py))}]
    }
    set reach_um [expr {$reach / double([$block getDbUnitsPerMicron])}]
    if {$reach_um <= $port_buffer_reach} {
        puts [format "%s port net reaches %.1f um: no port buffer" $clock $reach_um]
        continue
    }
    set loads [$port_net getITerms]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clkbuf_port_$clock]
    $inst setLocation [$box xMin] [expr {[[$block getCoreArea] yMin] + 4000}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block clkbuf_port_${clock}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $port_net
    [$inst findITerm Y] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    puts [format "%s port net reaches %.1f um: %d loads moved behind clkbuf_port_%s" $clock $reach_um [llength $loads] $clock]
}
global_connect
estimate_parasitics -placement

set target [expr {[mean_arrival [get_pins u_tile_*/core_clk]] + $tile_tree}]
puts [format "tile registers at %.1f ps (pins plus %.1f ps inside)" $target $tile_tree]

# a chain of buffers between the clock's root (the port buffer's output, or the port) and
# every load but the tile branch; the chain stands beside the port
proc delay_root {clock round count} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    set port [$block findBTerm $clock]
    set port_net [root_net $clock]
    set loads {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} continue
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
# root, aimed 15 ps after the tiles' registers on this stage's estimate. Aimed 5 ps ahead of
# them (release 1.6), the routed top clocked the SRAM pins 30.7 ps ahead of the tiles'
# registers at SS and 19.4 ps at FF, over the clock report's 30 ps bound at SS; 20 ps later
# on the estimate is one more delay buffer and puts them near 12 ps ahead at SS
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
    [root_net core_clk]]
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
set early [expr {$target + 15.0 - [mean_arrival [get_pins u_sram_*/clk]]}]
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

proc clock_sinks {clock} {
    set pins {}
    foreach pin [top_registers $clock] {
        if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend pins $pin
        }
    }
    return $pins
}
# the nets from a register's clock pin up its branch, leaf net first, ending at the clock
# gate's output or the last net below the port
proc branch_nets {iterm} {
    set nets {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        lappend nets $net
        if {![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
        if {[$net getBTerms] ne ""} break
    }
    return $nets
}
proc net_arrival {net} {
    set latest 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        # database names carry the timer's escapes
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    return $latest
}
proc port_offsets {clock names} {
    set mean [mean_arrival [clock_sinks $clock]]
    set offsets [dict create]
    foreach pin [clock_sinks $clock] {
        set cell [get_cells -of_objects $pin]
        if {[dict exists $names [get_full_name $cell]]} {
            dict set offsets [sta::sta_to_db_inst $cell] [expr {[get_property $pin arrival_max_rise] - $mean}]
        }
    }
    return [list $mean $offsets]
}
# clock gates onto their clock's mean arrival
# the tree builder balanced gated and free branches only coarsely (top_route_5: the 128
# u_ingest.low_q registers behind one gate 20 ps late, the 520 u_collector.queue_q
# registers 28 ps early), so each gate whose registers' mean lies more than GATE_ALIGN_PS
# from the clock's mean gets delay buffers ahead of its clock pin, or, when late, a
# buffer of its own beside it, tapped from an earlier net of the branch above it
proc gate_sinks {gate} {
    set pins {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK] && ![string match ICG* $master]} {
                lappend pins [sta::find_pin [$inst getName]/CLK]
            }
        }
    }
    return $pins
}
proc gate_clock {gate} {
    set pin [sta::find_pin [$gate getName]/CLK]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} { return "" }
    return [get_property [lindex $clocks 0] name]
}
# a tap further away, higher up or shared by more registers puts a long wire or a
# heavy load on the branch
set port_tap_reach [expr {40 * [$block getDbUnitsPerMicron]}]
set gate_align_ps [expr {[info exists ::env(GATE_ALIGN_PS)] ? $::env(GATE_ALIGN_PS) : 10.0}]
set gate_early_ps 16.0
set buffer_ps 18.0
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        lappend gates $inst
    }
}
set gate_index 0
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set means [dict create]
    foreach clock {core_clk cfg_clk} {
        dict set means $clock [mean_arrival [clock_sinks $clock]]
    }
    set changed 0
    foreach gate $gates {
        set clock [gate_clock $gate]
        if {$clock eq ""} continue
        set sinks [gate_sinks $gate]
        if {![llength $sinks]} continue
        set offset [expr {[mean_arrival $sinks] - [dict get $means $clock]}]
        if {abs($offset) <= $gate_align_ps} continue
        set clock_pin [$gate findITerm CLK]
        if {$offset < 0} {
            # one buffer a round, since a buffer ahead of a gate added 30 to 40 ps
            if {$offset > -$gate_early_ps} continue
            set count 1
            delay_pin $clock_pin $count clkbuf_gate_${gate_index}
            puts [format "round %d: gate %s (%d registers) %+.1f ps, %d buffers ahead of it" \
                      $round [$gate getName] [llength $sinks] $offset $count]
        } else {
            set gate_arrival [get_property [sta::find_pin [$gate getName]/CLK] arrival_max_rise]
            set tap ""
            lassign [$gate getLocation] x y
            foreach net [lrange [branch_nets $clock_pin] 1 2] {
                lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
                if {abs($x - $driver_x) + abs($y - $driver_y) > $port_tap_reach} break
                if {[net_arrival $net] + $buffer_ps <= $gate_arrival - $offset + $gate_align_ps / 2.0} {
                    set tap $net
                    break
                }
            }
            if {$tap eq ""} {
                puts [format "round %d: gate %s (%d registers) %+.1f ps, no earlier net above it within reach" \
                          $round [$gate getName] [llength $sinks] $offset]
                continue
            }
            $clock_pin disconnect
            set count [expr {1 + max(0, int(round(($gate_arrival - $offset - [net_arrival $tap] - $buffer_ps) / $buffer_ps)))}]
            set net $tap
            for {set k 0} {$k < $count} {incr k} {
                set net [clock_buffer clkbuf_gate_${gate_index}_$k $x $y $net]
            }
            $clock_pin connect $net
            puts [format "round %d: gate %s (%d registers) %+.1f ps, tapped from %s through %d buffers" \
                      $round [$gate getName] [llength $sinks] $offset [$tap getName] $count]
        }
        incr gate_index
        incr changed
    }
    global_connect
    if {!$changed} break
}

# port registers onto their clock's mean arrival
# sign-off counts the port budgets from the mean clock arrival of the top's registers and
# holds every register on a port path within 5% of the period of that mean; the gated
# branches left them spread over about 100 ps (top_route_5: u_settings.commit_last_q, the
# head of a scan chain, 61 ps late at SS). Each port register further than PORT_ALIGN_PS
# from the mean gets a clock buffer of its own beside it, tapped from the latest net of its
# own branch (never above its clock gate) whose sinks switch a buffer's delay before the
# mean, with delay buffers after it; the chains are then trimmed on the new estimate.
set port_align_ps [expr {[info exists ::env(PORT_ALIGN_PS)] ? $::env(PORT_ALIGN_PS) : 12.0}]
set buffer_ps 18.0
set port_taps_per_net 3
set port_taps [dict create]
set port_names [port_registers]
puts "port registers: [dict size $port_names]"
set chains [dict create]
set index 0
foreach clock {core_clk cfg_clk} {
    estimate_parasitics -placement
    lassign [port_offsets $clock $port_names] mean offsets
    dict for {inst offset} $offsets {
        if {abs($offset) <= $port_align_ps} continue
        set iterm [$inst findITerm CLK]
        set tap ""
        lassign [$inst getLocation] x y
        foreach net [lrange [branch_nets $iterm] 0 2] {
            lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $port_tap_reach} break
            set name [$net getName]
            set own [expr {$net eq [$iterm getNet]}]
            if {!$own && [dict exists $port_taps $name] && [dict get $port_taps $name] >= $port_taps_per_net} break
            if {[net_arrival $net] + $buffer_ps <= $mean + $port_align_ps / 2.0} {
                set tap $net
                if {!$own} { dict incr port_taps $name }
                break
            }
        }
        if {$tap eq ""} {
            puts [format "port register %s: %+.1f ps, no net of its branch early enough within reach" [$inst getName] $offset]
            continue
        }
        set count [expr {1 + max(0, int(round(($mean - [net_arrival $tap] - $buffer_ps) / $buffer_ps)))}]
        lassign [$inst getLocation] x y
        $iterm disconnect
        set net $tap
        set buffers {}
        for {set k 0} {$k < $count} {incr k} {
            set net [clock_buffer clkbuf_port_${index}_$k $x $y $net]
            lappend buffers [[$net getFirstOutput] getInst]
        }
        $iterm connect $net
        dict set chains $inst [list $clock $buffers]
        puts [format "port register %s: %+.1f ps, tapped from %s through %d buffers" \
                  [$inst getName] $offset [$tap getName] $count]
        incr index
    }
}
global_connect

# each chain trimmed or lengthened by one buffer a round on the new estimate
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set changed 0
    foreach clock {core_clk cfg_clk} {
        lassign [port_offsets $clock $port_names] mean offsets
        dict for {inst chain} $chains {
            lassign $chain chain_clock buffers
            if {$chain_clock ne $clock} continue
            set offset [dict get $offsets $inst]
            set iterm [$inst findITerm CLK]
            if {$offset > $buffer_ps / 2.0 && [llength $buffers] > 1} {
                set last [lindex $buffers end]
                set last_net [[$last findITerm Y] getNet]
                set previous [[$last findITerm A] getNet]
                $iterm disconnect
                odb::dbInst_destroy $last
                odb::dbNet_destroy $last_net
                $iterm connect $previous
                dict set chains $inst [list $clock [lrange $buffers 0 end-1]]
                incr changed
            } elseif {$offset < -$buffer_ps / 2.0} {
                lassign [$inst getLocation] x y
                set last [lindex $buffers end]
                $iterm disconnect
                set net [clock_buffer [$last getName]_[llength $buffers] $x $y [[$last findITerm Y] getNet]]
                $iterm connect $net
                dict set chains $inst [list $clock [concat $buffers [list [[$net getFirstOutput] getInst]]]]
                incr changed
            }
        }
    }
    global_connect
    puts "port register chains changed in round $round: $changed"
    if {!$changed} break
}
detailed_placement
estimate_parasitics -placement
foreach clock {core_clk cfg_clk} {
    lassign [port_offsets $clock $port_names] mean offsets
    set worst 0.0
    dict for {inst offset} $offsets {
        if {abs($offset) > abs($worst)} { set worst $offset }
        if {abs($offset) > $port_align_ps} {
            puts [format "port register %s: %+.1f ps after alignment" [$inst getName] $offset]
        }
    }
    puts [format "%s port registers: worst %+.1f ps from the mean" $clock $worst]
}

detailed_placement
estimate_parasitics -placement
foreach clock {core_clk cfg_clk} {
    puts [format "%s registers %+.1f ps from the target" $clock [expr {[mean_arrival [top_registers $clock]] - $target}]]
}
puts [format "srams %+.1f ps from the target" [expr {[mean_arrival [get_pins u_sram_*/clk]] - $target}]]
write_db $out/4_1_align.odb
