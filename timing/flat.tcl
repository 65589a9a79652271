# ============================================================
# flat.tcl   Flat timing of the top with its slices
# ============================================================

set mode   $::env(MODE)
set corner $::env(CORNER)
set slices $::env(SLICES)

foreach name {TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF SDC} {
    if {![file readable $::env($name)]} {
        error "flat: $name $::env($name) is missing"
    }
}

# One corner a session, since a generated clock's latency mixes the corners when several are loaded
set corners [list $corner]
source flow/common/setup.tcl

set figures [open $out/figures.tsv w]
proc figure {key value} {
    puts $::figures "$key\t$value"
    flush $::figures
}
figure mode $mode
figure corner $corner

# ------------------------------------------------------------
# Netlists
# ------------------------------------------------------------
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)
link_design -hier ec_top

# The linker gives each copy of the slice a module of its own, named after the instance.
foreach slice $slices {
    set cell [get_cells -quiet $slice]
    if {$cell eq "" || ![get_property $cell is_hierarchical] || ![string match ec_slice* [get_property $cell ref_name]]} {
        error "flat: $slice is not linked to the slice netlist"
    }
}
figure slices_linked [llength $slices]

# Cells without a timing view: only the physical ones may lack it.
set physical 0
set unlinked {}
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical] || [get_property $inst liberty_cell] ne "NULL"} {
        continue
    }
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [get_property $inst ref_name]]} {
        incr physical
    } else {
        lappend unlinked [get_full_name $inst]
    }
}
figure physical_cells $physical
figure unlinked_cells [llength $unlinked]
foreach name [lrange $unlinked 0 19] {
    puts "flat: no timing view for $name"
}

# ------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------
read_spef $::env(TOP_SPEF)
foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
}

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Derates as sign-off takes them, set again so that the figures do not hang on the SDC's own lines
set_timing_derate -early 0.95
set_timing_derate -late  1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram*]

# ------------------------------------------------------------
# Setup and hold
# ------------------------------------------------------------
figure setup_wns [format %.1f [sta::worst_slack -max]]
figure setup_tns [format %.1f [sta::total_negative_slack -max]]
figure setup_failing [sta::endpoint_violation_count max]
figure hold_wns [format %.1f [sta::worst_slack -min]]
figure hold_tns [format %.1f [sta::total_negative_slack -min]]
figure hold_failing [sta::endpoint_violation_count min]

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 -format end > $out/setup_worst.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 1 -format end > $out/hold_worst.rpt

# ------------------------------------------------------------
# Annotation
# ------------------------------------------------------------
# Drivers without parasitics count only where their net has loads. Constant nets are listed
# apart, since an estimate from placement leaves them out; their values are known once timed.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set loaded {}
set constant {}
set partial {}
set section ""
foreach line [split $text \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
        set section [expr {$part eq "" ? "none" : "partial"}]
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} {
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "flat: unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [sta::net_load_pins $net]] == 0} {
        continue
    }
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        lappend constant $name
    } elseif {$section eq "partial"} {
        lappend partial $name
    } else {
        lappend loaded $name
    }
}
figure unannotated_nets [llength $loaded]
figure partial_nets [llength $partial]
figure constant_unannotated_nets [llength $constant]
set listing [open $out/unannotated.txt w]
foreach {title names} [list unannotated $loaded partial $partial constant $constant] {
    foreach name $names {
        puts $listing "$title $name"
    }
}
close $listing

# ------------------------------------------------------------
# Paths across the slice edges
# ------------------------------------------------------------
# Neither level's own timing sees these.
set boundary [get_pins -of_objects [get_cells $slices]]
foreach {side check} {max setup min hold} {
    with_output_to_variable text {
        report_checks -path_delay $side -through $boundary -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max 0 -digits 1 -format end
    }
    set failing 0
    foreach line [split $text \n] {
        if {[string match *(VIOLATED)* $line]} {
            incr failing
        }
    }
    figure crossing_${check}_failing $failing
    with_output_to_variable text {
        report_checks -path_delay $side -through $boundary -group_path_count 1 -endpoint_path_count 1 \
            -digits 1 -format slack_only
    }
    set worst ""
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s*$} $line -> group slack] && $group ne "Group"} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    figure crossing_${check}_wns [expr {$worst eq "" ? "none" : $worst}]
    report_checks -path_delay $side -through $boundary -group_path_count 5 -endpoint_path_count 1 \
        -fields {input_pins} -digits 1 > $out/${check}_crossing.rpt
}

# ------------------------------------------------------------
# Clock sinks
# ------------------------------------------------------------
# Every register clock pin must be reached by a clock of the mode; a pin that none reaches
# would drop out of the insertion figures unseen.
set clocked {}
foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set clocked [get_full_name $pin] 1
    }
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
    if {![dict exists $clocked [get_full_name $pin]]} {
        lappend unclocked [get_full_name $pin]
    }
}
figure unclocked_sinks [llength $unclocked]
foreach name [lrange $unclocked 0 19] {
    puts "flat: no clock reaches $name"
}

# Rising arrival of a clock at a pin, as {early late}
proc rising_arrival {pin clock} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return {}
    }
    return [list $early $late]
}

# Insertion from the PLL output to every flop and SRAM of the core clock, by level and kind
if {$mode eq "func"} {
    set sinks {}
    foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
        set inst [get_cells -of_objects $pin]
        if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
            set kind sram
        } elseif {[get_property $inst is_clock_gate]} {
            continue
        } else {
            set kind flop
        }
        set name [get_full_name $pin]
        set level spine
        foreach slice $slices {
            if {[string match $slice/* $name]} {
                set level $slice
            }
        }
        lappend sinks [list $pin $name $level $kind]
    }
    set ports {fe_clk clk_fe tx_clk clk_tx}

    # Derated arrivals first, while the derates that setup and hold used are still set
    set derated {}
    foreach sink $sinks {
        lappend derated [rising_arrival [lindex $sink 0] clk_core]
    }
    set derated_ports {}
    foreach {port clock} $ports {
        lappend derated_ports [rising_arrival [get_ports $port] $clock]
    }

    # The window and skew are tree targets, so they are taken without the derates, which setup
    # and hold above have already counted.
    unset_timing_derate
    figure insertion_derated 0

    set table [open $out/insertion.tsv w]
    puts $table "pin\tlevel\tkind\tearly\tlate\tderated_early\tderated_late"
    set missing 0
    foreach sink $sinks ends $derated {
        lassign $sink pin name level kind
        set times [rising_arrival $pin clk_core]
        if {![llength $times] || ![llength $ends]} {
            incr missing
            continue
        }
        puts $table "$name\t$level\t$kind\t[join $times \t]\t[join $ends \t]"
    }
    close $table
    figure sinks_without_arrival $missing

    figure sram_instances [llength [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]]

    set forwarded [open $out/forwarded.tsv w]
    puts $forwarded "port\tclock\tearly\tlate\tderated_early\tderated_late"
    foreach {port clock} $ports ends $derated_ports {
        set times [rising_arrival [get_ports $port] $clock]
        puts $forwarded "$port\t$clock\t[join $times \t]\t[join $ends \t]"
    }
    close $forwarded
}

figure complete 1
close $figures
