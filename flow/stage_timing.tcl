# Stage timing in one mode at one corner

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] repair.tcl]

set stage $::env(STAGE_NAME)
set mode $::env(STAGE_MODE)
set parasitics $::env(STAGE_PARASITICS)
if {[llength $corners] != 1} {
    error "stage timing loads one corner, FLOW_CORNERS gives '$corners'"
}
set corner [lindex $corners 0]
read_stage $stage.odb
set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M4-M7
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Annotate the wires as the stage did
if {$parasitics eq "placement"} {
    set_wire_rc -clock -layer M5
    correct_wire_capacitance placement
    set annotate {estimate_parasitics -placement}
} elseif {$parasitics eq "global_routing"} {
    if {![grt::have_routes]} {
        error "$stage.odb holds no global route"
    }
    correct_wire_capacitance global_routing
    set annotate {estimate_parasitics -global_routing}
} elseif {$parasitics eq "spef"} {
    set annotate {read_spef $build/$::env(STAGE_SPEF)}
} else {
    error "STAGE_PARASITICS is '$parasitics', not placement, global_routing or spef"
}

# Read the mode's constraints as sign-off does
# One corner a session, since with several a divided clock takes the slow latency up to its
# divider at the others too.
set ::clock_tree_built 1
set constraints [list constraints/$mode.sdc]
if {[info exists ::env(STAGE_EXTRA_SDC)] && $::env(STAGE_EXTRA_SDC) ne ""} {
    lappend constraints $::env(STAGE_EXTRA_SDC)
}
read_constraints_on_wires $constraints $annotate

# Report the worst slack and the failing endpoints
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set summary [format "%s %s %s: setup %.1f ps, hold %.1f ps" $stage $mode $corner $setup $hold]
set name ${stage}_timing_${mode}_$corner
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $build/reports/${name}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $build/reports/${name}_hold.rpt
set file [open $build/reports/$name.txt w]
puts $file $summary
close $file
puts $summary

# Stop on a miss where the stage asks for it
if {[info exists ::env(STAGE_STRICT)] && [string is true -strict $::env(STAGE_STRICT)] && ($setup < 0 || $hold < 0)} {
    error "timing missed: $summary"
}
