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

# Cells in series at the root until the mean insertion at the corner reaches the target. The cells
# go in by parts of at most the gap over 30 ps, each cell taking about 24 ps, and the shift of the
# registers' mean is read at the last cell's output, so that one reading of the first cell's step
# cannot set the count (it read 4.9 ps once, and 26 cells took the mean to 1,031 ps). Returns the
# cells, first to last, and their mean step.
proc pad_clock_mean {clock root cell target corner} {
    set before [clock_mean $clock $corner]
    set start [clock_arrival [net_driver $root] $corner]
    set padding {}
    set mean $before
    while {$mean < $target - 12 && [llength $padding] < 40} {
        set count [expr {max(1, int(($target - $mean) / 30))}]
        set padding [concat [pad_clock_root $root [lrepeat $count $cell]] $padding]
        detailed_placement
        estimate_parasitics -placement
        set mean [expr {$before + [clock_arrival "[[lindex $padding end] getName]/Y" $corner] - $start}]
    }
    set mean [clock_mean $clock $corner]
    set step [expr {[llength $padding] ? ($mean - $before) / [llength $padding] : 0.0}]
    puts [format "clock: %d padding cells of %.1f ps from a mean of %.1f ps to %.1f ps" [llength $padding] \
        $step $before $mean]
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

# ------------------------------------------------------------
# Input port registers
# ------------------------------------------------------------
# Clock terminals of the registers that an input port of the patterns reaches within depth cells,
# and of the registers named by extra; registers behind a clock gate are left where they are
proc input_port_registers {patterns depth extra} {
    set block [ord::get_db_block]
    set found [dict create]
    foreach port [$block getBTerms] {
        if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} {
            continue
        }
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern [$port getName]]} {
                set match 1
            }
        }
        if {!$match} {
            continue
        }
        set nets [list [$port getNet]]
        for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    set master [$inst getMaster]
                    if {[$iterm getIoType] ne "INPUT" || [$master getType] ne "CORE"} {
                        continue
                    }
                    if {[regexp {^(SDF|DFF)} [$master getName]]} {
                        dict set found [$inst getName] $inst
                        continue
                    }
                    foreach other [$inst getITerms] {
                        if {[$other getIoType] eq "OUTPUT" && [$other getNet] ne "NULL"} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
            set nets $next
        }
    }
    foreach inst [registers_matching $extra] {
        dict set found [$inst getName] $inst
    }

    set clocks {}
    foreach inst [dict values $found] {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            continue
        }
        set driver [net_driver [$clock getNet]]
        if {![string match clkbuf* $driver]} {
            continue
        }
        lappend clocks $clock
    }
    return $clocks
}

# Buffers of the tree that the builder made, as {inst x y}, found from the root through every cell
# but registers and clock gates, so through the clock mux as well
proc clock_tree_buffers {root} {
    set buffers {}
    set nets [list $root]
    set seen [dict create]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$iterm getIoType] ne "INPUT" || [$master getType] ne "CORE"
                    || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]] || [dict exists $seen [$inst getName]]} {
                    continue
                }
                dict set seen [$inst getName] 1
                set output [$inst findITerm Y]
                if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                    continue
                }
                lappend next [$output getNet]
                set name [$inst getName]
                if {[string match clkbuf_* $name] && ![regexp {^clkbuf_(block|macro|port)_} $name]} {
                    lassign [pin_centre $output] x y
                    lappend buffers [list $inst $x $y]
                }
            }
        }
        set nets $next
    }
    return $buffers
}

# Stub, pad cells and leaf buffer of a port register group, first to last
proc port_group_chain {index} {
    set block [ord::get_db_block]
    set chain [list [$block findInst "clkbuf_port_${index}_stub"]]
    for {set step 0} {[set pad [$block findInst "clkbuf_port_${index}_pad$step"]] ne "NULL"} {incr step} {
        lappend chain $pad
    }
    lappend chain [$block findInst "clkbuf_port_$index"]
    return $chain
}

# A new cell of the chain, driven from feed and placed at x y; returns its output net
proc port_group_cell {name master feed x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "clknet_[string range $name 7 end]"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $feed
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    return $net
}

# Net of the shared stub that a tree buffer drives for the port groups, made on first use beside
# the tree buffer, so that the tree net carries one cell input whatever the number of groups
proc port_tap_net {tap_net master} {
    set block [ord::get_db_block]
    set driver [lindex [split [net_driver $tap_net] /] 0]
    set name "clkbuf_port_tap_$driver"
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        return [[$inst findITerm Y] getNet]
    }
    lassign [pin_centre [[$block findInst $driver] findITerm Y]] tx ty
    return [port_group_cell $name $master $tap_net $tx $ty]
}

# The group's chain driven from the tap net: the tap's shared stub, a stub of the group's own
# up to 8 um from it towards the group, then count pad cells and the leaf buffer at x y. Stubs of
# one tap placed beside it stack up at the end of a few rails, which the slice's IR-drop limit
# does not allow, and stubs half way to their groups load the shared stub with long wires.
proc port_group_build {index tap_net count masters x y} {
    lassign $masters stub_master pad_master
    set block [ord::get_db_block]
    set leaf [$block findInst "clkbuf_port_$index"]
    foreach inst [lrange [port_group_chain $index] 0 end-1] {
        if {$inst ne "NULL"} {
            set net [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
    set shared [port_tap_net $tap_net $stub_master]
    lassign [pin_centre [lindex [lmap iterm [$shared getITerms] {
        expr {[$iterm getIoType] eq "OUTPUT" ? $iterm : [continue]}}] 0]] tx ty
    set reach [ord::microns_to_dbu 8]
    set span [expr {max(abs($x - $tx) + abs($y - $ty), 1)}]
    set share [expr {min(0.5, double($reach) / $span)}]
    set feed [port_group_cell "clkbuf_port_${index}_stub" $stub_master $shared \
        [expr {round($tx + $share * ($x - $tx))}] [expr {round($ty + $share * ($y - $ty))}]]
    for {set step 0} {$step < $count} {incr step} {
        set feed [port_group_cell "clkbuf_port_${index}_pad$step" $pad_master $feed $x $y]
    }
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $feed
}

# Delays of the stub, of one pad cell and of the leaf buffer of a group at each corner, as
# {corner {stub pad leaf}}; a group without pad cells keeps the pad delay that it had
proc port_group_delays {index corners previous} {
    set chain [port_group_chain $index]
    set stub [lindex $chain 0]
    set leaf [lindex $chain end]
    set count [expr {[llength $chain] - 2}]
    set delays {}
    set shared [[ord::get_db_block] findInst [lindex [split [net_driver [[$stub findITerm A] getNet]] /] 0]]
    foreach corner $corners {
        set tap [clock_arrival [net_driver [[$shared findITerm A] getNet]] $corner]
        set shared_out [clock_arrival "[$shared getName]/Y" $corner]
        set stub_out [clock_arrival "[$stub getName]/Y" $corner]
        set leaf_in [clock_arrival [net_driver [[$leaf findITerm A] getNet]] $corner]
        set leaf_out [clock_arrival "[$leaf getName]/Y" $corner]
        if {$count > 0} {
            set pad [expr {($leaf_in - $stub_out) / $count}]
        } else {
            set pad [lindex [dict get $previous $corner] 1]
        }
        dict set delays $corner [list [expr {$stub_out - $tap}] $pad [expr {$leaf_out - $leaf_in}]]
        dict set delays shared_$corner [expr {$shared_out - $tap}]
    }
    return $delays
}

# The given register clock terminals are taken off their leaves and fed in groups of nearby
# registers, each by a leaf buffer of its own beside the group, up to most pad cells ahead of it and
# a stub beside the tree buffer that drives the group. The tree buffer within reach and the number
# of pad cells are chosen so that the group's arrival lies nearest the registers' mean plus the
# offset at every corner (a dict of corner and ps). Pad cells are almost all cell delay, which
# scales between the corners more than the tree's wires do. What the cells add is measured on a
# first fit from each group's old leaf net, and three more rounds fit again the groups that the
# round before left off by more than 5 ps. A group still off by more than tolerance ps at a corner
# goes back to the leaves that it had. Each tree buffer feeds one shared stub, and each shared
# stub at most 40 group stubs, so that the tree's own arrivals hardly move.
proc feed_port_registers {clock clocks root offsets cells fanout span reach most tolerance} {
    set block [ord::get_db_block]
    set masters [lmap cell $cells {[ord::get_db] findMaster $cell}]
    set leaf_master [lindex $masters 2]
    set corners [dict keys $offsets]
    set targets [dict map {corner offset} $offsets {expr {[clock_mean $clock $corner] + $offset}}]
    set loads [lmap iterm $clocks {concat [list $iterm] [pin_centre $iterm]}]
    set groups [split_by_place $loads $fanout [ord::microns_to_dbu $span]]

    # First fit: stub, one pad cell and the leaf buffer from the group's old leaf net
    set fed {}
    set old_nets {}
    set index 0
    foreach group $groups {
        set feed [[lindex $group 0 0] getNet]
        dict set old_nets $index [lmap load $group {list [lindex $load 0] [[lindex $load 0] getNet]}]
        lassign [group_centre $group] x y
        set leaf [odb::dbInst_create $block $leaf_master "clkbuf_port_$index"]
        set net [odb::dbNet_create $block "clknet_port_$index"]
        $net setSigType CLOCK
        foreach load $group {
            [lindex $load 0] disconnect
            [lindex $load 0] connect $net
        }
        [$leaf findITerm Y] connect $net
        $leaf setLocation [expr {$x - [$leaf_master getWidth] / 2}] $y
        $leaf setPlacementStatus PLACED
        port_group_build $index $feed 1 $masters $x $y
        lappend fed [list $index $x $y]
        incr index
    }
    detailed_placement
    estimate_parasitics -placement
    set delays {}
    foreach entry $fed {
        dict set delays [lindex $entry 0] [port_group_delays [lindex $entry 0] $corners {}]
    }

    set reach [ord::microns_to_dbu $reach]
    set moving $fed
    for {set round 1} {$round <= 4 && [llength $moving]} {incr round} {
        set taps {}
        foreach entry [clock_tree_buffers $root] {
            lassign $entry inst x y
            set arrivals {}
            foreach corner $corners {
                dict set arrivals $corner [clock_arrival "[$inst getName]/Y" $corner]
            }
            lappend taps [list $inst $x $y $arrivals]
        }
        set taken [dict create]
        foreach entry $fed {
            if {$entry in $moving} {
                continue
            }
            set stub [lindex [port_group_chain [lindex $entry 0]] 0]
            set shared [$block findInst [lindex [split [net_driver [[$stub findITerm A] getNet]] /] 0]]
            dict incr taken [lindex [split [net_driver [[$shared findITerm A] getNet]] /] 0]
        }
        foreach entry $moving {
            lassign $entry index x y
            set best {}
            set best_score ""
            foreach tap $taps {
                lassign $tap inst tx ty arrivals
                set name [$inst getName]
                if {abs($tx - $x) + abs($ty - $y) > $reach} {
                    continue
                }
                if {[dict exists $taken $name] && [dict get $taken $name] >= 40} {
                    continue
                }
                for {set count 0} {$count <= $most} {incr count} {
                    set score 0.0
                    foreach corner $corners {
                        lassign [dict get $delays $index $corner] stub pad leaf
                        set arrival [expr {[dict get $arrivals $corner] + $stub + $count * $pad + $leaf}]
                        set score [expr {max($score, abs($arrival - [dict get $targets $corner]))}]
                    }
                    if {$best_score eq "" || $score < $best_score} {
                        set best [list $inst $count]
                        set best_score $score
                    }
                }
            }
            if {![llength $best]} {
                continue
            }
            lassign $best inst count
            dict incr taken [$inst getName]
            port_group_build $index [[$inst findITerm Y] getNet] $count $masters $x $y
        }
        detailed_placement
        estimate_parasitics -placement

        set moving {}
        foreach entry $fed {
            set index [lindex $entry 0]
            dict set delays $index [port_group_delays $index $corners [dict get $delays $index]]
            foreach corner $corners {
                set gap [expr {[clock_arrival "clkbuf_port_$index/Y" $corner] - [dict get $targets $corner]}]
                if {abs($gap) > 5} {
                    lappend moving $entry
                    break
                }
            }
        }
    }

    # Groups that no fit brought within the tolerance go back to their old leaves
    set restored 0
    foreach entry $fed {
        set index [lindex $entry 0]
        set off 0.0
        foreach corner $corners {
            set gap [expr {[clock_arrival "clkbuf_port_$index/Y" $corner] - [dict get $targets $corner]}]
            set off [expr {max($off, abs($gap))}]
        }
        if {$off <= $tolerance} {
            continue
        }
        foreach inst [port_group_chain $index] {
            set net [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
        foreach pair [dict get $old_nets $index] {
            lassign $pair iterm net
            $iterm connect $net
        }
        incr restored
    }
    set fed [lmap entry $fed {expr {[$block findInst "clkbuf_port_[lindex $entry 0]"] ne "NULL" ? $entry : [continue]}}]
    puts "clock: $restored port register groups back on their old leaves, off by more than $tolerance ps"

    # Shared stubs that no group uses any more, and leaf buffers of the tree whose registers all left
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![string match clkbuf_* [$inst getName]] || [$inst findITerm Y] eq "NULL"} {
                continue
            }
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                incr removed
            }
        }
    }
    detailed_placement
    estimate_parasitics -placement

    # What the registers see now
    set pads 0
    foreach entry $fed {
        lassign $entry index x y
        set chain [port_group_chain $index]
        incr pads [expr {[llength $chain] - 2}]
        set leaf [lindex $chain end]
        set shared [$block findInst [lindex [split [net_driver [[[lindex $chain 0] findITerm A] getNet]] /] 0]]
        set line [format "clock: clkbuf_port_%d from %s through %d pad cells" $index \
            [net_driver [[$shared findITerm A] getNet]] [expr {[llength $chain] - 2}]]
        foreach corner $corners {
            lassign [dict get $delays $index $corner] stub pad leaf_delay
            append line [format ", %s %+.1f ps (stub %.1f, pad %.1f, leaf %.1f)" $corner \
                [expr {[clock_arrival "[$leaf getName]/Y" $corner] - [dict get $targets $corner]}] \
                $stub $pad $leaf_delay]
        }
        puts $line
    }
    foreach corner $corners {
        set gaps {}
        foreach entry $fed {
            lappend gaps [expr {[clock_arrival "clkbuf_port_[lindex $entry 0]/Y" $corner] - [dict get $targets $corner]}]
        }
        set gaps [lsort -real $gaps]
        puts [format "clock: %d port registers in %d groups with %d pad cells, %s target mean %+.1f ps, leaf buffers off it by %.1f to %.1f ps (median %.1f)" \
            [llength $clocks] [llength $groups] $pads $corner [dict get $offsets $corner] \
            [lindex $gaps 0] [lindex $gaps end] [lindex $gaps [expr {[llength $gaps] / 2}]]]
    }
}
