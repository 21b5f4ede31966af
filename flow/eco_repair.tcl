# Functional repair on the routed database

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_check.tcl]
source [file join [file dirname [info script]] repair.tcl]

read_stage 6_1_eco_shift.odb
set ::clock_tree_built 1
set block [ord::get_db_block]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}]
set_routing_layers -signal M2-M7 -clock M4-M7
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Take the extracted wires, and estimates for the nets that either repair changes
# The estimates take the slow corner's scaled capacitance, as before routing, and go first, since
# reading the SPEF replaces them.
correct_wire_capacitance placement
set file [open $build/6_1_eco_shift_nets.txt]
set shift_nets [split [string trim [read $file]] \n]
close $file
read_constraints_on_wires constraints/func.sdc {
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $build/6_1_eco_before.spef
    }
    foreach name $shift_nets {
        set net [sta::find_net $name]
        if {$net eq "NULL" || $net eq ""} {
            error "ECO: no net $name in the timing graph"
        }
        est::estimate_parasitic_net $net
    }
}
unset_case_analysis [get_ports scan_en]
puts "functional mode before the repair, [llength $shift_nets] nets of the shift repair estimated"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"

# Repair slew and capacitance, setup and hold
# Buffer removal and rebuffering need each net's tree from the global route, which misses pins
# on a routed database and stops the stage with RSZ-0074, so setup repair only sizes, swaps
# pins, clones and splits loads.
set cells_before [cell_masters]
set pins_before [net_pins]
set routed [lmap net [nets_to_route $block] {$net getName}]
global_route -start_incremental
repair_design -slew_margin $::env(ECO_ELECTRICAL_MARGIN) -cap_margin $::env(ECO_ELECTRICAL_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS) \
    -max_iterations $::env(REPAIR_ITERATIONS) -sequence sizeup,swap,clone,split -verbose
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
puts "functional mode after the repair, with estimated wires on the changed nets"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"

# Place the new and resized cells and take the wires off the nets they changed
place_changed_cells $cells_before
set changed [clear_changed_nets $pins_before]
global_route -end_incremental
set unrouted [check_routable [concat $routed $changed]]
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells added in functional mode,\
    [llength $changed] nets changed, $unrouted nets to route again"
write_db $build/6_1_eco_placed.odb
