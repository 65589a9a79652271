# ============================================================
# clock.tcl   Clock gates, macro clock pins, trunk padding
# ============================================================

# Every net made here is named apart from the cell that drives it. A SPEF reader takes NAME:NODE
# for a pin of instance NAME where both exist, and drops the net's wires.

# Centre of the instance of a terminal, in database units
proc pin_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Input terminals on a net, as {iterm x y}
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        lassign [pin_centre $iterm] x y
        lappend loads [list $iterm $x $y]
    }
    return $loads
}

# Groups of at most limit loads, and no wider than span (database units) if span is above 0,
# halving along the longer side each time
proc split_by_place {loads limit {span 0}} {
    if {[llength $loads] <= 1} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] <= $limit && ($span <= 0 || max($width, $height) <= $span)} {
        return [list $loads]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                   [split_by_place [lrange $sorted $half end] $limit $span]]
}

# Mean place of a group of loads
proc group_centre {loads} {
    set n [llength $loads]
    set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / $n}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / $n}]
    return [list $x $y]
}

# Net that the tree starts from: the net of a port, or of a pin (INST/PIN) followed through the
# single gate that it feeds, such as a clock mux
proc clock_root_net {source} {
    set block [ord::get_db_block]
    set port [$block findBTerm $source]
    if {$port ne "NULL"} {
        return [$port getNet]
    }
    set split [string last / $source]
    set inst [$block findInst [string range $source 0 [expr {$split - 1}]]]
    set net [[$inst findITerm [string range $source [expr {$split + 1}] end]] getNet]
    set readers [lsort -unique [lmap iterm [$net getITerms] {
        expr {[$iterm getIoType] eq "INPUT" ? [$iterm getInst] : [continue]}
    }]]
    if {[llength $readers] == 1} {
        foreach iterm [[lindex $readers 0] getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                return [$iterm getNet]
            }
        }
    }
    return $net
}

# ------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------
# Each integrated clock gate with more than limit registers, or with registers further apart than
# span um, is copied, one copy for each group of nearby registers, so that every copy sits at the
# leaves of the tree and drives its registers directly. The copies share the enable and
# test-enable nets of the original.
proc split_clock_gates {pattern limit {span 0}} {
    set block [ord::get_db_block]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }

    set copies 0
    foreach gate $gates {
        set output [[$gate findITerm GCLK] getNet]
        set groups [split_by_place [net_loads $output] $limit [ord::microns_to_dbu $span]]
        set index 0
        foreach group $groups {
            lassign [group_centre $group] x y
            if {$index == 0} {
                set copy $gate
            } else {
                set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split$index"]
                foreach pin {CLK ENA SE} {
                    set net [[$gate findITerm $pin] getNet]
                    if {$net ne "NULL"} {
                        [$copy findITerm $pin] connect $net
                    }
                }
                set net [odb::dbNet_create $block "[$output getName]_split$index"]
                [$copy findITerm GCLK] connect $net
                foreach load $group {
                    set iterm [lindex $load 0]
                    $iterm disconnect
                    $iterm connect $net
                }
                incr copies
            }
            $copy setLocation [expr {$x - [[$copy getMaster] getWidth] / 2}] $y
            $copy setPlacementStatus PLACED
            incr index
        }
    }
    puts "clock gates: [llength $gates] gates, $copies copies added, at most $limit registers each within $span um"
    return $copies
}

# A tree of buffers on a net, each driving at most fanout loads that lie near one another. The
# test enables of the clock gates need one, because they are held constant in both modes and so
# repair leaves their nets alone, while sign-off still holds them to the slew limit.
proc buffer_tree {net master_name fanout} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set added 0
    while {[llength [set loads [net_loads $net]]] > $fanout} {
        foreach group [split_by_place $loads $fanout] {
            set name "[string map {/ _ [ _ ] _} [$net getName]]_tree_[incr ::buffer_tree_count]"
            set buffer [odb::dbInst_create $block $master $name]
            set branch [odb::dbNet_create $block ${name}_net]
            foreach load $group {
                [lindex $load 0] disconnect
                [lindex $load 0] connect $branch
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $branch
            lassign [group_centre $group] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            incr added
        }
    }
    return $added
}

# Trees on the nets that feed the test enables of the clock gates
proc buffer_test_enables {pattern master_name fanout} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            set net [[$inst findITerm SE] getNet]
            if {$net ne "NULL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    set added 0
    foreach net [dict values $nets] {
        incr added [buffer_tree $net $master_name $fanout]
    }
    puts "clock gates: $added buffers on [dict size $nets] test-enable nets, at most $fanout loads each"
    return $added
}

# ------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------
# Clock pins of the given masters are taken off the clock before the tree is built, so that the
# builder does not give them a tree of their own; returns the terminals.
proc detach_macro_clocks {masters root} {
    set net $root
    set detached {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] in $masters} {
            $iterm disconnect
            lappend detached $iterm
        }
    }
    puts "clock: [llength $detached] macro clock pins detached from [$net getName]"
    return $detached
}

# Buffers of the built tree that drive registers, as {inst net x y}
proc clock_leaf_buffers {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {![string match BUF* [$master getName]]} {
                    continue
                }
                set output {}
                foreach other [$inst getITerms] {
                    if {[$other getIoType] eq "OUTPUT"} {
                        set output [$other getNet]
                    }
                }
                if {$output eq "" || $output eq "NULL"} {
                    continue
                }
                lappend next $output
                foreach load [$output getITerms] {
                    set cell [[[$load getInst] getMaster] getName]
                    if {[$load getIoType] eq "INPUT" && [regexp {^(SDF|DFF|DLL|DHL)} $cell]} {
                        lassign [pin_centre $load] x y
                        lappend leaves [list $inst $output $x $y]
                        break
                    }
                }
            }
        }
        set nets $next
    }
    return $leaves
}

# Each detached macro clock pin is fed through a short chain of cells of its own, placed beside it
# and driven from the tree the given number of levels above the nearest leaf buffer of the
# register tree, so that no leaf takes its load. The last cell is a strong one, as an SRAM clock pin
# takes 25 fF. Each level above the leaves clocks the macro about one buffer earlier, and the cells
# of the chain bring it back towards the registers' time.
proc attach_macro_clocks {detached root levels cells} {
    set block [ord::get_db_block]
    set leaves [clock_leaf_buffers $root]
    set index 0
    foreach iterm $detached {
        set pin [$iterm getBBox]
        set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set best ""
        set best_distance 0
        foreach leaf $leaves {
            lassign [pin_centre [[lindex $leaf 0] findITerm A]] bx by
            set distance [expr {abs($bx - $px) + abs($by - $py)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        set feed [[[lindex $best 0] findITerm A] getNet]
        for {set level 1} {$level < $levels} {incr level} {
            set driver ""
            foreach other [$feed getITerms] {
                if {[$other getIoType] eq "OUTPUT"} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
                break
            }
            set feed [[$driver findITerm A] getNet]
        }
        set name [$feed getName]

        set step 0
        foreach cell $cells {
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "clkbuf_macro_${index}_$step"]
            set net [odb::dbNet_create $block "clknet_macro_${index}_$step"]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $net
            $buffer setLocation $px $py
            $buffer setPlacementStatus PLACED
            set feed $net
            incr step
        }
        $iterm connect $feed
        puts [format "clock: %s/%s fed from %s through %s, %.1f um from its leaf buffer" \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] $name $cells \
            [ord::dbu_to_microns $best_distance]]
        incr index
    }
}

# ------------------------------------------------------------
# Trunk padding and hardened blocks
# ------------------------------------------------------------
# Rising clock arrival at a pin (ps), midway between early and late, at one corner
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock: no rising arrival at $pin"
    }
    return [expr {($early + $late) / 2.0}]
}

# Mean insertion of the register clock pins at one corner, as the port budgets take it
proc clock_mean {clock corner} {
    set pins [dict get [::clock_arrival::sinks $clock] $corner]
    return [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
}

# Cells in series between the root net and the loads that the tree gave it, placed beside the
# root's driver; ports on the root net stay there. Returns the cells, first to last.
proc pad_clock_root {root cells} {
    set block [ord::get_db_block]
    set loads [lmap iterm [$root getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
    set place {}
    foreach iterm [$root getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set place [pin_centre $iterm]
        }
    }
    if {$place eq ""} {
        set place {0 0}
        foreach port [$root getBTerms] {
            set box [$port getBBox]
            set place [list [$box xMin] [$box yMin]]
        }
    }
    set feed $root
    set padding {}
    foreach cell $cells {
        set name "clkpad_[incr ::clock_pad_count]"
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$inst findITerm A] connect $feed
        [$inst findITerm Y] connect $net
        $inst setLocation {*}$place
        $inst setPlacementStatus PLACED
        lappend padding $inst
        set feed $net
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $feed
    }
    return $padding
}

# Cells in series at the root until the mean insertion at the corner reaches the target: one cell
# measures the step, and the rest follow in one go. Returns the cells, first to last, and the step.
proc pad_clock_mean {clock root cell target corner} {
    set before [clock_mean $clock $corner]
    set padding [pad_clock_root $root [list $cell]]
    detailed_placement
    estimate_parasitics -placement
    set step [expr {[clock_mean $clock $corner] - $before}]

    # The first cell's step understates the later ones (20 against 24 ps at the top), so the bulk
    # stops three cells short and single cells make up the rest.
    set count [expr {max(0, round(($target - $before) / $step) - 3)}]
    set padding [concat [pad_clock_root $root [lrepeat $count $cell]] $padding]
    detailed_placement
    estimate_parasitics -placement
    while {[clock_mean $clock $corner] < $target - $step / 2 && [llength $padding] < $count + 8} {
        set padding [concat [pad_clock_root $root [list $cell]] $padding]
        detailed_placement
        estimate_parasitics -placement
    }
    puts [format "clock: %d padding cells of %.1f ps from a mean of %.1f ps to %.1f ps" [llength $padding] \
        $step $before [clock_mean $clock $corner]]
    return [list $padding $step]
}

# Name of the output pin that drives a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    error "clock: net [$net getName] has no driver"
}

# Each detached block clock pin is fed by two cells of its own, one beside the trunk and one beside
# the pin, from the padding net whose arrival at the corner lies nearest to the target less the
# delay that the two cells and their wire add, which a first fit from the first padding net
# measures. The root net is left alone, as the clock mux that drives it is weak.
proc feed_block_clocks {detached padding cells target corner} {
    set block [ord::get_db_block]
    set nets [lmap inst $padding {[$inst findITerm Y] getNet}]
    set trunk [pin_centre [[lindex $padding 0] findITerm Y]]
    set index 0
    foreach iterm $detached {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set box [$iterm getBBox]
        set places [list $trunk [list [$box xMin] [$box yMin]]]
        set feed ""
        set cells_made {}
        foreach cell $cells place $places {
            set name "clkbuf_block_${index}_[llength $cells_made]"
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
            set net [odb::dbNet_create $block ${name}_net]
            $net setSigType CLOCK
            if {$feed ne ""} {
                [$inst findITerm A] connect $feed
            }
            [$inst findITerm Y] connect $net
            $inst setLocation {*}$place
            $inst setPlacementStatus PLACED
            lappend cells_made $inst
            set feed $net
        }
        $iterm connect $feed
        set first [[lindex $cells_made 0] findITerm A]
        incr index

        # First fit from the first padding net, to measure what the cells and their wire add
        set tap [lindex $nets 0]
        $first connect $tap
        detailed_placement
        estimate_parasitics -placement
        set added [expr {[clock_arrival $pin $corner] - [clock_arrival [net_driver $tap] $corner]}]

        set best $tap
        set best_gap ""
        foreach candidate $nets {
            set gap [expr {abs([clock_arrival [net_driver $candidate] $corner] + $added - $target)}]
            if {$best_gap eq "" || $gap < $best_gap} {
                set best $candidate
                set best_gap $gap
            }
        }
        $first disconnect
        $first connect $best
        puts [format "clock: %s fed from %s through %s, target %.1f ps, off by %.1f ps" $pin \
            [$best getName] $cells $target $best_gap]
    }
}
