# Global routing

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] repair.tcl]

read_stage 4_cts.odb
set block [ord::get_db_block]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# Signal layers M2 to M7, clocks M4 to M7; M8 and M9 carry only the supply mesh
# Clock nets stay on M4 to M7, as the tree stages estimated them.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $::env(GRT_ADJUSTMENT)

# Route the clock trunks one free track away from their neighbours
# Extracted, the long clock nets of one tree carried 0.12 to 0.22 fF/um by how densely signals ran
# beside them (run 15), while the tree stages estimate every clock wire at M5's 0.17 fF/um. Run
# 15's port trunk, 253 um in two nets at 0.205 and 0.222 fF/um, came out 15 ps slower than its
# estimate, and moved the port domain's crossing mean to 32 ps after the core's. A rule with one
# free track each side (spacing of a pitch plus the minimum) holds the neighbours off every clock
# net that drives no register or macro: the trunks and branches of the three trees and the divided
# roots' chains. The leaf nets keep the default rule, since each reaches up to a cluster of flops.
create_ndr -name clock_trunk -spacing {M4 0.072 M5 0.072 M6 0.096 M7 0.096}
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [$master isSequential]} {
            set leaf 1
            break
        }
    }
    if {$leaf || [llength [$net getITerms]] < 2} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
}
puts "clock_trunk rule on $trunk_nets clock nets"

# Route, and on overflow save the database so that the congestion can be read
pin_access
if {[catch {global_route -congestion_iterations 100 \
        -congestion_report_file $build/reports/5_1_congestion.rpt} message]} {
    write_db $build/5_1_grt_failed.odb
    error "global route failed: $message"
}

# Read the constraints on the global route's parasitics
set ::clock_tree_built 1
correct_wire_capacitance global_routing
read_constraints_on_wires constraints/func.sdc {estimate_parasitics -global_routing}

# Free scan_en so that the shift paths keep their hold repair.
unset_case_analysis [get_ports scan_en]

# Repair slew and timing with the global route's parasitics
puts "after global route"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

repair_electrical
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(ESTIMATED_SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS) \
    -max_iterations $::env(REPAIR_ITERATIONS) -verbose

# Repair the slew that the setup repair and the reroute moved, ahead of hold, whose margin a
# resized driver would take back
repair_electrical

# Repair hold in both modes, with the delay cells as after the tree
# Each endpoint below the margin costs about half a second with the global route's parasitics.
# Shift hold is repaired again, since the routed clock wires and the setup repair above move the
# divided trees' crossings (run 09 missed by 17.6 ps at FF in shift after routing).
# The hold repair keeps the setup repair's margin for the extracted wires: with none, run 12's hold
# repair here took worst setup down to +3.8 ps, and extraction then read -25.6 ps.
set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(ESTIMATED_SETUP_MARGIN) -max_passes 200 -max_buffer_percent 1 -verbose
set_case_analysis 1 [get_ports test_mode]
puts "hold with test_mode high"
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(ESTIMATED_SETUP_MARGIN) -max_passes 200 -max_buffer_percent 1 -verbose
set_case_analysis 0 [get_ports test_mode]
set_dont_use $delay_cells
global_connect
check_supplies
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair_timing.rpt
check_placement -verbose

# Report timing at both corners with the global route's parasitics
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner {slow fast} {
    puts "worst slack by path group at the $corner corner"
    report_checks -path_delay max -corner $corner -format slack_only
    report_checks -path_delay min -corner $corner -format slack_only
}
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build/reports/5_1_grt_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build/reports/5_1_grt_hold_fast.rpt
report_design_area
report_cell_counts $build/reports/5_1_grt_cells.txt
write_db $build/5_1_grt_func.odb
