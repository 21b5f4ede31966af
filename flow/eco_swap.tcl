# Threshold swaps chosen on the routed database

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_check.tcl]

read_stage 5_2_route.odb
set ::clock_tree_built 1
# The scan flops are open here, for threshold swaps: the earlier stages keep the resizer off them.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}]
set_routing_layers -signal M2-M7 -clock M4-M7
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
read_constraints_on_wires constraints/func.sdc {
    foreach corner {slow fast} {
        read_spef -corner $corner $build/6_1_eco_before.spef
    }
}
unset_case_analysis [get_ports scan_en]

puts "before the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Choose threshold swaps for the setup misses
# Every flavour of a kit cell has the same outline and pin shapes (only the threshold implant layer
# differs), so a swap changes no wire and the extracted parasitics stand. The resizer's edits call
# the global router's database callback, which needs the router's grid, so an incremental global
# route is opened here. That callback also drops the wires of every net on a swapped cell (252
# nets open in run 08), so this session only chooses the swaps, and a session of its own makes
# them on the routed database.
set file [open $build/6_1_eco_swaps.txt w]
if {$::env(ECO_VT_SWAP) && [sta::worst_slack_cmd max] < 0} {
    set cells_before [cell_masters]
    global_route -start_incremental
    # Each move retimes the whole design with its extracted wires, about 12 s at 4 threads, and a
    # probe on run 06 gained little after 140 moves (-89.2 to -29.2 ps), so the moves are capped.
    set swap_moves 250
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence vt_swap \
        -max_iterations $swap_moves -verbose
    set cells_after [cell_masters]
    set swapped [check_threshold_swap $cells_before $cells_after]
    dict for {name cell} $cells_after {
        if {[lindex $cell 0] ne [lindex [dict get $cells_before $name] 0]} {
            puts $file [list $name [lindex $cell 0]]
        }
    }
    puts "ECO: $swapped cells swapped to another threshold flavour, none moved or added"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
}
close $file
