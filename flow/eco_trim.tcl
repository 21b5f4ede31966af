# Crossing means at one corner, and what each matching buffer's threshold swap would move

source [file join $::env(PROJECT_DIR) scripts timing_session.tcl]

set dividers [find_dividers]
set crossing_registers [find_crossing_registers $dividers]
foreach domain {clk_port clk_reg} {
    foreach side {own core} {
        if {![dict exists $crossing_registers $domain $side]} {
            error "$domain: no crossing registers on the $side side"
        }
    }
}

# Crossing mean of each divided domain against the core's, in ps, in both modes
proc mean_latency {instances} {
    set total 0.0
    foreach inst $instances {
        set total [expr {$total + [clock_latency [dict get $::clock_pin $inst]]}]
    }
    return [expr {$total / [llength $instances]}]
}

proc differences {mode} {
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports test_mode]
    sta::find_timing
    set result {}
    foreach domain {clk_port clk_reg} {
        set own [mean_latency [dict keys [dict get $::crossing_registers $domain own]]]
        set core [mean_latency [dict keys [dict get $::crossing_registers $domain core]]]
        dict set result $domain [format %.2f [expr {$own - $core}]]
    }
    return $result
}

# Find the matching buffers and the root drivers of the divided trees
# Each root's delay chain and root driver serve both modes, a test leg only shift.
set candidates {}
foreach domain {clk_port clk_reg} {
    set unit [dict get {clk_port port clk_reg reg} $domain]
    set names [lsort -dictionary [lmap cell [get_cells -quiet [list ${domain}_delay_* ${domain}_test_delay_*]] {get_full_name $cell}]]
    lappend names clocks_${unit}_mux_select_gate_driver
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "no matching buffer $name"
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(\w+)_ASAP7_75t_(L|SL)$} $master -> size flavour]} {
            error "$name is a $master, which has no LVT and SLVT pair"
        }
        set other ${size}_ASAP7_75t_[dict get {L SL SL L} $flavour]
        if {[[ord::get_db] findMaster $other] eq "NULL"} {
            error "no master $other in the database"
        }
        lappend candidates [list $domain $name $master $other]
    }
}
progress "[llength $candidates] matching buffers and root drivers"

# Find the core tree's root chain: its matching delay, its root driver and each buffer after them
# whose net has no other load. A swap there moves every core register alike, and so both divided
# domains' means against the core, which lets the trim make a divided domain earlier.
set core_candidates {}
set names [lsort -dictionary [lmap cell [get_cells -quiet clk_core_delay*] {get_full_name $cell}]]
lappend names clocks_core_mux_select_gate_driver
set inst [$block findInst [lindex $names end]]
while {$inst ne "NULL"} {
    set next "NULL"
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set loads [lmap load [[$iterm getNet] getITerms] {if {[$load isInputSignal]} {set load} else continue}]
        if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            set next [[lindex $loads 0] getInst]
        }
    }
    if {$next ne "NULL"} {
        lappend names [$next getName]
    }
    set inst $next
}
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no core root buffer $name"
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(\w+)_ASAP7_75t_(L|SL)$} $master -> size flavour]} {
        error "$name is a $master, which has no LVT and SLVT pair"
    }
    set other ${size}_ASAP7_75t_[dict get {L SL SL L} $flavour]
    if {[[ord::get_db] findMaster $other] eq "NULL"} {
        error "no master $other in the database"
    }
    lappend core_candidates [list $name $master $other]
}
progress "[llength $core_candidates] buffers on the core root chain: [join [lmap candidate $core_candidates {lindex $candidate 0}] {, }]"

# Swap a cell's master in place, which keeps its pins and the annotated wires
proc swap_master {name master} {
    [$::block findInst $name] swapMaster [[ord::get_db] findMaster $master]
}

# Measure the means, then each buffer swapped to the other flavour alone
# Each move counts from the means measured just before its swap, and the means at the end must
# equal those at the start, since a swap whose undoing changed the timing would leave every later
# move wrong.
set measure_only [expr {[info exists ::env(ECO_TRIM_MEASURE_ONLY)] && $::env(ECO_TRIM_MEASURE_ONLY)}]
set lines {}
foreach mode {func shift} {
    set base [differences $mode]
    lappend lines [list base $mode $base]
    progress "$mode: [join [lmap {domain value} $base {format "%s %+.1f ps" $domain $value}] {, }]"
    if {$measure_only} continue
    foreach candidate $candidates {
        lassign $candidate domain name master other
        set before [differences $mode]
        swap_master $name $other
        set moved [differences $mode]
        swap_master $name $master
        set delta [format %.2f [expr {[dict get $moved $domain] - [dict get $before $domain]}]]
        lappend lines [list swap $mode $domain $name $master $other $delta]
        progress [format "%s: %s to %s moves %s by %+.1f ps" $mode $name $other $domain $delta]
    }
    foreach candidate $core_candidates {
        lassign $candidate name master other
        set before [differences $mode]
        swap_master $name $other
        set moved [differences $mode]
        swap_master $name $master
        set deltas {}
        foreach domain {clk_port clk_reg} {
            lappend deltas $domain [format %.2f [expr {[dict get $moved $domain] - [dict get $before $domain]}]]
        }
        lappend lines [list core $mode $name $master $other $deltas]
        progress [format "%s: %s to %s moves clk_port by %+.1f ps and clk_reg by %+.1f ps" $mode $name $other \
            [dict get $deltas clk_port] [dict get $deltas clk_reg]]
    }
    set after [differences $mode]
    foreach domain {clk_port clk_reg} {
        set drift [expr {[dict get $after $domain] - [dict get $base $domain]}]
        if {abs($drift) > 0.5} {
            error [format "%s: %s crossing mean moved by %+.1f ps over the trial swaps, which were undone" $mode $domain $drift]
        }
    }
}
set_case_analysis 0 [get_ports test_mode]

set report [open $report_file w]
puts $report [join $lines \n]
close $report
progress "written to $report_file"
