# Shift-mode hold repair

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] repair.tcl]

read_stage $::env(SHIFT_HOLD_IN)
set block [ord::get_db_block]
set parasitics $::env(SHIFT_HOLD_PARASITICS)

set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# Estimate the wires as the stage before did
if {$parasitics eq "placement"} {
    set_wire_rc -clock -layer M5
    correct_wire_capacitance placement
} elseif {$parasitics eq "global_routing"} {
    if {![grt::have_routes]} {
        error "$::env(SHIFT_HOLD_IN) holds no global route"
    }
    set_global_routing_layer_adjustment M2-M7 $::env(GRT_ADJUSTMENT)
    correct_wire_capacitance global_routing
} else {
    error "SHIFT_HOLD_PARASITICS is '$parasitics', not placement or global_routing"
}

# Read the shift constraints that sign-off reads
# Every functional input counts from the mean arrival of scan_clk over all three trees, and the
# port tree's late leaves sit up to 50 ps after it at FF, so the functional constraints with
# test_mode high leave those inputs short of hold. Shift has no generated clock, so its corners
# share one session without mixing latencies.
set ::clock_tree_built 1
read_constraints_on_wires constraints/shift.sdc [list estimate_parasitics -$parasitics]

# Report hold at every corner
proc report_shift_hold {label} {
    puts "shift mode $label"
    foreach corner $::corners {
        set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
        puts [format "shift hold at the %s corner: %.1f ps" $corner $slack]
    }
    report_tns -min -digits 1
}
report_shift_hold "before the repair"

# Repair hold with the kit's delay cells and the flow's hold margin
set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_passes 200 -verbose
set_dont_use $delay_cells
puts "shift hold repair: [expr {[llength [$block getInsts]] - $cells_before}] cells added"
global_connect
check_supplies

# Legalize the new cells, and route their nets after global routing
if {$parasitics eq "global_routing"} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/reports/$::env(SHIFT_HOLD_NAME)_congestion.rpt
    estimate_parasitics -global_routing
} else {
    detailed_placement
    estimate_parasitics -placement
}
check_placement -verbose

report_shift_hold "after the repair"
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build/reports/$::env(SHIFT_HOLD_NAME)_hold_fast.rpt
report_checks -path_delay min -corner typical -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build/reports/$::env(SHIFT_HOLD_NAME)_hold_typical.rpt
report_cell_counts $build/reports/$::env(SHIFT_HOLD_NAME)_cells.txt

if {$parasitics eq "global_routing"} {
    write_guides $build/[file rootname $::env(SHIFT_HOLD_OUT)].guide
}
write_db $build/$::env(SHIFT_HOLD_OUT)
