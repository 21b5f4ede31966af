# Cases for the floorplan's frozen-outline stop: run 10's synthesized areas, then areas that put
# the frozen core more than a point from 52%, unlisted and listed as open, and the pending-row reader
# Run by make check-outline with tclsh; prints PASS or FAIL for each case.

source [file join [file dirname [info script]] .. .. flow outline.tcl]
source [file join [file dirname [info script]] run_cases.tcl]

# name, cell area, expected outcome (the utilization, or a pattern of the error)
set cases {
    run10     {set cells 17333.9} 0.523
    grown     {set cells 18100.0} {*more than a point from 52%*}
    shrunk    {set cells 16500.0} {*more than a point from 52%*}
    listed    {set cells 18330.1; set listed 1} 0.543
}

run_cases "frozen outline check" $cases {set cells 0; set listed 0} \
    {frozen_outline_utilization $cells 9490.3 593 0.270 0.52 $listed}

# name, pending-list text, expected outcome of the reader for the item utilization
set pending_file [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] outline_check_pending.[pid]]
set cases {
    row       {set text "eco_repair  reason\nutilization  reason"} 1
    no_row    {set text "eco_repair  reason\nutilization_other  reason"} 0
    missing   {set text ""} 0
}
run_cases "pending row reader" $cases {set text ""} {
    file delete $pending_file
    if {$text ne ""} {
        set handle [open $pending_file w]
        puts $handle $text
        close $handle
    }
    set found [pending_row $pending_file utilization]
    file delete $pending_file
    set found
}
