read_db $::env(OUT_DIR)/3_place.odb
set block [ord::get_db_block]
set units [open $::env(BOXES) w]

# die, straps, pins and every cell with the unit that holds it
set die [$block getDieArea]
puts $units "die - [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
                puts $units "strap - [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            puts $units "pin - [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "tile"}]
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set unit tap
    }
    set box [$inst getBBox]
    puts $units "cell $unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $units
