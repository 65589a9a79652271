# ============================================================
# pdn.tcl   Top power grid to M9, PLL supply on its own straps
# ============================================================

# ------------------------------------------------------------
# Supplies
# ------------------------------------------------------------
set block [ord::get_db_block]
foreach {name type} {VDD_PLL POWER VSS_PLL GROUND} {
    if {[$block findNet $name] eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSpecial
        $net setSigType $type
    }
}

add_global_connection -net VDD     -inst_pattern {.*}     -pin_pattern {^VDD$} -power
add_global_connection -net VSS     -inst_pattern {.*}     -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_PLL -inst_pattern {u_pll}  -pin_pattern {^VDD_PLL$} -power
add_global_connection -net VSS_PLL -inst_pattern {u_pll}  -pin_pattern {^VSS_PLL$} -ground
global_connect

# The PLL supply is a domain of its own over the PLL, its keep-out ring and the band round it, so
# that the core straps stay clear of the PLL's M8 pins and of the wires to its M7 pins.
set region [odb::dbRegion_create $block pll_supply]
lassign [lmap value $supply_box {ord::microns_to_dbu $value}] box_x0 box_y0 box_x1 box_y1
odb::dbBox_create $region $box_x0 $box_y0 $box_x1 $box_y1

set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name PLL -region pll_supply -power VDD_PLL -ground VSS_PLL

# ------------------------------------------------------------
# Bump map
# ------------------------------------------------------------
# The M9 straps run through the strap centres that the bump map lists under each pad, so that
# every pad lands on two straps of its own net. The map comes from scripts/bump_map.py.
set bump_file flow/ec_top/bumps.txt
set bumps {}
set handle [open $bump_file]
foreach line [split [read $handle] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
        continue
    }
    if {[lindex $words 0] eq "bump"} {
        lappend bumps [lrange $words 1 end]
    } else {
        set bump_[lindex $words 0] [lindex $words 1]
    }
}
close $handle

# Offset of the first ground strap of a net pair, from the straps under that pair's ground pads
proc strap_offset {bumps ground pitch width} {
    foreach bump $bumps {
        lassign $bump name net x y
        if {$net eq $ground} {
            set offset [expr {fmod([lindex $bump 4], $pitch)}]
            if {$offset < $width} {
                set offset [expr {$offset + $pitch}]
            }
            return $offset
        }
    }
    error "no $ground pad in the bump map"
}
set strap_spacing [expr {$bump_strap_pitch / 2 - $bump_strap_width}]

# ------------------------------------------------------------
# Core grid
# ------------------------------------------------------------
# M5 and M6 feed the spine's rows; M7 to M9 span the die and meet the slices' M6 pins. M8 and M9
# carry no signals, so their straps are 1.9 um wide, near the kit's 2 um limit.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
# The PLL's signal pins stand on M7 on 1.024 um steps along its south edge, with one 2 um gap
# between LOCK and TRIM[0], and a core M7 strap running up the spine to the M8 straps on a pin's
# track leaves that pin no way in. The pair of straps that passes the pins stands in that gap.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 \
    -offset [expr {fmod($pll_x + $pll_strap_gap, 10.8)}]
# Sign-off's IR-drop analysis joins each slice's load to the slice's M6 straps at its centre line,
# which lies 2.55 um from the nearest strap of the 10.8 um set. Two VDD and two VSS straps stand
# across that line over every copy, alternating, the inner pair 0.37 um from it, so that the load
# reaches M7 within 0.37 um on one side and 1.1 um on the other. With the inner pair alone the drop
# at the centre was 2.26%. The west and east copies' centre lines set the offsets, which pdngen
# takes to the first strap's centre, and the pitch.
set slice_centres [lsort -real -unique [lmap name {u_slice_sw u_slice_se} {
    set box [[$block findInst $name] getBBox]
    ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]
}]]
set centre_strap_width   0.544
set centre_strap_spacing 0.192
add_pdn_stripe -grid core -layer M7 -width $centre_strap_width -spacing $centre_strap_spacing \
    -pitch [expr {[lindex $slice_centres 1] - [lindex $slice_centres 0]}] -number_of_straps 2 \
    -offset [expr {[lindex $slice_centres 0] - ($centre_strap_width + $centre_strap_spacing) / 2}]
set outer_strap_step [expr {3 * ($centre_strap_width + $centre_strap_spacing) / 2}]
add_pdn_stripe -grid core -layer M7 -width $centre_strap_width -starts_with POWER \
    -spacing [expr {2 * $outer_strap_step - $centre_strap_width}] \
    -pitch [expr {[lindex $slice_centres 1] - [lindex $slice_centres 0]}] -number_of_straps 2 \
    -offset [expr {[lindex $slice_centres 0] - $outer_strap_step}]
# Each slice's load enters the grid on its centre line, and most of the drop from there to the pads
# lies in M7 to M9. M8 therefore stands on a closer pitch than M9, whose pitch the bumps set, so that
# no point of M7 lies more than 3 um from an M8 strap of its net.
set m8_pitch 6.0
add_pdn_stripe -grid core -layer M8 -width $bump_strap_width -spacing [expr {$m8_pitch / 2 - $bump_strap_width}] \
    -pitch $m8_pitch -offset 4.0 -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width $bump_strap_width -spacing $strap_spacing \
    -pitch $bump_strap_pitch -starts_with GROUND \
    -offset [strap_offset $bumps VSS $bump_strap_pitch $bump_strap_width]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------
# Slices bring VDD and VSS on M6 straps; the coefficient table on M4.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells ec_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name table -voltage_domains CORE -macro -cells fakeram7_64x256 \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid table -layers {M4 M5}

# ------------------------------------------------------------
# PLL supply
# ------------------------------------------------------------
# Straps on M9 under the PLL's bump cell cross its M8 supply pins.
define_pdn_grid -name pll -voltage_domains PLL
add_pdn_stripe -grid pll -layer M9 -width $bump_strap_width -spacing $strap_spacing \
    -pitch $bump_strap_pitch -starts_with GROUND \
    -offset [expr {fmod([strap_offset $bumps VSS_PLL $bump_strap_pitch $bump_strap_width] - [lindex $supply_box 0] \
        + 10 * $bump_strap_pitch, $bump_strap_pitch)}]

define_pdn_grid -name pll_pins -voltage_domains PLL -macro -cells ec_pll
add_pdn_connect -grid pll_pins -layers {M8 M9} -cut_pitch 0.114

pdngen

# ------------------------------------------------------------
# Pads on their straps
# ------------------------------------------------------------
# Every strap that the bump map lists must lie under its pad on the pad's net, or the sign-off
# sources would fall beside the grid. Regenerate the map after an outline change.
set tech [[ord::get_db] getTech]
set m9 [$tech findLayer M9]
set missing 0
foreach bump $bumps {
    lassign $bump name net x y
    set y0 [ord::microns_to_dbu [expr {$y - $bump_pad / 2}]]
    set y1 [ord::microns_to_dbu [expr {$y + $bump_pad / 2}]]
    foreach strap [lrange $bump 4 end] {
        set centre [ord::microns_to_dbu $strap]
        set found 0
        foreach wire [[$block findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {[$box getTechLayer] eq $m9 && [$box xMin] < $centre && $centre < [$box xMax]
                    && [$box yMin] <= $y0 && $y1 <= [$box yMax]} {
                    set found 1
                }
            }
        }
        if {!$found} {
            puts "pad $name ($net) has no M9 strap at x $strap um"
            incr missing
        }
    }
}
if {$missing} {
    error "$missing pad straps missing from the grid; see scripts/bump_map.py"
}
puts "[llength $bumps] pads, each on two M9 straps of its net"
