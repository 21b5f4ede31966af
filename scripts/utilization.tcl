# Utilization

# Mark the report unfinished until it is written in full
set report_file $::env(REPORT_FILE)
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "utilization: not finished"
close $report

# Starting utilization of the floorplan, in percent
set start_target 52.0
set start_tolerance 1.0

# Bound the final cell area at 70% of the core outside the macros
# Global placement spreads the cells to a local density of 0.60. The clock tree, hold buffers and
# repairs come on top, and 70% still leaves the detailed placer room beside the macro pins.
set final_limit 70.0

# Sum the core, macro and standard-cell areas of a database in um2
# The scan flops are also summed at the size of the plain flops they replaced, which is the
# netlist that the floorplan stage sized its core from.
proc areas {path} {
    if {![file exists $path]} {
        error "missing $path"
    }
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    set block [[$database getChip] getBlock]
    set unit [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set width [expr {double([$core xMax] - [$core xMin]) / $unit}]
    set height [expr {double([$core yMax] - [$core yMin]) / $unit}]
    set figures [dict create core_width $width core_height $height core [expr {$width * $height}] \
        macros 0.0 cells 0.0 synthesized 0.0 count 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
        if {[$master isBlock]} {
            dict set figures macros [expr {[dict get $figures macros] + $area}]
            continue
        }
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
        dict incr figures count
        dict set figures cells [expr {[dict get $figures cells] + $area}]
        if {[regexp {^SDFHx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
            set plain [$database findMaster DFFHQNx${drive}_ASAP7_75t_$flavour]
            if {$plain eq "NULL"} {
                error "no plain twin of $name"
            }
            set area [expr {double([$plain getWidth]) * [$plain getHeight] / $unit / $unit}]
        }
        dict set figures synthesized [expr {[dict get $figures synthesized] + $area}]
    }
    if {![dict get $figures count] || [dict get $figures core] <= 0} {
        error "$path has no standard cells or no core"
    }
    odb::dbDatabase_destroy $database
    return $figures
}

proc percent {part whole} {
    return [expr {100.0 * $part / $whole}]
}

# Read the floorplan stage's database and the database under test
set floorplan_path $::env(FLOORPLAN_DB)
set final_path $::env(REPORT_DB)
set floorplan [areas $floorplan_path]
puts "read $floorplan_path"
set final [areas $final_path]
puts "read $final_path"

# Derive the utilizations
set free [expr {[dict get $floorplan core] - [dict get $floorplan macros]}]
set start [percent [expr {[dict get $floorplan synthesized] + [dict get $floorplan macros]}] [dict get $floorplan core]]
set scanned [percent [expr {[dict get $floorplan cells] + [dict get $floorplan macros]}] [dict get $floorplan core]]
set final_free [expr {[dict get $final core] - [dict get $final macros]}]
set final_with [percent [expr {[dict get $final cells] + [dict get $final macros]}] [dict get $final core]]
set final_without [percent [dict get $final cells] $final_free]

# Check the start against the floorplan's target and the final figure against its bound
set failures {}
if {abs($start - $start_target) > $start_tolerance} {
    lappend failures [format "starting utilization %.1f%%, target %.0f%% within %.0f point" $start $start_target $start_tolerance]
}
if {$final_without > $final_limit} {
    lappend failures [format "final utilization %.1f%% of the core outside the macros, limit %.0f%%" $final_without $final_limit]
}
foreach key {core_width core_height macros} {
    if {abs([dict get $final $key] - [dict get $floorplan $key]) > 1e-3} {
        lappend failures "the database's $key differs from the floorplan's"
    }
}

# Write the table
set lines {}
lappend lines "Utilization" ""
lappend lines "floorplan    $floorplan_path" "database     $final_path"
lappend lines [format "core         %.3f x %.3f um, %.1f um2, macros %.1f um2, free %.1f um2" \
    [dict get $floorplan core_width] [dict get $floorplan core_height] [dict get $floorplan core] \
    [dict get $floorplan macros] $free]
lappend lines [format "limits       starting %.0f%% within %.0f point, final at most %.0f%% of the free core" \
    $start_target $start_tolerance $final_limit]
lappend lines "" [format "%-36s %7s %12s %14s %11s" stage cells "cell area" "with macros" "free core"]
set stages [list \
    [list "floorplan, cells as synthesized" [dict get $floorplan count] [dict get $floorplan synthesized] $start \
        [percent [dict get $floorplan synthesized] $free]] \
    [list "floorplan, after the scan swap" [dict get $floorplan count] [dict get $floorplan cells] $scanned \
        [percent [dict get $floorplan cells] $free]] \
    [list "database under test" [dict get $final count] [dict get $final cells] $final_with $final_without]]
foreach stage $stages {
    lassign $stage label count area with without
    lappend lines [format "%-36s %7d %9.1f um2 %13.1f%% %10.1f%%" $label $count $area $with $without]
}
lappend lines "" "[llength $failures] failures"
foreach failure $failures {
    lappend lines "FAIL $failure"
}
set report [open $report_file w]
puts $report [join $lines \n]
close $report

puts [join [lrange $lines 6 end] \n]
puts "utilization: [llength $failures] failures, written to $report_file"
exit [expr {[llength $failures] ? 1 : 0}]
