# Timing of the ECO's result in one mode

source [file join [file dirname [info script]] setup.tcl]

read_stage 6_1_eco.odb
set ::clock_tree_built 1
set mode $::env(ECO_REPORT_MODE)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
read_constraints_on_wires constraints/$mode.sdc {
    foreach corner {slow fast} {
        read_spef -corner $corner $build/6_1_eco.spef
    }
}
if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
}

# Report timing and electrical checks with the extracted wires at both corners
puts "$mode mode after the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
foreach corner {slow fast} {
    puts "worst slack by path group at the $corner corner"
    report_checks -path_delay max -corner $corner -format slack_only
    report_checks -path_delay min -corner $corner -format slack_only
}
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build/reports/6_1_eco_setup_slow_$mode.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build/reports/6_1_eco_hold_fast_$mode.rpt
report_check_types -max_slew -max_capacitance -violators > $build/reports/6_1_eco_electrical_$mode.rpt
if {$mode eq "func"} {
    check_antennas -report_file $build/reports/6_1_antennas.rpt
    report_design_area
}
