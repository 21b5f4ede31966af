# Hold buffer report

fconfigure stdout -buffering line
package require json

# Mark the report unfinished until it is written in full
set report_file $::env(REPORT_FILE)
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "hold_buffers: not finished"
close $report

# Stage databases, their logs and repairs
# The tree's shift repair writes 4_3_cts_shift.odb, which the mirroring session saves as 4_cts.odb
# with the same cells, so 4_cts.odb stands for it. Detailed routing runs no repair.
set stage_dir $::env(STAGE_DIR)
set final_path $::env(REPORT_DB)
set stages [list \
    4_1_cts.odb {} {} \
    4_2_cts_func.odb 4_2_cts_repair.log "cts func" \
    4_cts.odb 4_3_cts_shift_hold.log "cts shift" \
    5_1_grt_func.odb 5_1_grt.log "grt func" \
    5_1_grt.odb 5_1_grt_shift_hold.log "grt shift" \
    5_2_route.odb {} {} \
    6_1_eco.odb 6_1_eco.log "eco"]
set repairs {}
foreach {file log repair} $stages {
    if {$repair ne ""} {
        lappend repairs $repair
    }
}

# Stop on a missing input
set signoff_dir $::env(SIGNOFF_DIR)
set power_table $signoff_dir/power/instances.tsv
set signoff_report $signoff_dir/report.json
set needed [list $final_path $power_table $signoff_report]
foreach {file log repair} $stages {
    lappend needed $stage_dir/$file
    if {$log ne ""} {
        lappend needed $stage_dir/logs/$log
    }
}
set missing [lmap path $needed {expr {[file exists $path] ? [continue] : $path}}]
if {[llength $missing]} {
    error "hold buffers: missing [join $missing {, }]"
}
puts "hold buffers: every stage database, log and the sign-off power table found"

# Check the sign-off run
set file [open $signoff_report]
set signoff [json::json2dict [read $file]]
close $file
set hash [lindex [exec sha256sum $final_path] 0]
set judged [dict filter [dict get $signoff inputs] script {path value} {string match *.odb $path}]
if {$hash ni [dict values $judged]} {
    error "hold buffers: $signoff_report judged [join [dict keys $judged] {, }], not $final_path (sha256 $hash)"
}
if {[dict get $signoff checks power status] ne "pass"} {
    error "hold buffers: the sign-off power check did not pass in $signoff_report"
}
set block_power [dict get $signoff figures power_mw]
set power_text [lindex [lmap item [dict get $signoff checks power items] {
    expr {[dict get $item name] eq "total" ? [dict get $item text] : [continue]}
}] 0]
if {![string is double -strict $block_power] || $power_text eq ""} {
    error "hold buffers: no total power in $signoff_report"
}
puts [format "hold buffers: block power %.2f mW from the sign-off run of this database (%s)" $block_power $power_text]

# Read the power table at TT
set file [open $power_table]
set header [gets $file]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "hold buffers: $power_table starts with '$header', not the sign-off power table's header"
}
set power_rows 0
set cell_power 0.0
set instance_power [dict create]
while {[gets $file line] >= 0} {
    set fields [split $line \t]
    lassign $fields name cell internal switching leakage total
    if {[llength $fields] != 6 || ![string is double -strict $total] || ![string is double -strict $leakage]} {
        error "hold buffers: unparsed line [expr {$power_rows + 2}] of $power_table: $line"
    }
    incr power_rows
    set cell_power [expr {$cell_power + $total}]
    if {[regexp {^hold\d+$} $name]} {
        dict set instance_power $name [list $cell $total]
    }
}
close $file
puts [format "hold buffers: %d instances in the power table, %.2f mW in its cells" $power_rows [expr {$cell_power * 1e3}]]

# Hold buffers of a database
# repair_timing -hold names each buffer it inserts holdN, and no other step uses that name: the
# setup repair's buffers are rebuffer, the electrical repair's wire, load_slew and max_length. Each
# stage must add as many as the RSZ-0032 lines of its log count.
proc hold_buffers {block} {
    set found [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^hold\d+$} $name]} continue
        set master [[$inst getMaster] getName]
        if {![regexp {^(HB|BUF)} $master]} {
            error "hold buffers: $name is a $master, not a buffer or delay cell"
        }
        dict set found $name $master
    }
    return $found
}

# Count the inserted buffers of a log
proc logged_insertions {path} {
    set file [open $path]
    set count 0
    while {[gets $file line] >= 0} {
        if {[regexp {RSZ-0032\] Inserted (\d+) hold buffers} $line -> inserted]} {
            incr count $inserted
        }
    }
    close $file
    return $count
}

# Read each stage database
set stage_buffers {}
foreach {file log repair} $stages {
    set database [odb::dbDatabase_create]
    odb::read_db $database $stage_dir/$file
    set buffers [hold_buffers [[$database getChip] getBlock]]
    odb::dbDatabase_destroy $database
    lappend stage_buffers $buffers
    puts "hold buffers: $file holds [dict size $buffers]"
}

# Read the final database at one corner, for the registers' clocks
source [file join [file dirname [info script]] timing_session.tcl]
set final_buffers [hold_buffers $block]
lappend stage_buffers $final_buffers
progress "[file tail $database] holds [dict size $final_buffers] hold buffers"
if {$power_rows != [llength [$block getInsts]]} {
    error "hold buffers: $power_table has $power_rows rows for the [llength [$block getInsts]] instances of $database"
}

# Check each stage against its log
set stage_files [lmap {file log repair} $stages {set file}]
lappend stage_files [file tail $database]
set failures {}
set inserted [dict create]
set removed 0
if {[dict size [lindex $stage_buffers 0]]} {
    lappend failures "[dict size [lindex $stage_buffers 0]] hold buffers before the tree's repair, in [lindex $stage_files 0]"
}
for {set index 1} {$index < [llength $stage_buffers]} {incr index} {
    set before [lindex $stage_buffers $index-1]
    set after [lindex $stage_buffers $index]
    set added [llength [lmap name [dict keys $after] {expr {[dict exists $before $name] ? [continue] : $name}}]]
    incr removed [llength [lmap name [dict keys $before] {expr {[dict exists $after $name] ? [continue] : $name}}]]
    set file [lindex $stage_files $index]
    lassign [lrange $stages [expr {3 * $index}] [expr {3 * $index + 2}]] - log repair
    if {$repair eq ""} {
        if {$added} {
            lappend failures "$added hold buffers first appear in $file, whose stage runs no hold repair"
        }
        continue
    }
    set logged [logged_insertions $stage_dir/logs/$log]
    if {$logged != $added} {
        lappend failures "$file adds $added hold buffers, and logs/$log reports $logged inserted"
    }
    dict set inserted $repair $logged
    progress "$repair: $added hold buffers added in $file, $logged inserted in logs/$log"
}

# Attribute each buffer to its repair
# A buffer belongs to the repair after which it stayed in every stage, so that a name that a later
# repair takes again goes to that repair.
set buffer_repair [dict create]
set last [expr {[llength $stage_buffers] - 1}]
foreach name [dict keys $final_buffers] {
    set index $last
    while {$index > 0 && [dict exists [lindex $stage_buffers $index-1] $name]} {
        incr index -1
    }
    set repair [expr {$index ? [lindex $stages [expr {3 * $index + 2}]] : ""}]
    if {$repair eq ""} {
        lappend failures "$name comes from [lindex $stage_files $index], which runs no hold repair"
        continue
    }
    dict set buffer_repair $name $repair
}

# Launch sources of a net, as clocks or input
# The walk follows the netlist and ignores case analysis, since the repairs ran with scan_en free
# and with test_mode at either value.
proc net_sources {net} {
    set id [$net getId]
    if {[info exists ::net_sources($id)]} {
        return $::net_sources($id)
    }
    set ::net_sources($id) {}
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend found input
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            set name [string map {\\ {}} [$inst getName]]
            if {![dict exists $::register_clock $name]} {
                error "hold buffers: $name launches into a hold buffer but has no functional clock"
            }
            lappend found [dict get $::register_clock $name]
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend found {*}[net_sources [$input getNet]]
            }
        }
    }
    set ::net_sources($id) [lsort -unique $found]
    return $::net_sources($id)
}

# Endpoints of a buffer, each as {kind pin capture clock}
proc buffer_endpoints {inst} {
    set stack [lmap iterm [$inst getITerms] {
        expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    set seen [dict create]
    set found {}
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lreplace $stack end end]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list output [$bterm getName] {}]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [$load getMaster]
            set name [string map {\\ {}} [$load getName]]
            set pin $name/[[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                lappend found [list sram $pin {}]
            } elseif {[$master isSequential]} {
                if {![dict exists $::register_clock $name]} {
                    error "hold buffers: [$inst getName] reaches $pin, which has no functional clock"
                }
                set kind [expr {[[$iterm getMTerm] getName] eq "SI" ? "scan" : "register"}]
                lappend found [list $kind $pin [dict get $::register_clock $name]]
            } else {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend stack [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Class of one endpoint of a buffer whose input the given sources reach
# A register endpoint counts as a crossing when a register of another clock reaches the buffer, as
# in the crossing report, as flop to flop when only registers of its own clock do, and as an input
# port's when only input ports do. It is mixed when registers of two other clocks reach it.
proc endpoint_class {endpoint sources} {
    lassign $endpoint kind pin capture
    switch $kind {
        scan { return "scan data" }
        sram { return "SRAM inputs" }
        output { return "output ports" }
    }
    set foreign [lmap source $sources {expr {$source in [list input $capture] ? [continue] : $source}}]
    if {[llength $foreign] == 1} {
        return "crossing [lindex $foreign 0] to $capture"
    }
    if {[llength $foreign] > 1} {
        return mixed
    }
    if {$capture in $sources} {
        return "flop to flop"
    }
    if {"input" in $sources} {
        return "input ports"
    }
    return ""
}

# Class every hold buffer by its fanout endpoints
# A buffer takes the class of more than half of its endpoints, and is mixed otherwise: most mixed
# buffers drive one functional endpoint and the scan input of the next flop of the chain.
set classes [list "scan data" \
    "crossing clk_core to clk_port" "crossing clk_port to clk_core" \
    "crossing clk_core to clk_reg" "crossing clk_reg to clk_core" \
    "crossing clk_port to clk_reg" "crossing clk_reg to clk_port" \
    "SRAM inputs" "output ports" "input ports" "flop to flop" mixed]
set unit [$block getDbUnitsPerMicron]
set details {}
set table [dict create]
foreach name [lsort -dictionary [dict keys $buffer_repair]] {
    set repair [dict get $buffer_repair $name]
    set inst [$block findInst $name]
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    if {$input eq "" || [$input getNet] eq "NULL"} {
        lappend failures "$name has no connected input"
        continue
    }
    set sources [net_sources [$input getNet]]
    set endpoints [buffer_endpoints $inst]
    if {![llength $endpoints]} {
        lappend failures "$name reaches no register, macro or output port"
        continue
    }
    set counts [dict create]
    foreach endpoint $endpoints {
        set class [endpoint_class $endpoint $sources]
        if {$class eq ""} {
            lappend failures "$name reaches [lindex $endpoint 1], which no register or input port launches to"
            set counts {}
            break
        }
        dict incr counts $class
    }
    if {![dict size $counts]} continue
    set class mixed
    dict for {candidate count} $counts {
        if {2 * $count > [llength $endpoints]} {
            set class $candidate
        }
    }

    # Add its area and power
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    if {![dict exists $instance_power $name]} {
        lappend failures "$name has no row in $power_table"
        continue
    }
    lassign [dict get $instance_power $name] cell power
    if {$cell ne [$master getName]} {
        lappend failures "$name is a [$master getName], and $power_table gives it as a $cell"
        continue
    }
    set power [expr {$power * 1e3}]
    foreach key [list [list $class $repair] [list $class total] [list total $repair] {total total}] {
        lassign [expr {[dict exists $table $key] ? [dict get $table $key] : {0 0.0 0.0}}] count area_sum power_sum
        dict set table $key [list [incr count] [expr {$area_sum + $area}] [expr {$power_sum + $power}]]
    }
    set endpoint_text [join [lmap {endpoint_class count} $counts {expr {"$endpoint_class $count"}}] ", "]
    lappend details [format "%-10s %-10s %-30s %-20s %6.3f %7.3f  %-26s %s" $name $repair $class [$master getName] \
        $area [expr {$power * 1e3}] [join $sources +] $endpoint_text]
}
progress "[llength $details] hold buffers classed by their [array size net_sources] source nets and their endpoints"

# Check the totals
set classed [expr {[dict exists $table {total total}] ? [lindex [dict get $table {total total}] 0] : 0}]
if {$classed != [dict size $final_buffers]} {
    lappend failures "the table holds $classed hold buffers, and [file tail $database] holds [dict size $final_buffers]"
}
set logged_total 0
foreach repair $repairs {
    incr logged_total [expr {[dict exists $inserted $repair] ? [dict get $inserted $repair] : 0}]
}
if {$logged_total - $removed != [dict size $final_buffers]} {
    lappend failures "the repairs inserted $logged_total hold buffers and later stages removed $removed,\
        but [file tail $database] holds [dict size $final_buffers]"
}

# Sum the standard cell area
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
}
set hold_area [expr {[dict exists $table {total total}] ? [lindex [dict get $table {total total}] 1] : 0.0}]

# Write the table, failures and buffers
proc row {label key} {
    lassign [expr {[dict exists $::table $key] ? [dict get $::table $key] : {0 0.0 0.0}}] count area power
    return [format "%-30s %-10s %6d %9.2f %9.4f %8.3f" {*}$label $count $area $power [expr {100.0 * $power / $::block_power}]]
}
set lines {}
lappend lines "Hold buffers, by endpoint class and repair" ""
lappend lines "database     $database" "stages       $stage_dir" "clocks       constraints/func.sdc, $corner corner"
lappend lines [format "power        sign-off run in %s: %.2f mW at TT, %.2f mW of it in the cells' table" \
    $signoff_dir $block_power [expr {$cell_power * 1e3}]]
lappend lines "hold buffer  an instance named holdN, the name that repair_timing -hold gives its buffers"
lappend lines "class        that of more than half of the buffer's fanout endpoints, else mixed"
lappend lines "share        of the block's power at TT"
lappend lines [format "area         %.1f um2 of hold buffers in %.1f um2 of standard cells, %.1f%%" \
    $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]] ""
set header [format "%-30s %-10s %6s %9s %9s %8s" class repair count "area um2" "power mW" "share %"]
lappend lines $header
foreach class $classes {
    if {![dict exists $table [list $class total]]} continue
    foreach repair $repairs {
        if {[dict exists $table [list $class $repair]]} {
            lappend lines [row [list $class $repair] [list $class $repair]]
        }
    }
    lappend lines [row [list $class total] [list $class total]]
}
lappend lines "" $header
foreach repair $repairs {
    lappend lines [row [list total $repair] [list total $repair]]
}
lappend lines [row {total total} {total total}]
lappend lines "" [format "%-10s %8s %8s %13s" repair inserted "in final" "removed later"]
foreach repair $repairs {
    set added [expr {[dict exists $inserted $repair] ? [dict get $inserted $repair] : 0}]
    set kept [expr {[dict exists $table [list total $repair]] ? [lindex [dict get $table [list total $repair]] 0] : 0}]
    lappend lines [format "%-10s %8d %8d %13d" $repair $added $kept [expr {$added - $kept}]]
}
set summary [lrange $lines [expr {[lsearch -exact $lines $header]}] end]
lappend lines "" "[llength $failures] failures"
foreach failure $failures {
    lappend lines "FAIL $failure"
}
lappend lines "" [format "%-10s %-10s %-30s %-20s %6s %7s  %-26s %s" buffer repair class cell um2 uW sources endpoints]
lappend lines {*}$details
set report [open $report_file w]
puts $report [join $lines \n]
close $report

puts ""
puts [join $summary \n]
foreach failure [lrange $failures 0 19] {
    puts "FAIL $failure"
}
if {[llength $failures] > 20} {
    puts "... [expr {[llength $failures] - 20}] more in $report_file"
}
puts "hold buffers: [llength $failures] failures, written to $report_file"
exit [expr {[llength $failures] ? 1 : 0}]
