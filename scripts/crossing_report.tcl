# Crossing report

source [file join [file dirname [info script]] timing_session.tcl]

set skew_limit 80.0
set required_directions {{clk_core clk_port} {clk_port clk_core} {clk_core clk_reg} {clk_reg clk_core}}

# Find the register pairs across clocks
set crossings [find_crossings]
foreach direction $required_directions {
    if {![dict exists $crossings $direction]} {
        dict set crossings $direction {}
    }
}

# Measure the clock latency at both registers of every pair
set latency [dict create]
dict for {direction endpoints} $crossings {
    dict for {name launches} $endpoints {
        foreach inst [list [dict get $data_pins $name] {*}$launches] {
            if {![dict exists $latency $inst]} {
                dict set latency $inst [clock_latency [dict get $clock_pin $inst]]
            }
        }
    }
}
progress "clock latency measured at [dict size $latency] crossing registers"

# Stop the skew figures from passing on a clock that has no tree yet
set failures {}
set depth [dict create]
foreach inst [dict keys $latency] {
    set name [dict get $register_clock $inst]
    set levels [tree_levels [dict get $clock_pin $inst]]
    if {![dict exists $depth $name] || $levels > [dict get $depth $name]} {
        dict set depth $name $levels
    }
}
dict for {name levels} $depth {
    if {!$levels} {
        lappend failures "$name has no clock tree: no buffer drives any of its crossing registers"
    }
}

# Keep the worst path of one side at each endpoint, from the launch clock's registers alone
proc endpoint_slacks {from endpoints side} {
    set slacks [dict create]
    if {![dict size $endpoints]} {
        return $slacks
    }
    set pins [lmap name [dict keys $endpoints] {dict get $::data_pin_objects $name}]
    set ends [find_timing_paths -from [dict get $::clock_pins $from] -to $pins -path_delay $side \
        -group_path_count [expr {2 * [llength $pins] + 100}] -endpoint_path_count 1]
    foreach end $ends {
        set name [sta::get_full_name [$end pin]]
        set slack [sta::time_sta_ui [$end slack]]
        set start [sta::get_full_name [[get_property $end startpoint] instance]]
        if {![dict exists $slacks $name] || $slack < [lindex [dict get $slacks $name] 0]} {
            dict set slacks $name [list $slack $start]
        }
    }
    return $slacks
}

# Check every pair against its endpoint's paths and the skew limit
set rows {}
set summary {}
dict for {direction endpoints} $crossings {
    lassign $direction from to
    set label [join $direction ->]
    set setup [endpoint_slacks $from $endpoints max]
    set hold [endpoint_slacks $from $endpoints min]
    set pairs 0
    set untimed 0
    set worst_setup ""
    set worst_hold ""
    set worst_skew 0.0
    dict for {name launches} $endpoints {
        set capture [dict get $data_pins $name]
        set slacks {}
        foreach {side table} [list setup $setup hold $hold] {
            if {![dict exists $table $name]} {
                lappend failures "$label: $name has a launch register on $from but no $side path from it"
                lappend slacks untimed
                continue
            }
            lassign [dict get $table $name] slack start
            lappend slacks $slack
            if {$slack < 0} {
                lappend failures [format "%s: %s %s slack %.1f ps from %s" $label $name $side $slack $start]
            }
        }
        lassign $slacks setup_slack hold_slack
        if {"untimed" in $slacks} {
            incr untimed
        }
        if {[string is double -strict $setup_slack] && ($worst_setup eq "" || $setup_slack < $worst_setup)} {
            set worst_setup $setup_slack
        }
        if {[string is double -strict $hold_slack] && ($worst_hold eq "" || $hold_slack < $worst_hold)} {
            set worst_hold $hold_slack
        }
        set over 0
        set endpoint_skew 0.0
        foreach launch $launches {
            set skew [expr {[dict get $latency $capture] - [dict get $latency $launch]}]
            if {abs($skew) > abs($endpoint_skew)} {
                set endpoint_skew $skew
                set skew_launch $launch
            }
            if {abs($skew) > $skew_limit} {
                incr over
            }
            lappend rows [list $label $launch $name $skew $setup_slack $hold_slack]
            incr pairs
        }
        if {$over} {
            lappend failures [format "%s: %s skew %.1f ps from %s, %d of its %d pairs over the limit" \
                $label $name $endpoint_skew $skew_launch $over [llength $launches]]
        }
        if {abs($endpoint_skew) > abs($worst_skew)} {
            set worst_skew $endpoint_skew
        }
    }
    if {!$pairs && $direction in $required_directions} {
        lappend failures "$label: no register pair found"
    }
    lappend summary [list $label $pairs [dict size $endpoints] $untimed $worst_setup $worst_hold $worst_skew]
    progress "$from to $to: $pairs pairs checked"
}

# Write the summary, the failures and every pair
set lines {}
lappend lines "Crossing report, $corner corner" ""
lappend lines "database     $database" "parasitics   $parasitics" "constraints  constraints/func.sdc, clocks propagated"
lappend lines "limits       setup and hold slack at least 0 ps, |skew| at most [ps $skew_limit] ps, no untimed endpoint"
lappend lines "skew         capture minus launch clock latency, each midway between early and late arrival"
lappend lines "slack        the endpoint's worst path from any register of the launch clock" ""
set header [format "%-20s %7s %9s %7s %11s %10s %10s" direction pairs endpoints untimed "worst setup" "worst hold" "worst skew"]
lappend lines $header
foreach entry $summary {
    lassign $entry direction pairs endpoints untimed setup hold skew
    lappend lines [format "%-20s %7d %9d %7d %11s %10s %10s" $direction $pairs $endpoints $untimed \
        [ps $setup] [ps $hold] [ps $skew]]
}
set table [lrange $lines end-[llength $summary] end]
lappend lines "" "[llength $failures] failures"
foreach failure $failures {
    lappend lines "FAIL $failure"
}
lappend lines "" [format "%-20s %10s %10s %10s  %-40s %s" direction skew setup hold launch capture]
foreach row [lsort -index 0 $rows] {
    lassign $row direction launch capture skew setup hold
    lappend lines [format "%-20s %10s %10s %10s  %-40s %s" $direction [ps $skew] [ps $setup] [ps $hold] $launch $capture]
}
set report [open $report_file w]
puts $report [join $lines \n]
close $report

puts ""
puts [join $table \n]
foreach failure [lrange $failures 0 19] {
    puts "FAIL $failure"
}
if {[llength $failures] > 20} {
    puts "... [expr {[llength $failures] - 20}] more in $report_file"
}
puts "crossing report ($corner): [llength $failures] failures, written to $report_file"
exit [expr {[llength $failures] ? 1 : 0}]
