# ============================================================
# scan.tcl   Scan flop swap and stitching by location
# ============================================================
# The router has no scan commands, so both steps edit the database directly.

# Plain flops become SDFH of the same size and threshold; SE goes to scan_en, SI stays open
# until the chains are stitched.
proc scan_swap {exclude} {
    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set enable [[$block findBTerm scan_en] getNet]

    set flops {}
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt]} {
            continue
        }
        set skip 0
        foreach pattern $exclude {
            if {[string match $pattern [$inst getName]]} {
                set skip 1
            }
        }
        if {!$skip} {
            lappend flops [list $inst SDFHx${size}_ASAP7_75t_$vt]
        }
    }

    foreach entry $flops {
        lassign $entry inst twin_name
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [$db findMaster $twin_name] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$twin findITerm $pin] connect $net
            }
        }
        [$twin findITerm SE] connect $enable
    }
    puts "scan: [llength $flops] flops swapped to SDFH"
    return [llength $flops]
}

# Drop a net that nothing reads any more, with the cells that only fed it.
proc scan_drop_unread {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        set driver [$iterm getInst]
    }
    set block [ord::get_db_block]
    odb::dbNet_destroy $net
    if {$driver ne ""} {
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        foreach input $inputs {
            scan_drop_unread $input
        }
    }
}

# Centre of an instance in database units
proc scan_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops that still wait for a chain, as {inst x y} in database units
proc scan_unstitched {mirror_x} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        if {[[$inst findITerm SI] getNet] ne "NULL"} {
            continue
        }
        lassign [scan_centre $inst] x y
        if {$mirror_x} {
            set x [expr {-$x}]
        }
        lappend flops [list $inst $x $y]
    }
    return $flops
}

# Chains of equal length in horizontal bands, each running out from the west edge along the lower
# half of its band and back along the upper half, so that both ends lie near the scan ports.
proc scan_bands {flops chains} {
    set flops [lsort -integer -index 2 $flops]
    set total [llength $flops]
    set orders {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {($chain * $total) / $chains}]
        set last  [expr {(($chain + 1) * $total) / $chains - 1}]
        set band  [lrange $flops $first $last]
        set half  [expr {[llength $band] / 2}]
        set out   [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
        set back  [lsort -integer -decreasing -index 1 [lrange $band $half end]]
        lappend orders [lmap entry [concat $out $back] {lindex $entry 0}]
    }
    return $orders
}

# Link flops one after another from a net; returns the net of the last scan output.
proc scan_link {previous order} {
    set block [ord::get_db_block]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_net_[$inst getName]"]
            [$inst findITerm QN] connect $previous
        }
    }
    return $previous
}

# Drive an output port from a net, and drop what drove it before.
proc scan_drive_port {port_name net} {
    set port [[ord::get_db_block] findBTerm $port_name]
    set old [$port getNet]
    $port disconnect
    $port connect $net
    if {$old ne "NULL"} {
        scan_drop_unread $old
    }
}

# Chains of one level from scan_in[i] to scan_out[i]
proc scan_stitch {chains {mirror_x 0}} {
    set block [ord::get_db_block]
    set lengths {}
    set chain 0
    foreach order [scan_bands [scan_unstitched $mirror_x] $chains] {
        set last [scan_link [[$block findBTerm "scan_in\[$chain\]"] getNet] $order]
        scan_drive_port "scan_out\[$chain\]" $last
        lappend lengths [llength $order]
        incr chain
    }
    puts "scan: [tcl::mathop::+ {*}$lengths] flops in $chains chains of [lsort -integer -unique $lengths] flops"
    return $lengths
}

# Chains of the top: the spine's flops from scan_in[i], then the slices' chains i in the given
# order, with a lock-up latch wherever a chain leaves a slice.
proc scan_stitch_top {chains slices} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set latch [$db findMaster DLLx1_ASAP7_75t_R]
    set clock [[[$block findInst [lindex $slices 0]] findITerm clk] getNet]

    set chain 0
    set lengths {}
    foreach order [scan_bands [scan_unstitched 0] $chains] {
        set net [scan_link [[$block findBTerm "scan_in\[$chain\]"] getNet] $order]
        foreach slice $slices {
            set input [[$block findInst $slice] findITerm "scan_in\[$chain\]"]
            $input disconnect
            $input connect $net

            set output [[$block findInst $slice] findITerm "scan_out\[$chain\]"]
            set from [$output getNet]
            if {$from eq "NULL"} {
                set from [odb::dbNet_create $block "scan_${slice}_$chain"]
                $output connect $from
            }
            foreach reader [$from getITerms] {
                if {[$reader isInputSignal]} {
                    $reader disconnect
                }
            }
            set lockup [odb::dbInst_create $block $latch "scan_lockup_${slice}_$chain"]
            [$lockup findITerm D] connect $from
            [$lockup findITerm CLK] connect $clock
            set net [odb::dbNet_create $block "scan_lockup_${slice}_${chain}_q"]
            [$lockup findITerm Q] connect $net
        }
        scan_drive_port "scan_out\[$chain\]" $net
        lappend lengths [llength $order]
        incr chain
    }
    puts "scan: [tcl::mathop::+ {*}$lengths] spine flops in $chains chains, through [llength $slices] slices with lock-up latches"
    return $lengths
}

# ------------------------------------------------------------
# Chains in clock order
# ------------------------------------------------------------
# Drop buffers and inverters that drive nothing any more, back to the first other cell.
proc scan_drop_dangling {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            return
        }
        set driver [$iterm getInst]
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
        return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input ne "NULL"} {
        scan_drop_dangling $input
    }
}

# Scan flops in the order of a walk through the clock tree from the port, so that neighbours in
# a chain share as much of their clock path as the tree allows. Flops on one net are taken
# nearest first, and so are the branches of a net. With any_gate the walk also passes logic
# cells, such as the top's clock mux.
proc scan_clock_order {root {any_gate 0}} {
    set order {}
    set here {0 0}
    set stack [list $root]
    set seen [dict create]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set flops {}
        set branches {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            lassign [scan_centre $inst] x y
            if {[string match SDFH* $name]} {
                lappend flops [list $inst $x $y]
            } elseif {[regexp {^(BUF|HB|ICG)} $name] ||
                      ($any_gate && [[$inst getMaster] getType] eq "CORE" && ![regexp {^(DFF|SDF|DLL|DHL)} $name])} {
                foreach other [$inst getITerms] {
                    if {[$other getIoType] eq "OUTPUT" && [$other getNet] ne "NULL"} {
                        lappend branches [list [$other getNet] $x $y]
                    }
                }
            }
        }
        foreach entry [scan_nearest_first $flops $here] {
            lappend order [lindex $entry 0]
            set here [lrange $entry 1 2]
        }
        set tour [scan_nearest_first $branches $here]
        for {set k [expr {[llength $tour] - 1}]} {$k >= 0} {incr k -1} {
            lappend stack [lindex $tour $k 0]
        }
    }
    return $order
}

# Entries {object x y} in a greedy tour from a start point
proc scan_nearest_first {entries start} {
    set tour {}
    lassign $start px py
    while {[llength $entries]} {
        set best 0
        set best_distance -1
        set index 0
        foreach entry $entries {
            set distance [expr {abs([lindex $entry 1] - $px) + abs([lindex $entry 2] - $py)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set entry [lindex $entries $best]
        lappend tour $entry
        lassign [lrange $entry 1 2] px py
        set entries [lreplace $entries $best $best]
    }
    return $tour
}

# Net that a chain starts from: the output of a scan input's port buffer, which is added if repair
# took it away, since sign-off wants a buffer at every port
proc scan_chain_source {port master_name} {
    set net [$port getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            return [[$buffer findITerm Y] getNet]
        }
    }
    return [scan_port_buffer $port $master_name input]
}

# Terminal that a chain ends on: the input of a scan output's port buffer, added likewise
proc scan_chain_sink {port master_name} {
    foreach iterm [[$port getNet] getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] findITerm A]
        }
    }
    $port disconnect
    set net [scan_port_buffer $port $master_name output]
    return [[[lindex [$net getITerms] 0] getInst] findITerm A]
}

# A buffer beside a port, on a net of its own; returns the net on the far side from the port. The
# net is named apart from the buffer, or a SPEF reader takes its nodes for the buffer's pins.
proc scan_port_buffer {port master_name side} {
    set block [ord::get_db_block]
    set name [string map {[ _ ] _} [$port getName]]_buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set net [odb::dbNet_create $block ${name}_net]
    if {$side eq "input"} {
        [$buffer findITerm A] connect [$port getNet]
        [$buffer findITerm Y] connect $net
    } else {
        $port connect $net
        [$buffer findITerm Y] connect $net
    }
    set box [$port getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    return $net
}

# Chains of one level stitched again in clock order, equal in length, from scan_in[i] to
# scan_out[i]. The old links, and the buffers that only served them, are removed first; port
# buffers stay.
proc scan_restitch {chains root port_buffer} {
    set block [ord::get_db_block]
    set order [scan_clock_order $root]

    set sinks {}
    set old {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set sink [scan_chain_sink [$block findBTerm "scan_out\[$chain\]"] $port_buffer]
        if {[$sink getNet] ne "NULL"} {
            lappend old [[$sink getNet] getName]
            $sink disconnect
        }
        lappend sinks $sink
    }
    foreach inst $order {
        set input [$inst findITerm SI]
        set net [$input getNet]
        if {$net ne "NULL"} {
            $input disconnect
            lappend old [$net getName]
        }
    }
    foreach name [lsort -unique $old] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            scan_drop_dangling $net
        }
    }

    # A scan flop that the walk missed would keep its old scan input and leave its chain.
    set ordered [dict create]
    foreach inst $order {
        dict set ordered [$inst getName] 1
    }
    set missing 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $ordered [$inst getName]]} {
            incr missing
        }
    }
    if {$missing} {
        error "scan: $missing scan flops are not reached from the clock root through buffers and clock gates"
    }

    set total [llength $order]
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {($chain * $total) / $chains}]
        set last  [expr {(($chain + 1) * $total) / $chains - 1}]
        set part  [lrange $order $first $last]
        set end [scan_link [scan_chain_source [$block findBTerm "scan_in\[$chain\]"] $port_buffer] $part]
        [lindex $sinks $chain] connect $end
        lappend lengths [llength $part]
    }
    puts "scan: $total flops stitched again in clock order, $chains chains of [lsort -integer -unique $lengths] flops"
    return $lengths
}

# Spine part of the top's chains stitched again in clock order, from scan_in[i] to the first
# slice's scan_in[i]. The slices' own chains and the lock-up latches after them stay as they are.
proc scan_restitch_top {chains root port_buffer slices} {
    set block [ord::get_db_block]
    set first [$block findInst [lindex $slices 0]]
    set order [scan_clock_order $root 1]

    set sinks {}
    set old {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set sink [$first findITerm "scan_in\[$chain\]"]
        if {[$sink getNet] ne "NULL"} {
            lappend old [[$sink getNet] getName]
            $sink disconnect
        }
        lappend sinks $sink
    }
    foreach inst $order {
        set input [$inst findITerm SI]
        set net [$input getNet]
        if {$net ne "NULL"} {
            $input disconnect
            lappend old [$net getName]
        }
    }
    foreach name [lsort -unique $old] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            scan_drop_dangling $net
        }
    }

    set ordered [dict create]
    foreach inst $order {
        dict set ordered [$inst getName] 1
    }
    set missing 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $ordered [$inst getName]]} {
            incr missing
        }
    }
    if {$missing} {
        error "scan: $missing scan flops are not reached from the clock root through buffers and clock gates"
    }

    set total [llength $order]
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first_flop [expr {($chain * $total) / $chains}]
        set last_flop  [expr {(($chain + 1) * $total) / $chains - 1}]
        set part [lrange $order $first_flop $last_flop]
        set end [scan_link [scan_chain_source [$block findBTerm "scan_in\[$chain\]"] $port_buffer] $part]
        [lindex $sinks $chain] connect $end
        lappend lengths [llength $part]
    }
    puts "scan: $total spine flops stitched again in clock order, $chains chains of [lsort -integer -unique $lengths] flops"
    return $lengths
}
