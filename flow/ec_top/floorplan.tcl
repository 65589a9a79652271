# ============================================================
# floorplan.tcl   Top outline, slices, PLL, coefficient table, ports
# ============================================================

# ------------------------------------------------------------
# Outline
# ------------------------------------------------------------
set slice    [[ord::get_db] findMaster $slice_master]
set pll      [[ord::get_db] findMaster $pll_master]
set table    [[ord::get_db] findMaster $table_master]
set slice_w  [ord::dbu_to_microns [$slice getWidth]]
set slice_h  [ord::dbu_to_microns [$slice getHeight]]
set pll_w    [ord::dbu_to_microns [$pll getWidth]]
set pll_h    [ord::dbu_to_microns [$pll getHeight]]
set table_w  [ord::dbu_to_microns [$table getWidth]]
set table_h  [ord::dbu_to_microns [$table getHeight]]

# Slices sit flush in the four corners; the spine and the channel between south and north
# slices take the rest. Rows of 0.27 um need a core height on that grid.
set die_w    [snap [expr {2 * $slice_w + $spine_width}] 0.054 up]
set die_h    [snap [expr {2 * $slice_h + $slice_channel}] 0.27 up]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list 0 0 $die_w $die_h]
source $platform/openRoad/make_tracks.tcl

# The north slices are mirrored about x, so a slice pin at height y lands at die_h - y. Their M4
# pins stay on the top's M4 tracks only if die_h is twice the track offset modulo the pitch.
set block  [ord::get_db_block]
set tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY]
set first  [lindex $tracks 0]
set pitch  [expr {[lindex $tracks 1] - $first}]
if {([ord::microns_to_dbu $die_h] - 2 * $first) % $pitch != 0} {
    error "floorplan: die height $die_h um puts the mirrored slices' M4 pins off the tracks"
}

set centre_x [expr {$die_w / 2}]
set centre_y [expr {$die_h / 2}]
puts [format "top outline %.3f x %.3f um, spine %.3f um, channel %.3f um" \
    $die_w $die_h [expr {$die_w - 2 * $slice_w}] [expr {$die_h - 2 * $slice_h}]]

# ------------------------------------------------------------
# Slices
# ------------------------------------------------------------
# All four are mirror images of the R0 slice at the south-east, so each brings its ports and
# clock pin to the spine, its ports towards the outer edge.
set corners_of_slices [dict create \
    u_slice_se [list [expr {$die_w - $slice_w}] 0                          R0] \
    u_slice_sw [list 0                          0                          MY] \
    u_slice_ne [list [expr {$die_w - $slice_w}] [expr {$die_h - $slice_h}] MX] \
    u_slice_nw [list 0                          [expr {$die_h - $slice_h}] R180]]

foreach inst [macros_of $slice_master] {
    lassign [dict get $corners_of_slices [$inst getName]] x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# The channel between south and north slices carries wires only; rows stay in the spine.
cut_rows [list 0 $slice_h $slice_w [expr {$die_h - $slice_h}]]
cut_rows [list [expr {$die_w - $slice_w}] $slice_h $die_w [expr {$die_h - $slice_h}]]

# ------------------------------------------------------------
# PLL and keep-out ring
# ------------------------------------------------------------
# The PLL sits at the die centre. The ring round it holds no cells (placement blockage) and no
# M1 to M6 wires (routing blockages); top nets cross it on M7.
set pll_x [snap [expr {$centre_x - $pll_w / 2}] 0.064]
set pll_y [snap [expr {$centre_y - $pll_h / 2}] 0.27]
foreach inst [macros_of $pll_master] {
    place_macro -macro_name [$inst getName] -location [list $pll_x $pll_y] -orientation R0 -exact
}

# The ring is widened to whole sites and rows, so that the rows cut at its edges end exactly there
# and their end cells stay out of the blockage.
set ring [list [snap [expr {$pll_x - $pll_keepout}] 0.054 down] [snap [expr {$pll_y - $pll_keepout}] 0.27 down] \
               [snap [expr {$pll_x + $pll_w + $pll_keepout}] 0.054 up] \
               [snap [expr {$pll_y + $pll_h + $pll_keepout}] 0.27 up]]

# Round the ring a band holds no cells and no core straps, since the PLL's supply domain covers it.
# The PLL's signal pins stand on M7 on their own tracks, and a core M7 strap on such a track ran up
# to the ring and left the pin no way in (top run T10); in the band the wires step down to M6.
set supply_box [list [snap [expr {[lindex $ring 0] - $pll_band}] 0.054 down] \
                     [snap [expr {[lindex $ring 1] - $pll_band}] 0.27 down] \
                     [snap [expr {[lindex $ring 2] + $pll_band}] 0.054 up] \
                     [snap [expr {[lindex $ring 3] + $pll_band}] 0.27 up]]
create_blockage -region $supply_box
cut_rows $supply_box

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
lassign [lmap value $ring {ord::microns_to_dbu $value}] ring_x0 ring_y0 ring_x1 ring_y1
foreach layer_name $keepout_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] $ring_x0 $ring_y0 $ring_x1 $ring_y1
}

# ------------------------------------------------------------
# Clock mux
# ------------------------------------------------------------
# The gate that CLK_OUT feeds is the clock mux. A region of its own, just outside the ring opposite
# the pin, keeps it there, so that the trunk starts at the PLL; left to the placer it went 140 um
# south, towards the test clock's port, and the core clock lost 90 ps on the way.
foreach inst [macros_of $pll_master] {
    set clock_pin [$inst findITerm CLK_OUT]
    set mux ""
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            set mux [$iterm getInst]
        }
    }
    set mux_x [ord::dbu_to_microns [[$clock_pin getBBox] xMin]]
    set mux_y [lindex $supply_box 3]
    set region [odb::dbRegion_create $block clock_mux]
    odb::dbBox_create $region [ord::microns_to_dbu [expr {$mux_x - $mux_box / 2}]] [ord::microns_to_dbu $mux_y] \
        [ord::microns_to_dbu [expr {$mux_x + $mux_box / 2}]] [ord::microns_to_dbu [expr {$mux_y + $mux_box}]]
    [odb::dbGroup_create $region clock_mux] addInst $mux
    puts [format "clock mux %s held near %.3f %.3f um" [$mux getName] $mux_x $mux_y]
}

# ------------------------------------------------------------
# Coefficient table
# ------------------------------------------------------------
# In the spine south of the PLL ring, beside the ingress logic; R0 turns its pins to the west half
# of the spine.
set table_x [snap [expr {$centre_x - $table_w / 2}] 0.054]
set table_y [snap [expr {$pll_y - $pll_keepout - $table_gap - $table_h}] 2.16 down]
foreach inst [macros_of $table_master] {
    place_macro -macro_name [$inst getName] -location [list $table_x $table_y] -orientation R0 -exact
}

# The table's 523 pins stand on 46.8 um of its west edge. Cells packed against that edge left
# 940 routing markers there, so a channel beside it holds wires only.
cut_rows [list [expr {$table_x - $table_channel}] [expr {$table_y - $macro_halo}] $table_x \
    [expr {$table_y + $table_h + $macro_halo}]]

# ------------------------------------------------------------
# Ports
# ------------------------------------------------------------
# Write and return ports on the south edge, both capsule streams on the north edge, bit-interleaved
# and centred on the spine. ref_clk takes the middle of the south row.
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc interleave {args} {
    set rows {}
    set length [llength [lindex $args 0]]
    for {set index 0} {$index < $length} {incr index} {
        foreach list $args {
            lappend rows [lindex $list $index]
        }
    }
    return $rows
}

# Ports alternate M5 and M7 on the tracks nearest their place; both layers must stay inside the
# spine, since the slices block M5 and the top has no horizontal layer over them below M8.
proc place_row {names edge_y centre} {
    global port_step port_depth pin_layers
    set start [expr {$centre - ([llength $names] - 1) * $port_step / 2}]
    set index 0
    foreach name $names {
        set layer [lindex $pin_layers [expr {$index % 2}]]
        set x [on_track_x $layer [expr {$start + $index * $port_step}]]
        set y [expr {$edge_y == 0 ? $port_depth / 2 : $edge_y - $port_depth / 2}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] \
            -pin_size [list [pin_width $layer] $port_depth]
        incr index
    }
    return [list [expr {$start}] [expr {$start + ([llength $names] - 1) * $port_step}]]
}

set south_west [concat \
    [list wr_valid wr_first wr_last] [bus wr_dest 2] [bus wr_ready 4] \
    [interleave [bus wr_data 256] [bus rt_data 256]] \
    [list rst_n test_clk test_mode scan_en] [bus scan_in 16] [bus pll_trim 8] ref_rst_n]
set south_east [concat \
    fe_clk [bus scan_out 16] \
    [interleave [lrange [bus wr_data 512] 256 end] [lrange [bus rt_data 512] 256 end]] \
    [list rt_valid rt_first rt_last] [bus rt_dest 2] [bus rt_ready 4]]
set north [concat \
    [list cap0_valid cap0_first cap0_last] [bus cap0_chan 2] [list cap0_ready] \
    [interleave [bus cap0_data 512] [bus cap1_data 512]] \
    tx_clk [list cap1_valid cap1_first cap1_last] [bus cap1_chan 2] [list cap1_ready]]

set south [concat $south_west ref_clk $south_east]
set centre_south [expr {$centre_x + ([llength $south_east] - [llength $south_west]) * $port_step / 2}]
lassign [place_row $south 0 $centre_south] south_x0 south_x1
lassign [place_row $north $die_h $centre_x] north_x0 north_x1

puts [format "top ports: south %d over x %.1f to %.1f um, north %d over x %.1f to %.1f um" \
    [llength $south] $south_x0 $south_x1 [llength $north] $north_x0 $north_x1]

# The grid's M5 straps stop short of the port pins, so the rails of the first three rows along each
# port edge would reach a strap only at the sides of the spine, some 50 um away. Those rows are
# left empty.
set port_rows [expr {3 * 0.27}]
cut_rows [list $slice_w 0 [expr {$die_w - $slice_w}] $port_rows]
cut_rows [list $slice_w [expr {$die_h - $port_rows}] [expr {$die_w - $slice_w}] $die_h]

# Registers placed from their pins stay inside the spine.
set held_box [list [expr {$slice_w + $macro_halo}] 0 [expr {$die_w - $slice_w - $macro_halo}] $die_h]
