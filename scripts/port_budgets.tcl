# ============================================================
# port_budgets.tcl   Slice port budgets as the routed top sees them
# ============================================================

set corner $::env(CORNER)
set corners [list $corner]
source flow/common/setup.tcl

foreach name {TOP_DB TOP_SPEF SDC SLICE_INSERTION} {
    if {![file readable $::env($name)]} {
        error "budgets: $name $::env($name) is missing"
    }
}

read_db $::env(TOP_DB)
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Budgets are pure delays; the slice's own constraints add the uncertainty on their side.
set_clock_uncertainty 0 [all_clocks]

# ------------------------------------------------------------
# Mean clock arrival at each copy's registers
# ------------------------------------------------------------
# The slice's own mean insertion, from its routed insertion report, added to the arrival of the
# core clock at the copy's clock pin, both midway between early and late.
set slice_mean ""
set report [open $::env(SLICE_INSERTION)]
while {[gets $report line] >= 0} {
    if {[regexp "^$corner\\s+\\d+\\s+(\[-0-9.\]+)\\s" $line -> mean]} {
        set slice_mean $mean
        break
    }
}
close $report
if {$slice_mean eq ""} {
    error "budgets: no mean insertion at $corner in $::env(SLICE_INSERTION)"
}

proc pin_figure {pin property} {
    set value [get_property $pin $property]
    if {$value in {INF -INF} || ![string is double -strict $value]} {
        return ""
    }
    return $value
}

proc worst {pick values} {
    set found [lsearch -all -inline -not -exact $values ""]
    if {![llength $found]} {
        return ""
    }
    return [tcl::mathfunc::$pick {*}$found]
}

# Required times of the core clock's rising edge at a pin, as {hold setup}: the latest of the
# hold requirements and the earliest of the setup requirements over both transitions
proc required_times {pin} {
    with_output_to_variable text {report_required -digits 3 $pin}
    set pattern {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)}
    if {![regexp $pattern $text -> rise_min rise_max fall_min fall_max]} {
        error "budgets: no required time of clk_core at [get_full_name $pin]: $text"
    }
    return [list [expr {max($rise_min, $fall_min)}] [expr {min($rise_max, $fall_max)}]]
}

set period [get_property [get_clocks clk_core] period]
set table [open $::env(OUT) w]
puts $table "slice\tcorner\tport\tdirection\tclock_mean\tarrival_max\tarrival_min\trequired_max\trequired_min"

foreach slice $::env(SLICES) {
    set clock_pin [get_pins $slice/clk]
    set early [pin_figure $clock_pin arrival_min_rise]
    set late  [pin_figure $clock_pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        error "budgets: no clk_core arrival at $slice/clk"
    }
    set mean [expr {($early + $late) / 2.0 + $slice_mean}]
    puts "budgets: $slice clock pin $early to $late ps, registers' mean $mean ps"

    # ------------------------------------------------------------
    # Arrival at inputs, required time at outputs
    # ------------------------------------------------------------
    set ports 0
    foreach pin [get_pins $slice/*] {
        set port [get_property $pin lib_pin_name]
        if {$port eq "clk"} {
            continue
        }
        set direction [get_property $pin direction]
        set arrival_max  [worst max [list [pin_figure $pin arrival_max_rise] [pin_figure $pin arrival_max_fall]]]
        set arrival_min  [worst min [list [pin_figure $pin arrival_min_rise] [pin_figure $pin arrival_min_fall]]]
        set required_max ""
        set required_min ""
        if {$direction eq "output" && $arrival_max ne ""} {
            lassign [required_times $pin] required_min required_max
        }
        puts $table [join [list $slice $corner $port $direction [format %.2f $mean] \
            $arrival_max $arrival_min $required_max $required_min] \t]
        incr ports
    }
    puts "budgets: $slice, $ports ports"
}
close $table
puts "budgets: period $period ps, written $::env(OUT)"
