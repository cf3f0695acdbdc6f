# hold and slew ECO on the routed top, on its extracted parasitics; the new cells are placed
# among the fixed ones; the nets whose pins changed or moved lose their wires and get new
# guides, and every other net keeps its wires
source [file join [file dirname [info script]] libs.tcl]
source [file join [file dirname [info script]] macro_libs.tcl]
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports
read_db $out/5_3_fill.odb
set block [ord::get_db_block]

# Parasitics of the routed database, one rule set for both corners, in a session of their own:
# extract_parasitics rewrites the wires' encoding in the database, and the database that this
# stage wrote after it in the same session had lost the routed wires' patches (cfg_clk's wire
# went from 31 to 5 entries); with the clock wires kept through the ECO's route, release 1.6
# then failed sign-off's routing check on 1,976 minimum-area and corner-spacing markers on
# clock nets.
if {$::env(ECO_STEP) eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/5_4_eco_in.spef
    exit
}
# the parasitics come before the constraints, as at sign-off: the input and output budgets
# count from the register nearest the mean clock arrival, chosen as the constraints are read;
# read before the parasitics, the choice at SS on release 1.2 was a register clocked 8.5 ps
# later than the one chosen with them, and an input path repaired to 10 ps of hold missed
# by 0.7 ps at sign-off
foreach corner $corners {
    read_spef -corner $corner $out/5_4_eco_in.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set min_layer $::env(MIN_ROUTING_LAYER)
set max_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
# nets that the repairs change are estimated from placement; without this they kept their
# extracted load, and a register output that a slew buffer had relieved from 26.5 to 2.1 fF
# was still timed at its old delay, so the hold repair missed the SRAM address inputs
est::set_parasitics_src placement
report_worst_slack -max
report_worst_slack -min

# fill and decap leave room for the new cells
set before [dict create]
set origin [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    dict set origin [$inst getName] [$inst getOrigin]
}
set net_terms [dict create]
set clock_wires [dict create]
foreach net [$block getNets] {
    dict set net_terms [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        dict set clock_wires [$net getName] [list [[$net getWire] count] [[$net getWire] length]]
    }
}
set_global_routing_layer_adjustment $min_layer-$max_layer $::env(LAYER_ADJUSTMENT)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
read_guides $out/5_1_route.guide
global_route -start_incremental
remove_fillers
foreach inst [$block getInsts] {
    if {[string match DECAP* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}

# repair in low Vt, with scan_en free so that the shift paths are repaired too
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}
set_max_transition 320 [current_design]
unset_case_analysis [get_ports scan_en]
# Upsizing does not cure a wire's own delay. On release 1.3 three repeater nets of the
# band ran from x 200 to x 60 um at y 194 um around the keep-out, routed 255 to 262 um
# for 140 um between their pins, and their loads read up to 410 ps at SS, 398 ps at FF.
# Each routed signal net whose wire is over 150 um and over 1.5 times the half perimeter
# of its pins gets a buffer halfway between its driver and its loads, before
# repair_design: that judges nets by their placement, and on release 1.3's database it put
# a buffer beside the driver of such a net, whose new net then escaped a split that read
# the upsizing list after it. Legalizing moves a buffer that falls in a blockage to the
# nearest free row.
# Straight long nets are split too where their wire alone gives a slow edge. Every net is
# routed again after this stage, and its neighbours on the new route set its coupling: on
# release 1.3's database with this stage (top_eco_13), 3,518 nets of 80 um and more kept
# their length and driver, 25 of them came out with a load slew 1.5 to 1.73 times the one
# read here, and net11271 (BUFx2, 134 um, 105 um of it on M2 beside two other repeater
# nets) went from 217 to 374 ps; with a BUFx12f it would still have read 270 ps. The
# wire's own share of a load's slew, sqrt(load^2 - driver^2), is 163 ps on that net; a
# net routed over 100 um whose wire share is over 150 ps gets the buffer halfway, so
# that twice its coupling still leaves it under the limit.
# Only nets of one driver and one load are split. With every net of three or more pins
# taken as well (top_eco_14: 388 nets, 285 of them with two to 67 loads), the midpoint
# between a driver and its loads' centre fell beside drivers whose loads lay on both
# sides, the new nets were routed on M2 and M3 where the old ones had run on M6 and M7,
# and eight loads read 324 to 418 ps after the route.
# routed length of a wire in database units, from its paths' points (a branch's first
# segment from its junction is left out, so the length is at most the true one)
proc wire_length {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set last {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                        $odb::dbWireDecoder_VWIRE]} {
            set last {}
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $last]} {
                set length [expr {$length + abs([lindex $point 0] - [lindex $last 0]) + \
                                      abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        }
    }
    return $length
}
# the timer's pin of a database pin
proc timer_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        set pin [sta::find_pin [string map {[ \\[ ] \\]} $name]]
    }
    if {$pin eq "NULL" || $pin eq ""} {
        error "eco: pin $name is not found by the timer"
    }
    return $pin
}
# slew at SS of a database pin, on the extracted parasitics
proc pin_slew {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [timer_pin $iterm]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        error "eco: pin $name has no slew"
    }
    return $slew
}
set split 0
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    if {[llength [$net getBTerms]]} continue
    set drivers_of_net {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { lappend drivers_of_net $pin }
    }
    if {[llength $drivers_of_net] != 1 || [llength [$net getITerms]] != 2} continue
    set iterm [lindex $drivers_of_net 0]
    set inst [$iterm getInst]
    foreach _ {once} {
        set xs {}
        set ys {}
        set loads {}
        foreach pin [$net getITerms] {
            lassign [$pin getAvgXY] ok x y
            if {!$ok} {
                set box [[$pin getInst] getBBox]
                set x [$box xCenter]
                set y [$box yCenter]
            }
            lappend xs $x
            lappend ys $y
            if {$pin ne $iterm} { lappend loads $x $y }
        }
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                         [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        if {$span < 50} continue
        set length [expr {[wire_length [$net getWire]] / double($dbu)}]
        set detoured [expr {$length > 150 && $length > 1.5 * $span}]
        set wire_slew 0
        if {!$detoured && $length > 100} {
            set driver_slew [pin_slew $iterm]
            foreach pin [$net getITerms] {
                if {$pin eq $iterm} continue
                set load_slew [pin_slew $pin]
                if {$load_slew > $driver_slew} {
                    set wire_slew [expr {max($wire_slew, sqrt($load_slew ** 2 - $driver_slew ** 2))}]
                }
            }
        }
        if {!$detoured && $wire_slew <= 150} continue
        lassign [$iterm getAvgXY] ok dx dy
        if {!$ok} {
            set dx [[$inst getBBox] xCenter]
            set dy [[$inst getBBox] yCenter]
        }
        set lx 0
        set ly 0
        foreach {x y} $loads {
            set lx [expr {$lx + $x}]
            set ly [expr {$ly + $y}]
        }
        set count [expr {[llength $loads] / 2}]
        set mx [expr {($dx + $lx / $count) / 2.0 / $dbu}]
        set my [expr {($dy + $ly / $count) / 2.0 / $dbu}]
        set inserted [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [$net getName] \
                          -location [list $mx $my] -buffer_name eco_split_$split]
        set buffer [expr {$inserted eq "" ? "NULL" : [sta::sta_to_db_inst $inserted]}]
        if {$buffer eq "NULL"} {
            error "eco: the buffer for [$net getName] was not inserted"
        }
        lassign [$buffer getLocation] bx by
        puts [format "eco: %s routed %.1f um for %.1f um between its pins, wire slew %.1f ps, buffer at (%.1f, %.1f) um" \
                  [$net getName] $length $span $wire_slew [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}]]
        incr split
    }
}
puts "eco: $split detoured or slow long nets split by a buffer"

# A net of several loads keeps its shape, but its far loads that read over 250 ps here get a
# buffer halfway to them, driving those loads alone (loads within 30 um of each other share
# one). On release 1.6 net12945 ran 140 um from a BUFx16f at (201, 201) um to place9416 at
# (60, 201) um, with a hold buffer beside the driver as its second load; the two-pin rule
# above passed it over, its far load read 452 ps here and 389 ps at sign-off, over the
# 320 ps limit. Every other load of several-load nets on release 1.6 that was over 50 um
# from its driver stayed under the limit through the ECO's route; taking the two-pin rule's
# wire share of 150 ps instead (trial top_eco_17) buffered 331 loads on 264 nets.
set far_split 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] < 3} continue
    set drivers_of_net {}
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { lappend drivers_of_net $pin }
    }
    if {[llength $drivers_of_net] != 1} continue
    if {[wire_length [$net getWire]] < 100 * $dbu} continue
    set iterm [lindex $drivers_of_net 0]
    lassign [$iterm getAvgXY] ok dx dy
    if {!$ok} {
        set dx [[[$iterm getInst] getBBox] xCenter]
        set dy [[[$iterm getInst] getBBox] yCenter]
    }
    # groups of far slow loads: {x y pins slews}
    set groups {}
    foreach pin [$net getITerms] {
        if {$pin eq $iterm} continue
        lassign [$pin getAvgXY] ok x y
        if {!$ok} {
            set x [expr {([[[$pin getInst] getBBox] xMin] + [[[$pin getInst] getBBox] xMax]) / 2}]
            set y [expr {([[[$pin getInst] getBBox] yMin] + [[[$pin getInst] getBBox] yMax]) / 2}]
        }
        if {(abs($x - $dx) + abs($y - $dy)) < 50 * $dbu} continue
        set load_slew [pin_slew $pin]
        if {$load_slew <= 250} continue
        set joined 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index] gx gy pins slews
            if {abs($x - $gx) + abs($y - $gy) < 30 * $dbu} {
                lset groups $index [list $gx $gy [linsert $pins end $pin] [linsert $slews end $load_slew]]
                set joined 1
                break
            }
        }
        if {!$joined} {
            lappend groups [list $x $y [list $pin] [list $load_slew]]
        }
    }
    foreach group $groups {
        lassign $group x y pins slews
        set timer_pins {}
        foreach pin $pins { lappend timer_pins [timer_pin $pin] }
        set mx [expr {($dx + $x) / 2.0 / $dbu}]
        set my [expr {($dy + $y) / 2.0 / $dbu}]
        set inserted [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [$net getName] \
                          -load_pins $timer_pins -location [list $mx $my] -buffer_name eco_far_$far_split]
        if {$inserted eq "" || [sta::sta_to_db_inst $inserted] eq "NULL"} {
            error "eco: the buffer for far loads of [$net getName] was not inserted"
        }
        puts [format "eco: %s: %d loads %.1f um from its driver, up to %.1f ps, buffer at (%.1f, %.1f) um" \
                  [$net getName] [llength $pins] [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}] \
                  [tcl::mathfunc::max {*}$slews] $mx $my]
        incr far_split
    }
}
puts "eco: $far_split groups of far loads of several-load nets buffered"

repair_design -slew_margin 10 -cap_margin 10

# The nets that the repairs change are estimated from placement, with the platform's signal
# wire of 32 ohm/um, while long nets route on M4 to M6 (12 to 20 ohm/um). On release 1.5 the
# upsizing below turned a BUFx2 driving a 35 fF net on the path from s_axis_tuser[2] to
# u_ingest.channel_q[2] into a BUFx12f; the hold repair estimated every endpoint at +10 ps or
# more, and routed, that path came out at -6.6 ps at FF. From here on, the nets that the
# upsizing and the setup and hold repairs change take M6's resistance and capacitance, the
# fastest wire that they may get, so that hold is judged on their least delay; the Vt stage
# after the route recovers the setup that this estimate hides.
set_wire_rc -signal -layer M6

# repair_design judges a routed net by its placement estimate and leaves the detours of
# the detailed route over the limit, so the buffers and inverters that drive such nets on
# the extracted wires, within 20% of the limit, are upsized. Within 10% and buffers alone
# left two pins at 321 and 359 ps at sign-off on release 1.2: a net that the route after
# this stage lengthened, and one driven by an inverter (INVx4, 130 um to three loads).
# From 70% of the limit on nets over 100 um (top_eco_14: 231 cells upsized against 64),
# a hold buffer ahead of an SRAM data input became a BUFx12f, and the input missed hold by
# 8.5 ps at FF after the route, against +10 ps on this stage's estimate.
set_max_transition 256 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set_max_transition 320 [current_design]
set upsized 0
set drivers [dict create]
foreach line [split $slew_report \n] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
        error "eco: slew report line not understood: $line"
    }
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
        set pin [sta::find_pin [string map {[ \\[ ] \\]} $pin_name]]
    }
    if {$pin eq "NULL" || $pin eq ""} {
        error "eco: slew report names $pin_name, which is not found"
    }
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction==output"] {
        set cell [get_cells -of_objects $driver]
        set ref [get_property $cell ref_name]
        if {[string match BUF* $ref] && $ref ne "BUFx12f_ASAP7_75t_L"} {
            dict set drivers [get_full_name $cell] [list $cell BUFx12f_ASAP7_75t_L]
        } elseif {[regexp {^INVx[0-9]+_} $ref] && $ref ne "INVx13_ASAP7_75t_L"} {
            dict set drivers [get_full_name $cell] [list $cell INVx13_ASAP7_75t_L]
        }
    }
}
dict for {name replacement} $drivers {
    replace_cell {*}$replacement
    incr upsized
}
puts "eco: $upsized buffers and inverters driving nets near the slew limit upsized"

# setup on the extracted routes can read below the global route's estimate; super-low Vt
# is free for it, as at global routing
unset_dont_use *_ASAP7_75t_SL
repair_timing -setup -repair_tns 100 -setup_margin 15
set_dont_use *_ASAP7_75t_SL
# The data inputs get a further margin: flat timing of both levels takes the budgets'
# reference register at the mean arrival over the tiles' registers too, which on release
# 1.3 was clocked 10.2 ps earlier than the top's own, and two paths from s_axis_tdata missed hold
# there by up to 2.5 ps while the top's sign-off passed. For this repair the minimum
# delays of the data and scan inputs, from the SDC's own reference registers, are lowered
# by INPUT_HOLD_MARGIN_PS and restored after it. The stream's control inputs (tvalid,
# tlast, tuser) and m_axis_tready are left out: their paths hold the top's least setup
# slack, and with them the repair left setup at -7.2 ps on release 1.3's database.
proc input_min_delay {delay} {
    foreach name {core cfg lite_in scan_core_in} {
        if {![info exists ::$name]} {
            error "eco: the SDC set no $name, so the input hold margin cannot be applied"
        }
    }
    set_input_delay {*}$::core -min $delay [get_ports {s_axis_tdata[*]}]
    set_input_delay {*}$::core -min $delay $::scan_core_in
    set_input_delay {*}$::cfg -min $delay $::lite_in
    set_input_delay {*}$::cfg -min $delay [get_ports {scan_in[19]}]
}
input_min_delay [expr {-$::env(INPUT_HOLD_MARGIN_PS)}]
# The hold margin here is ECO_HOLD_MARGIN_PS, wider than the earlier stages' margin: the ECO's
# route lays every signal net anew, and on release 1.6 three endpoints repaired to +10.0 ps
# on this stage's estimate at FF read -4.0, -2.9 and -0.2 ps after it (a scan shift path
# into g_feeder[0].u_feeder.offer_flags_q[0] and the stream input into
# u_ingest.channel_q[5]), a loss of up to 14 ps.
hold_cells_begin
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -setup_margin 10 -max_buffer_percent 20} message]} {
    puts "eco: hold repair stopped: $message"
}
hold_cells_end

# A delay cell drives little (HB4xp67: 23 fF at most). On release 1.8's database the repair
# above put two of them at the output inverters of u_ingest's registers, each driving the
# write-data pins of u_sram_6_0 and u_sram_6_1 some 80 um away; on the final extraction they
# drove 28.4 fF at 551 ps of slew at SS, where the repair's M6 estimate had seen no miss. So
# every delay cell, of this stage or an earlier one, whose farthest load lies more than
# HOLD_CELL_REACH_UM from it gets a BUFx6f beside it that drives its loads.
set reach [expr {round($::env(HOLD_CELL_REACH_UM) * $dbu)}]
set reach_buffers 0
if {[info exists ::hold_cells]} {
    foreach inst [$block getInsts] {
        if {[lsearch -exact $::hold_cells [[$inst getMaster] getName]] < 0} continue
        set output {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set output $iterm }
        }
        if {$output eq "" || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        set far 0
        foreach pin [$net getITerms] {
            if {$pin eq $output} continue
            lassign [$pin getAvgXY] ok x y
            if {!$ok} {
                set x [expr {([[[$pin getInst] getBBox] xMin] + [[[$pin getInst] getBBox] xMax]) / 2}]
                set y [expr {([[[$pin getInst] getBBox] yMin] + [[[$pin getInst] getBBox] yMax]) / 2}]
            }
            set far [expr {max($far, abs($x - $cx) + abs($y - $cy))}]
        }
        if {[llength [$net getBTerms]]} {
            set far [expr {max($far, $reach + 1)}]
        }
        if {$far <= $reach} continue
        set inserted [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [$net getName] \
                          -location [list [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]] \
                          -buffer_name eco_reach_$reach_buffers]
        if {$inserted eq "" || [sta::sta_to_db_inst $inserted] eq "NULL"} {
            error "eco: the buffer after [$inst getName] was not inserted"
        }
        puts [format "eco: %s drives loads up to %.1f um away; BUFx6f beside it" [$inst getName] [expr {$far / double($dbu)}]]
        incr reach_buffers
    }
}
puts "eco: $reach_buffers delay cells with far loads buffered"
# The delay cell had been slow on its long net, so the buffer took delay off those paths
# (on release 1.8's database hold went from +8.1 to -8.6 ps at FF); the buffers mend that
# in steps finer than the delay cell's.
if {$reach_buffers > 0} {
    if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -setup_margin 10 -max_buffer_percent 20} message]} {
        puts "eco: hold repair after the delay cells' buffers stopped: $message"
    }
}
input_min_delay 0
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min

# only new and resized cells move
set locked {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        incr changed
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "eco: $changed new or resized cells"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# the nets whose pins changed or moved get new guides from an incremental global route
# over the routed database
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set moved [expr {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]}]
    if {!$moved} {
        lassign [dict get $origin $name] x y
        lassign [$inst getOrigin] nx ny
        set moved [expr {$x != $nx || $y != $ny}]
    }
    if {$moved} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
}
# nets that gained or lost a pin, removed buffers' nets among them
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {![dict exists $net_terms $name] || [dict get $net_terms $name] != $terms} {
        dict set touched $name $net
    }
}
set clock_touched 0
foreach net [dict values $touched] {
    if {[$net getSigType] eq "CLOCK"} {
        incr clock_touched
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets touched, $clock_touched of them clock nets, get new guides"
# The incremental global route rips up nets through its overflow, and a ripped-up net loses
# its routed wire: on release 1.6 57 of the 586 clock nets, none of whose pins had changed,
# lost theirs, and with this stage's 2,776 new cells on that database 224 did. The clock
# wires are detached from their nets for the global route and attached again after it.
set detached {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL" && \
            ![dict exists $touched [$net getName]]} {
        set wire [$net getWire]
        $wire detach
        lappend detached $net $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/5_4_congestion.rpt -verbose
foreach {net wire} $detached {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
}
puts "eco: [expr {[llength $detached] / 2}] clock nets' wires kept through the global route"

# The untouched nets keep their wires: the route stage holds them as special wires while the
# detailed router routes only the touched nets, so that the clock tree keeps the wires it was
# timed with.
set handle [open $out/5_4_eco_touched.txt w]
puts $handle [join [dict keys $touched] \n]
close $handle
set handle [open $out/5_4_eco_clock_wires.txt w]
dict for {name signature} $clock_wires {
    puts $handle [list $name {*}$signature]
}
close $handle
write_db $out/5_4_eco_grt.odb
