# ============================================================
# grid_drop.tcl   Top grid drop under the slices' load alone
# ============================================================
# A diagnosis of the top's grid, not a sign-off figure: the four slices draw SLICE_MW each from
# their supply terminals, and the grid is fed at the feed points of the bump map.
# openroad -exit scripts/grid_drop.tcl, with DEF (a placed or routed top), NET, SLICE_MW, LEFS and OUT set.

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set net_name $::env(NET)

# Sheet and via resistances of the kit's extraction rules (ohm a square, ohm a cut)
foreach {layer ohms} {
    M1 1.268  V1 17.2  M2 0.832  V2 17.2  M3 0.654  V3 17.2  M4 0.487  V4 11.8
    M5 0.463  V5 11.8  M6 0.38   V6 8.2   M7 0.401  V7 8.2   M8 0.401  V8 6.3  M9 0.401
} {
    [$tech findLayer $layer] setResistance $ohms
}

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
foreach name {u_slice_sw u_slice_se u_slice_nw u_slice_ne} {
    psm::set_inst_power [$block findInst $name] [sta::cmd_scene] [expr {$::env(SLICE_MW) / 1000.0}]
}

# Feed points: 1.6 um squares 4 um apart on the M9 straps under each pad of the net
set net  [$block findNet $net_name]
set port [odb::dbBTerm_create $net grid_drop_feed]
set pin  [odb::dbBPin_create $port]
set m9   [$tech findLayer M9]
set half [ord::microns_to_dbu 0.8]
set handle [open flow/ec_top/bumps.txt]
foreach line [split [read $handle] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] ne "bump" || [lindex $words 2] ne $net_name} {
        continue
    }
    set y [lindex $words 4]
    foreach x [lrange $words 5 end] {
        foreach step {-6 -2 2 6} {
            set cx [ord::microns_to_dbu $x]
            set cy [ord::microns_to_dbu [expr {$y + $step}]]
            odb::dbBox_create $pin $m9 [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
        }
    }
}
close $handle
$pin setPlacementStatus FIRM

analyze_power_grid -net $net_name -voltage_file $::env(OUT)/$net_name.voltage.csv -enable_em \
    -em_outfile $::env(OUT)/$net_name.current.csv
write_pg_spice -net $net_name $::env(OUT)/$net_name.sp
