# Cases for the floorplan's frozen-outline stop: run 10's synthesized areas, then areas that put
# the frozen core more than a point from 52%
# Run by make check-outline with tclsh; prints PASS or FAIL for each case.

source [file join [file dirname [info script]] .. .. flow outline.tcl]
source [file join [file dirname [info script]] run_cases.tcl]

# name, cell area, expected outcome (the utilization, or a pattern of the error)
set cases {
    run10     {set cells 17333.9} 0.523
    grown     {set cells 18100.0} {*more than a point from 52%*}
    shrunk    {set cells 16500.0} {*more than a point from 52%*}
}

run_cases "frozen outline check" $cases {set cells 0} {frozen_outline_utilization $cells 9490.3 593 0.270 0.52}
