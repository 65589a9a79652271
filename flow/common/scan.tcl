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
