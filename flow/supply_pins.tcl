# ============================================================
# supply_pins.tcl   Supply pins of an abstract on its top straps
# ============================================================
# The routed top carries its core supply pins as stubs at the die edge, and the PLL pair has no
# port at all. The chip joins both pairs from its bumps on M9, so each supply net gets its straps
# on that layer as pins before the abstract is written. The database is not saved afterwards.
# SUPPLY_PINS holds the layer, then net and use in pairs: M9 VDD POWER VSS GROUND ...

set block        [ord::get_db_block]
set supply_layer [lindex $::env(SUPPLY_PINS) 0]
set supply_nets  [lrange $::env(SUPPLY_PINS) 1 end]

foreach {name use} $supply_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "supply pins: no supply net $name"
    }
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        set term [odb::dbBTerm_create $net $name]
    }
    $term setSigType $use
    $term setIoType INOUT
    $term setSpecial
    foreach pin [$term getBPins] {
        odb::dbBPin_destroy $pin
    }

    set pin [odb::dbBPin_create $term]
    set straps 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_layer} {
                continue
            }
            odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            incr straps
        }
    }
    if {$straps == 0} {
        error "supply pins: $name has no strap on $supply_layer"
    }
    $pin setPlacementStatus FIRM
    puts "supply pins: $name on $supply_layer, $straps straps"
}
