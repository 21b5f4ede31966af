# Timing ECO on the routed database

set project $::env(PROJECT_DIR)
set build $::env(FLOW_BUILD)
source [file join [file dirname [info script]] eco_check.tcl]

# Run one step in an openroad session of its own, so that no two copies of the design share the
# memory
proc run_session {script args} {
    puts "ECO: session $script"
    set start [clock seconds]
    exec env {*}$args openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit \
        $::project/flow/$script >@ stdout 2>@ stderr
    puts "ECO: session $script done in [expr {[clock seconds] - $start}] s"
}

# Extract the routed wires
# Extraction rewrites every net's wires and drops the router's min-area patches, so a database
# saved after it breaks V1 enclosure and corner spacing (run 06: 35,105 V1.M2.EN.2 markers).
run_session extract.tcl EXTRACT_NAME=5_2_route EXTRACT_SPEF=6_1_eco_before.spef

# Choose threshold swaps and make them on the routed database, whose wires they keep
run_session eco_swap.tcl
set swapped [expr {$::env(ECO_REPAIR) ? "6_1_eco_swapped.odb" : "6_1_eco.odb"}]
run_session eco_apply.tcl ECO_APPLY_IN=5_2_route.odb ECO_APPLY_SWAPS=6_1_eco_swaps.txt ECO_APPLY_OUT=$swapped

# Give each register clock pin over the slew aim at TT a clock buffer of its own, route the changed
# nets and extract the wires again for the steps after it
run_session eco_clock_slew.tcl FLOW_CORNERS=typical ECO_CLOCK_SLEW_IN=$swapped ECO_CLOCK_SLEW_SPEF=6_1_eco_before.spef
if {[file exists $build/6_1_eco_clock_placed.odb]} {
    route_changes 6_1_eco_clock_placed.odb $swapped $::env(ECO_ROUTE_TRIES)
    run_session extract.tcl EXTRACT_NAME=[file rootname $swapped] EXTRACT_SPEF=6_1_eco_before.spef
}

# Repair hold in shift, then slew, capacitance, setup and hold in func, on the swapped database
# Each repair places its new and resized cells with every other cell locked and takes the wires
# off the nets whose pins changed.
if {$::env(ECO_REPAIR)} {
    run_session eco_shift.tcl "FLOW_CORNERS=slow typical fast"
    run_session eco_repair.tcl
    route_changes 6_1_eco_placed.odb 6_1_eco.odb $::env(ECO_ROUTE_TRIES)
    run_session extract.tcl EXTRACT_NAME=6_1_eco
} else {
    file copy -force $build/6_1_eco_before.spef $build/6_1_eco.spef
}

# Measure the crossing means at SS and FF, in sessions of one corner side by side
# A divided clock's latency mixes the corners in a session that loads both. $measure_only leaves
# out the moves of the swaps.
proc measure_crossings {label measure_only} {
    set files {}
    set commands {}
    foreach corner {slow fast} {
        set file $::build/reports/6_1_eco_trim_${label}_$corner.txt
        lappend files $corner $file
        lappend commands "env REPORT_DB=$::build/6_1_eco.odb REPORT_CORNER=$corner REPORT_SPEF=$::build/6_1_eco.spef\
            REPORT_MODE=func REPORT_FILE=$file ECO_TRIM_MEASURE_ONLY=$measure_only\
            openroad -no_init -no_splash -threads [expr {$::env(NUM_CORES) / 2}] -exit $::project/flow/eco_trim.tcl\
            > $::build/logs/6_1_eco_trim_${label}_$corner.log 2>&1"
    }
    puts "ECO: crossing means, $label, at SS and FF"
    set start [clock seconds]
    exec bash -c "[lindex $commands 0] & first=\$!; [lindex $commands 1]; second=\$?; wait \$first && exit \$second" >@ stdout 2>@ stderr
    puts "ECO: crossing means, $label, done in [expr {[clock seconds] - $start}] s"
    return [read_trim_tables $files]
}

# Trim the divided trees' crossing means on the extracted wires
# The matching before routing sets them against estimated wires, and two runs of one commit
# ended 16 ps apart. Threshold swaps of the matching buffers and root drivers keep every wire.
set tables [measure_crossings before 0]
set trim [choose_trim $tables $::env(CLOCK_TRIM_AIM) $::env(CLOCK_TRIM_LIMIT)]
if {[llength $trim]} {
    set file [open $build/6_1_eco_trim_swaps.txt w]
    puts $file [join $trim \n]
    close $file
    file rename -force $build/6_1_eco.odb $build/6_1_eco_untrimmed.odb
    run_session eco_apply.tcl ECO_APPLY_IN=6_1_eco_untrimmed.odb ECO_APPLY_SWAPS=6_1_eco_trim_swaps.txt ECO_APPLY_OUT=6_1_eco.odb
    set tables [measure_crossings after 1]
    foreach domain {clk_port clk_reg} {
        set distance [trim_distance $tables $domain {}]
        puts [format "ECO: %s crossing means within %.1f ps of the core's after the trim" $domain $distance]
        if {$distance > $::env(CLOCK_TRIM_LIMIT)} {
            file delete $build/6_1_eco.odb
            error [format "ECO: %s crossing means %.1f ps from the core's after the trim, limit %.1f ps" \
                $domain $distance $::env(CLOCK_TRIM_LIMIT)]
        }
    }
}

# Hold every register clock pin to the sign-off's slew at TT on the extracted wires
run_session eco_clock_slew.tcl FLOW_CORNERS=typical ECO_CLOCK_SLEW_IN=6_1_eco.odb ECO_CLOCK_SLEW_SPEF=6_1_eco.spef \
    ECO_CLOCK_SLEW_CHECK=1

# Report both modes with the extracted wires
run_session eco_report.tcl ECO_REPORT_MODE=func
run_session eco_report.tcl ECO_REPORT_MODE=shift
