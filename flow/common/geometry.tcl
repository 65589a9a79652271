# ============================================================
# geometry.tcl   Queries and grid procedures for floorplan scripts
# ============================================================

# Round a length in um to a multiple of step
proc snap {value step {direction near}} {
    set units [expr {$value / $step}]
    switch $direction {
        up      { set units [expr {ceil($units - 1e-9)}] }
        down    { set units [expr {floor($units + 1e-9)}] }
        default { set units [expr {round($units)}] }
    }
    return [format %.3f [expr {$units * $step}]]
}

# Instances of a master, sorted by name
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Nearest routing track of a horizontal layer to y (um)
proc on_track {layer_name y} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set ys [[$block findTrackGrid $layer] getGridY]
    set first [lindex $ys 0]
    set step [expr {[lindex $ys 1] - $first}]
    set k [expr {round(([ord::microns_to_dbu $y] - $first) / double($step))}]
    set k [expr {max(0, min($k, [llength $ys] - 1))}]
    return [ord::dbu_to_microns [lindex $ys $k]]
}

# Nearest routing track of a vertical layer to x (um)
proc on_track_x {layer_name x} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set xs [[$block findTrackGrid $layer] getGridX]
    set first [lindex $xs 0]
    set step [expr {[lindex $xs 1] - $first}]
    set k [expr {round(([ord::microns_to_dbu $x] - $first) / double($step))}]
    set k [expr {max(0, min($k, [llength $xs] - 1))}]
    return [ord::dbu_to_microns [lindex $xs $k]]
}

# Least wire width of a layer (um)
proc pin_width {layer_name} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    return [ord::dbu_to_microns [$layer getWidth]]
}

# Remove the parts of placement rows that lie in a box (um), keeping the pieces on either side
proc cut_rows {box} {
    set block [ord::get_db_block]
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds yMax] <= $y0 || [$bounds yMin] >= $y1 || [$bounds xMax] <= $x0 || [$bounds xMin] >= $x1} {
            continue
        }
        set site    [$row getSite]
        set step    [$row getSpacing]
        set name    [$row getName]
        set orient  [$row getOrient]
        set origin  [$bounds xMin]
        set y       [$bounds yMin]
        set left    [expr {($x0 - $origin) / $step}]
        set right   [expr {([$bounds xMax] - $x1) / $step}]
        set right_x [expr {[$bounds xMax] - $right * $step}]
        odb::dbRow_destroy $row
        if {$left > 0} {
            odb::dbRow_create $block ${name}_left $site $origin $y $orient HORIZONTAL $left $step
        }
        if {$right > 0} {
            odb::dbRow_create $block ${name}_right $site $right_x $y $orient HORIZONTAL $right $step
        }
    }
}
