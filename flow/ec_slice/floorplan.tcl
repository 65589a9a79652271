# ============================================================
# floorplan.tcl   Slice outline, bank field, table and ports
# ============================================================

# Row, slot and beat parity of a bank, from its instance name
proc bank_index {name} {
    set index {\\?\[(\d+)\\?\]}
    if {![regexp "g_row$index\\.g_slot$index\\.g_parity$index" $name -> row slot parity]} {
        error "bank $name: no row, slot and parity in the name"
    }
    return [list $row $slot $parity]
}

# ------------------------------------------------------------
# Outline
# ------------------------------------------------------------
set bank       [[ord::get_db] findMaster $bank_master]
set table      [[ord::get_db] findMaster $table_master]
set bank_w     [ord::dbu_to_microns [$bank getWidth]]
set bank_h     [ord::dbu_to_microns [$bank getHeight]]
set table_w    [ord::dbu_to_microns [$table getWidth]]
set table_h    [ord::dbu_to_microns [$table getHeight]]

# Four rows of two facing pairs: MY bank, channel, R0 bank.
set pair_w     [expr {2 * $bank_w + $channel_width}]
set field_w    [expr {2 * $pair_w}]
set field_h    [expr {4 * $bank_h + 3 * $row_gap}]

set core_w     [snap [expr {$column_width + $field_w}] 0.054 up]
set core_h     [snap $field_h 0.27 up]
set die_w      [expr {$core_w + 2 * $core_margin_x}]
set die_h      [expr {$core_h + 2 * $core_margin_y}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_w - $core_margin_x}] [expr {$die_h - $core_margin_y}]]
source $platform/openRoad/make_tracks.tcl

puts [format "slice outline %.3f x %.3f um, core %.3f x %.3f um" $die_w $die_h $core_w $core_h]

# ------------------------------------------------------------
# Parity banks
# ------------------------------------------------------------
# Bank (row r, slot s, beat parity p) sits in bank row r. Slot s takes pair s, counted from the
# logic column; in a pair the even bank is mirrored (MY) so that both pin edges face the channel.
set field_x    [expr {$die_w - $core_margin_x - $field_w}]
set field_y    $core_margin_y

foreach inst [macros_of $bank_master] {
    lassign [bank_index [$inst getName]] row slot parity
    set x [expr {$field_x + $slot * $pair_w + $parity * ($bank_w + $channel_width)}]
    set y [expr {$field_y + $row * ($bank_h + $row_gap)}]
    set orient [expr {$parity == 0 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# ------------------------------------------------------------
# Hazard table
# ------------------------------------------------------------
# R0 puts its pins on the west edge, towards the sequencer logic in the column. Its foot sits one
# bank row above the ports.
set table_x    [snap [expr {$field_x - $macro_halo - $table_w}] 0.054 down]
set table_y    [snap [expr {$field_y + 2 * ($bank_h + $row_gap) + $row_gap}] 2.16 up]
foreach inst [macros_of $table_master] {
    place_macro -macro_name [$inst getName] -location [list $table_x $table_y] -orientation R0 -exact
}

# ------------------------------------------------------------
# Ports
# ------------------------------------------------------------
# Data ports on the west edge from the south end, bit-interleaved so that write, return and capsule
# bits of one index stand together. The clock pin sits at the north end.
set ports {}
for {set bit 0} {$bit < 512} {incr bit} {
    lappend ports "wr_data\[$bit\]" "rt_data\[$bit\]" "cap_data\[$bit\]"
    if {$bit == 255} {
        lappend ports wr_valid wr_last wr_abort wr_credit wr_release rt_valid rt_last rt_abort rt_credit \
            cap_valid cap_last cap_chan cap_credit rst_n
    }
}
for {set bit 0} {$bit < 64} {incr bit} {
    lappend ports "cfg_wdata\[$bit\]" "cfg_rdata\[$bit\]"
}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend ports "cfg_addr\[$bit\]"
}
lappend ports cfg_valid "slice_id\[0\]" "slice_id\[1\]" test_mode scan_en
for {set bit 0} {$bit < 16} {incr bit} {
    lappend ports "scan_in\[$bit\]" "scan_out\[$bit\]"
}

set position $port_start
set index 0
foreach name $ports {
    set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
    place_pin -pin_name $name -layer $layer -location [list [expr {$port_depth / 2}] [on_track $layer $position]] \
        -pin_size [list $port_depth [pin_width $layer]]
    set position [expr {$position + $port_step}]
    incr index
}
set port_end $position

set clock_layer [lindex $pin_layers 0]
set clock_y [on_track $clock_layer [expr {$die_h - $clock_pin_offset}]]
place_pin -pin_name clk -layer $clock_layer -location [list [expr {$port_depth / 2}] $clock_y] \
    -pin_size [list $port_depth [pin_width $clock_layer]]

puts [format "slice ports %d over y %.3f to %.3f um, clock at %.3f um" $index $port_start $port_end $clock_y]
