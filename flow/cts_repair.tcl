# Timing repair after the clock trees

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] repair.tcl]

read_stage 4_1_cts.odb
set block [ord::get_db_block]

# Buffer the scan ports again, since the stitch gave them new drivers and loads
buffer_signal_ports

set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
correct_wire_capacitance placement
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# Re-read the constraints against the built trees and their wires, so that the port budgets follow them
set ::clock_tree_built 1
read_constraints_on_wires constraints/func.sdc {estimate_parasitics -placement}

# Free scan_en so that the shift paths into every scan input get hold repair too.
unset_case_analysis [get_ports scan_en]

puts "before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair slew and capacitance left by the tree, then setup, then hold at both corners
repair_electrical
repair_timing -setup -setup_margin $::env(ESTIMATED_SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS) -verbose

# Let hold repair take the kit's delay cells, which the platform's *xp* pattern bars
# An SRAM input needs about 80 ps at the fast corner (50 ps of hold in the macro model), four or
# five BUFx2. On run 09's tree the repair took 11,260 BUFx2, or 5,489 delay cells. It keeps the
# setup repair's margin, as after global route.
set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(ESTIMATED_SETUP_MARGIN) -verbose

# Repair hold with the test muxes passing the pin clock, as in shift
# There the divided trees lose the divider's clock-to-output delay, so paths from the port and
# register trees into the core tree lose that much hold slack (run 06 missed by up to 33 ps at
# FF in shift). The divided clocks keep their waveforms, so setup stays as in functional mode.
set_case_analysis 1 [get_ports test_mode]
puts "hold with test_mode high"
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(ESTIMATED_SETUP_MARGIN) -verbose
set_case_analysis 0 [get_ports test_mode]
set_dont_use $delay_cells
global_connect
check_supplies

# Legalize the new cells, mirrored in a session of its own
detailed_placement
check_placement -verbose

# Report timing with propagated clocks at both corners
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner {slow fast} {
    puts "worst slack by path group at the $corner corner"
    report_checks -path_delay max -corner $corner -format slack_only
    report_checks -path_delay min -corner $corner -format slack_only
}
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build/reports/4_cts_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build/reports/4_cts_hold_fast.rpt
report_design_area
report_cell_counts $build/reports/4_cts_cells.txt

write_db $build/4_2_cts_func.odb
