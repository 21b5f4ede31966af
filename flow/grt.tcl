# Global routing

source [file join [file dirname [info script]] setup.tcl]

read_stage 4_cts.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc

# Free scan_en so that the shift paths keep their hold repair.
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# Signal layers M2 to M7, clocks M4 to M7; M8 and M9 carry only the supply mesh
# Clock nets stay on M4 to M7, as the tree stages estimated them.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $::env(GRT_ADJUSTMENT)

# Route, and on overflow save the database so that the congestion can be read
pin_access
if {[catch {global_route -congestion_iterations 100 \
        -congestion_report_file $build/reports/5_1_congestion.rpt} message]} {
    write_db $build/5_1_grt_failed.odb
    error "global route failed: $message"
}

# Repair slew and timing with the global route's parasitics
estimate_parasitics -global_routing
puts "after global route"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS) \
    -max_iterations $::env(REPAIR_ITERATIONS) -verbose
# Cap the hold repair: in run 07 it took the worst endpoint from -30.5 to -5.0 ps in 60
# passes, then added a buffer a pass for over 700 passes without changing the slack, and
# -max_iterations did not stop it. The buffer cap is 1% of the instances.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_passes 200 -max_buffer_percent 1 -verbose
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
write_guides $build/5_1_grt.guide
write_db $build/5_1_grt.odb
