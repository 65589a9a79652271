# ============================================================
# registers.tcl   Port and station registers placed from their pins
# ============================================================
# Registers at the ports, and at the top the station stages next to the slices, have only what a
# port budget leaves of the cycle. Each is set at the mean of the port and slice pins on its data
# nets, pulled into the level's box, and held there while the rest of the logic is placed around
# it. Fences were tried first: the placer keeps every other cell out of a fence, port buffers
# included.

# Instances whose unescaped names match one of the patterns, in which only * is a wildcard
proc registers_matching {patterns} {
    set patterns [lmap pattern $patterns {string map {[ \\[ ] \\]} $pattern}]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# Port and slice pins on a net, as {x y} in database units
proc net_ends {net} {
    set ends {}
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend ends [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {![info exists ::slice_master]} {
        return $ends
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $::slice_master} {
            set box [$iterm getBBox]
            lappend ends [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $ends
}

# Port and slice pins on a register's data nets, directly or through one gate. Another register on
# the same net is no gate: two station registers that share their source would otherwise each take
# the other's slice pins into their mean and both land in the middle of the spine.
proc register_ends {inst} {
    set ends {}
    foreach pin {D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set ends [concat $ends [net_ends $net]]
        foreach iterm [$net getITerms] {
            set other [$iterm getInst]
            if {$other eq $inst || [[$other getMaster] getType] ne "CORE" || [$other findITerm CLK] ne "NULL"} {
                continue
            }
            foreach far [$other getITerms] {
                if {[$far getNet] ne "NULL" && [$far getNet] ne $net && [[$far getNet] getSigType] eq "SIGNAL"} {
                    set ends [concat $ends [net_ends [$far getNet]]]
                }
            }
        }
    }
    return $ends
}

# Every register of the patterns at the mean of its ends, inside the box (um), fixed. Registers at
# one place are stacked over rows (axis y), or side by side along the row (axis x) where the pins
# run up a west edge, so that legalising moves them little.
proc place_registers {patterns box rows {axis y}} {
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    set row_height [ord::microns_to_dbu 0.27]
    set placed 0
    set lost {}
    set slots [dict create]
    foreach inst [registers_matching $patterns] {
        set ends [register_ends $inst]
        if {![llength $ends]} {
            lappend lost [$inst getName]
            continue
        }
        set width [[$inst getMaster] getWidth]
        set x [expr {round([tcl::mathop::+ {*}[lmap end $ends {lindex $end 0}]] / double([llength $ends]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap end $ends {lindex $end 1}]] / double([llength $ends]))}]
        set x [expr {max($x0, min($x1 - $width, $x))}]
        set y [expr {max($y0, min($y1 - $row_height, $y))}]
        set key [expr {$x / 2000}]:[expr {$y / $row_height}]
        set taken [expr {[dict exists $slots $key] ? [dict get $slots $key] : 0}]
        dict set slots $key [expr {$taken + 1}]
        if {$axis eq "x"} {
            set x [expr {min($x1 - $width, $x + ($taken % $rows) * $width)}]
        } else {
            set step [expr {($taken % $rows) * $row_height}]
            set y [expr {$y < ($y0 + $y1) / 2 ? min($y1 - $row_height, $y + $step) : max($y0, $y - $step)}]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr placed
    }
    if {[llength $lost]} {
        puts "registers: [llength $lost] left to the placer, with no port or slice pin near them:"
        puts "registers:   [lrange $lost 0 9]"
    }
    return $placed
}

# Registers placed here move again with the rest from detailed placement on.
proc release_registers {patterns} {
    set count 0
    foreach inst [registers_matching $patterns] {
        if {[$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus PLACED
            incr count
        }
    }
    puts "registers: $count released for legalising"
}
