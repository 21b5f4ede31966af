# Clock insertion and skew

source [file join [file dirname [info script]] timing_session.tcl]

set insertion_limit {clk_core 350.0 clk_port 420.0 clk_reg 420.0}
set skew_limit 80.0
set matching_limit 20.0

# Find the divider registers, which are no sinks of a tree
set dividers [find_dividers]
progress "divider registers left out of the sinks: [join $dividers {, }]"

# Measure the latency and tree depth at every other register and SRAM clock pin
set latency [dict create]
set sinks [dict create]
set levels [dict create]
dict for {inst pin} $clock_pin {
    if {$inst in $dividers} continue
    set name [dict get $register_clock $inst]
    dict set latency $inst [clock_latency $pin]
    dict lappend sinks $name $inst
    dict lappend levels $name [tree_levels $pin]
}
progress "latency measured at [dict size $latency] clock pins"

# Find the registers of each divided domain that cross to the core, and their core partners
set crossing_registers [find_crossing_registers $dividers]

# Mean of a list, empty for none
proc mean {values} {
    if {![llength $values]} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Check each domain's insertion, skew and tree
set failures {}
set rows {}
set extremes {}
foreach name $clock_names {
    if {![dict exists $sinks $name]} {
        error "$name reaches no register or SRAM"
    }
    set domain [dict get $sinks $name]
    set times [lmap inst $domain {dict get $latency $inst}]
    set macros 0
    foreach inst $domain {
        incr macros [[[sta::sta_to_db_inst [[dict get $clock_pin $inst] instance]] getMaster] isBlock]
    }
    set latest [tcl::mathfunc::max {*}$times]
    set earliest [tcl::mathfunc::min {*}$times]
    set skew [expr {$latest - $earliest}]
    set depth [tcl::mathfunc::max {*}[dict get $levels $name]]
    set shallow [tcl::mathfunc::min {*}[dict get $levels $name]]
    lappend rows [list $name [llength $domain] $macros "$shallow-$depth" $latest [mean $times] $earliest $skew]
    lappend extremes [format "%-9s latest at %s, earliest at %s" $name \
        [lindex $domain [lsearch -exact $times $latest]] [lindex $domain [lsearch -exact $times $earliest]]]
    if {$depth == 0} {
        lappend failures "$name has no clock tree: no buffer between its root and any of its [llength $domain] sinks"
    }
    if {$latest > [dict get $insertion_limit $name]} {
        set sink [lindex $domain [lsearch -exact $times $latest]]
        lappend failures [format "%s insertion %.1f ps at %s, limit %.0f ps" $name $latest $sink [dict get $insertion_limit $name]]
    }
    if {$skew > $skew_limit} {
        lappend failures [format "%s skew %.1f ps, limit %.0f ps" $name $skew $skew_limit]
    }
}

# Compare each divided domain's crossing registers with the core's registers that they meet
set matching {}
foreach name {clk_port clk_reg} {
    set own {}
    set core {}
    if {[dict exists $crossing_registers $name own]} {
        set own [dict keys [dict get $crossing_registers $name own]]
    }
    if {[dict exists $crossing_registers $name core]} {
        set core [dict keys [dict get $crossing_registers $name core]]
    }
    if {![llength $own] || ![llength $core]} {
        lappend failures "$name: no crossing registers with clk_core found"
        lappend matching [list $name [llength $own] "" [llength $core] "" ""]
        continue
    }
    set own_mean [mean [lmap inst $own {dict get $latency $inst}]]
    set core_mean [mean [lmap inst $core {dict get $latency $inst}]]
    set difference [expr {$own_mean - $core_mean}]
    lappend matching [list $name [llength $own] $own_mean [llength $core] $core_mean $difference]
    if {abs($difference) > $matching_limit} {
        lappend failures [format "%s crossing registers' mean latency is %.1f ps from the core's, limit %.0f ps" \
            $name $difference $matching_limit]
    }
}

# Write the tables and the failures
set lines {}
lappend lines "Clock insertion and skew, $corner corner, $mode mode" ""
set constraints "constraints/func.sdc, clocks propagated"
if {$mode eq "shift"} {
    append constraints ", test_mode held high"
}
lappend lines "database     $database" "parasitics   $parasitics" "constraints  $constraints"
lappend lines "latency      from the clk_core pin to each register and SRAM clock pin, midway between early and late arrival"
lappend lines "limits       insertion clk_core 350 ps, clk_port and clk_reg 420 ps; skew 80 ps; crossing means within 20 ps" ""
lappend lines [format "%-9s %6s %5s %7s %9s %9s %9s %7s" domain sinks SRAMs levels latest mean earliest skew]
foreach row $rows {
    lassign $row name count macros depth latest average earliest skew
    lappend lines [format "%-9s %6d %5d %7s %9s %9s %9s %7s" $name $count $macros $depth [ps $latest] [ps $average] \
        [ps $earliest] [ps $skew]]
}
lappend lines "" {*}$extremes
lappend lines "dividers  [join [lmap inst $dividers {format "%s %.1f ps" $inst [clock_latency [dict get $clock_pin $inst]]}] {, }]"
lappend lines "" [format "%-9s %10s %10s %15s %15s %10s" domain registers mean "core registers" "core mean" difference]
foreach row $matching {
    lassign $row name own own_mean core core_mean difference
    lappend lines [format "%-9s %10d %10s %15d %15s %10s" $name $own [ps $own_mean] $core [ps $core_mean] [ps $difference]]
}
lappend lines "" "[llength $failures] failures"
foreach failure $failures {
    lappend lines "FAIL $failure"
}
set report [open $report_file w]
puts $report [join $lines \n]
close $report

puts ""
puts [join [lrange $lines 8 end] \n]
puts "clock tree report ($mode, $corner): [llength $failures] failures, written to $report_file"
exit [expr {[llength $failures] ? 1 : 0}]
