# ============================================================
# groups.tcl   Placement groups of the top, after the scan swap
# ============================================================
# Sourced once the flops are scan flops, since the swap makes new instances.

set block   [ord::get_db_block]
set slice   [[ord::get_db] findMaster $slice_master]
set slice_w [ord::dbu_to_microns [$slice getWidth]]
set die     [$block getDieArea]
set die_w   [ord::dbu_to_microns [$die xMax]]
set die_h   [ord::dbu_to_microns [$die yMax]]

# Members of a group by name pattern, in which only * is a wildcard
proc hold_in_box {name box patterns} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    set patterns [lmap pattern $patterns {string map {[ \\[ ] \\]} $pattern}]
    set count 0
    foreach inst [$block getInsts] {
        set inst_name [string map {\\ ""} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    puts [format "groups: %d cells held in %s" $count $name]
}

set band_x0 [expr {$slice_w + $macro_halo}]
set band_x1 [expr {$die_w - $slice_w - $macro_halo}]

# ------------------------------------------------------------
# Port registers
# ------------------------------------------------------------
# Every data port is registered at the port, and the write and return budgets leave about 190 ps
# from the pin to the register once the derates are taken, so these registers keep to a strip
# along their edge of the spine. Left to the placer they went 200 to 290 um inwards.
hold_in_box ports_south [list $band_x0 0 $band_x1 $port_strip] [dict get $port_registers south]
hold_in_box ports_north [list $band_x0 [expr {$die_h - $port_strip}] $band_x1 $die_h] \
    [dict get $port_registers north]

# ------------------------------------------------------------
# Station stages beside the slice pins
# ------------------------------------------------------------
# The stage of a station that drives a slice's inputs, or takes its outputs, has only what the
# slice's port budget leaves of the cycle, so it is held in a band of the spine level with the
# slices' port rows, inside the port strip: the south band for the south slices, the north band for
# the north ones. Left to the placer, the last north stage went 420 um from its pins.
hold_in_box stations_south [list $band_x0 $port_strip $band_x1 $station_band] \
    [dict get $station_stages south]
hold_in_box stations_north [list $band_x0 [expr {$die_h - $station_band}] $band_x1 [expr {$die_h - $port_strip}]] \
    [dict get $station_stages north]
